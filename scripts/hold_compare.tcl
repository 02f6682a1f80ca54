# ============================================================================
# hold_compare.tcl : hold slack of every partition endpoint, flat or alone
# ============================================================================

# HOLD_LEVEL flat times the strip as flat_timing.tcl does (FLAT_* settings,
# func mode) and writes the worst hold slack of each data pin inside the
# partitions; HOLD_LEVEL part times the partition alone on its sign-off
# netlist, extraction and func constraints. One corner (FLAT_CORNER) per
# session. hold_margin.py compares the two files.
set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(HOLD_LEVEL)
set corner $::env(FLAT_CORNER)
set process [dict get {slow SS fast FF} $corner]

if {$level eq "flat"} {
    set ::env(FLAT_MODE) func
    set flat_load_only 1
    source $root/scripts/flat_timing.tcl
    set prefix ""
} elseif {$level eq "part"} {
    set part_out [file normalize $::env(FLAT_PART_OUT)]
    set platform [file normalize $::env(FLAT_PLATFORM)]
    foreach vt {L R SL} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                                 SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
        }
    }
    read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
    read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
    read_verilog $part_out/layout/final.v
    link_design rsc_part
    read_spef $part_out/parasitics/$process.spef
    set ::clock_tree_built 1
    set here [pwd]
    cd $root
    source constraints/rsc_part_func.sdc
    cd $here
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
} else {
    error "HOLD_LEVEL is $level, not flat or part"
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Data pins of registers and macros, with the worst hold slack at each
set pins [all_registers -data_pins]
foreach macro [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        lappend pins $pin
    }
}
# Data pins that an input port of the partition reaches, by their name
# inside the partition
set fed {}
if {$level eq "part"} {
    set inputs [get_ports {bank_rd_* llc_req_* llc_rpt_* ctl_* rst_core_n scan_in*}]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        dict set fed [get_full_name $pin] 1
    }
}

set out [open $::env(HOLD_OUT) w]
set written 0
foreach pin $pins {
    set name [get_full_name $pin]
    if {$level eq "flat" && ![string match u_part* $name]} {
        continue
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
        continue
    }
    set kind [expr {[dict exists $fed $name] ? "port" : "internal"}]
    puts $out [format "%s %.2f %s" $name $slack $kind]
    incr written
}
close $out
puts "hold_compare: $written endpoints written to $::env(HOLD_OUT)"
