# ============================================================================
# clock_tree.tcl : clock arrival across partitions and top, one corner
# ============================================================================

# The design is loaded and constrained as for flat timing, in func mode
set ::env(FLAT_MODE) func
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# The partition budgets are derived from the top's on the basis that every
# level has the same mean clk_core arrival. A level may differ from the
# others by 5% of the period, the window that sign-off gives port registers
# around their own level's mean.
set core_period [get_property [get_clocks clk_core] period]
set balance_limit [expr {0.05 * $core_period}]

# ----------------------------------------------------------------------------
# Register arrivals by level
# ----------------------------------------------------------------------------

# Midway between early and late arrival of the rising edge, in ps, or
# nothing where no rising edge arrives
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
        return ""
    }
    return [expr {($late + $early) / 2.0}]
}

set levels [concat $partitions rsc_top]
set times {}
set edgeless 0
foreach clock {clk_core clk_cfg} {
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set level rsc_top
        regexp {^(u_part\d+)/} $name -> level
        set time [arrival $pin]
        if {$time eq ""} {
            incr edgeless
        } else {
            dict lappend times $clock,$level $time
        }
    }
}
if {$edgeless} {
    lappend failures "$edgeless registers get no rising clock edge"
}

# Registers that no clock reaches
set clocked {}
foreach clock [all_clocks] {
    foreach pin [concat [all_registers -rise_clock $clock -clock_pins] [all_registers -fall_clock $clock -clock_pins]] {
        dict set clocked [get_full_name $pin] 1
    }
}
set unclocked [expr {[llength [all_registers -clock_pins]] - [dict size $clocked]}]
if {$unclocked} {
    lappend failures "$unclocked register clock pins without a clock"
}

proc statistics {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

puts "clk_core arrival at the registers (func, $corner):"
set means {}
set everything {}
foreach level $levels {
    if {![dict exists $times clk_core,$level]} {
        lappend failures "no clk_core register in $level"
        puts [format "  %-8s no registers" $level]
        continue
    }
    set values [dict get $times clk_core,$level]
    lassign [statistics $values] count least mean most
    dict set means $level $mean
    if {$level ne "rsc_top"} {
        lappend everything {*}$values
    }
    puts [format "  %-8s %6d  min %8.1f  mean %8.1f  max %8.1f  spread %6.1f ps" \
              $level $count $least $mean $most [expr {$most - $least}]]
}

# Partition clock pins, at the first cells inside each partition
puts "clk_core arrival at the partition clock pins:"
foreach part $partitions {
    set values {}
    foreach pin [get_fanout -from [get_pins $part/clk_core] -pin_levels 1 -flat] {
        set name [get_full_name $pin]
        if {[string match $part/* $name] && $name ne "$part/clk_core"} {
            lappend values {*}[arrival $pin]
        }
    }
    if {[llength $values]} {
        puts [format "  %-8s %8.1f ps" $part [tcl::mathfunc::min {*}$values]]
    } else {
        puts [format "  %-8s no load" $part]
    }
}

# ----------------------------------------------------------------------------
# Skew between levels
# ----------------------------------------------------------------------------

if {[llength $everything]} {
    lassign [statistics $everything] count least mean most
    puts [format "partitions together: %d registers, min %.1f, mean %.1f, max %.1f, skew %.1f ps" \
              $count $least $mean $most [expr {$most - $least}]]
}

set partition_means [lmap part $partitions {expr {[dict exists $means $part] ? [dict get $means $part] : {}}}]
set partition_means [lsearch -all -inline -not $partition_means {}]
if {[llength $partition_means]} {
    set spread [expr {[tcl::mathfunc::max {*}$partition_means] - [tcl::mathfunc::min {*}$partition_means]}]
    puts [format "skew between partition means: %.1f ps (at most %.1f)" $spread $balance_limit]
    if {$spread > $balance_limit} {
        lappend failures [format "partition means %.1f ps apart" $spread]
    }
}

if {[dict exists $means rsc_top] && [llength $partition_means]} {
    set partition_mean [expr {[tcl::mathop::+ {*}$partition_means] / [llength $partition_means]}]
    set offset [expr {[dict get $means rsc_top] - $partition_mean}]
    puts [format "rsc_top mean - partition mean: %+.1f ps (at most %.1f)" $offset $balance_limit]
    if {abs($offset) > $balance_limit} {
        lappend failures [format "rsc_top clk_core mean %+.1f ps from the partitions" $offset]
    }
}

if {[dict exists $times clk_cfg,rsc_top] && [dict exists $means rsc_top]} {
    lassign [statistics [dict get $times clk_cfg,rsc_top]] count least mean most
    set skew [expr {$mean - [dict get $means rsc_top]}]
    puts [format "clk_cfg at rsc_top: %d registers, min %.1f, mean %.1f, max %.1f ps" $count $least $mean $most]
    puts [format "clk_cfg - clk_core mean skew at rsc_top: %+.1f ps (at most %.1f)" $skew $balance_limit]
    if {abs($skew) > $balance_limit} {
        lappend failures [format "clk_cfg %+.1f ps from clk_core at rsc_top" $skew]
    }
} else {
    lappend failures "no clk_cfg or clk_core register at rsc_top"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
    puts "FAIL  clock_tree $corner: [join $failures {; }]"
    exit 1
}
puts "PASS  clock_tree $corner"
