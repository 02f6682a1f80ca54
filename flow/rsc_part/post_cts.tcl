# ============================================================================
# post_cts.tcl : SRAM clocks, port budgets and repair after the tree
# ============================================================================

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
    $pin connect [[$best findITerm Y] getNet]
    utl::info FLW 32 [format "%s clock on %s, %.1f um away" $name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# The SDC is read again once the tree exists, so that at_mean_arrival
# counts the port budgets from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
estimate_parasitics -placement

# Every port input may change right at the mean clock arrival, and every
# scan flop takes SI straight from its neighbour's QN, so several thousand
# paths need hold delay. The platform bars the HB delay cells with the
# other *xp* cells; they are freed here for hold repair only, which then
# needs about one cell a path instead of four buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
