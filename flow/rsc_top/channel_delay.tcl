# ============================================================================
# channel_delay.tcl : port buffer and channel delay of the partition ports
# ============================================================================

# Run with one corner loaded, on the routed top with sign-off's extraction
# of that corner. The partitions are timed from their views, so each
# partition pin is a point of the path.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHANNEL_STAGE).odb $::env(CHANNEL_STAGE).sdc
read_spef $::env(CHANNEL_SPEF)
set_propagated_clock [all_clocks]

proc summary {label values} {
    if {![llength $values]} {
        utl::error FLW 91 "no $label path through a partition pin"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    utl::info FLW 90 [format "%-24s %5d paths  min %6.1f  mean %6.1f  max %6.1f ps" $label \
                          [llength $values] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] \
                          [expr {$mean * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
}

# Delay between the die pin and the partition pin of each port's worst path
foreach {label direction ports} {
    "bank_ outputs" to   {bank_cmd_*}
    "llc_ outputs"  to   {llc_rsp_* llc_req_ready}
    "bank_ inputs"  from {bank_rd_*}
    "llc_ inputs"   from {llc_req_valid llc_req_write llc_req_bank* llc_req_row* llc_req_col*
                          llc_req_tag* llc_req_wdata* llc_rpt_*}
} {
    set delays {}
    foreach path [find_timing_paths -$direction [get_ports $ports] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set points [get_property $path points]
        foreach point $points {
            set pin [get_property $point pin]
            if {![string match u_part* [get_full_name $pin]]} continue
            if {[get_property [get_cells -of_objects $pin] ref_name] ne "rsc_part"} continue
            set at_partition [get_property $point arrival]
            if {$direction eq "to"} {
                lappend delays [expr {[get_property [lindex $points end] arrival] - $at_partition}]
            } else {
                lappend delays [expr {$at_partition - [get_property [lindex $points 0] arrival]}]
            }
            break
        }
    }
    summary $label $delays
}

# Clock latency at the partition pins, whose late variation the partition
# budgets must also carry
set latencies {}
foreach pin [get_pins u_part*/clk_core] {
    lappend latencies [get_property $pin arrival_max_rise]
}
summary "clk_core partition pins" $latencies
