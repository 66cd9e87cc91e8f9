set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO COLUMNS
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
    }
}

proc over_column {columns x0 x1} {
    foreach column $columns {
        if {$x0 >= [lindex $column 0] && $x1 <= [lindex $column 1]} {
            return 1
        }
    }
    return 0
}

# CENTRAL CHANNEL FEEDS
# A met4 strap that lies wholly over a macro column runs only across the central channel, and its
# via stacks close a met2 and a met3 track at every rail there. Those straps go, with their vias,
# so the channel's rails are fed only from the straps of the channels and margins. Each stack
# also leaves met2 and met3 pads, which go too.
set removed_straps 0
set removed_vias 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[[$box getTechLayer] getName] ne "met4" || [$box getDY] <= [$box getDX]} {
                continue
            }
            if {[over_column $columns [$box xMin] [$box xMax]]} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbSBox_destroy $box
                incr removed_straps
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {met1 met5}} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    odb::dbSBox_destroy $box
                    incr removed_vias
                    break
                }
            }
        }
    }
}
utl::info FLW 931 "Removed $removed_straps met4 straps over the macro columns and $removed_vias of their vias."
