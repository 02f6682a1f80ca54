# ============================================================================
# pre_cts.tcl : partition clock pins held off the tree builder
# ============================================================================

# The tree builder would put the eight partitions on a macro tree with no
# regard for their internal insertion delay. Their clock pins are taken off
# here, the builder makes the register trees, and post_cts.tcl drives the
# partitions from a balanced tree of its own.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk_core]
    lappend ::partition_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
if {[llength $::partition_clock_pins] != 8} {
    utl::error FLW 56 "Expected 8 partition clock pins, found [llength $::partition_clock_pins]"
}
utl::info FLW 57 "[llength $::partition_clock_pins] partition clock pins held off the tree"
