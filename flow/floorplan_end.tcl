source $::env(FLOW_SCRIPTS)/identification.tcl

# TIE CELLS
# The stock step's tie repair runs here, once the identification cells are held.
foreach port {LO HI} {
    repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/$port] 0]
}
identification_check

source $::env(FLOW_SCRIPTS)/scan_swap.tcl
