set platform $::env(FLOW_HOME)/platforms/sky130hd
set out $::env(PICTURE_DIR)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# LAYOUT
save_image -width 640 $out/layout.png

# UNITS
set group 0
foreach unit {u_sad_array u_gain_fitter u_stitch u_register_ring u_buffer_0 u_buffer_1 u_tile_loader u_sequencer} {
    select -type Inst -name "${unit}.*" -highlight $group
    incr group
}
set hidden {}
foreach layer {li1 met1 met2 met3 met4 met5} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$hidden -display_option {{Nets/Signal} false} -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $out/units.png
gui::clear_highlights -1

# ROUTING DEMAND
save_image -width 800 {*}$hidden -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $out/rudy.png
