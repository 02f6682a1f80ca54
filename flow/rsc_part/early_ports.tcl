# ============================================================================
# early_ports.tcl : input port registers clocked near the tree's root
# ============================================================================

# Every input port may change 30 ps before the mean clock edge, and the
# registers behind the bank_, llc_ and ctl_ inputs sit behind clock gates
# whose subtrees are three buffers deep, so each such input needed two hold
# delay cells. Their inputs have over 100 ps of setup slack at SS. A clock
# gate that feeds only input port registers therefore takes its clock from
# a buffer on the net after the tree's root buffer, and its subtree is cut
# to one level of leaf buffers. Sourced by post_cts.tcl before the repair.
set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The tree builder's dummy loads are buffers and inverters with no output net
proc dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc net_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# ----------------------------------------------------------------------------
# Input port registers
# ----------------------------------------------------------------------------

# Registers whose D pin an input port drives through buffers only; scan and
# test inputs are left out
set port_flops [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    if {[regexp {^(scan_|test_mode)} [$bterm getName]]} {
        continue
    }
    set front [list $net]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend front [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                dict set port_flops [$inst getName] 1
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Clock gates of input port registers
# ----------------------------------------------------------------------------

set moved 0
set removed 0
set registers 0
set candidates {}
set band_gates [dict create]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }

    # Subtree below the gate
    set gated [[$gate findITerm GCLK] getNet]
    set buffers {}
    set leaves {}
    set flops 0
    set others 0
    set front [list $gated]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        set leaf 0
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dummy_load $inst]} {
                continue
            } elseif {[string match BUF* $master]} {
                lappend buffers $inst
                lappend front [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master] && [dict exists $port_flops [$inst getName]]} {
                incr flops
                set leaf 1
            } else {
                incr others
            }
        }
        if {$leaf && $net ne $gated} {
            lappend leaves [net_driver $net]
        }
    }
    if {$flops == 0 || $others > 0} {
        continue
    }

    # Leaf buffers straight on the subtree's first buffer
    set first {}
    foreach iterm [net_loads $gated] {
        if {![dummy_load [$iterm getInst]]} {
            lappend first [$iterm getInst]
        }
    }
    if {[llength $first] != 1 || ![string match BUF* [[$first getMaster] getName]]} {
        continue
    }
    set top_net [[$first findITerm Y] getNet]
    foreach leaf [lsort -unique $leaves] {
        if {$leaf eq $first} {
            continue
        }
        set input [$leaf findITerm A]
        if {[$input getNet] ne $top_net} {
            $input disconnect
            $input connect $top_net
        }
    }

    lappend candidates {*}$buffers

    # Net after the root buffer, or with CTS_EARLY_PORTS_FROM = port the
    # clock port's own net or the clock input buffer's
    set net [[$gate findITerm CLK] getNet]
    set root_net $net
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]
            || [$driver getName] eq "clock_input"} {
            break
        }
        set root_net $net
        set net [[$driver findITerm A] getNet]
    }
    if {[env_var_exists_and_non_empty CTS_EARLY_PORTS_FROM] && $::env(CTS_EARLY_PORTS_FROM) eq "port"} {
        set root_net $net
    }
    lassign [$gate getLocation] gate_x gate_y
    set band [expr {$gate_y > $core_middle ? "north" : "south"}]
    dict lappend band_gates $band $gate
    incr registers $flops
}

# ----------------------------------------------------------------------------
# Band buffers
# ----------------------------------------------------------------------------

# The root net runs up to 95 um to the gates in the north and south bands,
# which left their clock pins at 80 to 142 ps of slew (TT). Each band's
# gates therefore share one BUFx12f at their centroid, fed from the root net.
set band_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
dict for {band gates} $band_gates {
    set x 0
    set y 0
    foreach gate $gates {
        lassign [$gate getLocation] gate_x gate_y
        incr x $gate_x
        incr y $gate_y
    }
    set name clock_port_$band
    set buffer [odb::dbInst_create $block $band_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]
    $buffer setPlacementStatus PLACED
    foreach gate $gates {
        set clock_input [$gate findITerm CLK]
        lappend candidates [net_driver [$clock_input getNet]]
        $clock_input disconnect
        $clock_input connect $net
        incr moved
    }
}

# ----------------------------------------------------------------------------
# Buffers left without a load
# ----------------------------------------------------------------------------

# A buffer whose output drives nothing, or only the tree builder's dummy
# loads, is removed with those loads, up the tree as far as that holds.
proc dead_net {net} {
    if {$net eq "NULL"} {
        return 1
    }
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [net_loads $net] {
        if {![dummy_load [$iterm getInst]]} {
            return 0
        }
    }
    return 1
}

set changed 1
while {$changed} {
    set changed 0
    set kept {}
    foreach buffer [lsort -unique $candidates] {
        if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        set output [[$buffer findITerm Y] getNet]
        if {![dead_net $output]} {
            lappend kept $buffer
            continue
        }
        set input [[$buffer findITerm A] getNet]
        if {$output ne "NULL"} {
            foreach iterm [net_loads $output] {
                odb::dbInst_destroy [$iterm getInst]
                incr removed
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        } else {
            odb::dbInst_destroy $buffer
        }
        incr removed
        lappend kept [net_driver $input]
        set changed 1
    }
    set candidates $kept
}
utl::info FLW 34 "Input port registers: $registers behind $moved clock gates on the band buffers, $removed clock buffers removed"
