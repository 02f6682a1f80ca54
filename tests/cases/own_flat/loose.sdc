# ============================================================================
# loose.sdc : small flat case with unconstrained llc_rsp_valid outputs
# ============================================================================

set leave_out_llc_outputs 1
source tests/cases/own_flat/good.sdc
