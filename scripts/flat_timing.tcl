# ============================================================================
# flat_timing.tcl : flat timing of the strip, one mode and corner
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set failures {}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return [file normalize $::env($name)]
    }
    return $default
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set top_out [setting FLAT_TOP_OUT $root/build/signoff/rsc_top]
set part_out [setting FLAT_PART_OUT $root/build/signoff/rsc_part]
set process [dict get {slow SS fast FF} $corner]
set top_spef $top_out/parasitics/$process.spef
set part_spef $part_out/parasitics/$process.spef

# The development shortcut times wire-free nets and can never pass
set with_spef [expr {![info exists ::env(FLAT_NO_SPEF)] || $::env(FLAT_NO_SPEF) ne "1"}]

set inputs [list $top_out/layout/final.v $part_out/layout/final.v]
if {$with_spef} {
    lappend inputs $top_spef $part_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        error "no file $file"
    }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform [setting FLAT_PLATFORM $root/build/platform/asap7]

# Timing groups on output pins of a few kit cells, harmless
suppress_msg 1212

# An ICG whose ENA or SE is held at 1 passes no rising edge in the timer,
# because the condition of its falling CLK to GCLK arc comes true and
# disables the rising arc, which has none. In shift mode every register
# behind a clock gate would be left untimed, so the flat run reads a copy of
# the sequential views without that condition.
set work [setting FLAT_WORK $root/build/own_checks]
file mkdir $work/liberty

foreach vt {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SEQ 220123.lib SIMPLE 211120.lib.gz} {
        set view $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
        if {$group eq "SEQ"} {
            set stream [open $view r]
            set text [read $stream]
            close $stream
            set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
                            $text {\1} text]
            if {!$mended} {
                error "$view has no clock-gate arc to mend"
            }
            set view $work/liberty/[file tail $view]
            set stream [open $view w]
            puts -nonewline $stream $text
            close $stream
        }
        read_liberty $view
    }
}

# The SRAM views are typical only, and the SDC derates them by 10%
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

read_verilog $top_out/layout/final.v
read_verilog $part_out/layout/final.v
link_design rsc_top

# Each partition must be the partition's netlist, never a black box
set partitions [lsort [lmap cell [get_cells u_part*] {get_full_name $cell}]]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}} {
    error "expected partitions u_part0 to u_part7, found: $partitions"
}
foreach part $partitions {
    set cell [get_cells $part]
    if {[get_property $cell ref_name] ne "rsc_part" || ![get_property $cell is_hierarchical]} {
        error "$part is not linked to the rsc_part netlist"
    }
}
set leaves 0
set unlinked {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical==0"] {
    incr leaves
    if {[get_property $cell liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $cell]
    }
}
if {[llength $unlinked]} {
    error "[llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 4]"
}
puts [format "flat netlist: %d leaf instances, partitions %s" $leaves [join $partitions " "]]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc read_parasitics {file design args} {
    set stream [open $file r]
    set header [read $stream 2000]
    close $stream
    if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $header -> named] || $named ne $design} {
        error "$file is not the parasitics of $design"
    }
    read_spef {*}$args $file
}

# The top is read first. A net that crosses into a partition then keeps the
# wires of both files, while the top read last would replace the
# partition's part of it.
if {$with_spef} {
    read_parasitics $top_spef rsc_top
    foreach part $partitions {
        read_parasitics $part_spef rsc_part -path $part
    }
} else {
    lappend failures "timed without parasitics"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Analysis settings go ahead of the SDC, whose mean-arrival query times the
# whole strip, and a change after it would time everything again.
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC counts port budgets from the mean arrival of the built tree
set sdc [setting FLAT_SDC $root/constraints/rsc_top_$mode.sdc]
set ::clock_tree_built 1
set here [pwd]
cd $root
source $sdc
cd $here

foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# The SDC sets output loads after its mean-arrival query, and a load set
# after the parasitics is not timed until they are read again. Only the
# output port nets are read again, because the whole top file would replace
# the partitions' part of every net that crosses into one. The clock report
# skips this, since those nets carry no clock.
set load_only [expr {[info exists flat_load_only] && $flat_load_only}]
if {$with_spef && !$load_only} {
    set outputs $work/rsc_top_${process}_outputs.spef
    set source [open $top_spef r]
    set target [open $outputs w]
    set header 1
    while {[gets $source line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            if {!$header && $keep} {
                puts -nonewline $target $block
            }
            set header 0
            set block ""
            set keep 0
        }
        if {$header} {
            puts $target $line
            continue
        }
        append block $line \n
        if {[regexp {^\*P \S+ O} $line]} {
            set keep 1
        }
    }
    if {$keep} {
        puts -nonewline $target $block
    }
    close $source
    close $target
    read_parasitics $outputs rsc_top
}

# Every driver with a load must be annotated. An output net read again that
# crosses into a partition would show here as partly annotated.
if {$with_spef} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} \
              $annotation -> listed partial]} {
        error "no parasitic annotation report"
    }
    set unannotated $partial
    set listing ""
    foreach line [split $annotation \n] {
        if {[string match Found* $line]} {
            set listing [expr {[string match "*partially*" $line] ? "" : "unannotated"}]
            continue
        }
        set name [string trim $line]
        if {$listing eq "" || $name eq ""} continue

        # A driver without a load has nothing to annotate
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq "" || [llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
            incr unannotated
        }
    }
    puts [format "parasitics: %s and %s, %d of the loaded drivers unannotated" \
              [file tail $top_spef] [file tail $part_spef] $unannotated]
    if {$unannotated} {
        lappend failures "$unannotated drivers without parasitics"
    }
}

if {$load_only} {
    return
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
if {$setup_wns < 0} {
    lappend failures "setup WNS [format %.1f $setup_wns] ps"
}
if {$hold_wns < 0} {
    lappend failures "hold WNS [format %.1f $hold_wns] ps"
}

# Endpoints that miss, worst first
foreach {delay label} {max setup min hold} {
    foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
        puts [format "  %s miss %+7.1f ps  %s to %s" $label [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set unchecked [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $unchecked -> unconstrained
set unclocked 0
regexp {There (?:are|is) (\d+) unclocked register} $unchecked -> unclocked
if {$unconstrained || $unclocked} {
    lappend failures "$unconstrained unconstrained endpoints, $unclocked unclocked register pins"
    puts [join [lrange [split $unchecked \n] 0 20] \n]
}

# ----------------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------------

# Register clock pins by clock, and instance to clock pin
set clock_of {}
set pin_of {}
foreach clock [all_clocks] {
    set clock [get_full_name $clock]
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set inst [string range $name 0 [expr {[string last / $name] - 1}]]
        dict set clock_of $inst $clock
        dict set pin_of $inst $pin
    }
}

proc port_registers {inputs outputs} {
    set found {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            set name [get_full_name $pin]
            dict set found [string range $name 0 [expr {[string last / $name] - 1}]] 1
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
            set name [get_full_name $pin]
            dict set found [string range $name 0 [expr {[string last / $name] - 1}]] 1
        }
    }
    return [dict keys $found]
}

# Midway between early and late arrival of the rising edge, in ps
set edgeless 0
proc arrivals {insts clock} {
    set times {}
    foreach inst $insts {
        if {![dict exists $::clock_of $inst] || [dict get $::clock_of $inst] ne $clock} continue
        set pin [dict get $::pin_of $inst]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
            incr ::edgeless
            continue
        }
        lappend times [expr {($late + $early) / 2.0}]
    }
    return $times
}

proc summary {label times} {
    if {![llength $times]} {
        puts [format "  %-28s no registers" $label]
        return
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "  %-28s %6d  min %8.1f  mean %8.1f  max %8.1f ps" $label [llength $times] \
              [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    return $mean
}

puts "clk_core arrival at port registers ($mode, $corner):"
foreach part $partitions {
    set inputs [get_pins -quiet [list $part/bank_rd_* $part/llc_req_* $part/llc_rpt_*] -filter "direction==input"]
    set outputs [get_pins -quiet [list $part/bank_cmd_* $part/llc_rsp_* $part/llc_req_ready] -filter "direction==output"]
    summary "$part bank_ and llc_" [arrivals [port_registers $inputs $outputs] clk_core]
}

# Top port registers are those outside the partitions
set data_ports {bank_* llc_* cfg_* scan_in* scan_out*}
set top_insts {}
foreach inst [port_registers [get_ports -quiet $data_ports -filter "direction==input"] \
                  [get_ports -quiet $data_ports -filter "direction==output"]] {
    if {![string match u_part* $inst]} {
        lappend top_insts $inst
    }
}
foreach clock {clk_core clk_cfg} {
    summary "rsc_top ports, $clock" [arrivals $top_insts $clock]
}
if {$edgeless} {
    lappend failures "$edgeless port registers get no rising clock edge"
}

# ----------------------------------------------------------------------------
# clk_cfg against clk_core at the top
# ----------------------------------------------------------------------------

set top_core {}
set top_cfg {}
dict for {inst clock} $clock_of {
    if {[string match u_part* $inst]} continue
    if {$clock eq "clk_core"} {
        lappend top_core $inst
    } elseif {$clock eq "clk_cfg"} {
        lappend top_cfg $inst
    }
}
puts "rsc_top registers:"
set core_mean [summary "clk_core" [arrivals $top_core clk_core]]
set cfg_mean [summary "clk_cfg" [arrivals $top_cfg clk_cfg]]
if {$core_mean ne "" && $cfg_mean ne ""} {
    puts [format "  clk_cfg - clk_core mean skew %+.1f ps" [expr {$cfg_mean - $core_mean}]]
}
foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
    if {[get_clocks -quiet $from] eq "" || [get_clocks -quiet $to] eq ""} continue
    foreach delay {max min} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                      -group_path_count 1]
        set slack [expr {[llength $ends] ? [format %+.1f [get_property [lindex $ends 0] slack]] : "no path"}]
        puts [format "  %s to %s %s slack %s" $from $to [dict get {max setup min hold} $delay] $slack]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "flat_timing %-5s %-4s setup WNS %+8.1f TNS %10.1f  hold WNS %+8.1f TNS %10.1f ps  unconstrained %d" \
          $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [expr {$unconstrained + $unclocked}]]
if {[llength $failures]} {
    puts "FAIL  flat_timing $mode $corner: [join $failures {; }]"
    exit 1
}
puts "PASS  flat_timing $mode $corner"
