# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set max_chain_length 600

# ----------------------------------------------------------------------------
# Clock domain of a net
# ----------------------------------------------------------------------------

# Walks from a clock pin's net back through gates and buffers to the clock
# port that feeds it.
proc clock_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Domain of the flop behind a net, through buffers and inverters, since
# the flops have only QN and synthesis puts an inverter after most of them
proc flop_driver_domain {net domains} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {[dict exists $domains [$driver getName]]} {
            return [dict get $domains [$driver getName]]
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------

set domains [dict create]
set flops_by_domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
        utl::error FLW 20 "No clock port found for scan flop [$inst getName]"
    }
    dict set domains [$inst getName] $domain
    dict lappend flops_by_domain $domain $inst
}

# A flop whose data comes from a flop of another domain is a synchronizer's
# first stage. It may sit inside a chain but never at its end, because the
# crossing check would see the chain output as an unsynchronized crossing.
set first_stages {}
foreach inst [$block getInsts] {
    if {![dict exists $domains [$inst getName]]} {
        continue
    }
    set source [flop_driver_domain [[$inst findITerm D] getNet] $domains]
    if {$source ne "" && $source ne [dict get $domains [$inst getName]]} {
        lappend first_stages [$inst getName]
    }
}

# ----------------------------------------------------------------------------
# Free scan ports
# ----------------------------------------------------------------------------

# The RTL ties every scan_out low and leaves scan_in open. Ports already
# joined to a partition's pins carry its own chains and are left alone.
proc port_index {name} {
    regexp {\[(\d+)\]$} $name -> index
    return $index
}

proc tie_driven {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            return 1
        }
        if {[string match BUF* $master]} {
            return [tie_driven [[$inst findITerm A] getNet]]
        }
    }
    return 0
}

set free_chains {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]] && [tie_driven [$bterm getNet]]} {
        lappend free_chains [port_index [$bterm getName]]
    }
}
set free_chains [lsort -integer $free_chains]

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

# Every domain gets at least one chain, and the rest are shared out by flop
# count so that chains are about equally long.
set domain_names [lsort [dict keys $flops_by_domain]]
set total_flops 0
foreach domain $domain_names {
    incr total_flops [llength [dict get $flops_by_domain $domain]]
}
set chain_count [llength $free_chains]
if {$chain_count < [llength $domain_names]} {
    utl::error FLW 21 "$chain_count free scan chains for [llength $domain_names] clock domains"
}

set chains_of [dict create]
set assigned 0
foreach domain $domain_names {
    dict set chains_of $domain 1
    incr assigned
}
while {$assigned < $chain_count} {
    set longest ""
    set longest_length 0
    foreach domain $domain_names {
        set length [expr {double([llength [dict get $flops_by_domain $domain]]) / [dict get $chains_of $domain]}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr chains_of $longest
    incr assigned
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# On a block about as high as wide, flops are taken in horizontal bands,
# west to east and back, and each domain's sequence is cut into equal
# chains, so a chain covers one compact area. On a strip, whose scan ports
# all stand on the east edge, the flops are dealt to the chains in turn
# from west to east. Each chain then runs west along the north half and
# back east along the south half, its neighbours stay close together on one
# clock leaf, and it ends next to its port.
set band_height [expr {5.0 * [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set strip [expr {[$die dx] > 2 * [$die dy]}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc band_order {flops band_height} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / $band_height)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc strip_chains {flops count middle_y} {
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend chains {}
    }
    set index 0
    foreach item [lsort -integer -index 0 $keyed] {
        lset chains [expr {$index % $count}] [concat [lindex $chains [expr {$index % $count}]] [list [lindex $item 1]]]
        incr index
    }
    set ordered {}
    foreach members $chains {
        set north {}
        set south {}
        foreach inst $members {
            lassign [$inst getLocation] x y
            if {$y >= $middle_y} {
                lappend north [list $x $inst]
            } else {
                lappend south [list $x $inst]
            }
        }
        set chain {}
        foreach item [lsort -integer -decreasing -index 0 $north] {
            lappend chain [lindex $item 1]
        }
        foreach item [lsort -integer -index 0 $south] {
            lappend chain [lindex $item 1]
        }
        lappend ordered $chain
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set next_chain 0
set report {}

foreach domain $domain_names {
    set count [dict get $chains_of $domain]
    if {$strip} {
        set chain_members [strip_chains [dict get $flops_by_domain $domain] $count $middle_y]
    } else {
        set ordered [band_order [dict get $flops_by_domain $domain] $band_height]
        set chain_members {}
        set flops_left [llength $ordered]
        set start 0
        for {set chain 0} {$chain < $count} {incr chain} {
            set length [expr {($flops_left + $count - $chain - 1) / ($count - $chain)}]
            lappend chain_members [lrange $ordered $start [expr {$start + $length - 1}]]
            incr start $length
            incr flops_left -$length
        }
    }

    foreach members $chain_members {
        set length [llength $members]
        if {$length > $max_chain_length} {
            utl::warn FLW 22 "Chain of $length flops in $domain exceeds $max_chain_length"
        }

        # Never end on a synchronizer's first stage
        for {set tail [expr {[llength $members] - 1}]} {$tail > 0} {incr tail -1} {
            if {[[lindex $members $tail] getName] ni $first_stages} {
                break
            }
        }
        if {$tail != [llength $members] - 1} {
            set last [lindex $members $tail]
            set members [lreplace $members $tail $tail]
            lappend members $last
        }

        set index [lindex $free_chains $next_chain]
        incr next_chain
        set in_port [$block findBTerm "scan_in\[$index\]"]
        set out_port [$block findBTerm "scan_out\[$index\]"]

        # Chain input, through a port buffer at the pin, because the flow
        # buffered the ports while scan_in was still open
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $in_port connect $net
        }
        set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
        [$in_buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_in_buffered_$index"]
        [$in_buffer findITerm Y] connect $net
        set pin_box [$in_port getBBox]
        set core [$block getCoreArea]
        $in_buffer setLocation \
            [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 2000)}] \
            [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 2000)}]
        $in_buffer setPlacementStatus PLACED

        foreach inst $members {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            set net [[$inst findITerm QN] getNet]
        }

        # Chain output: the tied buffer, or a new one in place of the tie
        # cell, is driven from the last QN
        set out_net [$out_port getNet]
        set driver ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set driver_pin $iterm
            }
        }
        if {[string match TIE* [[$driver getMaster] getName]]} {
            $driver_pin disconnect
            odb::dbInst_destroy $driver
            set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
            [$buffer findITerm Y] connect $out_net
        } else {
            set buffer $driver
        }
        set tie_net [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
        # The buffer stands at the chain's last flop, or with
        # SCAN_OUT_BUFFER_AT_PORT = 1 at the output pin. A timing view takes
        # an output's load dependence from its driving cell alone, so a long
        # wire between the buffer and the pin makes the view's clock-to-
        # output too early under load; at the pin that wire is inside the
        # view's arc.
        if {[info exists ::env(SCAN_OUT_BUFFER_AT_PORT)] && $::env(SCAN_OUT_BUFFER_AT_PORT) == 1} {
            set pin_box [$out_port getBBox]
            set core [$block getCoreArea]
            set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 2000)}]
            set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 2000)}]
        } else {
            lassign [[lindex $members end] getLocation] x y
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        lappend report [format "%-14s %-10s %4d flops  %s .. %s" "scan_out\[$index\]" $domain \
            [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
}

if {$next_chain != $chain_count} {
    utl::error FLW 23 "Stitched $next_chain of $chain_count free chains"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

utl::info FLW 24 "Scan stitch: $total_flops flops in $chain_count chains, [llength $first_stages] synchronizer first stages"
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line $report {
    utl::info FLW 25 $line
    puts $chain_file $line
}
close $chain_file

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Port buffers and repair buffers from global placement join VDD and VSS
global_connect
