# ============================================================================
# derates.sdc : large on-chip variation of the timing-view self-test
# ============================================================================

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

# Ten times the sign-off derates, so that a view without them lies well
# beyond the check's tolerance on the small case's short paths
set_timing_derate -early 0.50 -cell_delay -net_delay
set_timing_derate -late 1.50 -cell_delay -net_delay
