# CLOCKS
create_clock -name clk -period 11.111 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so it takes 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# MODE
# The flow leaves test_mode and scan_en free, so that the shift paths get hold repair.
# Sign-off reads this file without that variable and holds both at 0.
if {![info exists ::env(FLOW_TEST_PINS_FREE)]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# BOUNDARY
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SLEW
# Every pin is held to 1.0 ns. The kit's SRAM view limits the address and mask pins to 0.04 ns,
# which no cell meets, so the flow reads a copy without that limit, whose 0.5 ns default then
# holds every SRAM input.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# CORE CLOCK: DMA STREAMS
set dma_inputs [get_ports {dma_live_tdata* dma_live_tvalid dma_live_tuser dma_live_tlast dma_ref_tdata* dma_ref_tvalid dma_ref_tuser dma_ref_tlast}]
set dma_outputs [get_ports {dma_live_tready dma_ref_tready dma_shift_valid dma_shift_dx* dma_shift_dy*}]
set_input_delay {*}$core_outside -max 5.3 $dma_inputs
set_input_delay {*}$core_outside -min 0.0 $dma_inputs
set_output_delay {*}$core_outside -max 5.3 $dma_outputs
set_output_delay {*}$core_outside -min 0.0 $dma_outputs

# CORE CLOCK: COMPOSITOR STREAM
set cmp_outputs [get_ports {cmp_tdata* cmp_tvalid cmp_tuser cmp_tlast}]
set_output_delay {*}$core_outside -max 6.7 $cmp_outputs
set_output_delay {*}$core_outside -min 0.0 $cmp_outputs
set_input_delay {*}$core_outside -max 6.7 [get_ports cmp_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports cmp_tready]

# CORE CLOCK: PASS-THROUGH
set_input_delay {*}$core_outside -max 7.3 [get_ports pt_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports pt_in*]
set_output_delay {*}$core_outside -max 6.0 [get_ports pt_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports pt_out*]

# CORE CLOCK: TEST
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -max 4.0 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# RING CLOCK: REGISTER RING
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data*}]

# RESETS
# Both resets assert asynchronously and are released through reset_sync, so the raw ports are
# bounded by one period of their own clock and have no hold check.
set_max_delay 11.111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# The configuration and status handshakes cross between clk and ring_clk through sync_2ff,
# and their data waits in holding registers for the synchronized acknowledge. Each way is
# bounded by the faster clock's period so that the data settles within one core cycle,
# and hold has no meaning between asynchronous clocks.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
