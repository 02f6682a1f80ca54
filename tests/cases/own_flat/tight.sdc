# ============================================================================
# tight.sdc : small flat case with setup uncertainty beyond the period
# ============================================================================

source tests/cases/own_flat/good.sdc
set_clock_uncertainty -setup 1500 [all_clocks]
