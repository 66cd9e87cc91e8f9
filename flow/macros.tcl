set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# MACROS BY NAME
# Buffer 0 takes the columns on both sides of channel A and buffer 1 those of channel C.
# Each buffer's tile and window 1 go on the west side, windows 0 and 2 on the east side.
set sites {
    tile     {west south}
    window_0 {east south}
    window_1 {west north}
    window_2 {east north}
}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {^u_buffer_([01])[./]u_(tile|window_[0-2])[./]u_macro$} [$inst getName] -> buffer role]} {
        utl::error FLW 901 "Macro [$inst getName] has no place in the floorplan."
    }
    dict set macros [$inst getName] [list $buffer {*}[dict get $sites $role]]
}
if {[dict size $macros] != 8} {
    utl::error FLW 902 "Found [dict size $macros] of the eight SRAM macros."
}

# ROTATED SIZE
set master [[$block findInst [lindex [dict keys $macros] 0]] getMaster]
set macro_width [$master getHeight]
set macro_height [$master getWidth]

# COLUMNS
# Columns from west to east: margin, c0, channel A, c1, channel B, c2, channel C, c3, margin.
lassign $::env(MACRO_CHANNELS) west_margin channel_a channel_b channel_c east_margin
set column_x {}
set x [expr {[$core xMin] + round($west_margin * $dbu)}]
foreach gap [list $channel_a $channel_b $channel_c 0] {
    lappend column_x $x
    set x [expr {$x + $macro_width + round($gap * $dbu)}]
}
set east_edge [expr {[lindex $column_x 3] + $macro_width + round($east_margin * $dbu)}]
if {abs($east_edge - [$core xMax]) > $dbu} {
    utl::error FLW 903 "Columns end at [expr {$east_edge / double($dbu)}] um, the core at [expr {[$core xMax] / double($dbu)}] um."
}

# SUPPLY RAILS
# A rotated macro's met4 rails run east to west. The lowest VDD rail that has a VSS rail
# half a strap pitch (plus whole pitches) above it fixes the row height against the met5 pattern.
set pitch [expr {round($::env(MET5_STRAP_PITCH) * $dbu)}]
set strap_offset [expr {round($::env(MET5_STRAP_OFFSET) * $dbu)}]
foreach {net_pin rails_name} {vccd1 vdd_rails vssd1 vss_rails} {
    set $rails_name {}
    foreach mpin [[$master findMTerm $net_pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "met4" && [$box getDY] > [$box getDX]} {
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend $rails_name $centre [expr {[$master getWidth] - $centre}]
            }
        }
    }
}
set vdd_rail ""
foreach vdd [lsort -integer -unique $vdd_rails] {
    foreach vss $vss_rails {
        set turns [expr {double($vss - $vdd) / $pitch - 0.5}]
        if {$turns >= 0 && abs($turns - round($turns)) * $pitch < 0.2 * $dbu} {
            set vdd_rail $vdd
            break
        }
    }
    if {$vdd_rail ne ""} {
        break
    }
}
if {$vdd_rail eq ""} {
    utl::error FLW 904 "No VDD and VSS rail pair of the macro fits the met5 strap pitch."
}

# ROWS
set steps [expr {int(ceil(double([$core yMin] + $vdd_rail - $strap_offset) / $pitch))}]
set south_y [expr {$strap_offset + $steps * $pitch - $vdd_rail}]
set north_y [expr {$south_y + $::env(MACRO_ROW_PITCHES) * $pitch}]

# The north row may stand on the macro's other rail pair instead: its lowest VSS rail on the VSS
# strap half a pitch above a VDD strap, which lifts it by half a pitch and the rails' spacing.
if {[info exists ::env(MACRO_ROW_PAIR)] && $::env(MACRO_ROW_PAIR) eq "other"} {
    set lowest_vss [lindex [lsort -integer $vss_rails] 0]
    set north_y [expr {$north_y + $vdd_rail - $lowest_vss + $pitch / 2}]
}
if {$north_y + $macro_height > [$core yMax] + $dbu} {
    utl::error FLW 905 "The north macro row ends above the core."
}

# ORIENTATION
# Of the four quarter turns, take the one that puts dout0 on the data edge and csb0 at the
# control corner, read from the pins themselves.
proc orient_macro {inst data_side corner_end} {
    foreach orient {R90 R270 MXR90 MYR90} {
        $inst setOrient $orient
        set box [$inst getBBox]
        set data [[$inst findITerm {dout0[0]}] getBBox]
        set control [[$inst findITerm csb0] getBBox]
        set data_east [expr {[$data xCenter] > ([$box xMin] + [$box xMax]) / 2}]
        set control_north [expr {[$control yCenter] > ([$box yMin] + [$box yMax]) / 2}]
        if {$data_east == ($data_side eq "east") && $control_north == ($corner_end eq "north")} {
            return $orient
        }
    }
    utl::error FLW 906 "No orientation of [$inst getName] fits."
}

# PLACEMENT
# Data edges face channels A and C, and control corners face the central channel.
foreach {name site} $macros {
    lassign $site buffer side row
    set inst [$block findInst $name]
    set column [expr {2 * $buffer + ($side eq "east")}]
    set data_side [expr {$side eq "west" ? "east" : "west"}]
    set corner_end [expr {$row eq "south" ? "north" : "south"}]
    set orient [orient_macro $inst $data_side $corner_end]
    $inst setOrient $orient
    $inst setLocation [lindex $column_x $column] [expr {$row eq "south" ? $south_y : $north_y}]
    $inst setPlacementStatus FIRM
    utl::info FLW 907 "Placed $name at [$inst getLocation] ($orient)."
}
