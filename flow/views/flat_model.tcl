# ============================================================================
# flat_model.tcl : timing view of the top from its flat netlist, one corner
# ============================================================================
#
# Run by OpenSTA. The top's view is written from the top's netlist with
# each partition's own netlist inside, and sign-off's extraction of both
# levels, so that its arcs carry the partitions' paths as wired, with the
# slew that the top gives their pins. Written from the partitions' views
# instead, each arc into or out of a partition would take the partition
# view's check at an ideal edge on its pins, which put the top's view up to
# 28 ps from flat timing at the slow corner.

set level    $::env(VIEWS_LEVEL)
set corner   $::env(VIEWS_CORNER)
set process  [dict get {slow SS typ TT fast FF} $corner]
set out      [file normalize $::env(VIEWS_OUT)]
set platform [file normalize $::env(VIEWS_PLATFORM)]
set stamp    "written by make $::env(VIEWS_TARGET)"
file mkdir $out

source [file join [file dirname [info script]] view_common.tcl]

# Timing groups on output pins of a few kit cells, harmless
suppress_msg 1212

proc need {file} {
    if {![file readable $file]} {
        error "no file $file"
    }
    return [file normalize $file]
}

# ----------------------------------------------------------------------------
# Netlists and libraries
# ----------------------------------------------------------------------------

set netlist      [need $::env(VIEWS_NETLIST)]
set part_netlist [need $::env(VIEWS_PART_NETLIST)]
set text ""
foreach file [list $netlist $part_netlist] {
    set stream [open $file r]
    append text [read $stream]
    close $stream
}

define_corners $corner
foreach vt {L R SL} {
    if {[string first "_ASAP7_75t_$vt " $text] < 0} continue
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty -corner $corner [need $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release]
    }
}
read_liberty -corner $corner [need $platform/lib/NLDM/fakeram7_128x64.lib]
read_liberty -corner $corner [need $platform/lib/NLDM/fakeram7_256x32.lib]
unset text

read_verilog $netlist
read_verilog $part_netlist
link_design $level

# Each partition must be the partition's netlist, never a black box
set partitions [lsort [lmap cell [get_cells -quiet u_part*] {get_full_name $cell}]]
if {![llength $partitions]} {
    error "the $level netlist has no partition"
}
foreach part $partitions {
    set cell [get_cells $part]
    if {[get_property $cell ref_name] ne "rsc_part" || ![get_property $cell is_hierarchical]} {
        error "$part is not linked to the rsc_part netlist"
    }
}
puts "views: $level linked with [llength $partitions] partitions from $part_netlist"

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set sdc [file dirname $out]/logs/${level}_${corner}_view.sdc
write_view_sdc [need $::env(VIEWS_SDC)] $sdc
read_sdc $sdc

# The top first, so that a net crossing into a partition keeps the wires
# of both files
read_view_parasitics [need [file normalize $::env(VIEWS_SPEF_DIR)]/$process.spef] $level -keep_divider
foreach part $partitions {
    read_view_parasitics [need [file normalize $::env(VIEWS_PART_SPEF_DIR)]/$process.spef] rsc_part \
        -keep_divider -path $part
}
check_annotation

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Late view and output arrivals
# ----------------------------------------------------------------------------

set view $out/${level}_$corner.lib
write_timing_model -scene $corner -library_name $level -cell_name $level $view
prepend $view "/* $level timing view, $corner corner, from the flat netlist, $stamp */"
puts "views: $view"
write_output_arrivals [file dirname $out]/logs/${level}_${corner}_arrivals.txt
