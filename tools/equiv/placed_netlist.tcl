set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(EQUIV_SRAM_LEF)
read_def $::env(EQUIV_DEF)

# PHYSICAL CELLS
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_[0-9]+$} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
set netlist $::env(EQUIV_NETLIST)
write_verilog -remove_cells $physical $netlist

# SCAN OUTPUTS
# The chain ends are compared in no mode, so the ports become wires here as they leave the
# reference. The writer keeps the ports that it read with the DEF, so the text is edited.
set file [open $netlist]
set text [read $file]
close $file
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set ports [lmap port [split [string range $header [expr {[string first "(" $header] + 1}] end-1] ,] {string trim $port}]
if {[lsearch -exact $ports scan_out] < 0} {
    utl::error EQV 1 "The netlist has no port scan_out."
}
set ports [lsearch -all -inline -not -exact $ports scan_out]
set header "[string range $header 0 [string first "(" $header]][join $ports ",\n    "]"
set text "$header[string range $text $header_end end]"
if {[regsub {\n output \[7:0\] scan_out;} $text "\n wire \[7:0\] scan_out;" text] != 1} {
    utl::error EQV 2 "The netlist does not declare scan_out as an output of eight bits."
}
set file [open $netlist w]
puts -nonewline $file $text
close $file
