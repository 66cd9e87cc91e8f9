set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SPARE SETS
# Cell names without the library prefix, each with its count. The fitter island doubles the
# gates of the accumulate-enable change as synthesis maps it, and adds the other small gates
# that its cones have taken; the general group serves later fixes anywhere. The base's cones take
# 17 or4_1 and 6 nor2_1 (R69), the derivative's 20 or4_1 (R70). An island with room for the
# change's first mapping, before the patch kept the pixel words (R63, R68), left global routing
# short at channel B's south mouth (R71).
set fitter_set {
    nand4_1 40 nor4_1 28 or4_1 24 nor2_1 8 and2_1 4 nand3_1 4 and3_1 6 or3_1 4 nor3b_1 4 a311oi_1 4
    a22o_1 4 a22oi_1 4 a21oi_1 4 o21ai_0 4 nand2_1 6 nor3_1 4 and4_1 4 inv_1 4 mux2_1 4
    buf_2 48 buf_4 16 sdfrtp_1 4 diode_2 32
}
set ring_set {
    nand2_1 4 nor2_1 4 a22oi_1 4 a21oi_1 2 o21ai_0 2 inv_1 4 buf_2 4 mux2_1 4 nand4_1 2 nor4_1 2
    sdfrtp_1 2 diode_2 2
}
set general_set {
    inv_2 1 buf_2 2 buf_4 1 nand2_1 1 nor2_1 1 nand4_1 1 nor4_1 1 a21oi_1 1 o21ai_0 1 mux2_1 1
    xor2_1 1 sdfrtp_1 1 diode_2 1
}
# Groups in channels A to C also hold buffers for the long nets from the capture flip-flops in
# channels A and C to the fitter, which a change of the fitter reads (R47, R48).
set capture_buffers {buf_2 6 buf_4 2}
set ::spare_tie_loads 12
set ::spare_scan_enable [[$block findBTerm scan_en] getNet]
set pitch [expr {round($::env(SPARE_GROUP_PITCH) * $dbu)}]

# ROWS
# Row segments by their lower edge; the macros cut the rows, so a segment never runs under one.
set ::spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::spare_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$row getOrigin]]
}
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# PACKING
# Cells go left to right in a band of the given width around the centre, one site apart, on
# the rows nearest the centre that span the whole band.
proc pack {cells center_x center_y width} {
    set row_height $::spare_row_height
    set low [expr {$center_x - $width / 2}]
    set high [expr {$center_x + $width / 2}]
    set candidates {}
    foreach row $::spare_rows {
        lassign $row y x_min x_max
        if {$x_min <= $low && $high <= $x_max} {
            lappend candidates [list [expr {abs($y + $row_height / 2 - $center_y)}] {*}$row]
        }
    }
    # A band that no row spans, beside a macro or the core's edge, moves into the row segment
    # that holds its centre.
    if {[llength $candidates] == 0} {
        foreach row $::spare_rows {
            lassign $row y x_min x_max
            if {$center_y >= $y && $center_y < $y + $row_height && $center_x >= $x_min && $center_x <= $x_max
                    && $x_max - $x_min >= $width} {
                set center_x [expr {min(max($center_x, $x_min + $width / 2), $x_max - $width / 2)}]
                return [pack $cells $center_x $center_y $width]
            }
        }
    }
    set candidates [lsort -integer -index 0 $candidates]
    set index 0
    set cursor ""
    foreach inst $cells {
        set width_of [[$inst getMaster] getWidth]
        while {$cursor eq "" || $cursor + $width_of > $high} {
            if {$index >= [llength $candidates]} {
                utl::error FLW 962 "No row left for spare [$inst getName]."
            }
            lassign [lindex $candidates $index] distance y x_min x_max orient site_width origin
            incr index
            set origin_x [lindex $origin 0]
            set cursor [expr {$origin_x + (($low - $origin_x + $site_width - 1) / $site_width) * $site_width}]
        }
        $inst setOrient $orient
        $inst setLocation $cursor $y
        $inst setPlacementStatus FIRM
        set cursor [expr {$cursor + $width_of + $site_width}]
    }
}

# GROUP
# The cells of one set, their tie cells and tie nets. Every input is on a tie cell's low output
# but a flop's reset, which is on its high output, and its clock, which joins the given clock
# net so that the tree builder gives the flop a leaf. The islands' flops leave their scan pins
# to the chains, which take them like every other flop. The general groups' flops stay out of
# the chains: stitched, their hops crossed the channel mouths, and global routing was left 637
# gcell edges short (R33). Spare gates and tie nets are held from repair; the flops stay free,
# since the tree builder stops on a held sink.
proc spare_group {group cell_set clock_net scan center_x center_y width} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set tie_loads $::spare_tie_loads
    set cells {}
    set index 0
    foreach {name count} $cell_set {
        set master [$db findMaster sky130_fd_sc_hd__$name]
        if {$master eq "NULL"} {
            utl::error FLW 963 "No cell sky130_fd_sc_hd__$name for the spares."
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [odb::dbInst_create $block $master [format "spare_%s_%03d_%s" $group $index $name]]
            incr index
        }
    }
    set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
    set ties {}
    set low_net ""
    set high_net ""
    set loads $tie_loads
    foreach inst $cells {
        set is_flop [string match *sdfrtp* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} {
                $iterm connect $clock_net
                continue
            }
            if {$pin eq "SCE" && $scan} {
                $iterm connect $::spare_scan_enable
                continue
            }
            if {$pin eq "SCD" && $scan} {
                continue
            }
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {$loads >= $tie_loads} {
                set tie [odb::dbInst_create $block $tie_master [format "spare_%s_tie_%d" $group [llength $ties]]]
                set low_net [odb::dbNet_create $block [format "spare_%s_tie_low_%d" $group [llength $ties]]]
                set high_net [odb::dbNet_create $block [format "spare_%s_tie_high_%d" $group [llength $ties]]]
                [$tie findITerm LO] connect $low_net
                [$tie findITerm HI] connect $high_net
                lappend ties $tie
                set loads 0
            }
            if {$pin eq "RESET_B"} {
                $iterm connect $high_net
            } else {
                $iterm connect $low_net
            }
            incr loads
        }
        if {!$is_flop} {
            $inst setDoNotTouch 1
        }
    }
    foreach tie $ties {
        foreach iterm [$tie getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {[llength [$net getITerms]] == 1} {
                $iterm disconnect
                odb::dbNet_destroy $net
            } else {
                $net setDoNotTouch 1
            }
        }
        $tie setDoNotTouch 1
    }
    pack [concat $ties $cells] $center_x $center_y $width
    return [llength [concat $ties $cells]]
}

# An instance's name without the derivative's prefix, so that one pattern finds a register in
# either design.
proc design_name {inst} {
    set name [string map {\\ {}} [$inst getName]]
    set prefix [expr {[info exists ::env(SYNTH_PREFIX)] ? $::env(SYNTH_PREFIX) : ""}]
    if {$prefix ne "" && [string first $prefix $name] == 0} {
        return [string range $name [string length $prefix] end]
    }
    return $name
}

proc named_insts {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [design_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

proc center_of {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# ANCHORS
# The registers that an island serves stay where the first placement put them until the second
# global placement is done, which would otherwise start them again from the die's centre.
proc hold_anchors {insts} {
    foreach inst $insts {
        $inst setPlacementStatus FIRM
    }
}
