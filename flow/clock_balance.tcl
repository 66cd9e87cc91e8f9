# GROUPS
# The tree builder balances each net of the trunk's list on its own, so the registers below each
# register tap and behind each clock gate form a group with an arrival of its own. A group's
# root pin is the tap's input or the gate's clock input.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc tree_loads {net registers_name gates_name} {
    upvar $registers_name registers $gates_name gates
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            lappend gates $inst
            continue
        }
        set cell [lindex [get_lib_cells -of_objects [sta::db_to_sta_inst $inst]] 0]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            tree_loads [output_net $inst] registers gates
        } else {
            lappend registers [sta::db_to_sta_pin $iterm]
        }
    }
}

set groups {}
set pending {}
foreach tap [get_cells clock_tap_*] {
    set registers {}
    set gates {}
    tree_loads [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $tap -filter "direction == output"]]] registers gates
    if {[llength $registers] > 0} {
        dict set groups [get_pins -of_objects $tap -filter "direction == input"] $registers
    }
    lappend pending {*}$gates
}
while {[llength $pending] > 0} {
    set gate [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers {}
    set gates {}
    tree_loads [[$gate findITerm GCLK] getNet] registers gates
    dict set groups [sta::db_to_sta_pin [$gate findITerm CLK]] $registers
    lappend pending {*}$gates
}

# ARRIVALS
# With both corners loaded, a register's late rising arrival is the slow corner's and its early
# one the fast corner's. A group's miss is the larger of its two gaps to the latest group, each
# as a share of the latest arrival at that corner.
proc mean_arrival {pins side} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_${side}_rise]}]
    }
    expr {$total / [llength $pins]}
}

proc miss {registers} {
    global latest
    set worst 0.0
    foreach side {max min} {
        set gap [expr {[dict get $latest $side] - [mean_arrival $registers $side]}]
        set worst [expr {max($worst, abs($gap) / [dict get $latest $side])}]
    }
    return $worst
}

# DELAY CELLS
# CLOCK_BALANCE_CELLS lists cells with a guessed delay at the slow corner in ns. A group takes
# the largest cell that leaves it at most half the smallest delay past the latest group at the
# slow corner, for as long as one fits. Each cell's delay is measured as it goes in and replaces
# the guess, and a cell that overshoots is tried smaller, or taken out. The trunk's taps are
# kept, so each is released while its cells go in, and the cells are kept too, so that the
# timing repair leaves them.
proc fitting_cell {delays gap} {
    set tolerance [expr {[tcl::mathfunc::min {*}[dict values $delays]] / 2}]
    set fitting ""
    dict for {cell delay} $delays {
        if {$delay <= $gap + $tolerance && ($fitting eq "" || $delay > [dict get $delays $fitting])} {
            set fitting $cell
        }
    }
    return $fitting
}

proc overshoot {delays registers} {
    global latest
    set gap [expr {[dict get $latest max] - [mean_arrival $registers max]}]
    expr {$gap < -[tcl::mathfunc::min {*}[dict values $delays]] / 2}
}

# The last cell of a chain, and the root's own cell, are then tried as each cell of the list or
# of the root's family of sizes, for the least miss at both corners.
proc trim {inst cells registers} {
    set best_cell [get_name [lindex [get_lib_cells -of_objects $inst] 0]]
    set best [miss $registers]
    foreach cell $cells {
        replace_cell $inst $cell
        estimate_parasitics -placement
        if {[miss $registers] < $best} {
            set best_cell $cell
            set best [miss $registers]
        }
    }
    replace_cell $inst $best_cell
    estimate_parasitics -placement
}

# The flow sources this hook inside a procedure, so the latest arrivals that the procedures
# above read are kept in a global variable.
global latest
estimate_parasitics -placement
set latest {max 0.0 min 0.0}
dict for {root registers} $groups {
    foreach side {max min} {
        dict set latest $side [expr {max([dict get $latest $side], [mean_arrival $registers $side])}]
    }
}
set delays $::env(CLOCK_BALANCE_CELLS)
set by_delay [lmap {cell delay} [lsort -real -stride 2 -index 1 $delays] {set cell}]
set block [ord::get_db_block]
set added {}
dict for {root registers} $groups {
    set owner [get_cells -of_objects $root]
    unset_dont_touch $owner
    set chain {}
    set location [lmap value [lrange [[sta::sta_to_db_pin $root] getAvgXY] 1 2] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
    for {set count 0} {$count < 16} {incr count} {
        set before [mean_arrival $registers max]
        set cell [fitting_cell $delays [expr {[dict get $latest max] - $before}]]
        if {$cell eq ""} {
            break
        }
        set inst [insert_buffer -buffer_cell $cell -load_pins $root -location $location -buffer_name clock_balance -net_name clock_balance]
        estimate_parasitics -placement
        foreach smaller [lreverse $by_delay] {
            if {![overshoot $delays $registers]} {
                break
            }
            if {[dict get $delays $smaller] < [dict get $delays $cell]} {
                replace_cell $inst $smaller
                estimate_parasitics -placement
                set cell $smaller
            }
        }
        if {[overshoot $delays $registers]} {
            remove_buffers $inst
            estimate_parasitics -placement
            break
        }
        dict set delays $cell [expr {[mean_arrival $registers max] - $before}]
        lappend chain $inst
    }
    if {[llength $chain] > 0} {
        trim [lindex $chain end] $by_delay $registers
    }
    regsub {_[0-9]+$} [get_name [lindex [get_lib_cells -of_objects $owner] 0]] {} family
    trim $owner [lsort -unique [lmap cell [get_lib_cells */${family}_*] {get_name $cell}]] $registers
    if {[string match clock_* [get_name $owner]]} {
        set_dont_touch $owner
    }
    lappend added {*}$chain
}
set_dont_touch $added
set misses {}
dict for {root registers} $groups {
    lappend misses [miss $registers]
}
utl::info FLW 994 [format "Balanced %d groups with %d delay cells against %.3f ns at the slow and %.3f ns at the fast corner: largest miss %.1f%%." \
    [dict size $groups] [llength $added] [dict get $latest max] [dict get $latest min] [expr {100 * [tcl::mathfunc::max {*}$misses]}]]
