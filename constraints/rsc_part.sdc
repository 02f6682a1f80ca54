# ============================================================================
# rsc_part.sdc : partition constraints for the flow and both modes
# ============================================================================

# Times in ps, loads in fF. The mode files set sdc_mode to func or shift and
# source this file from the project root; the flow reads it as it stands.

if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set clk_period 1111
if {$sdc_mode eq "shift"} {
    set clk_period 10000
}
create_clock -name clk_core -period $clk_period [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# The flow leaves scan_en and test_mode free, so that one database is
# repaired for capture and shift alike.
if {$sdc_mode eq "func"} {
    # Functional mode: scan enable and the clock-gate test enables are off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: test mode is off.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode: every scan flop takes SI and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: test mode is on.
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports bank_cmd_*]
set_load 4 [get_ports {llc_req_ready llc_rsp_*}]
set_load 4 [get_ports {evt_* scan_out*}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# The partition budget is the top budget plus the top's port buffer and
# channel wire (34.9 ps at the slow corner, run R09C) plus the clock's share:
# the top's ports count from the strip's mean register arrival, and the 5%
# on-chip variation of the top's tree to the partition pin and the
# partition's offset from that mean fall on the partition's paths. Flat
# timing of run R09C put the partition's worst llc_ path 32.3 ps below its
# own slack (+8.1 alone, -24.2 flat), so each side gets 40 for the wire and
# 40 for the clock. For hold the same terms put a path 26.6 ps below its
# own slack at the fast corner (+18.2 alone, -8.4 flat), so an input may
# change 30 ps before the partition's mean clock edge.
set bank_budget [expr {445 + 80}]
set llc_budget [expr {555 + 80}]
set port_hold -30

# ctl_, evt_, scan and the reset meet a register right behind the pin, so
# the partition keeps 40% and the outside gets 60% for the wire to the
# top's register, which may sit in the channel or at the top logic.
set internal_budget [expr {0.6 * $clk_period}]

# Bank ports
set_input_delay {*}$outside -max $bank_budget [get_ports bank_rd_*]
set_input_delay {*}$outside -min $port_hold [get_ports bank_rd_*]
set_output_delay {*}$outside -max $bank_budget [get_ports bank_cmd_*]
set_output_delay {*}$outside -min 0 [get_ports bank_cmd_*]

# LLC demand, response and report
set llc_inputs [get_ports {llc_req_valid llc_req_write llc_req_bank* llc_req_row* llc_req_col*
                           llc_req_tag* llc_req_wdata* llc_rpt_*}]
set llc_outputs [get_ports {llc_req_ready llc_rsp_*}]
set_input_delay {*}$outside -max $llc_budget $llc_inputs
set_input_delay {*}$outside -min $port_hold $llc_inputs
set_output_delay {*}$outside -max $llc_budget $llc_outputs
set_output_delay {*}$outside -min 0 $llc_outputs

# Register access, time base, events and reset
set_input_delay {*}$outside -max $internal_budget [get_ports {ctl_* rst_core_n}]
set_input_delay {*}$outside -min 0 [get_ports {ctl_* rst_core_n}]
set_output_delay {*}$outside -max $internal_budget [get_ports evt_*]
set_output_delay {*}$outside -min 0 [get_ports evt_*]

# Scan
set_input_delay {*}$outside -max $internal_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]

# In the flow scan_en and test_mode are free. They are static in capture
# and switch only at the 10 ns shift clock, so the flow gives the outside
# 20% of the core period and repairs their fan-out trees against the rest.
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$outside -max [expr {0.2 * $clk_period}] [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}
set_output_delay {*}$outside -max $internal_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
