set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
    format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ports {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {$names eq ""} {
        utl::error FLW 911 "No port matches $args."
    }
    return [lsort -dictionary $names]
}

# CHANNELS FROM THE MACROS
set south_row {}
set north_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMin] < ([$die yMin] + [$die yMax]) / 2} {
            lappend south_row [list [$box xMin] [$box xMax] [$box yMax]]
        } else {
            lappend north_row [list [$box xMin] [$box xMax] [$box yMin]]
        }
    }
}
set south_row [lsort -integer -index 0 $south_row]
lassign [lindex $south_row 0] c0_west c0_east central_south
lassign [lindex $south_row 1] c1_west c1_east
lassign [lindex $south_row 2] c2_west c2_east
lassign [lindex $south_row 3] c3_west c3_east
set central_north [lindex [lsort -integer -index 2 $north_row] 0 2]

# Pins keep 5 um from a macro's edge so that their wires clear its keep-out.
set clear [expr {5 * $dbu}]
set west_margin "[microns [expr {[$die xMin] + $clear}]]-[microns [expr {$c0_west - $clear}]]"
set channel_a "[microns [expr {$c0_east + $clear}]]-[microns [expr {$c1_west - $clear}]]"
set channel_b "[microns [expr {$c1_east + $clear}]]-[microns [expr {$c2_west - $clear}]]"
set channel_c "[microns [expr {$c2_east + $clear}]]-[microns [expr {$c3_west - $clear}]]"
set east_margin "[microns [expr {$c3_east + $clear}]]-[microns [expr {[$die xMax] - $clear}]]"
set west_reach "[microns [expr {[$die yMin] + $clear}]]-[microns [expr {$central_north - $clear}]]"
set central "[microns [expr {$central_south + $clear}]]-[microns [expr {$central_north - $clear}]]"

# DMA STREAMS
# West edge of the south half and of the central channel, beside stream_input and the loader.
set_io_pin_constraint -region left:$west_reach -pin_names [ports dma_*]
set_io_pin_constraint -group -order -pin_names [ports dma_live_tdata*]
set_io_pin_constraint -group -order -pin_names [ports dma_ref_tdata*]

# COMPOSITOR STREAM
# East edge of the central channel, where the stitch output ends.
set_io_pin_constraint -region right:$central -pin_names [ports cmp_*]
set_io_pin_constraint -group -order -pin_names [ports cmp_tdata*]

# REGISTER RING
# North edge above the west margin, over register_ring.
set_io_pin_constraint -region top:$west_margin -pin_names [ports ring_*]

# PASS-THROUGH
# The bus crosses in the east margin: it enters at the south end and leaves at the north end.
set_io_pin_constraint -region bottom:$east_margin -pin_names [ports pt_in*]
set_io_pin_constraint -group -order -pin_names [ports pt_in*]
set_io_pin_constraint -region top:$east_margin -pin_names [ports pt_out*]
set_io_pin_constraint -group -order -pin_names [ports pt_out*]

# CORE CLOCK AND TEST
# clk and rst_n enter at the south mouth of channel B, and the scan ports at the mouths of
# channels A to C beside the chains that they feed.
set_io_pin_constraint -region bottom:$channel_b -pin_names [ports clk rst_n test_mode scan_en]
set chains_a {}
set chains_c {}
foreach bit {0 1 2 3} {
    lappend chains_a "scan_in\[$bit\]" "scan_out\[$bit\]"
    lappend chains_c "scan_in\[[expr {$bit + 4}]\]" "scan_out\[[expr {$bit + 4}]\]"
}
set_io_pin_constraint -region bottom:$channel_a -pin_names $chains_a
set_io_pin_constraint -region bottom:$channel_c -pin_names $chains_c
