# ============================================================================
# good.sdc : constraints of the small flat timing case
# ============================================================================

# Clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_cfg -period 2222 [get_ports clk_cfg]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clk_core ports
set_input_delay -clock clk_core -max 445 [get_ports {bank_rd_data* llc_req_valid*}]
set_input_delay -clock clk_core -min 50 [get_ports {bank_rd_data* llc_req_valid*}]
set_output_delay -clock clk_core -max 445 [get_ports bank_cmd_valid*]
set_output_delay -clock clk_core -min 0 [get_ports bank_cmd_valid*]
if {![info exists leave_out_llc_outputs]} {
    set_output_delay -clock clk_core -max 445 [get_ports llc_rsp_valid*]
    set_output_delay -clock clk_core -min 0 [get_ports llc_rsp_valid*]
}

# clk_cfg ports
set_input_delay -clock clk_cfg -max 1200 [get_ports cfg_wdata]
set_input_delay -clock clk_cfg -min 50 [get_ports cfg_wdata]
set_output_delay -clock clk_cfg -max 400 [get_ports cfg_rdata]
set_output_delay -clock clk_cfg -min 0 [get_ports cfg_rdata]
