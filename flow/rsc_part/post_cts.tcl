# ============================================================================
# post_cts.tcl : SRAM clocks, port budgets and repair after the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Clock input buffer
# ----------------------------------------------------------------------------

# With CTS_CLOCK_INPUT_BUFFER the clock port drives one buffer beside the
# pin, which drives the tree. The constraints drive clk_core through a
# BUFx2, and with the early port gates' band buffers on the port's net that
# BUFx2 drove three buffers over 112 um, 55 ps of latency at SS that every
# port path pays the 5% derate on without reconvergence credit.
set block [ord::get_db_block]
if {[env_var_exists_and_non_empty CTS_CLOCK_INPUT_BUFFER]} {
    set port [$block findBTerm clk_core]
    set port_net [$port getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_CLOCK_INPUT_BUFFER)] clock_input]
    set net [odb::dbNet_create $block clock_input_net]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM clock pin joins the nearest leaf net of the ungated register
# tree, so that the macro is clocked with the registers around it.
set block [ord::get_db_block]

proc ungated_leaf {net root} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[$net getName] eq $root} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc ungated_leaves {block root} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_leaf* [$inst getName]] && [ungated_leaf [[$inst findITerm A] getNet] $root]} {
            lappend leaves $inst
        }
    }
    if {[llength $leaves] == 0} {
        utl::error FLW 31 "No ungated leaf buffer under $root"
    }
    return $leaves
}

set sram_buffers 0
foreach entry $::sram_clock_pins {
    lassign $entry name root
    set sram [$block findInst $name]
    set pin [$sram findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e30
    foreach leaf [ungated_leaves $block $root] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }

    # An SRAM clock pin loads a leaf as much as about 40 register clock
    # pins. With CTS_SRAM_CLOCK_BUFFER the SRAM gets a buffer of its own
    # beside its pin, fed from the leaf's input net, so that it is clocked
    # with the leaf's registers and its leaf keeps its slew.
    if {[env_var_exists_and_non_empty CTS_SRAM_CLOCK_BUFFER]} {
        set master [[ord::get_db] findMaster $::env(CTS_SRAM_CLOCK_BUFFER)]
        set buffer [odb::dbInst_create $block $master clock_sram_[incr sram_buffers]]
        set net [odb::dbNet_create $block [$buffer getName]_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$best findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $pin connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    } else {
        $pin connect [[$best findITerm Y] getNet]
    }
    utl::info FLW 32 [format "%s clock on %s, %.1f um away" $name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Input port registers
# ----------------------------------------------------------------------------

if {[env_var_exists_and_non_empty CTS_EARLY_PORTS_TCL]} {
    source $::env(CTS_EARLY_PORTS_TCL)
}

# ----------------------------------------------------------------------------
# Scan order along the clock tree
# ----------------------------------------------------------------------------

# Stitching follows location before the tree exists, so most scan hops join
# flops on different leaves, where the early and late derates on the unshared
# clock paths take away the hold slack. Each chain keeps its flops and its
# first and last flop. The flops between are put in clock-tree order, the
# nearest branch first at every fork and the nearest flop first within a leaf.
proc clock_path {net} {
    set path {}
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set path [linsert $path 0 [$driver getName]]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return $path
}

proc scan_source {net} {
    set buffers {}
    for {set depth 0} {$depth < 8} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list port "" $buffers]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return [list flop $driver $buffers]
        }
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    return [list none "" $buffers]
}

proc nearest_order {flops x y} {
    set ordered {}
    while {[llength $flops]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach inst $flops {
            lassign [$inst getLocation] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $flops $best]
        lappend ordered $inst
        lassign [$inst getLocation] x y
        set flops [lreplace $flops $best $best]
    }
    return $ordered
}

# Chains as stitched
set chain_heads {}
set next_flop [dict create]
set scan_buffers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [scan_source [[$inst findITerm SI] getNet]] kind source buffers
    if {$kind eq "port"} {
        lappend chain_heads $inst
    } elseif {$kind eq "flop" && $source ne "NULL"} {
        dict set next_flop [$source getName] $inst
        lappend scan_buffers {*}$buffers
    }
}

set hops_before 0
set hops_after 0
foreach head $chain_heads {
    set members [list $head]
    while {[dict exists $next_flop [[lindex $members end] getName]]} {
        lappend members [dict get $next_flop [[lindex $members end] getName]]
    }
    set first [lindex $members 0]
    set last [lindex $members end]

    # Clock tree of the chain, with the flop count and location sum of each branch
    set own [dict create]
    set children [dict create]
    set weight [dict create]
    foreach inst [lrange $members 1 end-1] {
        set path [clock_path [[$inst findITerm CLK] getNet]]
        dict lappend own $path $inst
        lassign [$inst getLocation] flop_x flop_y
        for {set depth 0} {$depth < [llength $path]} {incr depth} {
            set node [lrange $path 0 $depth]
            if {![dict exists $weight $node]} {
                dict set weight $node {0 0 0}
                dict lappend children [lrange $path 0 [expr {$depth - 1}]] $node
            }
            lassign [dict get $weight $node] count sum_x sum_y
            dict set weight $node [list [incr count] [expr {$sum_x + $flop_x}] [expr {$sum_y + $flop_y}]]
        }
    }

    # Depth-first walk, branches pushed farthest first
    lassign [$first getLocation] x y
    set order [list $first]
    set pending [list {}]
    while {[llength $pending]} {
        set node [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $own $node]} {
            set group [nearest_order [dict get $own $node] $x $y]
            lappend order {*}$group
            lassign [[lindex $group end] getLocation] x y
        }
        if {![dict exists $children $node]} {
            continue
        }
        set keyed {}
        foreach child [dict get $children $node] {
            lassign [dict get $weight $child] count sum_x sum_y
            lappend keyed [list [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}] $child]
        }
        foreach item [lsort -real -decreasing -index 0 $keyed] {
            lappend pending [lindex $item 1]
        }
    }
    lappend order $last

    # Restitch
    for {set index 1} {$index < [llength $order]} {incr index} {
        set leaf [[[lindex $members $index] findITerm CLK] getNet]
        if {$leaf ne [[[lindex $members [expr {$index - 1}]] findITerm CLK] getNet]} {
            incr hops_before
        }
        set inst [lindex $order $index]
        set previous [lindex $order [expr {$index - 1}]]
        if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
            incr hops_after
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect [[$previous findITerm QN] getNet]
    }
}

# Repair buffers on a scan hop that the new order no longer uses
set removed 0
foreach buffer $scan_buffers {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
    }
}
utl::info FLW 33 "Scan order: [llength $chain_heads] chains, $hops_before hops across leaves before and $hops_after after, $removed buffers removed"

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# The SDC is read again once the tree exists, so that at_mean_arrival
# counts the port budgets from the registers' mean clock arrival.
# With the early port registers the mean moves, and the reference register
# of the budgets is picked on the tree's wires.
if {[env_var_exists_and_non_empty CTS_EARLY_PORTS_TCL]} {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
estimate_parasitics -placement

# Every port input may change right at the mean clock arrival, and every
# SRAM input has 50 ps of hold time, so over a thousand paths need hold
# delay. The platform bars the HB delay cells with the other *xp* cells;
# they are freed here for hold repair only, which then needs about one cell
# a path instead of four buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
