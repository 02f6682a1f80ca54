# ============================================================================
# eco.tcl : slew and port-buffer repair on the routed database
# ============================================================================

# Reads the routed base database with the sign-off parasitics, repairs what
# the sign-off run found, reroutes only the nets that changed and writes
# 6_1_fill.odb of the ECO work area, from which the flow writes the final
# database, netlist, parasitics and GDS as usual.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef

source $::env(LAYER_PARASITICS_FILE)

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
        lassign [[[lindex $loads 0] getInst] getLocation] x y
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

repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -hold -hold_margin 5 -verbose

# ----------------------------------------------------------------------------
# Legalize new and resized cells
# ----------------------------------------------------------------------------

# Unchanged cells stay where they are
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

set nets [dict create]
foreach inst $changed {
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
utl::info FLW 81 "[llength $changed] cells changed, [dict size $nets] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
