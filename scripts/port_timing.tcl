# ============================================================================
# port_timing.tcl : port arcs of one level, flat or from its view
# ============================================================================

set level    $::env(PORT_LEVEL)
set side     $::env(PORT_SIDE)
set corner   $::env(PORT_CORNER)
set process  [dict get {slow SS typ TT fast FF} $corner]
set platform [file normalize $::env(PORT_PLATFORM)]
set work     [file normalize $::env(PORT_WORK)]
set level_out [file normalize $::env(PORT_OUT)]
file mkdir $work

proc need {file} {
    if {![file readable $file]} {
        error "no file $file"
    }
    return $file
}

proc read_text {file} {
    set stream [open [need $file] r]
    set text [read $stream]
    close $stream
    return $text
}

# Timing groups on output pins of a few kit cells, harmless
suppress_msg 1212

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The level's own module in its netlist, for the port list of the wrapper
set netlist [read_text $level_out/layout/final.v]
if {![regexp -indices "module\\s+$level\\s*\\(" $netlist start]} {
    error "$level_out/layout/final.v has no $level module"
}
set from [lindex $start 1]
set header [string range $netlist [expr {$from + 1}] [expr {[string first ");" $netlist $from] - 1}]]
set body [string range $netlist $from [string first "endmodule" $netlist $from]]

if {$side eq "flat"} {
    set netlists [list $level_out/layout/final.v]
    if {$level eq "rsc_top"} {
        set part_out [file normalize $::env(PORT_PART_OUT)]
        lappend netlists [need $part_out/layout/final.v]
    }

    # Only the threshold-voltage flavours that the netlists use
    set cells [join [lmap file $netlists {read_text $file}]]
    foreach vt {L R SL} {
        if {[string first "_ASAP7_75t_$vt " $cells] < 0} continue
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                                 SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty [need $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release]
        }
    }
    read_liberty [need $platform/lib/NLDM/fakeram7_128x64.lib]
    read_liberty [need $platform/lib/NLDM/fakeram7_256x32.lib]
    foreach file $netlists {
        read_verilog $file
    }
    link_design $level

    # Each partition must be the partition's netlist, never a black box
    set partitions {}
    if {$level eq "rsc_top"} {
        set partitions [lsort [lmap cell [get_cells -quiet u_part*] {get_full_name $cell}]]
        if {![llength $partitions]} {
            error "the top netlist has no partition"
        }
        foreach part $partitions {
            set cell [get_cells $part]
            if {[get_property $cell ref_name] ne "rsc_part" || ![get_property $cell is_hierarchical]} {
                error "$part is not linked to the rsc_part netlist"
            }
        }
    }
} else {
    # The view is placed in a wrapper with the level's own ports, so that
    # both sides name every port alike
    # The late view serves the maximum analysis and the early view the
    # minimum one, as the slice reads them
    read_liberty -max [need [file normalize $::env(PORT_MODEL)]]
    read_liberty -min [need [file normalize $::env(PORT_MODEL_EARLY)]]
    set names [lmap name [split $header ,] {string trim $name}]
    set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $body]
    set wrapper $work/${level}_wrapper.v
    set stream [open $wrapper w]
    puts $stream "module ${level}_wrapper ([join $names {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  $level u_view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${level}_wrapper
    if {[get_cells -quiet u_view] eq "" || [get_property [get_cells u_view] is_hierarchical]} {
        error "the view holds no $level cell"
    }
}

# ----------------------------------------------------------------------------
# Surroundings
# ----------------------------------------------------------------------------

# Both sides get ideal clocks at the ports and the SDC's loads. Inputs
# switch with an ideal edge, as in the session that writes the view. Loads
# go ahead of the parasitics, because a load set after them is not timed
# until they are read again. The flat side takes the on-chip variation of
# the level's SDC, as sign-off does, where PORT_DERATES names that SDC; the
# view side has none, because the slice applies no derate to the view.
set clocks {}
foreach {clock period} {clk_core 1111 clk_cfg 2222 clk_ref 10000} {
    if {[get_ports -quiet $clock] ne ""} {
        create_clock -name $clock -period $period [get_ports $clock]
        dict set clocks $clock $period
    }
}
set_propagated_clock [all_clocks]
if {[dict size $clocks] > 1} {
    set_clock_groups -asynchronous {*}[concat {*}[lmap clock [dict keys $clocks] {list -group $clock}]]
}
set_load 4 [all_outputs]
set_load 2 [get_ports -quiet bank_cmd_*]

# An asynchronous reset has no removal check, as in the level's SDC
set asynchronous [get_ports -quiet $::env(PORT_ASYNCHRONOUS)]
if {[llength $asynchronous]} {
    set_false_path -hold -from $asynchronous
}

# A port that reaches no pin reads as slack 0, not as a port without a
# path, so it is left out on both sides
proc connected {port} {
    expr {[llength [get_fanout -from $port -pin_levels 1 -flat]]
          + [llength [get_fanin -to $port -pin_levels 1 -flat]] > 2}
}
set data_inputs [get_ports -quiet [lmap port [all_inputs] {
    if {[get_full_name $port] in [dict keys $clocks] || ![connected $port]} continue
    get_full_name $port
}]]
set outputs [get_ports -quiet [lmap port [all_outputs] {
    if {![connected $port]} continue
    get_full_name $port
}]]
set ports [lmap port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in [dict keys $clocks]} continue
    get_full_name $port
}]

# The commands under the SDC's ruled title "On-chip variation", up to the
# next ruled title
proc apply_derates {file} {
    set lines [split [read_text $file] \n]
    set start [lsearch -exact $lines "# On-chip variation"]
    if {$start < 0} {
        error "$file has no On-chip variation section"
    }
    set section {}
    foreach line [lrange $lines [expr {$start + 2}] end] {
        if {[string match "# ----*" $line]} break
        lappend section $line
    }
    set text [join $section \n]
    if {![regexp {set_timing_derate} $text]} {
        error "the On-chip variation section of $file sets no derate"
    }
    uplevel #0 $text
    puts "derates: applied the On-chip variation section of $file"
}

set derates [expr {[info exists ::env(PORT_DERATES)] ? $::env(PORT_DERATES) : ""}]
if {$derates ne "" && $side eq "flat"} {
    apply_derates [file normalize $derates]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc read_parasitics {file design args} {
    set stream [open [need $file] r]
    set header [read $stream 2000]
    close $stream
    if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $header -> named] || $named ne $design} {
        error "$file is not the parasitics of $design"
    }
    read_spef {*}$args $file
}

# The top is read first, so that a net crossing into a partition keeps the
# wires of both files
if {$side eq "flat"} {
    read_parasitics $level_out/parasitics/$process.spef $level
    foreach part $partitions {
        read_parasitics $part_out/parasitics/$process.spef rsc_part -path $part
    }

    # Every driver with a load must carry the extracted wires
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set section ""
    set unannotated {}
    set loaded {}
    set partial 0
    foreach line [split $listing \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count part]} {
            set section [expr {$part eq "" ? "none" : "partial"}]
            if {$section eq "partial"} {
                set partial $count
            }
            continue
        }
        set name [string trim $line]
        if {$section ne "none" || $name eq ""} continue
        lappend unannotated $name
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq "" || [llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
            lappend loaded $name
        }
    }
    if {$section eq ""} {
        error "no parasitic annotation report"
    }
    if {[llength $loaded] || $partial} {
        error "[llength $loaded] loaded drivers without parasitics ([join [lrange $loaded 0 4] {, }])\
               and $partial partly annotated"
    }
    puts "parasitics: every loaded driver annotated, [llength $unannotated] drivers without a load unannotated"
}

# ----------------------------------------------------------------------------
# Port arcs, one clock at a time
# ----------------------------------------------------------------------------

# With the port delays at 0 against an ideal edge, an input's setup arc is
# the period less its setup slack and its hold arc the negative hold slack.
# An output's late arrival is the period less its setup slack and its early
# arrival its hold slack. Values in ps.
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e9}
}

proc write_arcs {file} {
    global clocks data_inputs outputs ports
    set result [open [file normalize $file] w]
    dict for {clock period} $clocks {
        set_input_delay 0 -clock $clock $data_inputs
        set_output_delay 0 -clock $clock $outputs

        foreach port $data_inputs {
            set name [get_full_name $port]
            foreach rf {rise fall} {
                set setup [get_property $port slack_max_$rf]
                if {[finite $setup]} {
                    puts $result [format "setup\t%s\t%s\t%s\t%.3f" $name $clock $rf [expr {$period - $setup}]]
                }
                set hold [get_property $port slack_min_$rf]
                if {[finite $hold]} {
                    puts $result [format "hold\t%s\t%s\t%s\t%.3f" $name $clock $rf [expr {-$hold}]]
                }
            }
        }
        foreach port $outputs {
            set name [get_full_name $port]
            foreach rf {rise fall} {
                set late [get_property $port slack_max_$rf]
                if {[finite $late]} {
                    puts $result [format "late\t%s\t%s\t%s\t%.3f" $name $clock $rf [expr {$period - $late}]]
                }
                set early [get_property $port slack_min_$rf]
                if {[finite $early]} {
                    puts $result [format "early\t%s\t%s\t%s\t%.3f" $name $clock $rf $early]
                }
            }
        }

        unset_input_delay -clock $clock $data_inputs
        unset_output_delay -clock $clock $outputs
    }
    puts $result "ports\t[join $ports \t]"
    return $result
}

# The same arcs without derates as well, where PORT_RESULT_UNDERATED asks
# for them: the view flow moves each view arc by the difference
if {[info exists ::env(PORT_RESULT_UNDERATED)] && $::env(PORT_RESULT_UNDERATED) ne ""} {
    if {$derates eq "" || $side ne "flat"} {
        error "PORT_RESULT_UNDERATED needs the flat side and PORT_DERATES"
    }
    set result [write_arcs $::env(PORT_RESULT)]
    close $result
    unset_timing_derate
    set result [write_arcs $::env(PORT_RESULT_UNDERATED)]
} else {
    set result [write_arcs $::env(PORT_RESULT)]
}

# Insertion delay of each clock to the registers, for the record
if {$side eq "flat"} {
    dict for {clock period} $clocks {
        set early {}
        set late {}
        foreach pin [all_registers -rise_clock $clock -clock_pins] {
            set low [get_property $pin arrival_min_rise]
            set high [get_property $pin arrival_max_rise]
            if {[finite $low] && [finite $high]} {
                lappend early $low
                lappend late $high
            }
        }
        if {[llength $late]} {
            puts $result [format "latency\t%s\t%d\t%.3f\t%.3f\t%.3f" $clock [llength $late] \
                              [tcl::mathfunc::min {*}$early] \
                              [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / 2.0 / [llength $late]}] \
                              [tcl::mathfunc::max {*}$late]]
        }
    }
}
close $result
puts "port_timing: $side $corner done"
