# ============================================================================
# pre_cts.tcl : SRAM clock pins held off the tree builder
# ============================================================================

# The tree builder puts macros on a tree of their own, which clocks the
# SRAMs well before the registers that capture their data. Their clock
# pins are taken off here and joined to the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
utl::info FLW 30 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"
