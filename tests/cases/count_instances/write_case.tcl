# ============================================================================
# write_case.tcl : test database from a small DEF
# ============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             fakeram7_256x32.lef} {
    read_lef $lef_dir/$lef
}
read_lef [file join [file dirname [info script]] unknown.lef]

read_def $::env(CASE_DEF)
write_db $::env(CASE_ODB)
