# Port budgets count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO CLOCK ORDER
# The tree builder levels each macro's clk0 gate and capture gate only roughly, and on different
# leaves. Delay cells between the clk0 gate and the macro keep every capture edge ahead of clk0 at
# both corners, with 3% of clk0's latency to spare for the step from placement estimates to
# extracted wires. The order is timed as a check between the two pins would be, the capture clock
# late against clk0 early, with the credit for their common path.
proc scene_arrival {pin scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
        utl::error FLW 970 "No clk arrival at [get_full_name $pin] in scene $scene."
    }
    if {$rise_early ne "---"} {
        return [list $rise_early $rise_late]
    }
    return [list $fall_early $fall_late]
}

proc clock_drivers {pin} {
    set drivers {}
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return $drivers
        }
        lappend drivers [get_full_name $driver]
        set cell [get_cells -of_objects $driver]
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin eq ""} {
            set pin [get_pins -of_objects $cell -filter "direction == input"]
        }
    }
}

# Least margin over the capture pins at one scene, and the margin that scene asks for.
proc order_margin {clock_pin capture_pins scene} {
    lassign [scene_arrival $clock_pin $scene] clock_early
    set clock_drivers [clock_drivers $clock_pin]
    set margin 1e9
    foreach pin $capture_pins {
        set late [lindex [scene_arrival $pin $scene] 1]
        set common ""
        foreach driver [clock_drivers $pin] {
            if {$driver in $clock_drivers} {
                set common $driver
                break
            }
        }
        if {$common eq ""} {
            utl::error FLW 965 "Clock paths of [get_full_name $pin] and [get_full_name $clock_pin] share no driver."
        }
        lassign [scene_arrival [get_pins $common] $scene] common_early common_late
        set margin [expr {min($margin, $clock_early + $common_late - $common_early - $late)}]
    }
    list $margin [expr {0.03 * $clock_early}]
}

proc order_short {clock_pin capture_pins} {
    foreach scene {slow fast} {
        lassign [order_margin $clock_pin $capture_pins $scene] margin wanted
        if {$margin < $wanted} {
            return 1
        }
    }
    return 0
}

# The 0.8 ns cell is left out: where the 0.5 ns one falls short, a second small cell overshoots less.
set order_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2}
set order_added {}
foreach macro [get_cells -hierarchical *.u_macro] {
    set name [get_full_name $macro]
    if {![regexp {^(.*u_buffer_[0-9]+)\.u_(tile|window_[0-9]+)\.u_macro$} $name -> buffer kind]} {
        utl::error FLW 967 "Macro $name is not a tile buffer's."
    }
    set capture_pins [get_pins -quiet $buffer.[expr {$kind eq "tile" ? "capture_tile" : "capture_$kind"}]*/CLK]
    if {[llength $capture_pins] != 32} {
        utl::error FLW 966 "Found [llength $capture_pins] capture flip-flops for $name, not 32."
    }
    set clock_pin [get_pins $name/clk0]
    set before [lmap scene {slow fast} {lindex [order_margin $clock_pin $capture_pins $scene] 0}]
    set chain {}
    while {[order_short $clock_pin $capture_pins] && [llength $chain] < 4} {
        set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
        set location [lmap value [lrange [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] 0 1] {
            expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
        }]
        set cell [insert_buffer -buffer_cell [lindex $order_cells 0] -load_pins $clock_pin -location $location \
            -buffer_name capture_order -net_name capture_order]
        lappend chain $cell
        estimate_parasitics -placement
        foreach larger [lrange $order_cells 1 end] {
            if {![order_short $clock_pin $capture_pins]} {
                break
            }
            replace_cell $cell $larger
            estimate_parasitics -placement
        }
    }
    set after [lmap scene {slow fast} {lindex [order_margin $clock_pin $capture_pins $scene] 0}]
    utl::info FLW 969 [format "clk0 of %s: %s, margin %.3f to %.3f ns slow, %.3f to %.3f ns fast." $name \
        [expr {[llength $chain] ? [join [lmap cell $chain {get_property $cell ref_name}] " + "] : "no delay"}] \
        [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
    if {[order_short $clock_pin $capture_pins]} {
        utl::error FLW 968 "clk0 of $name still trails its capture clock after [llength $chain] delay cells."
    }
    lappend order_added {*}$chain
}
if {[llength $order_added] > 0} {
    set_dont_touch $order_added
}
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# RING CLOCK DELAY
# In scan shift the tester drives ring_clk in phase with clk, but the ring tree is half as deep
# as the core tree, so every shift path from a ring register to a core register would miss
# hold by the difference. Delay cells at the ring tree's root bring its mean arrival to the
# core tree's at the slow corner, the larger cells first; each cell's delay is guessed from
# RING_CLOCK_DELAY_CELLS and then measured. The cells scale with the trees at the fast corner.
proc ring_clock_gap {} {
    expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ring_clk slow]}
}
set root [get_full_name [get_nets -of_objects [get_ports ring_clk]]]
set added 0
foreach {delay_cell delay} $::env(RING_CLOCK_DELAY_CELLS) {
    while {[ring_clock_gap] > 0.75 * $delay && $added < 12} {
        set before [ring_clock_gap]
        set cell [insert_buffer -net $root -buffer_cell $delay_cell -buffer_name ring_clock_delay -net_name ring_clock_delay]
        set_dont_touch $cell
        estimate_parasitics -placement
        set delay [expr {$before - [ring_clock_gap]}]
        incr added
    }
}
utl::info FLW 962 [format "Added %d delay cells at the ring clock root: mean arrival %.3f ns against %.3f ns for clk." \
    $added [mean_clock_arrival ring_clk slow] [mean_clock_arrival clk slow]]
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT INPUT BUFFERS
# Each input port's buffer keeps its cell, so that hold repair delays only the loads whose hold
# needs it. A resized port buffer delays every load of the port, and on cmp_tready that delay
# fell on the setup paths into the compositor skid buffer's data (R40).
set port_buffers [get_cells -quiet input*]
set_dont_touch $port_buffers
utl::info FLW 977 "Held [llength $port_buffers] input port buffers."

repair_timing_helper

# SHIFT MODE HOLD
# In shift mode the tester drives ring_clk in phase with clk, so the crossings' request,
# acknowledge and holding registers are timed between the two trees. The gates on the ring's
# registers move its mean arrival, which the delay above follows, so hold is repaired once more
# with the shift constraints before the functional ones are read back. Reading constraints keeps
# the exceptions already read, so the functional ones between the clocks are taken back first;
# with them in place the crossings' shift-mode hold went unrepaired (R53: -0.057 ns at ff).
# The shift constants are taken off before the functional constraints come back, since those set
# none in the flow. Left in place, test_mode at 1 makes every asynchronous reset pin constant
# through the reset bypass, so no later stage would time recovery or removal.
unset_path_exceptions -from [all_clocks]
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_case_analysis [get_ports {test_mode scan_en rst_n ring_rst_n}]
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
