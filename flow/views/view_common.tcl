# ============================================================================
# view_common.tcl : procedures that the view sessions share
# ============================================================================
#
# Sourced by write_views.tcl (OpenROAD, one level from its database) and by
# flat_model.tcl (OpenSTA, the top with its partitions' netlists).

proc prepend {file line} {
    set stream [open $file r]
    set text [read $stream]
    close $stream
    set stream [open $file w]
    puts $stream $line
    puts -nonewline $stream $text
    close $stream
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's extraction of one design. In a database that lost the escape
# before each slash (write_views.tcl), a slash inside a flat name is no
# divider unless the file says so. OpenSTA, reading a Verilog netlist,
# finds such names with its own divider (flat_model.tcl: -keep_divider).
proc read_view_parasitics {file design args} {
    if {![file readable $file]} {
        error "no parasitics $file"
    }
    set stream [open $file r]
    set header [read $stream 2000]
    close $stream
    if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $header -> named] || $named ne $design} {
        error "$file is not the parasitics of $design"
    }
    set keep [lsearch -exact $args -keep_divider]
    if {$keep >= 0} {
        read_spef {*}[lreplace $args $keep $keep] $file
        return
    }
    regexp -line {^\*DIVIDER\s+(\S)} $header -> divider
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}

# Every driver with a load must carry the extracted wires
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set section ""
    set loaded {}
    set unloaded 0
    set partial 0
    foreach line [split $listing \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count part]} {
            set section [expr {$part eq "" ? "none" : "partial"}]
            if {$section eq "partial"} {
                set partial $count
            }
            continue
        }
        set name [string trim $line]
        if {$section ne "none" || $name eq ""} continue
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq "" || [llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
            lappend loaded $name
        } else {
            incr unloaded
        }
    }
    if {$section eq ""} {
        error "no parasitic annotation report"
    }
    if {[llength $loaded] || $partial} {
        error "[llength $loaded] loaded drivers without parasitics ([join [lrange $loaded 0 4] {, }])\
               and $partial partly annotated"
    }
    puts "views: every loaded driver annotated, $unloaded drivers without a load unannotated"
}

# ----------------------------------------------------------------------------
# Constraints of a timing view
# ----------------------------------------------------------------------------

# The flow SDC without its driving cells, which write_timing_model would
# count into every arc (the clock port's too), and without the derates,
# which write_timing_model sets aside anyway. derate_view.py adds the
# block's own to the written views afterwards. A port under
# set_max_delay would get an arc without its register's setup time, and
# without the clock latency where the bound ignores it, so the bounds on
# scan_en, test_mode and the resets are left out as well and those ports
# keep the checks of the registers behind them.
proc write_view_sdc {source target} {
    set stream [open $source r]
    set text [regsub -all {\\\n} [read $stream] " "]
    close $stream
    set kept {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]
            || [regexp {^\s*set_max_delay\M.*-from\s+\[(list\s+\[)?get_ports\M} $line]} continue
        lappend kept $line
    }
    set stream [open $target w]
    puts $stream [join $kept \n]
    close $stream
}

# ----------------------------------------------------------------------------
# Early clock-to-output
# ----------------------------------------------------------------------------

# write_timing_model gives each clock-to-output arc the latest arrival
# only. This writes the earliest and the latest arrival at every output,
# per clock edge and transition, timed as that command times them: with
# the outputs unloaded. The input delays stay (removing those with a
# reference pin crashes OpenROAD's search): they reach no output, since
# early_view.py fails on a view with an arc from an input to an output.
# early_view.py makes the early view from the late one and this file.
proc write_output_arrivals {file} {
    set outputs [all_outputs]
    set_load 0 $outputs

    set stream [open $file w]
    puts $stream "# earliest and latest arrival at each output, ps, from report_arrival"
    foreach clock [all_clocks] {
        set sources [lmap source [get_property $clock sources] {get_full_name $source}]
        puts $stream [join [concat clock [get_name $clock] $sources] \t]
    }
    set count 0
    foreach port $outputs {
        set name [get_full_name $port]
        sta::redirect_string_begin
        report_arrival -digits 4 $port
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            set line [string trim $line]
            if {$line eq ""} continue
            if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} $line \
                      -> clock edge rise_min rise_max fall_min fall_max]} {
                close $stream
                error "unread report_arrival line for $name: $line"
            }
            set edge [expr {$edge eq "^" ? "rise" : "fall"}]
            puts $stream [join [list arrival $name $clock $edge $rise_min $rise_max $fall_min $fall_max] \t]
            incr count
        }
    }
    close $stream
    puts "views: $count output arrivals in $file"
}
