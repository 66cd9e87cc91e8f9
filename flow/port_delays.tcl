# INPUTS
foreach name {PORT_LIBS PORT_DATABASE PORT_SPEF PORT_SDC PORT_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 987 "$name names no file."
    }
}
foreach file [concat $::env(PORT_LIBS) $::env(PORT_DATABASE) $::env(PORT_SPEF) $::env(PORT_SDC)] {
    if {![file readable $file]} {
        utl::error FLW 987 "Cannot read $file."
    }
}

foreach library $::env(PORT_LIBS) {
    read_liberty $library
}
read_db $::env(PORT_DATABASE)
read_spef $::env(PORT_SPEF)

# Left set, the variable would free test_mode and scan_en, which sign-off's functional mode holds at 0.
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# The timer prices the SDC's port loads only once the wires are read again.
read_spef $::env(PORT_SPEF)

# Removal checks count among the hold checks, as at sign-off.
set sta_recovery_removal_checks_enabled 1

# PORT PATHS
# The walk goes through every combinational cell and ends at a pin that a setup, hold, recovery
# or removal check ends on, at a clock pin or at an output port. Antenna diodes are loads
# without arcs. Each delay cell keeps the fewest logic gates that lie between it and the port.
proc walk {port} {
    set start [sta::get_port_pin $port]
    set pending [list [list $start 0]]
    set gates_at [dict create $start 0]
    set ends {}
    set cells {}
    while {[llength $pending]} {
        set pending [lassign $pending next]
        lassign $next driver gates
        if {$gates > [dict get $gates_at $driver]} continue
        foreach wire [get_timing_edges -from $driver] {
            if {[$wire role] ne "wire"} continue
            set load [$wire to_pin]
            if {[$load is_top_level_port]} {
                dict set ends $load 1
                continue
            }
            set instance [$load instance]
            set master [get_property $instance ref_name]
            set view [$instance liberty_cell]
            if {$view eq "NULL"} {
                utl::error FLW 988 "[get_full_name $port] reaches [get_full_name $load] of $master, which has no timing view."
            }
            set checks [lmap edge [get_timing_edges -to $load] {
                if {[$edge role] ni {setup hold recovery removal}} continue
                set edge
            }]
            set arcs [get_timing_edges -from $load]
            if {[llength $checks] || [lsearch -glob [lmap edge $arcs { $edge role }] {* to Q}] >= 0} {
                dict set ends $load 1
                continue
            }
            if {![llength $arcs] && [string match *diode* $master]} continue
            set outputs [lsort -unique [lmap edge $arcs {
                if {[$edge role] ni {combinational {tristate enable} {tristate disable}}} continue
                $edge to_pin
            }]]
            if {![llength $outputs]} {
                utl::error FLW 988 "[get_full_name $port] reaches [get_full_name $load] of $master, which leads nowhere."
            }
            set delay [expr {[regexp {dlygate|dlymetal|clkdlybuf} $master] || [string match hold* [get_full_name $instance]]}]
            if {$delay && (![dict exists $cells $instance] || $gates < [dict get $cells $instance])} {
                dict set cells $instance $gates
            }
            set step [expr {$delay || [$view is_buffer] || [$view is_inverter] ? 0 : 1}]
            foreach output $outputs {
                set reached [expr {$gates + $step}]
                if {[dict exists $gates_at $output] && [dict get $gates_at $output] <= $reached} continue
                dict set gates_at $output $reached
                if {$step} {
                    lappend pending [list $output $reached]
                } else {
                    set pending [linsert $pending 0 [list $output $reached]]
                }
            }
        }
    }
    if {![dict size $ends]} {
        utl::error FLW 989 "[get_full_name $port] reaches no register, macro or output port."
    }
    return [list [dict size $ends] $cells]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}
set inputs {}
foreach port [all_inputs] {
    dict set inputs [get_full_name $port] $port
}

set table [open $::env(PORT_OUTPUT) w]
set nearest {}
foreach name [lsort -dictionary [dict keys $inputs]] {
    if {[dict exists $clock_ports $name]} {
        puts $table "clock $name"
        continue
    }
    lassign [walk [dict get $inputs $name]] ends cells
    puts $table "port $name $ends [dict size $cells]"
    dict for {instance gates} $cells {
        if {![dict exists $nearest $instance] || $gates < [lindex [dict get $nearest $instance] 0]} {
            dict set nearest $instance [list $gates [list $name]]
        } elseif {$gates == [lindex [dict get $nearest $instance] 0]} {
            dict set nearest $instance [list $gates [concat [lindex [dict get $nearest $instance] 1] $name]]
        }
    }
}

# DELAY CELLS
# Each cell is timed as built and then as a buf_1 in its place, on the routed wires. A cell that
# the layout marks dont_touch is freed for the swap and marked again.
proc worst_hold {instance} {
    set worst ""
    set endpoint -
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        foreach path [find_timing_paths -through $output -path_delay min -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set endpoint [get_full_name [get_property $path endpoint]]
            }
        }
    }
    if {$worst eq ""} {
        return [list untimed -]
    }
    return [list [format %.3f $worst] $endpoint]
}

set design_hold [format %.6f [sta::worst_slack -min]]
dict for {instance found} $nearest {
    lassign $found gates ports
    set name [get_full_name $instance]
    set master [get_property $instance ref_name]
    set delay 0
    foreach edge [concat {*}[get_timing_edges -of_objects $instance]] {
        if {[$edge role] ne "combinational"} continue
        foreach property {delay_max_rise delay_max_fall} {
            set delay [expr {max($delay, [get_property $edge $property])}]
        }
    }
    lassign [worst_hold $instance] built endpoint
    set held [[sta::sta_to_db_inst $instance] isDoNotTouch]
    if {$held} {
        unset_dont_touch $instance
    }
    replace_cell $instance sky130_fd_sc_hd__buf_1
    set bare [lindex [worst_hold $instance] 0]
    replace_cell $instance $master
    if {$held} {
        set_dont_touch $instance
    }
    puts $table [join [list cell [join $ports ,] $name $master $gates [format %.3f $delay] $built $bare $endpoint]]
}
close $table

set restored [format %.6f [sta::worst_slack -min]]
if {$restored != $design_hold} {
    utl::error FLW 990 "Worst hold reads $restored ns with the delay cells put back, not $design_hold ns."
}
