# DESIGN
read_db $::env(ECO_DATABASE)

define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $library
}

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/route_setup.tcl
set_dont_use [list sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*]
set block [ord::get_db_block]

# PARASITICS
# Sign-off's extraction times every net that the round leaves alone. The nets that the round
# makes or splits have no wires yet and fall back on global-route estimates, which route_setup.tcl
# prices at sign-off's wire values.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc report_slews {title} {
    puts "ECO $title: [sta::max_slew_violation_count] pins over the slew limit, worst slew slack [format %.3f [sta::max_slew_check_slack]] ns"
    report_check_types -max_slew -violators
}

report_slews before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# STARTING POINT
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set connections [$net getName] [lsort $pins]
}

# VIOLATING NETS
# The round takes every net with a pin over ECO_SLEW_TARGET, a little under the SDC's limit,
# since rerouting changes the slews of the neighbours. Sign-off's report and this session name
# the same pins over the limit, as both time the same extraction.
set limit $::env(ECO_SLEW_TARGET)
set_max_transition $limit [current_design]
set nets [slew_violators]
puts "ECO: [dict size $nets] nets over $limit ns"

# STRONGER DRIVERS
# A driver that is not yet the largest of its family takes the next sizes while its wires stay.
# The nets keep sign-off's parasitics, so the session times the swap exactly. Every pin of the
# net and of the nets into the driver, whose larger inputs slow them, must then stay a tenth
# under the target, or the driver goes back and the net is split instead.
proc stronger_masters {name} {
    set masters {}
    if {![regexp {^(.*)_(\d+)$} $name -> family drive]} {
        return $masters
    }
    foreach size {2 4 6 8 12 16} {
        if {$size > $drive} {
            set master [[ord::get_db] findMaster ${family}_$size]
            if {$master ne "NULL"} {
                lappend masters $master
            }
        }
    }
    return $masters
}

proc nets_meet {nets limit} {
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin slew_max] > $limit} {
                return 0
            }
        }
    }
    return 1
}

set split {}
dict for {net_name loads} $nets {
    set net [$block findNet $net_name]
    set driver [driver_iterm $net]
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || $driver eq "NULL"} continue
    set inst [$driver getInst]
    set touched [list $net]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
        }
    }
    set original [$inst getMaster]
    set repaired 0
    foreach master [stronger_masters [$original getName]] {
        $inst swapMaster $master
        if {[nets_meet $touched [expr {0.9 * $limit}]]} {
            set repaired 1
            puts "ECO: [$inst getName] driving $net_name to [$master getName]"
            break
        }
    }
    if {!$repaired} {
        $inst swapMaster $original
        lappend split $net_name
    }
}

# SPLIT NETS
foreach net_name $split {
    split_net [$block findNet $net_name] [dict get $nets $net_name] sky130_fd_sc_hd__buf_8
}

# SHIFT MODE HOLD
# The paths between ring_clk and clk depend on both routed trees, so their shift-mode hold is
# repaired again on sign-off's extraction. The functional exceptions between the clocks are
# taken back first, since reading constraints keeps them, and the shift constants are taken off
# after the repair for the same reason.
unset_path_exceptions -from [all_clocks]
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.05
report_worst_slack -min -digits 3
unset_case_analysis [get_ports {test_mode scan_en rst_n ring_rst_n}]
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# LEGALIZATION
# Only new and resized cells may move: every other placed cell is locked while the placer runs.
# The tie cells' padding keeps new cells off them, and is dropped before the check because
# the flow's antenna diodes were placed against some tie cells without it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
    if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# CHANGED NETS
# A net is rerouted when its pins changed or any cell on it moved or took another master.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins {}
    set changed [expr {![dict exists $connections $name]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        lappend pins $inst_name/[[$iterm getMTerm] getName]
        if {![dict exists $placed $inst_name]
            || [dict get $placed $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            set changed 1
        }
    }
    if {!$changed && [lsort $pins] ne [dict get $connections $name]} {
        set changed 1
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $placed]}] cells added, $rerouted nets rerouted"

# ROUTING
global_route -end_incremental

set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt]
detailed_route {*}$route_args

# Rerouted nets into the SRAMs can break the antenna rule again.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_args
    incr antenna_rounds
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUTPUT)

# RESULT
# The kit's extraction rules and via resistances give the slews that sign-off will read within
# about 20 ps, but setup slack about 0.2 ns worse than sign-off's, so only the slews are reported.
# The cut values go into this session's copy of the technology only, after the database has
# been written.
foreach {layer ohms} $::env(ECO_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_REPORTS)/eco_slew.spef
read_spef -corner slow $::env(ECO_REPORTS)/eco_slew.spef
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_slews after
