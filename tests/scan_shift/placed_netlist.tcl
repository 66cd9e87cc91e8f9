set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(CHECK_SRAM_LEF)
read_def $::env(CHECK_DEF)

# PHYSICAL CELLS
# Tap, fill, decap and diode cells have no function and no ports in the cell models.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_[0-9]+$} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
