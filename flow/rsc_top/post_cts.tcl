# ============================================================================
# post_cts.tcl : partition clock tree and clock balance
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Longest clock wire between two buffers, in um. A BUFx12f on 50 um of M5
# keeps the edge under the 60 ps clock slew limit at the typical corner.
set segment_limit 50.0
set tree_master [$db findMaster BUFx12f_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Buffers along a wire
# ----------------------------------------------------------------------------

# Places a buffer at (x, y) in um, driving the given pins, and returns its
# input pin.
proc clock_buffer {name master x y loads} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

# Drives the loads from (from_x, y) to (to_x, y) through evenly spaced
# repeaters and returns the input of the first.
proc repeated_wire {name master from_x to_x y loads limit} {
    set length [expr {abs($to_x - $from_x)}]
    set count [expr {int(ceil($length / $limit)) - 1}]
    for {set index $count} {$index >= 1} {incr index -1} {
        set x [expr {$from_x + ($to_x - $from_x) * $index / ($count + 1.0)}]
        set loads [list [clock_buffer ${name}_repeater_$index $master $x $y $loads]]
    }
    return $loads
}

# Drives the loads from (x, from_y) to (x, to_y) through evenly spaced
# repeaters and returns the input of the first.
proc repeated_column {name master x from_y to_y loads limit} {
    set length [expr {abs($to_y - $from_y)}]
    set count [expr {int(ceil($length / $limit)) - 1}]
    for {set index $count} {$index >= 1} {incr index -1} {
        set y [expr {$from_y + ($to_y - $from_y) * $index / ($count + 1.0)}]
        set loads [list [clock_buffer ${name}_repeater_$index $master $x $y $loads]]
    }
    return $loads
}

# ----------------------------------------------------------------------------
# Partition tree
# ----------------------------------------------------------------------------

# A binary tree along the north channel: each node stands midway between
# its two children, so both branches of a node have equal wire and equal
# repeaters, and all eight partition pins see the same latency.
set sinks {}
foreach entry $::partition_clock_pins {
    lassign $entry name net_name
    set pin [[$block findInst $name] findITerm clk_core]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend sinks [list $x $y [list $pin]]
}
set sinks [lsort -real -index 0 $sinks]
set pin_y [lindex [lindex $sinks 0] 1]
set channel_y [expr {$pin_y + 2.0}]

set level 0
while {[llength $sinks] > 1} {
    set nodes {}
    for {set index 0} {$index < [llength $sinks]} {incr index 2} {
        lassign [lindex $sinks $index] west_x west_y west_loads
        lassign [lindex $sinks [expr {$index + 1}]] east_x east_y east_loads
        set x [expr {($west_x + $east_x) / 2.0}]
        set name clock_tree_${level}_[expr {$index / 2}]
        set west [repeated_wire ${name}_west $tree_master $x $west_x $channel_y $west_loads $segment_limit]
        set east [repeated_wire ${name}_east $tree_master $x $east_x $channel_y $east_loads $segment_limit]
        set input [clock_buffer $name $tree_master $x $channel_y [concat $west $east]]
        lappend nodes [list $x $channel_y [list $input]]
    }
    set sinks $nodes
    incr level
}
lassign [lindex $sinks 0] root_x root_y root_loads

# ----------------------------------------------------------------------------
# Trunk from the clock port
# ----------------------------------------------------------------------------

# The port stands on the north edge over the middle gap, a few um from the
# root, and drives it through a buffer of its own in the channel.
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set trunk [repeated_wire clock_trunk $tree_master $port_x $root_x $channel_y $root_loads $segment_limit]
set trunk_input [clock_buffer clock_trunk_0 $tree_master $port_x $channel_y $trunk]
$trunk_input connect $port_net
utl::info FLW 52 [format "Partition clock tree from (%.1f, %.1f) to 8 pins at y = %.1f, port at x = %.1f" \
    $root_x $root_y $pin_y $port_x]

# ----------------------------------------------------------------------------
# Segment trees
# ----------------------------------------------------------------------------

# The tree builder gave each segment's root a branch of the port's tree,
# which is left without loads once the roots are taken off it. Each root is
# driven instead from the partition tree beside its segment, through a
# chain of delay buffers beside the root: the channel segments from their
# own partition's pin, the top logic from the last partition's. A south
# channel's chain is fed down the row gap by repeaters.
proc partition_leaf {name} {
    set net [[[[ord::get_db_block] findInst $name] findITerm clk_core] getNet]
    return $net
}

# Net the given number of buffers up the partition tree from a net
proc upstream_net {net steps} {
    for {set step 0} {$step < $steps} {incr step} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

set gap_x {}
foreach entry $::partition_clock_pins {
    set box [[$block findInst [lindex $entry 0]] getBBox]
    lappend gap_x [list [$box xMax] [lindex $entry 0]]
}
set gap_x [lsort -integer -index 0 $gap_x]
set gap [expr {[[[$block findInst [lindex $gap_x 1 1]] getBBox] xMin] - [lindex $gap_x 0 0]}]

set chains {}
dict for {segment name} $::segment_roots {
    set root [$block findInst $name]
    set input [$root findITerm A]
    $input disconnect
    set index [string trimright $segment s]
    set partition [lindex $gap_x [expr {min($index, 7)}] 1]
    set x [expr {([lindex $gap_x [expr {min($index, 7)}] 0] + $gap / 2.0) / $dbu}]
    if {$segment == 8} {
        set x [expr {$x + $gap / double($dbu)}]
    }
    set root_y [expr {double([lindex [$root getLocation] 1]) / $dbu}]
    if {[string match *s $segment]} {
        set first [clock_buffer ${name}_delay_0 $delay_master $x $root_y [list $input]]
        foreach load [repeated_column ${name}_feed $tree_master $x $channel_y $root_y \
                          [list $first] $segment_limit] {
            $load connect [partition_leaf $partition]
        }
    } elseif {$segment == 8} {
        set first [clock_buffer ${name}_delay_0 $delay_master $x $channel_y [list $input]]
        # The top logic's tree holds the clock gates and 400 registers, and
        # arrived 65 ps late from the last partition's pin with a single
        # delay buffer (run R07A), so its chain starts four buffers up the
        # partition tree. That node stands about 220 um west of the chain;
        # the wire gets repeaters like the partition tree, because unrepeated
        # it was 135 ps (fast) to 158 ps (slow) in extraction, far above
        # the placement estimate, and put the top's registers behind
        # clk_ref and clk_cfg (run R08).
        set source [upstream_net [partition_leaf $partition] 4]
        set source_x $x
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} {
                set source_x [expr {double([lindex [[$iterm getInst] getLocation] 0]) / $dbu}]
            }
        }
        foreach load [repeated_wire ${name}_feed $tree_master $source_x $x $channel_y \
                          [list $first] $segment_limit] {
            $load connect $source
        }
    } else {
        # Beside its root in the north channel, whose rows reach M5 every
        # 9.4 um, rather than at the top of the row gap (run R10: the gap
        # east of u_part7 held this chain and four BUFx24 leaf buffers
        # 8.4 um from its nearest M5 strap, and dropped 15.1 mV)
        set root_x [expr {double([lindex [$root getLocation] 0]) / $dbu}]
        set first [clock_buffer ${name}_delay_0 $delay_master $root_x $root_y [list $input]]
        $first connect [partition_leaf $partition]
    }
    dict set chains $segment [list [$first getInst]]
}

# Port tree buffers left without loads
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]] && ![string match CLKBUF* [$master getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL"} {
            continue
        }
        if {[$output getNet] eq "NULL"} {
            if {[string match clkload* [$inst getName]]} {
                odb::dbInst_destroy $inst
                incr removed
                set found 1
            }
            continue
        }
        set net [$output getNet]
        if {[$net getSigType] ne "CLOCK" && ![string match clkbuf* [$inst getName]]} {
            continue
        }
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
}
utl::info FLW 63 "$removed clock buffers without loads removed"

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Every segment's registers must meet the partition pin latency plus the
# partition's internal insertion delay. clk_cfg is matched to the top's
# clk_core registers, because the two are timed as synchronous, and
# clk_ref too, because shift mode times all three clocks as one. Delay
# buffers go in at the end of each chain, or at the root of the clk_cfg and
# clk_ref trees, until the slow-corner means agree within half a buffer.
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

proc slow_mean {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    return [dict get $means slow]
}

proc segment_means {} {
    lassign [::clock_arrival::measure clk_core] name pins means
    set sums {}
    set counts {}
    dict for {pin corners} $pins {
        set inst [[sta::sta_to_db_inst [$pin instance]] getName]
        if {![dict exists $::segment_of $inst] || ![dict exists $corners slow]} {
            continue
        }
        set segment [dict get $::segment_of $inst]
        if {![dict exists $sums $segment]} {
            dict set sums $segment 0.0
        }
        dict incr counts $segment
        dict set sums $segment [expr {[dict get $sums $segment] + [dict get $corners slow]}]
    }
    set result {}
    dict for {segment sum} $sums {
        dict set result $segment [expr {$sum / [dict get $counts $segment]}]
    }
    return $result
}

proc pin_arrival {pin_name} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    sta::worst_slack_cmd max
    return [dict get [::clock_arrival::at_vertex $vertex rise] clk_core slow]
}

proc root_loads {net exclude} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $exclude} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Adds (count > 0) or removes delay buffers at the end of a chain, next to
# its last buffer, and returns the chain.
proc change_chain {chain count master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    for {set index 0} {$index < $count} {incr index} {
        set last [lindex $chain end]
        set output [[$last findITerm Y] getNet]
        set loads [lsearch -all -inline -not -exact [$output getITerms] [$last findITerm Y]]
        lassign [$last getLocation] x y
        set name [regsub {_[0-9]+$} [$last getName] ""]_[llength $chain]
        set input [clock_buffer $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $loads]
        $input connect $output
        lappend chain [$input getInst]
    }
    for {set index 0} {$index > $count && [llength $chain] > 1} {incr index -1} {
        set last [lindex $chain end]
        set chain [lrange $chain 0 end-1]
        set output [[$last findITerm Y] getNet]
        set input_net [[$last findITerm A] getNet]
        set loads [lsearch -all -inline -not -exact [$output getITerms] [$last findITerm Y]]
        foreach load $loads {
            $load disconnect
            $load connect $input_net
        }
        odb::dbInst_destroy $last
        odb::dbNet_destroy $output
    }
    return $chain
}

# Starts a chain at a clock port's net, ahead of the given loads
proc root_chain {name net loads master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set input [clock_buffer ${name}_0 $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $loads]
    $input connect $net
    return [list [$input getInst]]
}

set latency_file [file join $::env(PART_ABSTRACT) rsc_part_latency.txt]
set latency_channel [open $latency_file]
set internal [dict get [read $latency_channel] slow]
close $latency_channel

set cfg_net [[$block findBTerm clk_cfg] getNet]
set ref_net [[$block findBTerm clk_ref] getNet]
dict set chains clk_cfg [root_chain clock_cfg_delay $cfg_net [root_loads $cfg_net ""] $delay_master]
dict set chains clk_ref [root_chain clock_ref_delay $ref_net [root_loads $ref_net ""] $delay_master]

# Each round measures every mean in one timing update and moves each chain
# by the buffers that its miss needs at the delay per buffer seen so far.
set step 20e-12
set history {}
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set pin_total 0.0
    foreach entry $::partition_clock_pins {
        set pin_total [expr {$pin_total + [pin_arrival [lindex $entry 0]/clk_core]}]
    }
    set pin_mean [expr {$pin_total / [llength $::partition_clock_pins]}]
    set target [expr {$pin_mean + $internal}]
    set means [segment_means]
    dict set means clk_cfg [slow_mean clk_cfg]
    dict set means clk_ref [slow_mean clk_ref]

    set moved 0
    set report {}
    # clk_cfg and clk_ref meet the top logic's clk_core registers, which
    # may stand behind the partitions' when their chain is down to one
    # buffer.
    set top_target [expr {max($target, [dict get $means 8])}]
    dict for {key chain} $chains {
        set mean [dict get $means $key]
        set miss [expr {($key in {clk_cfg clk_ref} ? $top_target : $target) - $mean}]
        lappend report [format "%s %.1f/%d" $key [expr {$mean * 1e12}] [llength $chain]]
        if {[dict exists $history $key]} {
            lassign [dict get $history $key] last_mean last_length
            if {[llength $chain] != $last_length} {
                set measured [expr {($mean - $last_mean) / ([llength $chain] - $last_length)}]
                if {$measured > 5e-12} {
                    set step $measured
                }
            }
        }
        dict set history $key [list $mean [llength $chain]]
        if {abs($miss) <= 12e-12} {
            continue
        }
        set count [expr {int(round($miss / $step))}]
        if {$count == 0} {
            continue
        }
        set changed [change_chain $chain $count $delay_master]
        if {[llength $changed] != [llength $chain]} {
            set moved 1
        }
        dict set chains $key $changed
    }
    utl::info FLW 55 [format "Balance round %d: target %.1f ps (pins %.1f + %.1f), clk_cfg and clk_ref %.1f ps, %s" \
        $round [expr {$target * 1e12}] [expr {$pin_mean * 1e12}] [expr {$internal * 1e12}] \
        [expr {$top_target * 1e12}] [join $report ", "]]
    if {!$moved} {
        break
    }
}

set core_target $target
dict for {key mean} $means {
    if {$mean > $core_target + 30e-12} {
        utl::warn FLW 54 [format "%s registers arrive %.1f ps after the partition registers" \
            $key [expr {($mean - $core_target) * 1e12}]]
    }
}
utl::info FLW 53 [format "Partition pins %.1f ps, internal %.1f ps, target %.1f ps" \
    [expr {$pin_mean * 1e12}] [expr {$internal * 1e12}] [expr {$core_target * 1e12}]]

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

global_connect
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Every port input may change right at the mean clock arrival, and every
# scan flop takes SI straight from its neighbour's QN, so several thousand
# paths need hold delay. The platform bars the HB delay cells with the
# other *xp* cells; they are freed here for hold repair only, which then
# needs about one cell a path instead of four buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
