set database $::env(FLOW_DATABASE)
set sdc $::env(FLOW_SDC)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd

# ss_100C_1v60, functional mode
read_liberty $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_db $database
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

puts "SETUP ENDPOINTS"
report_checks -path_delay max -group_path_count 25 -format end
puts "SETUP PATHS"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
puts "HOLD ENDPOINTS"
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
