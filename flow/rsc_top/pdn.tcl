# ============================================================================
# pdn.tcl : strip power grid from M9 down to partition M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------

# A partition's supply current enters the top grid at the middle of its M6
# supply pins, so the M7 to M9 straps are laid out from the partition
# midlines and from its pin rows.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $dbu}]
set core_y [expr {[$core yMin] / $dbu}]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] < 2} {
    utl::error FLW 70 "The strip grid needs the partition row, found [llength $partitions] partitions"
}
set west [lindex $partitions 0 1]
set part_pitch [expr {([lindex $partitions 1 0] - [lindex $partitions 0 0]) / $dbu}]
set part_mid [expr {([[$west getBBox] xMin] + [[$west getBBox] xMax]) / 2.0 / $dbu}]

# Lowest VSS and VDD pin of the partition and the pin pitch, in um
set pin_y {}
foreach net {VSS VDD} {
    set levels {}
    foreach pin [[[$west getMaster] findMTerm $net] getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend levels [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
    }
    set levels [lsort -real $levels]
    lappend pin_y [expr {[lindex [$west getLocation] 1] / $dbu + [lindex $levels 0]}]
    set pin_pitch [expr {[lindex $levels 1] - [lindex $levels 0]}]
}
set pin_mid [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2.0}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M1 to M6 serve the cells in the channels and the east region and stop
# at each partition's halo. M5 straps are kept sparse because the port nets
# cross the channels on M5. Every strap pair starts with VSS, and pdngen
# puts the centre line of the first strap at the offset.
#
# The rows in the gap between two partitions are about 3 um wide and reach
# M5 only where a pair crosses the gap. With pairs every 10.8 um, the gap
# east of u_part7 had none: its rows were fed from the east region 8.4 um
# away, and the clock buffers at their west end dropped 15.1 mV on VSS
# against the top's 10.5 mV (run R10). The pairs now stand every twelfth
# of the partition pitch (9.396 um), with one centred in every gap.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_pitch [expr {round($part_pitch * 1000.0 / 12.0) / 1000.0}]
set gap_mid [expr {([[$west getBBox] xMax] / $dbu + [lindex $partitions 1 0] / $dbu) / 2.0}]
set m5_offset [expr {round(1000.0 * fmod($gap_mid - (0.12 + 0.072) / 2.0 - $core_x, $m5_pitch)) / 1000.0}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5

# Eight M7 pairs per partition pitch, with one pair centred on each
# midline where the partition current comes up. The partition pitch is a
# multiple of 0.432 um, so an eighth of it stays on the database grid and
# every midline gets the same pair position.
set m7_pitch [expr {$part_pitch / 8.0}]
set m7_offset [expr {fmod($part_mid - (0.544 + 0.128) / 2.0 - $core_x, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch -offset $m7_offset

# One M8 pair over each partition pin pair, so that a pin reaches M8 within
# a strap width. M8 and M9 carry no signals and take the 1.0 um spacing of
# wide metal.
set m8_offset [expr {fmod($pin_mid - (1.6 + 1.0) / 2.0 - $core_y, $pin_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $pin_pitch -offset $m8_offset

# M9 is at most 2.0 um wide by the rule deck, so both rails alternate in
# 2.0 um straps, 18 pairs per partition pitch, with the VSS and VDD straps
# of one pair on either side of each midline.
set m9_pitch [expr {$part_pitch / 18.0}]
set m9_offset [expr {fmod($part_mid - (2.0 + 1.0) / 2.0 - $core_x, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between these straps break the V6 and V8 spacing
# rules, so their cuts are set apart explicitly.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------

# Each partition has its supply pins as M6 straps; the M7 straps above are
# joined to them by vias only. The core straps stop half way into the row
# keep-out around each partition. Cut at the rows' edge, the M5 straps lose
# their vias to the outer rail of the first row beside a partition, whose
# cells are then fed along M1 and M2 from the next channel.
set partition_masters {}
foreach entry $partitions {
    set master [[lindex $entry 1] getMaster]
    if {[$master getName] ni $partition_masters} {
        lappend partition_masters [$master getName]
    }
}

set halo_x [expr {$::env(MACRO_ROWS_HALO_X) / 2.0}]
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) / 2.0}]
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_masters \
    -halo [list $halo_x $halo_y $halo_x $halo_y]

add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
