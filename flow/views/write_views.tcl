# ============================================================================
# write_views.tcl : hand-off views of one level, one task a session
# ============================================================================

set level    $::env(VIEWS_LEVEL)
set task     $::env(VIEWS_TASK)
set out      [file normalize $::env(VIEWS_OUT)]
set platform [file normalize $::env(VIEWS_PLATFORM)]
set stamp    "written by make $::env(VIEWS_TARGET)"
file mkdir $out

source [file join [file dirname [info script]] view_common.tcl]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Timing groups on output pins of a few kit cells, harmless
suppress_message STA 1212

# The kit's views of one corner, as the flow's corner lists name them. The
# SRAMs have a typical view only, and the top reads the partition's own
# view of the corner.
proc read_corner {corner} {
    global platform level
    set process [dict get {slow SS typ TT fast FF} $corner]
    foreach vt {L R SL} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                                 SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty -corner $corner \
                $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
    if {$level eq "rsc_top"} {
        set view [file normalize $::env(VIEWS_PART_LIBS)]/rsc_part_$corner.lib
        if {![file readable $view]} {
            error "no partition view $view"
        }
        read_liberty -corner $corner $view
    }
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------

# Sign-off extracts from a copy whose names lose the escape before each
# slash that the tree builder writes under a kept module. The same rename
# here lets its parasitics and every written view name the same nets.
proc read_database {} {
    set odb [file normalize $::env(VIEWS_ODB)]
    if {![file readable $odb]} {
        error "no database $odb"
    }
    read_db $odb
    set block [ord::get_db_block]
    if {[$block getName] ne $::level} {
        error "$odb holds [$block getName], not $::level"
    }
    set renamed 0
    foreach one [concat [$block getInsts] [$block getNets]] {
        if {[regsub -all {\\/} [$one getName] / plain]} {
            $one rename $plain
            incr renamed
        }
    }
    puts "views: $renamed instance and net names without the escaped slash"
    return $block
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

# The flow SDC as write_view_sdc leaves it, sign-off's extraction, and the
# late view from write_timing_model. The earliest and latest arrival at
# each output go to a file of their own, from which early_view.py makes
# the early view.
if {$task eq "model"} {
    set corner $::env(VIEWS_CORNER)
    set process [dict get {slow SS typ TT fast FF} $corner]
    define_corners $corner
    read_corner $corner
    read_database

    set sdc [file dirname $out]/logs/${level}_${corner}_view.sdc
    write_view_sdc [file normalize $::env(VIEWS_SDC)] $sdc
    read_sdc $sdc

    read_view_parasitics [file normalize $::env(VIEWS_SPEF_DIR)]/$process.spef $level
    check_annotation

    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]

    set view $out/${level}_$corner.lib
    write_timing_model -scene $corner -library_name $level -cell_name $level $view
    prepend $view "/* $level timing view, $corner corner, $stamp */"
    puts "views: $view"
    write_output_arrivals [file dirname $out]/logs/${level}_${corner}_arrivals.txt
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$task eq "layout"} {
    set block [read_database]
    set tech [ord::get_db_tech]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set lef $out/$level.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # The writer blocks every occupied layer over the whole block, implant
    # layers too. Only the routing layers are kept. Above the level's own
    # signal layers the block holds only its supply grid, so there each
    # strap that is no pin is blocked as drawn and the rest stays open.
    set highest [[$tech findLayer $::env(VIEWS_TOP_LAYER)] getRoutingLevel]
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_boxes [list [[$box getTechLayer] getName] \
                                       [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getRoutingLevel] <= $highest} continue
                set shape [list [[$wire getTechLayer] getName] \
                               [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                if {$shape ni $pin_boxes} {
                    dict lappend straps [lindex $shape 0] [lrange $shape 1 end]
                }
            }
        }
    }

    set stream [open $lef r]
    set text [read $stream]
    close $stream
    if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text whole body]} {
        error "$lef has no obstructions"
    }
    set obstructions {}
    set keep 0
    foreach line [split [string range $text {*}$body] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set routing [[$tech findLayer $layer] getRoutingLevel]
            set keep [expr {$routing > 0 && $routing <= $highest}]
            if {$keep} {
                lappend obstructions $line
            } elseif {$routing > 0 && [dict exists $straps $layer]} {
                lappend obstructions $line
                foreach rect [lsort -unique [dict get $straps $layer]] {
                    lappend obstructions [format "     RECT  %s ;" [join [lmap value $rect {
                        format %.3f [expr {$value / $dbu}]}] " "]]
                }
            }
        } elseif {$keep} {
            lappend obstructions $line
        }
    }
    set text [string replace $text {*}$whole "\n  OBS\n[join $obstructions \n]\n  END\n"]
    set stream [open $lef w]
    puts -nonewline $stream $text
    close $stream
    prepend $lef "# $level abstract, $stamp"

    # Netlist without fill, taps and other cells that have no signal pin
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
        set signals 0
        foreach pin [$master getMTerms] {
            incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells $physical $out/$level.v

    # Pin order: the edge that each signal pin touches, its layer, its rank
    # along the edge and the offset of its centre from the lower-left corner
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
        if {[llength $boxes] != 1} {
            error "$name has [llength $boxes] pin shapes, expected one"
        }
        set box [lindex $boxes 0]
        if {[$box yMax] == [$die yMax]} {
            set edge N
            set offset [expr {([$box xMin] + [$box xMax]) / 2.0}]
        } elseif {[$box yMin] == [$die yMin]} {
            set edge S
            set offset [expr {([$box xMin] + [$box xMax]) / 2.0}]
        } elseif {[$box xMax] == [$die xMax]} {
            set edge E
            set offset [expr {([$box yMin] + [$box yMax]) / 2.0}]
        } elseif {[$box xMin] == [$die xMin]} {
            set edge W
            set offset [expr {([$box yMin] + [$box yMax]) / 2.0}]
        } else {
            error "$name lies on no edge of the die"
        }
        lappend pins [list $edge [expr {$offset / $dbu}] $name [[$box getTechLayer] getName]]
    }

    set file $out/${level}_pins.txt
    set stream [open $file w]
    puts $stream "# $level pin order, $stamp"
    puts $stream "# Offsets in um from the lower-left corner, along x on N and S, along y on E and W"
    puts $stream [format "# %-6s %-24s %-6s %6s %12s" edge pin layer order offset]
    foreach edge {N S E W} {
        set rank 0
        foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
            lassign $pin edge offset name layer
            puts $stream [format "  %-6s %-24s %-6s %6d %12.3f" $edge $name $layer [incr rank] $offset]
        }
    }
    close $stream
    puts "views: $lef, $out/$level.v, $file ([llength $pins] signal pins)"
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# Both timing corners are loaded, so that the reference pin of each port
# budget is the register nearest the mean arrival at both, and the written
# file serves every corner. The mode files source their common part from
# the project's root.
if {$task eq "sdc"} {
    set mode $::env(VIEWS_MODE)
    define_corners slow fast
    read_corner slow
    read_corner fast
    read_database
    read_view_parasitics [file normalize $::env(VIEWS_SPEF_DIR)]/SS.spef $level -corner slow
    read_view_parasitics [file normalize $::env(VIEWS_SPEF_DIR)]/FF.spef $level -corner fast

    set ::clock_tree_built 1
    set here [pwd]
    cd [file normalize $::env(VIEWS_SDC_ROOT)]
    source constraints/${level}_$mode.sdc
    cd $here

    set file $out/${level}_$mode.sdc
    write_sdc -no_timestamp $file
    prepend $file "# $level constraints, $mode mode, $stamp"
    puts "views: $file"
}
