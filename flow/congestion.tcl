read_db $::env(FLOW_DATABASE)
source $::env(FLOW_SCRIPTS)/route_setup.tcl
global_route -allow_congestion -verbose -congestion_report_file $::env(PICTURE_DIR)/congestion.rpt
source $::env(FLOW_SCRIPTS)/maps.tcl
