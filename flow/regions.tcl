set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# MACRO COLUMNS
set south_row {}
set central_north [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
            lappend south_row [list [$box xMin] [$box xMax] [$box yMax]]
        } else {
            set central_north [expr {min($central_north, [$box yMin])}]
        }
    }
}
set south_row [lsort -integer -index 0 $south_row]
lassign [lindex $south_row 0] c0_west c0_east central_south
lassign [lindex $south_row 1] c1_west c1_east
lassign [lindex $south_row 2] c2_west c2_east
lassign [lindex $south_row 3] c3_west c3_east
set west [$core xMin]
set east [$core xMax]
set south [$core yMin]
set north [$core yMax]

# PLACES
# Disjoint boxes that follow the floorplan. Each hub takes the mouths of its channel as well,
# the pass-through stages the south and north ends of the east margin, and the compositor
# stream the east end of the central channel. No rule names the channel halves, so a fenced
# half holds no cell at global placement.
set hub_a_mouth [um 60]
set hub_c_mouth [um 110]
set pass_end [um $::env(PASS_STAGE_DEPTH)]
set output_width [um 30]
set fitter_reach [um 100]
set places [dict create \
    west            [list [list $west $south $c0_west $central_south] [list $west $central_south $c0_east $central_north]] \
    west_north      [list [list $west $central_north $c0_west $north]] \
    channel_a_south [list [list $c0_east $south $c1_west [expr {$central_south - $hub_a_mouth}]]] \
    channel_a_north [list [list $c0_east [expr {$central_north + $hub_a_mouth}] $c1_west $north]] \
    hub_a           [list [list $c0_east [expr {$central_south - $hub_a_mouth}] $c1_west [expr {$central_north + $hub_a_mouth}]]] \
    channel_b_south [list [list $c1_east $south $c2_west $central_south]] \
    channel_b_north [list [list $c1_east $central_north $c2_west $north]] \
    hub_c           [list [list $c2_east [expr {$central_south - $hub_c_mouth}] $c3_west [expr {$central_north + $hub_c_mouth}]]] \
    channel_c_south [list [list $c2_east $south $c3_west [expr {$central_south - $hub_c_mouth}]]] \
    channel_c_north [list [list $c2_east [expr {$central_north + $hub_c_mouth}] $c3_west $north]] \
    east_south      [list [list $c3_east [expr {$south + $pass_end}] $east $central_south]] \
    east_north      [list [list $c3_east $central_north $east [expr {$north - $pass_end}]]] \
    pass_in         [list [list $c3_east $south $east [expr {$south + $pass_end}]]] \
    pass_out        [list [list $c3_east [expr {$north - $pass_end}] $east $north]] \
    output          [list [list [expr {$east - $output_width}] $central_south $east $central_north]] \
    fitter_input    [list [list [expr {$c1_east - $fitter_reach}] $central_south [expr {$c2_west + $fitter_reach}] $central_north]]]

# LANE ROW
# Lanes stand in lane order along the central channel from hub A to the compositor stream,
# with hub C left out, each with an equal share of the row's length.
set lane_count 0
foreach inst [$block getInsts] {
    if {[regexp {^u_sad_array\.g_lane\[([0-9]+)\]\.} [string map {\\ {}} [$inst getName]] -> lane]} {
        set lane_count [expr {max($lane_count, $lane + 1)}]
    }
}
if {$lane_count == 0} {
    utl::error FLW 991 "No lane of the SAD array found by name."
}
set segments [list [list $c1_west $c2_east] [list $c3_west [expr {$east - $output_width}]]]
set row_length 0
foreach segment $segments {
    incr row_length [expr {[lindex $segment 1] - [lindex $segment 0]}]
}
set lane 0
foreach segment $segments {
    lassign $segment low high
    set share [expr {round(double($lane_count) * ($high - $low) / $row_length)}]
    if {$segment eq [lindex $segments end]} {
        set share [expr {$lane_count - $lane}]
    }
    for {set index 0} {$index < $share} {incr index} {
        set x0 [expr {$low + ($high - $low) * $index / $share}]
        set x1 [expr {$low + ($high - $low) * ($index + 1) / $share}]
        dict set places [format lane_%02d $lane] [list [list $x0 $central_south $x1 $central_north]]
        incr lane
    }
}

# UNITS
# The first pattern that matches a cell's name gives its place. Flow buffers, tie cells and the
# top level's glue match none.
set rules {
    {^u_pass_through\.stage_1}                                   pass_in
    {^u_pass_through\.stage_2}                                   pass_out
    {^u_stream_input\.}                                          west
    {^u_stitch\.}                                                west
    {^u_register_ring\.}                                         west_north
    {^u_ring_reset\.}                                            west_north
    {^u_buffer_0\.}                                              hub_a
    {^u_buffer_1\.}                                              hub_c
    {^u_sad_array\.g_lane\[([0-9]+)\]\.}                         lane
    {^u_sad_array\.tap\[([0-9]+)\]}                              lane
    {^u_sad_array\.(u_median|scan_|winner_|candidate_done|split_done|vector_)} fitter_input
    {^u_sequencer\.}                                             fitter_input
    {^u_core_reset\.}                                            fitter_input
    {^u_gain_fitter\.(u_solver|g_prev|o_prev|sum_|count)}        channel_b_north
    {^u_gain_fitter\.(live_pixel|reference_pixel|carry_high|fit_enable|rescan|row_|word_count|first_word|read_|issue_|data_|prefetching|odd_shift|buffer_select|scanning|input_last)} fitter_input
    {^u_gain_fitter\.(u_cross|u_square)}                         channel_b_south
    {^u_gain_fitter\.(live_pair|reference_pair|square_pair|cross_pair|enable_|last_stage)} channel_b_south
    {^u_output_stream\.}                                         output
}

# Cells that no name places go where most of their neighbours of the same unit went.
# Nets with many pins (clocks, resets, enables) do not vote.
set unit_places {
    u_sad_array   {lane fitter_input}
    u_gain_fitter {fitter_input channel_b_south channel_b_north}
}
set place_of {}
set open {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set found ""
    foreach {pattern place} $rules {
        if {[regexp $pattern $name -> index]} {
            set found [expr {$place eq "lane" ? [format lane_%02d $index] : $place}]
            break
        }
    }
    if {$found ne ""} {
        dict set place_of $inst $found
    } elseif {[dict exists $unit_places [lindex [split $name .] 0]]} {
        lappend open $inst
    }
}

proc neighbour_votes {inst place_of allowed} {
    set votes {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $place_of $neighbour]} {
                continue
            }
            set place [dict get $place_of $neighbour]
            foreach pattern $allowed {
                if {[string match $pattern* $place]} {
                    dict incr votes $place
                    break
                }
            }
        }
    }
    return $votes
}

for {set pass 0} {$pass < 4 && [llength $open] > 0} {incr pass} {
    set still_open {}
    set decided {}
    foreach inst $open {
        set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
        set votes [neighbour_votes $inst $place_of [dict get $unit_places $unit]]
        if {[dict size $votes] == 0} {
            lappend still_open $inst
            continue
        }
        lappend decided $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    foreach {inst place} $decided {
        dict set place_of $inst $place
    }
    set open $still_open
}

# FENCES FROM THE WIRE BUDGET
# UNIT_FENCES names a file that the wire budget writes from the map of units: the box and the cells
# of each region that it fences. Its regions join the places that UNIT_REGIONS fences, and give up
# the pass-through stages' and the compositor stream's places where they overlap them.
set fence_places {}
if {[info exists ::env(UNIT_FENCES)] && $::env(UNIT_FENCES) ne ""} {
    source $::env(UNIT_FENCES)
    set member_place {}
    dict for {region names} $fence_members {
        set place fence_$region
        lassign [lmap value [dict get $fence_boxes $region] {um $value}] x0 y0 x1 y1
        if {$x0 >= $c3_east} {
            set y0 [expr {max($y0, $south + $pass_end)}]
            set y1 [expr {min($y1, $north - $pass_end)}]
        }
        if {$x1 > $east - $output_width && $y0 >= $central_south && $y1 <= $central_north} {
            set x1 [expr {$east - $output_width}]
        }
        dict set places $place [list [list $x0 $y0 $x1 $y1]]
        lappend fence_places $place
        foreach name $names {
            dict set member_place $name $place
        }
    }
    set found 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $member_place $name]} {
            incr found
            # The pass-through stages and the compositor stream keep their own places.
            if {[dict exists $place_of $inst] && [dict get $place_of $inst] in {pass_in pass_out output}} {
                continue
            }
            dict set place_of $inst [dict get $member_place $name]
        }
    }
    # The floorplan step removes synthesis's buffers, so a few named cells are gone; many gone
    # means that the file belongs to another netlist.
    set gone [expr {[dict size $member_place] - $found}]
    if {$gone * 100 > [dict size $member_place]} {
        utl::error FLW 994 "$gone fenced cells of $::env(UNIT_FENCES) are not in the design."
    }
    utl::info FLW 996 "$gone fenced cells of $::env(UNIT_FENCES) are not in the design, as removed buffers."

}

# FENCED PLACES
# UNIT_REGIONS names the places, by pattern, that this run fences; the others stay open.
set fenced {}
dict for {place boxes} $places {
    foreach pattern [concat $::env(UNIT_REGIONS) $fence_places] {
        if {[string match $pattern $place]} {
            dict set fenced $place $boxes
            break
        }
    }
}
dict for {inst place} $place_of {
    if {![dict exists $fenced $place]} {
        dict unset place_of $inst
    }
}

# ROW AREA AND DENSITY
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cell_area {}
foreach place [dict keys $fenced] {
    dict set cell_area $place 0.0
}
dict for {inst place} $place_of {
    set master [$inst getMaster]
    dict set cell_area $place [expr {[dict get $cell_area $place] + double([$master getWidth]) * [$master getHeight]}]
}
dict for {place boxes} $fenced {
    set rows 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach row $row_boxes {
            set width [expr {min($x1, [lindex $row 2]) - max($x0, [lindex $row 0])}]
            set height [expr {min($y1, [lindex $row 3]) - max($y0, [lindex $row 1])}]
            if {$width > 0 && $height > 0} {
                set rows [expr {$rows + double($width) * $height}]
            }
        }
    }
    set area [dict get $cell_area $place]
    utl::info FLW 993 [format "Place %-16s rows %8.0f um2, cells %8.0f um2, %5.1f%%" $place \
        [expr {$rows / $dbu / $dbu}] [expr {$area / $dbu / $dbu}] [expr {$rows > 0 ? 100 * $area / $rows : 0}]]
}
utl::info FLW 992 "Fenced [dict size $place_of] cells in [dict size $fenced] places."

# REGIONS
# The placer keeps cells of no region out of all regions, so every box gives up a margin in
# which port buffers and the top level's glue find rows. The regions steer global placement
# alone and are taken out before the repairs, whose buffers join no group.
set margin [um 1.5]
set groups {}
dict for {place boxes} $fenced {
    set region [odb::dbRegion_create $block $place]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y1 - $margin}]
    }
    dict set groups $place [odb::dbGroup_create $region $place]
}
dict for {inst place} $place_of {
    [dict get $groups $place] addInst $inst
}
