# ============================================================================
# eco_route.tcl : detailed routing and fill of the ECO database
# ============================================================================

# Routes what eco.tcl left unrouted, in a session of its own on the
# database that it wrote. The stage skips the router when nothing changed.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_0_eco.odb

# Nets left without wires by the ECO session
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
utl::info FLW 84 "$unrouted nets to route"

# A pin without an access point stops the router before it is done. Its
# cell goes on the reroute list, and the next ECO run takes its nets'
# wires off too. The error's text reaches only the log, so the router's
# output is also copied into a string.
utl::teeStringBegin
set failed 0
if {$unrouted > 0} {
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1} message]
}
set output [utl::teeStringEnd]
if {$failed} {
    if {[regexp {Pin (.+)/[^/ ]+ does not have access point} $output -> name]} {
        set channel [open $::env(ECO_REROUTE) a]
        puts $channel $name
        close $channel
        utl::warn FLW 82 "$name written to the reroute list"
    }
    error $message
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
