# ============================================================================
# pdn.tcl : partition power grid with M6 supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M6 straps are the partition's supply pins; the top lands on them
# from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um, as over the SRAMs. At 5.4 um a row ending
# against a macro's keep-out could stand up to 5.2 um from its last M2 to
# M5 via and was fed from one end only; a BUFx24 of the clock tree at such a
# row end dropped 7.41 mV on VSS (run R08). The same analysis on the clock
# tree database gives 9.40 mV at 5.4 um and 3.67 mV at 2.7 um (run R09).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 rails across each macro; M5 straps over the
# macro join them to the M6 straps above.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $sram_masters} {
        lappend sram_masters $master
    }
}

# The core straps stop half way into the row keep-out around each macro, so
# the rails of the rows beside it keep their vias to M5.
set halo_x [expr {$::env(MACRO_ROWS_HALO_X) / 2.0}]
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) / 2.0}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo [list $halo_x $halo_y $halo_x $halo_y]

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
