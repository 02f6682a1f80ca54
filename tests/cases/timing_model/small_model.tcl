# ============================================================================
# small_model.tcl : timing views of the small flat timing case
# ============================================================================

set case [file normalize $::env(MODEL_CASE)]
set platform [file normalize $::env(MODEL_PLATFORM)]
set out [file normalize $::env(MODEL_OUT)]
suppress_msg 1212

# The views' own procedures: output arrivals for the early view
source [file normalize $::env(MODEL_VIEWS)]/view_common.tcl

# Libraries of the cells that the case uses
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                         SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_$release
}

# Flat netlist and parasitics
read_verilog $case/rsc_top/layout/final.v
read_verilog $case/rsc_part/layout/final.v
link_design rsc_top
read_spef $case/rsc_top/parasitics/SS.spef
foreach part [get_cells u_part*] {
    read_spef -path [get_full_name $part] $case/rsc_part/parasitics/SS.spef
}

# Clocks as the views take them, without drivers or derates
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_cfg -period 2222 [get_ports clk_cfg]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rsc_top -cell_name rsc_top $out/good/rsc_top_slow.lib
prepend $out/good/rsc_top_slow.lib "/* rsc_top timing view, slow corner, small case */"
write_output_arrivals $out/good/rsc_top_slow_arrivals.txt

# The same with the driving cell that the flow's SDC puts on every input
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
write_timing_model -library_name rsc_top -cell_name rsc_top $out/driven/rsc_top_slow.lib
prepend $out/driven/rsc_top_slow.lib "/* rsc_top timing view, slow corner, small case with drivers */"
write_output_arrivals $out/driven/rsc_top_slow_arrivals.txt
