# ============================================================================
# eco.tcl : slew and port-buffer repair on the routed database
# ============================================================================

# Reads the routed base database with the sign-off run's extraction of it,
# repairs slew, load and timing, and takes the wires off the nets that
# changed. eco_route.tcl routes them in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef

source $::env(LAYER_PARASITICS_FILE)

# What the extraction finds, for the log
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Starting state
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Scan inputs are stitched after the flow has buffered the ports, so a
# chain may start on a port with no buffer.
set port_buffer BUFx2_ASAP7_75t_R
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set unbuffered 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set unbuffered 1
        }
    }
    if {$unbuffered} {
        set name eco_port_buffer_$added
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
        set buffered [odb::dbNet_create $block ${name}_net]
        set loads [$net getITerms]
        set pin_box [$bterm getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 2000)}]
        set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 2000)}]
        foreach load $loads {
            $load disconnect
            $load connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
    }
}
utl::info FLW 80 "$added input ports given a buffer"

# ----------------------------------------------------------------------------
# Slew, capacitance and timing
# ----------------------------------------------------------------------------

# Repair judges each net on the extraction, but a net that it splits
# loses its extracted parasitics, and its new halves are timed as bare
# pins. Run R08's ECO so put a BUFx2 at the driver end of 115 um channel
# nets and left 19 pins at up to 444 ps. The new buffers are therefore
# BUFx4 or stronger, which drive such a net within the limit. Global-routing
# estimates cannot stand in: on the routed database they lack the routes
# of some nets (RSZ-0074), and they read some extracted misses below the
# margin (run R09: 18 pins at up to 353 ps).
set weak_buffers [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
set_dont_use $weak_buffers
repair_design -slew_margin 20 -cap_margin 10
unset_dont_use $weak_buffers
repair_timing -setup -hold -hold_margin 5 -verbose

# ----------------------------------------------------------------------------
# Legalize new and resized cells
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && \
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

proc destroy_wires {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [dict size $nets]
}

# Cells that eco_route.tcl found without an access point lose their
# nets' wires as well
set blocked {}
if {[file exists $::env(ECO_REROUTE)]} {
    set channel [open $::env(ECO_REROUTE)]
    foreach name [split [string trim [read $channel]] "\n"] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 83 "reroute list names $name, which is not in the database"
        }
        lappend blocked $inst
    }
    close $channel
}

# From the third run on, every signal net loses its wires and is routed
# again along its old guides
if {[llength $blocked] >= 2} {
    set rerouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
} else {
    set rerouted [destroy_wires [concat $changed $blocked]]
}
utl::info FLW 81 "[llength $changed] cells changed, [llength $blocked] cells from the reroute list, $rerouted nets rerouted"
global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
