# Signals and clocks stay on met1 to met4; met5 carries the chip's supply straps.
set_routing_layers -signal met1-met4 -clock met3-met4

# Lower layers keep room for pin access and the SRAM pin escapes; the placer does not read
# these, so they are set here rather than at the floorplan.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# A tie cell that abuts some cells (o21ai_0, and3_1) breaks the kit's npc.2 spacing.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
