# Signals and clocks stay on met1 to met4; met5 carries the chip's supply straps.
set_routing_layers -signal met1-met4 -clock met3-met4

# Lower layers keep room for pin access and the SRAM pin escapes; the placer does not read
# these, so they are set here rather than at the floorplan.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# WIRE VALUES
# Sign-off extracts with the kit's maximum rules, which give met1 and met2 1.87 times the
# platform's resistance and met3 and met4 1.48 times. The values below were fitted to sign-off's
# extraction of R09 over 11,716 nets; with the platform's, repairs left long nets just under the
# slew limit that sign-off put up to 29% over it.
set_layer_rc -layer met1 -resistance 1.665e-03 -capacitance 1.87e-04
set_layer_rc -layer met2 -resistance 1.665e-03 -capacitance 1.79e-04
set_layer_rc -layer met3 -resistance 2.32e-04 -capacitance 2.36e-04
set_layer_rc -layer met4 -resistance 2.32e-04 -capacitance 2.00e-04
set_layer_rc -via mcon -resistance 9.3e-03
set_layer_rc -via via -resistance 4.5e-03
set_layer_rc -via via2 -resistance 3.41e-03
set_layer_rc -via via3 -resistance 3.41e-03
set_layer_rc -via via4 -resistance 0.38e-03

source $::env(FLOW_SCRIPTS)/mcon_blocks.tcl

# A tie cell that abuts some cells (o21ai_0, and3_1) breaks the kit's npc.2 spacing.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SLEW REPAIR ON ROUTES
# Nets between the channels on either side of a macro run round it, two to five times their
# pin span, and a repair buffer on the straight line between the pins lands beside one of them.
# These procedures put the buffer on the route itself, at the point farthest from the driver and
# from the farthest load over the limit, which lies halfway round the detour. The antenna step
# after global routing and the slew ECO on the routed database call them.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 4
    set report [sta::redirect_string_end]
    set block [ord::get_db_block]
    set nets {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name limit slew]} continue
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} continue
        dict lappend nets [[$iterm getNet] getName] [list $iterm $limit]
    }
    return $nets
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc points_between {from to step} {
    set points {}
    set length [distance $from $to]
    for {set offset 0} {$offset < $length} {incr offset $step} {
        set fraction [expr {double($offset) / $length}]
        lappend points [list \
            [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}] \
            [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]]
    }
    lappend points $to
}

# Points along the detailed wires, or along the global route's guides where there are none yet.
proc route_points {net step} {
    set points {}
    if {[$net getWire] eq "NULL"} {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$box dx] > [$box dy]} {
                lappend points {*}[points_between [list [$box xMin] $y] [list [$box xMax] $y] $step]
            } else {
                lappend points {*}[points_between [list $x [$box yMin]] [list $x [$box yMax]] $step]
            }
        }
        return $points
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous eq ""} {
                lappend points $point
            } else {
                lappend points {*}[points_between $previous $point $step]
            }
            set previous $point
        }
    }
    return $points
}

# Loads nearer the new buffer than the driver move behind it, those over the limit always.
proc split_net {net loads buffer_cell} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set source [pin_center [driver_iterm $net]]
    set over {}
    set ends {}
    foreach load $loads {
        lappend over [lindex $load 0]
        lappend ends [pin_center [lindex $load 0]]
    }
    set others {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && $iterm ni $over} {
            lappend others [pin_center $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend others [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # A point nearer another pin than the driver and those loads lies on a branch to that pin.
    set best {}
    set best_reach -1
    foreach point [route_points $net [expr {5 * $units}]] {
        set far 0
        foreach end $ends {
            set far [expr {max($far, [distance $point $end])}]
        }
        set reach [expr {min([distance $point $source], $far)}]
        set branch 0
        foreach other $others {
            if {[distance $point $other] < $reach} {
                set branch 1
                break
            }
        }
        if {!$branch && $reach > $best_reach} {
            set best $point
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        return ""
    }

    set moved {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set center [pin_center $iterm]
        if {$iterm in $over || [distance $center $best] < [distance $center $source]} {
            lappend moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    set location [list [expr {double([lindex $best 0]) / $units}] [expr {double([lindex $best 1]) / $units}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $moved -location $location \
        -buffer_name slew_split -net_name slew_split
    utl::info FLW 963 [format "Split %s at (%.1f, %.1f) um ahead of %d loads." [$net getName] {*}$location [llength $moved]]
}
