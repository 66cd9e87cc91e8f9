source $::env(FLOW_SCRIPTS)/padding.tcl
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
    source $::env(FLOW_SCRIPTS)/clock_trunk.tcl
}
