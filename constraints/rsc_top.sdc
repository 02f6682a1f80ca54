# ============================================================================
# rsc_top.sdc : top-level constraints for the flow and both modes
# ============================================================================
# Times in ps, loads in fF. The mode files set sdc_mode to func or shift and
# source this file from the project root; the flow reads it as it stands.

if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 1111
set cfg_period  2222
set ref_period  10000
if {$sdc_mode eq "shift"} {
    set core_period 10000
    set cfg_period  10000
}

# clk_cfg is divided from clk_core outside the block with its rising edge
# at 0, so the two are timed as synchronous and the paths between them get
# one core period.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] \
    [get_ports clk_cfg]
create_clock -name clk_ref -period $ref_period [get_ports clk_ref]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# SRAM views are typical only and get twice the margin. The partition's
# abstract has a view per corner and keeps the 5% above.
set typical_only [get_lib_cells -quiet {*/fakeram7_128x64 */fakeram7_256x32}]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# Loads are set ahead of the mean-arrival query, because a load set after
# it is timed wrongly until the parasitics are read again.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports bank_cmd_*]
set_load 4 [get_ports {llc_req_ready* llc_rsp_*}]
set_load 4 [get_ports scan_out*]
set_load 4 [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp* cfg_irq}]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_core ports
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]

# Bank ports
set_input_delay {*}$core_outside -max 445 [get_ports bank_rd_*]
set_input_delay {*}$core_outside -min 0 [get_ports bank_rd_*]
set_output_delay {*}$core_outside -max 445 [get_ports bank_cmd_*]
set_output_delay {*}$core_outside -min 0 [get_ports bank_cmd_*]

# LLC demand, response and report
set llc_inputs [get_ports {llc_req_valid* llc_req_write* llc_req_bank* llc_req_row* llc_req_col*
                           llc_req_tag* llc_req_wdata* llc_rpt_*}]
set llc_outputs [get_ports {llc_req_ready* llc_rsp_*}]
set_input_delay {*}$core_outside -max 555 $llc_inputs
set_input_delay {*}$core_outside -min 0 $llc_inputs
set_output_delay {*}$core_outside -max 555 $llc_outputs
set_output_delay {*}$core_outside -min 0 $llc_outputs

# Flow-only setup margin on the inputs that feed the partitions, set when
# the flow exports TOP_PORT_SETUP_MARGIN = 1. The top times these paths
# against the partition's view, whose setup arcs carry no on-chip
# variation of the partition's own clock and data paths, and whose strip
# has no partition register to move the mean arrival that the budgets
# count from. Flat timing of runs T1 and R15D at SS read the partition
# input pins' setup worse than the top on the views did, by up to 53.8 ps
# on llc_rpt_, 35.6 ps on llc_req_ and 47.0 ps on bank_rd_
# (scripts/hold_compare.tcl with HOLD_CHECK=setup, "R15 Hold-buffer and
# clock power recovery", section 12). With those figures added, the top's
# repairs, the hold repair above all, cannot spend slack that the
# partition's paths need; there T1's hold buffer on llc_rpt_valid[5] took
# 29 ps and flat timing missed by 4.1 ps. Sign-off's modes time the
# budgets as they stand.
if {$sdc_mode eq "flow" && [info exists ::env(TOP_PORT_SETUP_MARGIN)]
    && $::env(TOP_PORT_SETUP_MARGIN) eq "1"} {
    set_input_delay {*}$core_outside -max [expr {445 + 47}] [get_ports bank_rd_*]
    set_input_delay {*}$core_outside -max [expr {555 + 36}] \
        [get_ports {llc_req_valid* llc_req_write* llc_req_bank* llc_req_row* llc_req_col*
                    llc_req_tag* llc_req_wdata*}]
    set_input_delay {*}$core_outside -max [expr {555 + 54}] [get_ports llc_rpt_*]
}

# Scan chains, at half the core period of the mode. The stitch script
# gives the top's own chains to the clock domains in name order, so chain
# 96 shifts on clk_cfg and chain 103 on clk_ref, and their ports are timed
# on their own clocks below.
set scan_budget [expr {$core_period / 2}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 104} {incr chain} {
    if {$chain ni {96 103}} {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set scan_inputs [get_ports $core_scan_in]
set scan_outputs [get_ports $core_scan_out]
if {$sdc_mode eq "flow"} {
    set scan_inputs [concat $scan_inputs [get_ports {scan_en test_mode}]]
}
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# The flow times scan_en and test_mode, because one database serves both
# modes. They change only between shift cycles, so their paths across the
# strip are bounded by half the shift period instead of one core period.
if {$sdc_mode eq "flow"} {
    set_max_delay 5000 -from [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# clk_cfg ports
# ----------------------------------------------------------------------------

set cfg_outside [at_mean_arrival clk_cfg]

# AXI4-Lite slave and interrupt
set cfg_inputs [get_ports {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_bready
                           cfg_arvalid cfg_araddr* cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready
                            cfg_rvalid cfg_rdata* cfg_rresp* cfg_irq}]
set_input_delay {*}$cfg_outside -max 1200 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 1200 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Scan chain of the clk_cfg registers
set_input_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_in[96]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[96]}]
set_output_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_out[96]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[96]}]

# ----------------------------------------------------------------------------
# clk_ref ports
# ----------------------------------------------------------------------------

set ref_outside [at_mean_arrival clk_ref]

# Scan chain of the time base
set_input_delay {*}$ref_outside -max $scan_budget [get_ports {scan_in[103]}]
set_input_delay {*}$ref_outside -min 0 [get_ports {scan_in[103]}]
set_output_delay {*}$ref_outside -max $scan_budget [get_ports {scan_out[103]}]
set_output_delay {*}$ref_outside -min 0 [get_ports {scan_out[103]}]

# ----------------------------------------------------------------------------
# clk_ref crossings
# ----------------------------------------------------------------------------

# In shift the tester runs every clock at 10 ns with aligned edges, so the
# three clocks are timed as one and the scan paths of each domain keep
# their hold checks. Only the functional mode treats clk_ref as
# asynchronous.
#
# The flow repairs one database for both modes, so it keeps the bounds of
# func and the hold checks of shift: the hold delay that shift needs on a
# crossing goes in, and the bound limits what it may add. Every bound here
# is one core period, so a crossing word is settled at the far side well
# before the next sample, whichever clock samples it.
set crossing_bound 1111
set crossings {
    clk_ref clk_core
    clk_core clk_ref
    clk_cfg clk_ref
    clk_ref clk_cfg
}
if {$sdc_mode ne "shift"} {
    # clk_ref to clk_core: the slot count (Gray code) and restart_req go
    #   from time_base into the two-flop synchronizer of slot_sync. The
    #   bound keeps the Gray bits within one core cycle of each other.
    # clk_core to clk_ref: restart_ack is a handshake level from slot_sync
    #   into the synchronizer of time_base.
    # clk_cfg to clk_ref: bi_req is a level into the synchronizer of
    #   time_base, and bi_write and bi_wdata are held from before bi_req
    #   rises until the acknowledge returns, so they are bounded like the
    #   level.
    # clk_ref to clk_cfg: bi_ready and bi_ack are levels into the
    #   synchronizer of axil_regs, and bi_rdata is held while bi_ack is
    #   high, so all three are bounded alike.
    foreach {from to} $crossings {
        set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    }
}
if {$sdc_mode eq "func"} {
    # Hold is meaningless between asynchronous clocks.
    foreach {from to} $crossings {
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously at its port and reaches only the
# clear pins of its rst_sync, whose two flops time the release. The wire is
# bounded to one core period, and removal against the port is not checked
# because the port has no clock.
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_ref_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
