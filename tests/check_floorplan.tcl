foreach name {CHECK_DEF CHECK_CONFIG CHECK_SRAM_LEF CHECK_NETLIST} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL input $name is missing"
        exit 1
    }
}

# SETTINGS OF THE FLOW
set settings {}
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $config
proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        error "the flow's settings lack $name"
    }
    return [dict get $settings $name]
}

# DESIGN
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(CHECK_SRAM_LEF)
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The derivative has four unrotated macros and its instance paths under a prefix.
set derivative [expr {[setting DESIGN_NAME] eq "roi_reducer_m4"}]
set prefix [expr {[info exists ::env(SYNTH_PREFIX)] ? $::env(SYNTH_PREFIX) : ""}]
if {$derivative && $prefix eq ""} {
    puts "FAIL input SYNTH_PREFIX is not set for the derivative"
    exit 1
}
proc design_name {inst} {
    global prefix
    set name [string map {\\ {}} [$inst getName]]
    if {$prefix ne "" && [string first $prefix $name] == 0} {
        return [string range $name [string length $prefix] end]
    }
    return $name
}
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

# OPEN ITEMS
# A miss listed in signoff/pending as floorplan_ITEM (floorplan_m4_ITEM for the derivative) is
# printed as open and does not fail the check; a listed item that passes fails it, so that the
# list stays true.
set listed {}
if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    while {[gets $pending line] >= 0} {
        if {[regexp {^floorplan_(m4_)?(\S+)} $line -> own item] && ($own ne "") == $derivative} {
            lappend listed $item
        }
    }
    close $pending
}

set failures 0
proc result {ok item text} {
    global failures listed
    if {$ok && $item in $listed} {
        puts "FAIL  $item  $text (passes, but signoff/pending still lists it)"
        incr failures
    } elseif {$ok} {
        puts "pass  $item  $text"
    } elseif {$item in $listed} {
        puts "OPEN  $item  $text (listed in signoff/pending)"
    } else {
        puts "FAIL  $item  $text"
        incr failures
    }
}
proc um {value} {
    global dbu
    format %.2f [expr {double($value) / $dbu}]
}
proc overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
          && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# MACRO GEOMETRY
set die_box [$block getDieArea]
set core_box [$block getCoreArea]
set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_count [expr {$derivative ? 4 : 8}]
result [expr {[llength $macros] == $macro_count}] macros "[llength $macros] SRAM macros"
set middle [expr {([lindex $core 1] + [lindex $core 3]) / 2}]
set south {}
set north {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend [expr {[$box yMax] < $middle ? "south" : "north"}] [list [$box xMin] $inst]
}
set south [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
set north [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
result [expr {[llength $south] == $macro_count / 2 && [llength $north] == $macro_count / 2}] macro_rows_filled "[llength $south] macros in the south row, [llength $north] in the north row"
set column_edges {}
foreach inst $south {
    lappend column_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
set central_low [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
set central_high [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]
lassign $column_edges c0_west c0_east c1_west c1_east c2_west c2_east c3_west c3_east
if {$derivative} {
    set c3_east $c1_east
}

# UTILIZATION
# The start is the synthesized cells, each flop as its scan twin, over the core outside the
# macros. Placed cells and region densities count against the rows, which also leave out the
# keep-outs.
set macro_area 0
foreach inst $macros {
    set box [$inst getBBox]
    incr macro_area [expr {[$box getDX] * [$box getDY]}]
}
set outside_macros [expr {double([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1]) - $macro_area}]
set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
}

set start_area 0.0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(sky130_fd_sc_hd__\w+)\s} $line -> master_name]} {
        regsub {__df} $master_name {__sdf} master_name
        set master [$db findMaster $master_name]
        set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
close $netlist

# The spares are part of the base from the first placement on.
set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set start_area [expr {$start_area + $spare_area}]
set start [expr {$start_area / $outside_macros}]
# The derivative's outline was sized for 44%, and below 43.5% it is larger than the goal allows.
set start_range [expr {$derivative ? "43.5% to 47%" : "44% +- 3"}]
set start_ok [expr {$derivative ? $start >= 0.435 && $start <= 0.47 : abs($start - 0.44) <= 0.03}]
result $start_ok start_utilization \
    "[format %.1f [expr {100 * $start}]]% of the core outside the macros ($start_range), [format %.1f [expr {100 * $start_area / $free_area}]]% of the rows, spares [format %.0f [expr {$spare_area / $dbu / $dbu}]] um2"

proc counts_as_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} && [$inst isPlaced]}
}
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[counts_as_logic $inst]} {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
result [expr {$cell_area / $free_area <= 0.60}] placed_utilization "[format %.1f [expr {100 * $cell_area / $free_area}]]% of the rows after placement (60% at most)"

# REGION DENSITY
# Strips beside the macros in each half, and the central channel cut at the column edges.
set x_cuts [list [lindex $core 0] {*}$column_edges [lindex $core 2]]
set regions {}
set strip_names {west_margin channel_a channel_b channel_c east_margin}
set central_names {west_margin c0 channel_a c1 channel_b c2 channel_c c3 east_margin}
if {$derivative} {
    set strip_names {west_margin middle_channel east_margin}
    set central_names {west_margin c0 hub c1 east_margin}
}
for {set strip 0} {$strip < [llength $strip_names]} {incr strip} {
    set low [lindex $x_cuts [expr {2 * $strip}]]
    set high [lindex $x_cuts [expr {2 * $strip + 1}]]
    dict set regions south_[lindex $strip_names $strip] [list $low [lindex $core 1] $high $central_low]
    dict set regions north_[lindex $strip_names $strip] [list $low $central_high $high [lindex $core 3]]
}
for {set piece 0} {$piece < [llength $central_names]} {incr piece} {
    dict set regions central_[lindex $central_names $piece] \
        [list [lindex $x_cuts $piece] $central_low [lindex $x_cuts [expr {$piece + 1}]] $central_high]
}
set row_area {}
set logic_area {}
foreach region [dict keys $regions] {
    dict set row_area $region 0.0
    dict set logic_area $region 0.0
}
foreach row [$block getRows] {
    set row_box [box_of $row]
    dict for {region box} $regions {
        if {[overlap $row_box $box]} {
            set width [expr {min([lindex $row_box 2], [lindex $box 2]) - max([lindex $row_box 0], [lindex $box 0])}]
            set height [expr {min([lindex $row_box 3], [lindex $box 3]) - max([lindex $row_box 1], [lindex $box 1])}]
            dict set row_area $region [expr {[dict get $row_area $region] + double($width) * $height}]
        }
    }
}
foreach inst [$block getInsts] {
    if {![counts_as_logic $inst] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {region rect} $regions {
        if {$x >= [lindex $rect 0] && $x < [lindex $rect 2] && $y >= [lindex $rect 1] && $y < [lindex $rect 3]} {
            dict set logic_area $region [expr {[dict get $logic_area $region] + double([$box getDX]) * [$box getDY]}]
            break
        }
    }
}
foreach region [lsort [dict keys $regions]] {
    set rows [dict get $row_area $region]
    if {$rows == 0} {
        continue
    }
    set density [expr {[dict get $logic_area $region] / $rows}]
    result [expr {$density <= 0.60}] density_$region "[format %.1f [expr {100 * $density}]]% (limit 60%)"
}

# GENERAL SPARES
# Every region holds at least one general group of spares for later metal changes.
set spare_groups {}
foreach region [dict keys $regions] {
    dict set spare_groups $region {}
}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {region rect} $regions {
        if {$x >= [lindex $rect 0] && $x < [lindex $rect 2] && $y >= [lindex $rect 1] && $y < [lindex $rect 3]} {
            dict lappend spare_groups $region $group
            break
        }
    }
}
foreach region [lsort [dict keys $regions]] {
    set groups [llength [lsort -unique [dict get $spare_groups $region]]]
    result [expr {$groups > 0}] spares_$region "$groups general spare groups"
}

# SPARE ISLANDS
# Each island cell lies within 60 um of the registers that it serves: every cell of the fitter
# island from both accumulate enables, and every cell of the ring island from the centre of the
# ring node's read value registers, which the read select feeds.
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc island_reach {island anchors} {
    set farthest -1.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_${island}_* [$inst getName]]} {
            continue
        }
        lassign [centre_of $inst] x y
        foreach anchor $anchors {
            lassign $anchor anchor_x anchor_y
            set farthest [expr {max($farthest, hypot($x - $anchor_x, $y - $anchor_y))}]
        }
    }
    return $farthest
}
set fitter_anchors {}
set read_value {}
foreach inst [$block getInsts] {
    set name [design_name $inst]
    if {[regexp {^u_gain_fitter\.fit_enable_[01]} $name]} {
        lappend fitter_anchors [centre_of $inst]
    } elseif {[regexp {^u_register_ring\.u_node\.read_value\[} $name]} {
        lappend read_value [centre_of $inst]
    }
}
set reach [island_reach fitter $fitter_anchors]
result [expr {[llength $fitter_anchors] == 2 && $reach >= 0 && $reach <= 60 * $dbu}] spares_fitter_island \
    "farthest cell [um $reach] um from an accumulate enable (limit 60 um), [llength $fitter_anchors] enables"
set reference_drivers {}
foreach inst [$block getInsts] {
    if {![regexp {^u_gain_fitter\.reference_pixel_[01]\[} [design_name $inst]]} {
        continue
    }
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend reference_drivers [centre_of [$iterm getInst]]
        }
    }
}
# Each reference buffer stands beside one of the drivers.
set reach -1.0
foreach inst [$block getInsts] {
    if {![string match spare_reference_* [$inst getName]]} {
        continue
    }
    lassign [centre_of $inst] x y
    set nearest ""
    foreach driver $reference_drivers {
        lassign $driver driver_x driver_y
        set distance [expr {hypot($x - $driver_x, $y - $driver_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest ne ""} {
        set reach [expr {max($reach, $nearest)}]
    }
}
result [expr {[llength $reference_drivers] == 32 && $reach >= 0 && $reach <= 20 * $dbu}] spares_reference_island \
    "farthest cell [um $reach] um from its nearest reference pixel driver (limit 20 um), [llength $reference_drivers] drivers"
set ring_centre [list 0 0]
if {[llength $read_value] > 0} {
    set ring_centre [list [expr {[tcl::mathop::+ {*}[lmap point $read_value {lindex $point 0}]] / [llength $read_value]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $read_value {lindex $point 1}]] / [llength $read_value]}]]
}
set reach [island_reach ring [list $ring_centre]]
result [expr {[llength $read_value] == 32 && $reach >= 0 && $reach <= 60 * $dbu}] spares_ring_island \
    "farthest cell [um $reach] um from the read value's centre (limit 60 um), [llength $read_value] registers"

# ECO ROOM
# The pending change rewrites the fitter's two accumulate enables, so the rows within 60 um of
# those registers keep to 55%.
set enables {}
foreach inst [$block getInsts] {
    if {[regexp {^u_gain_fitter\.fit_enable_[01]} [design_name $inst]]} {
        lappend enables $inst
    }
}
if {[llength $enables] == 2} {
    set x 0
    set y 0
    foreach inst $enables {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 4}]
        incr y [expr {([$box yMin] + [$box yMax]) / 4}]
    }
    set reach [expr {60 * $dbu}]
    set window [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    set rows 0.0
    foreach row [$block getRows] {
        set row_box [box_of $row]
        if {[overlap $row_box $window]} {
            set width [expr {min([lindex $row_box 2], [lindex $window 2]) - max([lindex $row_box 0], [lindex $window 0])}]
            set height [expr {min([lindex $row_box 3], [lindex $window 3]) - max([lindex $row_box 1], [lindex $window 1])}]
            set rows [expr {$rows + double($width) * $height}]
        }
    }
    set area 0.0
    foreach inst [$block getInsts] {
        if {![counts_as_logic $inst] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
            continue
        }
        set box [$inst getBBox]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$centre_x >= [lindex $window 0] && $centre_x < [lindex $window 2] && $centre_y >= [lindex $window 1] && $centre_y < [lindex $window 3]} {
            set area [expr {$area + double([$box getDX]) * [$box getDY]}]
        }
    }
    set density [expr {$rows > 0 ? $area / $rows : 1.0}]
    result [expr {$density <= 0.55}] density_fitter_input "[format %.1f [expr {100 * $density}]]% within 60 um of the accumulate enables at ([um $x], [um $y]) (limit 55%)"
} else {
    result 0 density_fitter_input "found [llength $enables] of the two accumulate enable registers"
}

# KEEP-OUTS
# No row and no fixed cell may enter a macro's keep-out. Global placement has not yet put
# the other cells on rows, so those are only counted.
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set intruders {}
set in_halo 0
set crossed_rows 0
foreach inst $macros {
    set box [box_of $inst]
    set keep_out [list [expr {[lindex $box 0] - $halo}] [expr {[lindex $box 1] - $halo}] \
                       [expr {[lindex $box 2] + $halo}] [expr {[lindex $box 3] + $halo}]]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
            continue
        }
        set other_box [box_of $other]
        if {![overlap $other_box $keep_out]} {
            continue
        }
        if {[$other isFixed]} {
            lappend intruders [$other getName]
        } else {
            incr in_halo
        }
    }
    foreach row [$block getRows] {
        if {[overlap [box_of $row] $keep_out]} {
            incr crossed_rows
        }
    }
}
result [expr {[llength $intruders] == 0 && $crossed_rows == 0}] keep_outs \
    "[llength $intruders] fixed cells and $crossed_rows rows within [setting MACRO_HALO] um of a macro [lrange $intruders 0 3]; $in_halo movable cells still in a keep-out before legalization"

if {$derivative} {
    # MACRO ORIENTATION
    # Unrotated, each macro's data edge faces the central channel and its control corner the
    # middle channel's mouth.
    set orients {tile R180 window_0 MX window_1 MY window_2 R0}
    set mouth_x [expr {($c0_east + $c1_west) / 2}]
    foreach inst $macros {
        set box [$inst getBBox]
        set role ""
        regexp {u_(tile|window_[0-2])\.u_macro$} [design_name $inst] -> role
        set data [[$inst findITerm {dout0[0]}] getBBox]
        set control [[$inst findITerm csb0] getBBox]
        set south_row [expr {[$box yMax] <= $central_low}]
        set data_ok [expr {$south_row ? [$data yCenter] > [$box yMax] - $dbu : [$data yCenter] < [$box yMin] + $dbu}]
        set corner_ok [expr {abs($mouth_x - [$control xCenter]) < $dbu + min(abs($mouth_x - [$box xMin]), abs($mouth_x - [$box xMax]))
            && abs([$control yCenter] - ($south_row ? [$box yMax] : [$box yMin])) < 185 * $dbu}]
        set orient_ok [expr {$role ne "" && [$inst getOrient] eq [dict get $orients $role]}]
        result [expr {$data_ok && $corner_ok && $orient_ok}] orientation_[$inst getName] \
            "[$inst getOrient], data edge to the central channel: $data_ok, control corner to the middle channel's mouth: $corner_ok"
    }

    # TOP EDGES ON THE ROUTING GRID
    # Global routing's cells are 6.9 um high from the die's origin. A top edge 0.8 or 1.5 um above
    # a cell edge routed, and 2.5 or 3.6 um above one overflowed, so the edge must lie 0.5 to 1.5 um
    # above.
    set grid [expr {round(6.9 * $dbu)}]
    foreach inst $macros {
        set above [expr {([[$inst getBBox] yMax] - [$die_box yMin]) % $grid}]
        result [expr {$above >= 0.5 * $dbu && $above <= 1.5 * $dbu}] top_edge_[$inst getName] \
            "top edge [um [[$inst getBBox] yMax]] um, [um $above] um above a multiple of 6.9 um"
    }

    # VIA4 FEEDS
    # A cut counts where it lies on a met5 strap of its net and on a met4 rail of the macro's pin
    # of that net; each net needs four on each macro.
    foreach {net_name pin} {VDD vccd1 VSS vssd1} {
        set net [$block findNet $net_name]
        set straps {}
        set cuts {}
        if {$net ne "NULL"} {
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia]} {
                        if {[[$wire getTechLayer] getName] eq "met5"} {
                            lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                        }
                        continue
                    }
                    set via [$wire getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$wire getTechVia]
                    }
                    set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
                    set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
                    foreach shape [$via getBoxes] {
                        if {[[$shape getTechLayer] getName] eq "via4"} {
                            lappend cuts [list [expr {$x + ([$shape xMin] + [$shape xMax]) / 2}] [expr {$y + ([$shape yMin] + [$shape yMax]) / 2}]]
                        }
                    }
                }
            }
        }
        foreach inst $macros {
            set rails {}
            foreach geometry [[$inst findITerm $pin] getGeometries] {
                lassign $geometry layer rect
                if {[$layer getName] eq "met4"} {
                    lappend rails [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
            set count 0
            foreach cut $cuts {
                set point [concat $cut $cut]
                set on_rail 0
                set on_strap 0
                foreach rail $rails {
                    if {[overlap $point [list [expr {[lindex $rail 0] - 1}] [expr {[lindex $rail 1] - 1}] [expr {[lindex $rail 2] + 1}] [expr {[lindex $rail 3] + 1}]]]} {
                        set on_rail 1
                    }
                }
                foreach strap $straps {
                    if {[overlap $point [list [expr {[lindex $strap 0] - 1}] [expr {[lindex $strap 1] - 1}] [expr {[lindex $strap 2] + 1}] [expr {[lindex $strap 3] + 1}]]]} {
                        set on_strap 1
                    }
                }
                incr count [expr {$on_rail && $on_strap}]
            }
            result [expr {$count >= 4}] via4_[$inst getName]_$net_name "$count via4 cuts join the $net_name met5 straps to its $pin rails (4 at least)"
        }
    }
} else {
    # MACRO ORIENTATION
    # Buffer 0 sits on both sides of channel A and buffer 1 of channel C; data edges face those
    # channels and control corners face the central channel.
    set channel_of_buffer [list [expr {($c0_east + $c1_west) / 2}] [expr {($c2_east + $c3_west) / 2}]]
    set central_middle [expr {($central_low + $central_high) / 2}]
    foreach inst $macros {
        set box [$inst getBBox]
        regexp {u_buffer_([01])} [$inst getName] -> buffer
        set channel_x [lindex $channel_of_buffer $buffer]
        set data [[$inst findITerm {dout0[0]}] getBBox]
        set control [[$inst findITerm csb0] getBBox]
        set box_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set box_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set side_ok [expr {abs($channel_x - [$data xCenter]) < abs($channel_x - $box_x) && abs($channel_x - $box_x) < 500 * $dbu}]
        set corner_ok [expr {abs($central_middle - [$control yCenter]) < abs($central_middle - $box_y)}]
        result [expr {$side_ok && $corner_ok && [$inst getOrient] in {R90 R270 MXR90 MYR90}}] orientation_[$inst getName] \
            "[$inst getOrient], data edge to channel [lindex {A C} $buffer]: $side_ok, control corner to the central channel: $corner_ok"
    }

    # ROW ALIGNMENT TO THE MET5 PATTERN
    # Each macro's met4 VDD and VSS rails must lie under a met5 strap of the same net, with at
    # least 1.2 um of overlap across the rail for via4.
    set pitch [expr {round([setting MET5_STRAP_PITCH] * $dbu)}]
    set rows_apart [expr {[[[lindex $north 0] getBBox] yMin] - [[[lindex $south 0] getBBox] yMin]}]
    set expected_apart [expr {[setting MACRO_ROW_PITCHES] * $pitch}]
    set pair same
    if {[dict exists $settings MACRO_ROW_PAIR] && [setting MACRO_ROW_PAIR] eq "other"} {
        # The north row stands on the other rail pair: half a pitch and the VDD rail's distance
        # from the lowest VSS rail higher.
        set pair other
        set rail_centres {}
        foreach net_pin {vccd1 vssd1} {
            foreach mpin [[[[lindex $south 0] getMaster] findMTerm $net_pin] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] eq "met4" && [$box getDY] > [$box getDX]} {
                        dict lappend rail_centres $net_pin [expr {([$box xMin] + [$box xMax]) / 2}]
                    }
                }
            }
        }
        set vdd_low [lindex [lsort -integer [dict get $rail_centres vccd1]] 0]
        set vss_low [lindex [lsort -integer [dict get $rail_centres vssd1]] 0]
        set expected_apart [expr {$expected_apart + $pitch / 2 + $vdd_low - $vss_low}]
    }
    result [expr {abs($rows_apart - $expected_apart) <= 1}] macro_rows "rows [um $rows_apart] um apart, [setting MACRO_ROW_PITCHES] strap pitches of [setting MET5_STRAP_PITCH] um on the $pair rail pair"
    set straps {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        dict set straps $net_name {}
        if {$net eq "NULL"} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met5"} {
                    dict lappend straps $net_name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
            }
        }
    }
    foreach inst $macros {
        foreach {pin net_name} {vccd1 VDD vssd1 VSS} {
            set fed 0
            foreach geometry [[$inst findITerm $pin] getGeometries] {
                lassign $geometry layer rect
                if {[$layer getName] ne "met4" || [$rect dx] < [$rect dy]} {
                    continue
                }
                foreach strap [dict get $straps $net_name] {
                    set across [expr {min([$rect yMax], [lindex $strap 3]) - max([$rect yMin], [lindex $strap 1])}]
                    if {$across >= 1.2 * $dbu && [overlap $strap [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]} {
                        set fed 1
                    }
                }
            }
            result $fed rail_[$inst getName]_$pin "a $net_name met5 strap lies along a $pin rail"
        }
    }

}

# PINS BY INTERFACE AND EDGE
proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return ""
}
set die [$block getDieArea]
set reach [expr {5 * $dbu}]
set edge_rules [list \
    {dma_*}      left   [$die yMin]  $central_high \
    {cmp_*}      right  $central_low $central_high \
    {ring_*}     top    [$die xMin]  $c0_west \
    {pt_in*}     bottom $c3_east     [$die xMax] \
    {pt_out*}    top    $c3_east     [$die xMax] \
    {clk}        bottom $c1_east     $c2_west \
    {rst_n}      bottom $c1_east     $c2_west \
    {test_mode}  mouth  0 0 \
    {scan_en}    mouth  0 0 \
    {scan_in*}   mouth  0 0 \
    {scan_out*}  mouth  0 0]
set mouths [list $c0_east $c1_west $c1_east $c2_west $c2_east $c3_west]
if {$derivative} {
    # Clock, reset and scan pins enter at the middle channel's south mouth.
    set clock_rule [lsearch -exact $edge_rules clk]
    set edge_rules [lreplace $edge_rules [expr {$clock_rule + 2}] [expr {$clock_rule + 3}] $c0_east $c1_west]
    set reset_rule [lsearch -exact $edge_rules rst_n]
    set edge_rules [lreplace $edge_rules [expr {$reset_rule + 2}] [expr {$reset_rule + 3}] $c0_east $c1_west]
    set mouths [list $c0_east $c1_west]
}
set misplaced {}
set top_layer [setting MAX_ROUTING_LAYER]
set layer_order {met1 met2 met3 met4 met5}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set place [pin_place $bterm]
    if {$place eq ""} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign $place layer x y
    if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
        lappend misplaced "$name on $layer"
    }
    set rule_found 0
    foreach {pattern edge low high} $edge_rules {
        if {![string match $pattern $name]} {
            continue
        }
        set rule_found 1
        switch $edge {
            left   {set ok [expr {$x - [$die xMin] < $reach && $y >= $low && $y <= $high}]}
            right  {set ok [expr {[$die xMax] - $x < $reach && $y >= $low && $y <= $high}]}
            top    {set ok [expr {[$die yMax] - $y < $reach && $x >= $low && $x <= $high}]}
            bottom {set ok [expr {$y - [$die yMin] < $reach && $x >= $low && $x <= $high}]}
            mouth {
                set ok 0
                foreach {low high} $mouths {
                    if {$y - [$die yMin] < $reach && $x >= $low && $x <= $high} {
                        set ok 1
                    }
                }
            }
        }
        if {!$ok} {
            lappend misplaced "$name at ([um $x], [um $y])"
        }
        break
    }
    if {!$rule_found} {
        lappend misplaced "$name has no interface"
    }
}
result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] pins off their interface's edge [lrange $misplaced 0 5]"

# BUFFERS AND INVERTERS
proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_} $master]} {
        return inv
    }
    if {[regexp {__(buf|clkbuf|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} $master]} {
        return buf
    }
    return ""
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# CAPTURE FLOPS
proc capture_flop {pin} {
    set net [$pin getNet]
    set length 0
    set from [$pin getBBox]
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
        set next "NULL"
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            set to [$load getBBox]
            set leg [expr {abs([$to xCenter] - [$from xCenter]) + abs([$to yCenter] - [$from yCenter])}]
            if {[[$load getMTerm] getName] eq "D" && [regexp {__s?df} [[$inst getMaster] getName]]} {
                return [list $inst [expr {$length + $leg}]]
            }
            if {[repeater_kind $inst] eq "buf"} {
                set next [output_net $inst]
                set length [expr {$length + $leg}]
                set from $to
            }
        }
        set net $next
    }
    return ""
}
set far {}
set captured 0
set named 0
foreach inst $macros {
    foreach pin [$inst getITerms] {
        if {![string match {dout0*} [[$pin getMTerm] getName]]} {
            continue
        }
        set found [capture_flop $pin]
        if {$found eq ""} {
            lappend far "[$inst getName]/[[$pin getMTerm] getName] has no capture flop"
            continue
        }
        lassign $found flop length
        incr captured
        if {[string match -nocase *capture* [[lindex $found 0] getName]]} {
            incr named
        }
        if {$length > 100 * $dbu} {
            lappend far "[$flop getName] [um $length] um"
        }
    }
}
result [expr {$captured == 32 * $macro_count && [llength $far] == 0}] capture_flops "$captured dout0 bits captured ($named named capture), [llength $far] over 100 um of wire [lrange $far 0 3]"

# PASS-THROUGH STAGES
# In the derivative each first stage stands within 200 um of its pt_in pin and each second stage
# within 200 um of its pt_out pin, so that the long wire between them has the middle cycle.
if {$derivative} {
    set stage_faults {}
    set stages 0
    foreach inst [$block getInsts] {
        if {![regexp {^u_pass_through\.stage_([12])\[([0-9]+)\]} [design_name $inst] -> stage bit]} {
            continue
        }
        incr stages
        set port [$block findBTerm [expr {$stage == 1 ? "pt_in" : "pt_out"}]\[$bit\]]
        set place [expr {$port eq "NULL" ? "" : [pin_place $port]}]
        if {$place eq ""} {
            lappend stage_faults "[$inst getName] has no placed pin"
            continue
        }
        lassign $place layer pin_x pin_y
        lassign [centre_of $inst] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > 200 * $dbu} {
            lappend stage_faults "[$inst getName] [um $distance] um"
        }
    }
    result [expr {$stages == 144 && [llength $stage_faults] == 0}] pass_through_stages \
        "$stages stage flops, [llength $stage_faults] over 200 um from their pins [lrange $stage_faults 0 3]"
}

# SCAN CHAINS
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm GATE_N]
    }
    for {set depth 0} {$iterm ne "NULL" && $depth < 64} {incr depth} {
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
    }
    return ""
}
proc scan_next {net} {
    set inverted 0
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName] $inverted]
            }
        }
        set next ""
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set pin [[$load getMTerm] getName]
            set master [[[$load getInst] getMaster] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master])} {
                return [list cell [$load getInst] $inverted]
            }
            set kind [repeater_kind [$load getInst]]
            if {$kind ne ""} {
                set candidate [output_net [$load getInst]]
                if {$candidate ne "NULL" && [reaches_scan $candidate]} {
                    set next $candidate
                    set inverted [expr {$inverted ^ ($kind eq "inv")}]
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}
# Whether a net leads, through buffers and inverters alone, to a scan input or scan output.
proc reaches_scan {net {depth 0}} {
    if {$depth > 12} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return 1
        }
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set pin [[$load getMTerm] getName]
        set master [[[$load getInst] getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master])} {
            return 1
        }
        if {[repeater_kind [$load getInst]] ne ""} {
            set output [output_net [$load getInst]]
            if {$output ne "NULL" && [reaches_scan $output [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}
proc is_first_stage {inst} {
    set q [[$inst findITerm Q] getNet]
    set d [[$inst findITerm D] getNet]
    if {$q eq "NULL" || $d eq "NULL"} {
        return 0
    }
    set loads {}
    foreach load [$q getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
            lappend loads $load
        }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        return 0
    }
    set next [[lindex $loads 0] getInst]
    if {![regexp {__s?df} [[$next getMaster] getName]] || [clock_port $next] ne [clock_port $inst]} {
        return 0
    }
    if {[llength [$d getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$d getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
            if {[string match *conb* [[$source getMaster] getName]]} {
                return 1
            }
            if {[regexp {__s?df} [[$source getMaster] getName]] && [clock_port $source] ne [clock_port $inst]} {
                return 1
            }
        }
    }
    return 0
}
# The general groups' spare flops stay out of the chains; the islands' flops are in them.
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![regexp {__s(e)?df} [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {^spare_g[0-9]+_} [$inst getName]]} {
        incr spare_flops
    } else {
        dict set scan_flops [$inst getName] 0
    }
}
set chain_count [setting SCAN_CHAINS]
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set previous ""
    set last_flop ""
    set ended ""
    while {$net ne "NULL" && $net ne ""} {
        set next [scan_next $net]
        if {$next eq ""} {
            break
        }
        lassign $next kind object inverted
        if {$inverted} {
            lappend chain_faults "chain $chain inverts before [expr {$kind eq "port" ? $object : [$object getName]}]"
        }
        if {$kind eq "port"} {
            set ended $object
            break
        }
        set domain [clock_port $object]
        if {[string match *dlxtn* [[$object getMaster] getName]]} {
            set previous lockup
            set net [[$object findITerm Q] getNet]
            continue
        }
        if {![dict exists $scan_flops [$object getName]] || [dict get $scan_flops [$object getName]]} {
            lappend chain_faults "chain $chain reaches [$object getName] twice or off the chains"
            break
        }
        dict set scan_flops [$object getName] 1
        if {$previous eq "ring_clk" && $domain eq "clk"} {
            lappend chain_faults "chain $chain passes from ring_clk to clk at [$object getName] without a lockup latch"
        }
        set previous $domain
        set last_flop $object
        incr length
        set net [[$object findITerm Q] getNet]
    }
    if {$ended ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain does not end at scan_out\[$chain\]"
    }
    if {$last_flop ne "" && [is_first_stage $last_flop]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [$last_flop getName]"
    }
    lappend lengths $length
}
set unchained [llength [lmap {name seen} $scan_flops {if {$seen} continue; set name}]]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result [expr {[dict size $scan_flops] > 0 && $unchained == 0}] chains_complete "[dict size $scan_flops] scan flops, $unchained outside the chains, and $spare_flops spare flops of the general groups left out"
result [expr {$spread <= 1}] chains_balanced "lengths $lengths"
result [expr {[llength $chain_faults] == 0}] chains_order "[llength $chain_faults] faults [lrange $chain_faults 0 3]"

# ROUTING LAYERS
# Signals stay on met1 to met4 by the flow's settings and the pins; met5 carries only the
# supply straps.
set layer_ok [expr {[setting MIN_ROUTING_LAYER] eq "met1" && [setting MAX_ROUTING_LAYER] eq "met4"}]
set special_signals 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] > 0} {
        incr special_signals
    }
}
result [expr {$layer_ok && $special_signals == 0}] routing_layers "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], $special_signals signal nets with special wiring"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures items" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
