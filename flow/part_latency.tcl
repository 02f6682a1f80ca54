# ============================================================================
# part_latency.tcl : partition register clock latency for the top
# ============================================================================

# Run with one corner loaded. Appends "CORNER SECONDS" to LATENCY_FILE, the
# mean clk_core arrival at the partition's registers with its parasitics,
# which the top's clock balance adds to the partition pin latency.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LATENCY_STAGE).odb $::env(LATENCY_STAGE).sdc
read_spef $::env(RESULTS_DIR)/$::env(LATENCY_STAGE).spef

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure clk_core] name pins means
if {[dict size $means] != 1} {
    utl::error FLW 60 "Expected one corner, found [dict keys $means]"
}
set channel [open $::env(LATENCY_FILE) a]
dict for {corner seconds} $means {
    puts $channel "$::env(CORNERS) $seconds"
    utl::info FLW 61 [format "Partition clk_core latency at %s: %.1f ps" $::env(CORNERS) [expr {$seconds * 1e12}]]
}
close $channel
