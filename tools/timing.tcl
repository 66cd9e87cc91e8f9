set database $::env(FLOW_DATABASE)
set sdc $::env(FLOW_SDC)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "ss_100C_1v60"}]

# One corner, one mode; behind the tree the clocks are propagated and the port delays count
# from the mean arrival at the registers.
read_liberty $cells/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
read_db $database
if {[info exists ::env(FLOW_PROPAGATED)]} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {[info exists ::env(FLOW_PROPAGATED)]} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {[info exists ::env(FLOW_RCX)]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

puts "SETUP ENDPOINTS"
report_checks -path_delay max -group_path_count 25 -format end
puts "SETUP PATHS"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
puts "HOLD ENDPOINTS"
report_checks -path_delay min -group_path_count 10 -format end
puts "HOLD PATHS"
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 3
puts "RECOVERY ENDPOINTS"
report_checks -path_delay max -path_group asynchronous -group_path_count 5 -format end
puts "REMOVAL ENDPOINTS"
report_checks -path_delay min -path_group asynchronous -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
