set platform $::env(FLOW_HOME)/platforms/sky130hd
set out $::env(PICTURE_DIR)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# LAYOUT
save_image -width 640 $out/layout.png

# ROUTING DEMAND
set hidden {}
foreach layer {li1 met1 met2 met3 met4 met5} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 800 {*}$hidden -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $out/rudy.png
