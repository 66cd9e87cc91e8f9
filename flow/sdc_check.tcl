# A fresh session reads one mode's constraints on the placed design. An object that they name
# and the design lacks, a command that fails, or an endpoint left untimed in that mode stops the flow.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(FLOW_DATABASE)
set name [file tail $::env(FLOW_SDC)]

with_output_to_variable text {read_sdc $::env(FLOW_SDC)}
puts $text
if {[regexp -line {^.*(not found|WARNING|ERROR|Error).*$} $text line]} {
    utl::error FLW 961 "$name: $line"
}

with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
puts $text
if {[regexp {unconstrained endpoint} $text]} {
    utl::error FLW 963 "$name leaves endpoints untimed."
}

# The SRAMs' port 1 clocks are tied low by design and show here as unclocked.
check_setup -no_clock
utl::info FLW 962 "$name matches the design."
