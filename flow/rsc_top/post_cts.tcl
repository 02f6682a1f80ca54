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

# The trunk runs from the east edge along the north channel to the root in
# the middle of the strip and starts from its own buffer at the port.
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {[$port_box xMin] / double($dbu) - 3.0}]
set trunk [repeated_wire clock_trunk $tree_master $port_x $root_x $channel_y $root_loads $segment_limit]
set trunk_input [clock_buffer clock_trunk_0 $tree_master $port_x $channel_y $trunk]
$trunk_input connect $port_net
utl::info FLW 52 [format "Partition clock tree from (%.1f, %.1f) to 8 pins at y = %.1f" $root_x $root_y $pin_y]

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The top's clk_core registers must meet the partition pin latency plus the
# partition's internal insertion delay, and clk_cfg the top's clk_core
# registers. Delay buffers go in at the root of the later tree until the
# slow-corner means agree within half a buffer.
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

proc slow_mean {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    return [dict get $means slow]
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

# Inserts delay buffers ahead of the loads until the clock's mean arrival
# lies within half a buffer of the target, and returns the count. Each
# timing update takes about a minute at this size, so the buffers go in and
# out in groups sized from the delay measured so far.
proc delay_root {clock net loads target master name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]

    set start [slow_mean $clock]
    set mean $start
    set chain {}
    set serial 0
    for {set round 0} {$round < 6 && abs($mean - $target) > 12e-12} {incr round} {
        if {[llength $chain] == 0} {
            set change 4
        } else {
            set step [expr {max(($mean - $start) / [llength $chain], 8e-12)}]
            set change [expr {int(round(($target - $mean) / $step))}]
            set change [expr {max(-[llength $chain], min(60, $change))}]
        }
        if {$change == 0} {
            break
        }

        # New buffers go in next to the net, old ones come out there
        for {set index 0} {$index < $change} {incr index} {
            set input [clock_buffer ${name}_$serial $master $x $y $loads]
            $input connect $net
            set loads [list $input]
            lappend chain [$input getInst]
            incr serial
        }
        for {set index 0} {$index > $change} {incr index -1} {
            set buffer [lindex $chain end]
            set chain [lrange $chain 0 end-1]
            set output [[$buffer findITerm Y] getNet]
            set loads [$output getITerms]
            set loads [lsearch -all -inline -not -exact $loads [$buffer findITerm Y]]
            foreach load $loads {
                $load disconnect
                $load connect $net
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }

        estimate_parasitics -placement
        set mean [slow_mean $clock]
        utl::info FLW 55 [format "%s: %d delay buffers, mean arrival %.1f ps from %.1f ps, target %.1f ps" \
            $clock [llength $chain] [expr {$mean * 1e12}] [expr {$start * 1e12}] [expr {$target * 1e12}]]
    }
    return [llength $chain]
}

set latency_file [file join $::env(PART_ABSTRACT) rsc_part_latency.txt]
set latency_channel [open $latency_file]
set internal [dict get [read $latency_channel] slow]
close $latency_channel

set pin_total 0.0
foreach entry $::partition_clock_pins {
    set pin_total [expr {$pin_total + [pin_arrival [lindex $entry 0]/clk_core]}]
}
set pin_mean [expr {$pin_total / [llength $::partition_clock_pins]}]
set core_target [expr {$pin_mean + $internal}]
utl::info FLW 58 [format "Partition clock pins at %.1f ps, registers inside at %.1f ps" \
    [expr {$pin_mean * 1e12}] [expr {$core_target * 1e12}]]

set register_loads [root_loads $port_net clock_trunk_0]
set core_steps [delay_root clk_core $port_net $register_loads $core_target $delay_master clock_core_delay]
set core_mean [slow_mean clk_core]

set cfg_net [[$block findBTerm clk_cfg] getNet]
set cfg_steps [delay_root clk_cfg $cfg_net [root_loads $cfg_net ""] $core_mean $delay_master clock_cfg_delay]

utl::info FLW 53 [format "Partition pins %.1f ps, internal %.1f ps, top clk_core registers %.1f ps after %d delay buffers, clk_cfg %.1f ps after %d" \
    [expr {$pin_mean * 1e12}] [expr {$internal * 1e12}] [expr {$core_mean * 1e12}] $core_steps \
    [expr {[slow_mean clk_cfg] * 1e12}] $cfg_steps]
if {$core_mean > $core_target + 30e-12} {
    utl::warn FLW 54 [format "Top clk_core registers arrive %.1f ps after the partition registers" \
        [expr {($core_mean - $core_target) * 1e12}]]
}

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
