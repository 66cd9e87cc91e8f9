set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Met1 rails, met4 straps in the margins and channels, met5 straps at the chip's pattern.
# The met5 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
set strap_pitch $::env(MET4_STRAP_PITCH)
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
set width $::env(MET5_STRAP_WIDTH)
set pitch $::env(MET5_STRAP_PITCH)
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
add_pdn_stripe -grid core -layer met5 -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2 - $width}] \
    -offset [expr {$::env(MET5_STRAP_OFFSET) - $core_y}] \
    -starts_with POWER
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# A rotated SRAM's met4 rails run under the met5 straps, and the floorplan lays one VDD and one
# VSS strap along them, so via4 along the whole rail is its only connection.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
    -orient {R90 R270 MXR90 MYR90} \
    -halo [lrepeat 4 $::env(MACRO_HALO)] \
    -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
