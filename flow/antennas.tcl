# The SRAM inputs carry antenna figures only in the flow's copy of their LEF, so long nets into
# them are repaired here with a margin.
repair_antennas -iterations 5 -ratio_margin 30

# SLEW REPAIR
# The antenna repeaters and diodes come after the stage's own repair, so the slews are repaired
# once more behind them, on global routes priced at sign-off's wire values (route_setup.tcl).
# Nets over the limit are first split on their routes, then repair_design takes the rest.
estimate_parasitics -global_routing
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}

# Only nets with a macro between the driver and a load over the limit are split on their routes.
# Nets into the SRAM pins can take long global routes that detailed routing does not follow. A
# second split of what repair_design leaves over the limit gave more misses at sign-off, not fewer.
set inside [expr {5 * [$block getDbUnitsPerMicron]}]
dict for {net_name loads} [slew_violators] {
    set net [$block findNet $net_name]
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [driver_iterm $net] eq "NULL"} continue
    lassign [pin_center [driver_iterm $net]] source_x source_y
    set across 0
    foreach load $loads {
        lassign [pin_center [lindex $load 0]] x y
        foreach box $macros {
            if {min($x, $source_x) < [$box xMax] - $inside && max($x, $source_x) > [$box xMin] + $inside
                && min($y, $source_y) < [$box yMax] - $inside && max($y, $source_y) > [$box yMin] + $inside} {
                set across 1
            }
        }
    }
    if {$across} {
        split_net $net $loads sky130_fd_sc_hd__buf_8
    }
}
repair_design

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# VIA4 BESIDE THE FEED POINTS
# The second via4 cuts in the margins go in here, once global routing is done. Placed with the
# grid, their pads moved the routability-driven placement and left 15 gcell edges short of
# tracks instead of 3 (run R19).
source $::env(FLOW_SCRIPTS)/pdn_cuts.tcl
