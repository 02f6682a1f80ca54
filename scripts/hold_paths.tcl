# ============================================================================
# hold_paths.tcl : min path through each hold buffer chain
# ============================================================================

# Run with one corner loaded, through the flow's run target. Writes the
# full-clock min path report through the first buffer of every chain of
# hold buffers to HOLD_OUT, for hold_classes.py.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_STAGE).odb $::env(HOLD_STAGE).sdc
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty HOLD_SPEF]} {
    read_spef $::env(HOLD_SPEF)
} else {
    estimate_parasitics -placement
}

# Hold buffers are named hold<N> by repair_timing, inside the module of
# their load
proc hold_buffer {inst} {
    return [regexp {(^|/)hold\d+$} [$inst getName]]
}

set block [ord::get_db_block]
set out [open $::env(HOLD_OUT) w]
set chains 0
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} {
        continue
    }

    # First buffer of a chain only
    set first 1
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [hold_buffer [$iterm getInst]]} {
            set first 0
        }
    }
    if {!$first} {
        continue
    }

    sta::redirect_string_begin
    report_checks -path_delay min -through [get_pins [$inst getName]/Y] -format full_clock_expanded -digits 2
    puts $out "=== [$inst getName]"
    puts $out [sta::redirect_string_end]
    incr chains
}
close $out
utl::info FLW 110 "$chains hold buffer chains written to $::env(HOLD_OUT)"
