if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
    source $::env(FLOW_SCRIPTS)/clock_balance.tcl
}
source $::env(FLOW_SCRIPTS)/cts_repair.tcl
