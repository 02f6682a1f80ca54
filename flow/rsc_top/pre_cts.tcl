# ============================================================================
# pre_cts.tcl : partition pins held off, register trees per segment
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set root_master [$db findMaster BUFx12f_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the eight partitions on a macro tree with no
# regard for their internal insertion delay. Their clock pins are taken off
# here and post_cts.tcl drives them from a balanced tree of its own.
set ::partition_clock_pins {}
set partitions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk_core]
    lappend ::partition_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    lappend partitions [list [[$inst getBBox] xMin] $inst]
    $pin disconnect
}
if {[llength $::partition_clock_pins] != 8} {
    utl::error FLW 56 "Expected 8 partition clock pins, found [llength $::partition_clock_pins]"
}
utl::info FLW 57 "[llength $::partition_clock_pins] partition clock pins held off the tree"

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

# The top's clk_core registers stand in nine segments: the channels beside
# each partition, up to the next one, and the top logic east of the row.
# Each segment's registers get a root buffer of their own, from which the
# tree builder makes a local tree. post_cts.tcl then drives each root from
# the partition tree through a delay chain, so that every segment meets the
# partitions' register latency however far it lies from the clock port.
set partitions [lsort -integer -index 0 $partitions]
set gap [expr {[[[lindex $partitions 1 1] getBBox] xMin] - [[[lindex $partitions 0 1] getBBox] xMax]}]
set bounds {}
foreach entry $partitions {
    lappend bounds [expr {[[[lindex $entry 1] getBBox] xMax] + $gap}]
}
set part_box [[lindex $partitions 0 1] getBBox]
set middle_y [expr {([$part_box yMin] + [$part_box yMax]) / 2}]

set port_net [[$block findBTerm clk_core] getNet]
set members {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set segment 8
    for {set index 0} {$index < 8} {incr index} {
        if {$x < [lindex $bounds $index]} {
            set segment $index
            break
        }
    }
    # A channel segment's registers stand in its north and south channels,
    # about 115 um apart. With one root between them the tree builder put
    # the south registers' leaf buffer at mid height and its net ran 72 um
    # down the column (run R09C: 78.5 ps at the typical corner against the
    # 60 ps clock slew limit), so each channel gets a root of its own.
    if {$segment < 8 && $y < $middle_y} {
        set segment ${segment}s
    }
    dict lappend members $segment $iterm
}

# Registers behind a clock gate belong to the gate's segment
proc segment_registers {iterms} {
    set names {}
    foreach iterm $iterms {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set names [concat $names [segment_registers [[[$inst findITerm GCLK] getNet] getITerms]]]
        } else {
            lappend names [$inst getName]
        }
    }
    return $names
}

# Each root stands at the middle of its registers: a channel's in that
# channel, the top logic's among the top logic. Keys are the segment's
# number for the north channel and the top logic, with an s appended for a
# south channel.
set ::segment_roots {}
set ::segment_of {}
dict for {segment iterms} $members {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]

    set name clock_segment_$segment
    set root [odb::dbInst_create $block $root_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$root findITerm Y] connect $net
    [$root findITerm A] connect $port_net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $root setLocation $x $y
    $root setPlacementStatus PLACED

    foreach register [segment_registers $iterms] {
        dict set ::segment_of $register $segment
    }
    dict set ::segment_roots $segment $name
    utl::info FLW 62 [format "Segment %s: %d clock pins, root at (%.1f, %.1f)" $segment [llength $iterms] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
