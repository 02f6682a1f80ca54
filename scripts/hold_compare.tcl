# ============================================================================
# hold_compare.tcl : hold slack of every partition endpoint, flat or alone
# ============================================================================

# HOLD_LEVEL flat times the strip as flat_timing.tcl does (FLAT_* settings,
# func mode) and writes the worst hold slack of each data pin inside the
# partitions; HOLD_LEVEL part times the partition alone on its sign-off
# netlist, extraction and func constraints. One corner (FLAT_CORNER) per
# session. hold_margin.py compares the two files.
#
# With HOLD_SCOPE top the pins are the top's: HOLD_LEVEL top times the top
# as its sign-off does, on the partition's timing view of the corner
# (HOLD_PART_VIEWS), and writes the hold slack at each partition input pin
# and each data pin of the top's registers; HOLD_LEVEL flat writes the
# same pins from flat timing, a partition input pin as the worst slack
# over the pins inside the partition that its net feeds.
set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(HOLD_LEVEL)
set corner $::env(FLAT_CORNER)
set process [dict get {slow SS fast FF} $corner]

if {$level eq "flat"} {
    set ::env(FLAT_MODE) func
    set flat_load_only 1
    source $root/scripts/flat_timing.tcl
    set prefix ""
} elseif {$level eq "top"} {
    set top_out [file normalize $::env(FLAT_TOP_OUT)]
    set platform [file normalize $::env(FLAT_PLATFORM)]
    set view [file normalize $::env(HOLD_PART_VIEWS)]/rsc_part_$corner.lib
    foreach vt {L R SL} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                                 SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
        }
    }
    read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
    read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
    if {![file readable $view]} {
        error "no partition view $view"
    }
    read_liberty $view
    read_verilog $top_out/layout/final.v
    link_design rsc_top
    foreach cell [get_cells u_part*] {
        if {[get_property $cell is_hierarchical]} {
            error "[get_full_name $cell] is linked to a netlist, not to the timing view"
        }
    }
    read_spef $top_out/parasitics/$process.spef
    set_operating_conditions -analysis_type on_chip_variation
    set ::clock_tree_built 1
    set here [pwd]
    cd $root
    source constraints/rsc_top_func.sdc
    cd $here
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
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

set scope [expr {[info exists ::env(HOLD_SCOPE)] ? $::env(HOLD_SCOPE) : "part"}]
if {$scope ni {part top}} {
    error "HOLD_SCOPE is $scope, not part or top"
}
if {$level eq "top" && $scope ne "top"} {
    error "HOLD_LEVEL top needs HOLD_SCOPE top"
}

# HOLD_CHECK setup writes setup slack in place of hold slack (top scope)
set check [expr {[info exists ::env(HOLD_CHECK)] ? $::env(HOLD_CHECK) : "hold"}]
if {$check ni {hold setup}} {
    error "HOLD_CHECK is $check, not hold or setup"
}
set ::slack_property [dict get {hold slack_min setup slack_max} $check]

# Worst hold (or setup) slack over a list of pins, or "" when none is timed
proc worst_hold {pins} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin $::slack_property]
        if {![string is double -strict $slack] || abs($slack) > 1e9} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

if {$scope eq "top"} {
    set out [open $::env(HOLD_OUT) w]
    set written 0
    set untimed 0
    # Partition input pins other than the clock, and the leaf pins behind
    # each in flat timing
    set clock_pins {clk_core}
    foreach part [lsort [lmap cell [get_cells u_part*] {get_full_name $cell}]] {
        set inputs [get_pins $part/* -filter "direction == input"]
        if {![llength $inputs]} {
            error "$part has no input pins"
        }
        foreach pin $inputs {
            set name [get_full_name $pin]
            if {[file tail $name] in $clock_pins} continue
            if {$level eq "top"} {
                set slack [worst_hold [list $pin]]
            } else {
                set inside {}
                foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $name]] {
                    if {[string match $part/* [get_full_name $leaf]]
                        && [get_property $leaf direction] eq "input"} {
                        lappend inside $leaf
                    }
                }
                set slack [worst_hold $inside]
            }
            if {$slack eq ""} {
                incr untimed
                puts "hold_compare: no $check timing at $name"
                continue
            }
            puts $out [format "%s %.2f part_input" $name $slack]
            incr written
        }
    }
    # Data pins of the top's own registers and macros
    foreach pin [all_registers -data_pins] {
        set name [get_full_name $pin]
        if {[string match u_part* $name]} continue
        set slack [worst_hold [list $pin]]
        if {$slack eq ""} {
            incr untimed
            puts "hold_compare: no $check timing at $name"
            continue
        }
        puts $out [format "%s %.2f top" $name $slack]
        incr written
    }
    close $out
    puts "hold_compare: $written top pins written to $::env(HOLD_OUT), $untimed without $check timing"
    exit 0
}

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
