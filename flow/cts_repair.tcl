# Port budgets count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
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
# with the shift constraints before the functional ones are read back.
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
