set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set chain_count $::env(SCAN_CHAINS)

# CLOCK OF A FLOP
# Follows the clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK_N]
    }
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# SYNCHRONIZER FIRST STAGES
# A flop whose only load is the data pin of another flop of its clock, and whose data comes
# from a flop of the other clock, a port or a tie cell. No chain may end on one.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc drives_port {inst} {
    set q [$inst findITerm Q]
    expr {$q ne "NULL" && [$q getNet] ne "NULL" && [llength [[$q getNet] getBTerms]] > 0}
}

proc is_first_stage {inst domain_of} {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        return 0
    }
    set sinks [net_loads [$q getNet]]
    if {[llength $sinks] != 1 || [[lindex $sinks 0] getMTerm] eq "NULL"} {
        return 0
    }
    set next [[lindex $sinks 0] getInst]
    if {[[[lindex $sinks 0] getMTerm] getName] ne "D" || ![dict exists $domain_of [$next getName]]} {
        return 0
    }
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL"} {
        return 0
    }
    if {[llength [$d_net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
            if {[[$source getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
                return 1
            }
            if {[dict exists $domain_of [$source getName]] && [dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]]} {
                return 1
            }
        }
    }
    return 0
}

# ORDER BY PLACE
# A Hilbert curve over the die keeps neighbours on the curve close on the die.
proc hilbert_index {side x y} {
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set side 1024
set span [expr {max([$die dx], [$die dy])}]
set domain_of {}
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]] || [[$inst findITerm SCD] getNet] ne "NULL"} {
        continue
    }
    set port [clock_port $inst]
    if {$port eq ""} {
        utl::error FLW 931 "Scan flop [$inst getName] has no clock from a port."
    }
    dict set domain_of [$inst getName] $port
    set box [$inst getBBox]
    set x [expr {min($side - 1, int(double(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / $span * $side))}]
    set y [expr {min($side - 1, int(double(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / $span * $side))}]
    lappend flops [list [hilbert_index $side $x $y] $inst]
}
set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
set total [llength $flops]
if {$total < $chain_count} {
    utl::error FLW 932 "Only $total scan flops for $chain_count chains."
}

# CHAINS
# Consecutive stretches of the curve, balanced to one flop. Within a chain the ring_clk flops
# shift first and hand over to the clk flops through a lockup latch, which holds the last
# ring_clk bit through the high phase of its clock.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set ring {}
    set core {}
    foreach inst [lrange $flops $first $last] {
        if {[dict get $domain_of [$inst getName]] eq "ring_clk"} {
            lappend ring $inst
        } else {
            lappend core $inst
        }
    }
    set members [concat $ring $core]

    # A first stage shifts straight into its own second stage where both are in this chain,
    # so that it feeds one flop alone.
    foreach stage $members {
        if {![is_first_stage $stage $domain_of]} {
            continue
        }
        set second [[lindex [net_loads [[$stage findITerm Q] getNet]] 0] getInst]
        set at [lsearch -exact $members $second]
        if {$at < 0} {
            continue
        }
        set members [lreplace $members $at $at]
        set members [linsert $members [expr {[lsearch -exact $members $stage] + 1}] $second]
    }

    # The last flop drives the scan output, so it may be neither a synchronizer's first stage nor
    # a flop whose output is already a port, such as the pass-through's second stage.
    for {set end [expr {[llength $members] - 1}]} {$end > 0} {incr end -1} {
        set last [lindex $members $end]
        if {![is_first_stage $last $domain_of] && ![drives_port $last]} {
            break
        }
    }
    if {$end != [llength $members] - 1} {
        set moved [lindex $members $end]
        set members [concat [lreplace $members $end $end] [list $moved]]
    }
    lappend chains [list [llength $ring] $members]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# STITCH
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] ring_count members

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    set position 0
    foreach inst $members {
        if {$position == $ring_count && $ring_count > 0 && $ring_count < [llength $members]} {
            set last_ring [lindex $members [expr {$position - 1}]]
            set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$lockup findITerm D] connect $net
            [$lockup findITerm GATE_N] connect [[$last_ring findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_Q"]
            [$lockup findITerm Q] connect $net
            $lockup setLocation {*}[$last_ring getLocation]
            $lockup setPlacementStatus PLACED
            puts $report "$chain lockup [$lockup getName]"
        }
        [$inst findITerm SCD] connect $net
        set net [output_net $inst Q]
        puts $report "$chain [dict get $domain_of [$inst getName]] [$inst getName]"
        incr position
    }

    # The scan output was tied low in the netlist; the tie cell goes with its net.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        if {[llength [$old_net getBTerms]] == 0} {
            foreach iterm [$old_net getITerms] {
                set tie [$iterm getInst]
                if {[[$tie getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [llength [net_loads $old_net]] == 0} {
                    odb::dbInst_destroy $tie
                    break
                }
            }
            if {[llength [$old_net getITerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
    }
    $scan_out connect $net
    utl::info FLW 933 "Scan chain $chain: [llength $members] flops, $ring_count on ring_clk."
}
close $report

# The lockup latches join the supplies.
global_connect
