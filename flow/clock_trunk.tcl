# The flow sources this hook inside a procedure, so the floorplan that the procedures below read
# is kept in global variables.
global x_cuts columns central_south central_north junctions
set block [ord::get_db_block]
set core [$block getCoreArea]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# COLUMNS AND ROWS
# Columns from west to east: margin, c0, channel A, c1, channel B, c2, channel C, c3, margin.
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
if {[llength $south_row] != 4} {
    utl::error FLW 984 "Found [llength $south_row] macros in the south row, not four."
}
set south_row [lsort -integer -index 0 $south_row]
set central_south [lindex $south_row 0 2]
set x_cuts [list [$core xMin]]
foreach macro $south_row {
    lappend x_cuts [lindex $macro 0] [lindex $macro 1]
}
lappend x_cuts [$core xMax]
set columns {west c0 channel_a c1 channel_b c2 channel_c c3 east}

proc column_of {x} {
    global x_cuts columns
    for {set index 1} {$index < [llength $x_cuts] - 1} {incr index} {
        if {$x < [lindex $x_cuts $index]} {
            return [lindex $columns [expr {$index - 1}]]
        }
    }
    return [lindex $columns end]
}

proc column_centre {column} {
    global x_cuts columns
    set index [lsearch $columns $column]
    expr {([lindex $x_cuts $index] + [lindex $x_cuts [expr {$index + 1}]]) / 2}
}

# Cells under or over a macro column count as the central channel's, where their rows lie.
proc zone_of {x y} {
    global central_south central_north
    set column [column_of $x]
    if {[string match c? $column] || ($y >= $central_south && $y < $central_north)} {
        return ${column}_central
    }
    return ${column}_[expr {$y < $central_south ? "south" : "north"}]
}

# CLOCK SINKS BY ZONE
# Registers and the clock gates' clock inputs get taps of their own in each zone, so that the
# gated branches can be delayed apart from the registers once the trees are built.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set groups {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    }
    set kind [expr {[[$iterm getInst] findITerm GCLK] ne "NULL" ? "gates" : "registers"}]
    dict lappend groups "[zone_of $x $y] $kind" [list [sta::db_to_sta_pin $iterm] $x $y]
}

# JUNCTIONS
# The trunk climbs the port's channel to a junction in the middle of the central channel, and
# runs from there along the central channel to a junction at the mouth of every other channel.
# Each tap hangs on the junction nearest to it, so that every tap lies four buffers from the
# port: the root at the port, the driver of its junction, its own feed and the tap.
set port_box [$clock_port getBBox]
set trunk_column [column_of [$port_box xCenter]]
set junction_y [expr {($central_south + $central_north) / 2}]
set junctions {}
foreach column $columns {
    if {[string match channel_* $column]} {
        dict set junctions $column [column_centre $column]
    }
}

proc nearest_junction {x} {
    global junctions
    set best ""
    dict for {column junction_x} $junctions {
        if {$best eq "" || abs($x - $junction_x) < abs($x - [dict get $junctions $best])} {
            set best $column
        }
    }
    return $best
}

set trunk_cell sky130_fd_sc_hd__clkbuf_16
set feed_cell sky130_fd_sc_hd__clkbuf_8
set tap_cell sky130_fd_sc_hd__clkbuf_8
set trunk_instances {}
set taps {}

# Taps and feeds
set junction_pins {}
dict for {group members} $groups {
    lassign $group zone kind
    set pins [lmap member $members {lindex $member 0}]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set name [expr {$kind eq "gates" ? "${zone}_gates" : $zone}]
    set tap [insert_buffer -buffer_cell $tap_cell -load_pins $pins -location [list [microns $x] [microns $y]] \
        -buffer_name clock_tap_$name -net_name clock_tap_$name]
    lappend taps $tap
    set junction [nearest_junction $x]
    set feed [insert_buffer -buffer_cell $feed_cell -load_pins [get_pins -of_objects $tap -filter "direction == input"] \
        -location [list [microns [dict get $junctions $junction]] [microns $junction_y]] \
        -buffer_name clock_feed_$name -net_name clock_feed_$name]
    lappend trunk_instances $tap $feed
    dict lappend junction_pins $junction [get_pins -of_objects $feed -filter "direction == input"]
    utl::info FLW 985 [format "Tap %-24s %5d sinks at %7.1f %7.1f um, junction %s." $name [llength $pins] [microns $x] [microns $y] $junction]
}

# Junction drivers
dict for {junction pins} $junction_pins {
    lappend trunk_instances [insert_buffer -buffer_cell $trunk_cell -load_pins $pins \
        -location [list [microns [dict get $junctions $trunk_column]] [microns $junction_y]] \
        -buffer_name clock_junction_$junction -net_name clock_junction_$junction]
}

# Root
set root_y [expr {[$port_box yCenter] < $junction_y ? [$core yMin] : [$core yMax]}]
lappend trunk_instances [insert_buffer -buffer_cell $trunk_cell -net [get_nets [$clock_net getName]] \
    -location [list [microns [$port_box xCenter]] [microns $root_y]] -buffer_name clock_root -net_name clock_riser]

# LEGAL PLACES
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set_dont_touch $trunk_instances

# TREES BELOW THE TAPS
# The tree builder builds only on the nets that it is given. Each gate's output net is listed too,
# since an unlisted net behind a gate gets no tree, and so is every other clock's source net.
set tree_nets {}
set pending {}
foreach tap $taps {
    set tap_net [get_nets -of_objects [get_pins -of_objects $tap -filter "direction == output"]]
    lappend tree_nets [get_full_name $tap_net]
    lappend pending [sta::sta_to_db_net $tap_net]
}
set gate_count 0
while {[llength $pending] > 0} {
    set next {}
    foreach net $pending {
        foreach iterm [$net getITerms] {
            set gated [[$iterm getInst] findITerm GCLK]
            if {[$iterm isInputSignal] && $gated ne "NULL" && [$gated getNet] ne "NULL"} {
                lappend tree_nets [get_full_name [sta::db_to_sta_net [$gated getNet]]]
                lappend next [$gated getNet]
                incr gate_count
            }
        }
    }
    set pending $next
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [get_nets -quiet -of_objects $source]
        if {$net ne "" && [get_full_name $net] ne [$clock_net getName]} {
            lappend tree_nets [get_full_name $net]
        }
    }
}

# The stage's own arguments for the builder are made here as the stage would make them, and the
# list of nets goes after them into CTS_ARGS, which the stage then reads. Given a list, the builder
# no longer keeps to the clock buffers by itself; CTS_BUF_LIST names the cells it may use.
if {[info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne ""} {
    set arguments $::env(CTS_ARGS)
} else {
    set arguments {-sink_clustering_enable -repair_clock_nets}
    foreach {variable option} {CTS_BUF_DISTANCE -distance_between_buffers CTS_CLUSTER_SIZE -sink_clustering_size
        CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter CTS_BUF_LIST -buf_list CTS_LIB_NAME -library} {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            lappend arguments $option $::env($variable)
        }
    }
}
set ::env(CTS_ARGS) [concat $arguments [list -clk_nets $tree_nets]]
utl::info FLW 986 "Trunk of [llength $trunk_instances] buffers with [llength $taps] taps, trees on [llength $tree_nets] nets behind them ($gate_count behind clock gates)."
