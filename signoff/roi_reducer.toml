include = "signoff/roi_reducer.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/roi_reducer/base/1_2_yosys.v"
def = "build/flow/results/sky130hd/roi_reducer/base/6_final.def"
gds = "build/flow/results/sky130hd/roi_reducer/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/roi_reducer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roi_reducer_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# TIMING
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "The kit's SRAM view limits these pins to 0.04 ns, which no cell drives. Sign-off holds them to the SDC's 1.0 ns, and the flow repairs them against its copy of the view at 0.5 ns."

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops, chains and lockup latches are added in the layout after the floorplan."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from ring_clk flip-flops to clk flip-flops."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.u_configuration_requester.request", "u_register_ring.u_configuration_sender.acknowledge", "u_register_ring.u_status_requester.request", "u_register_ring.u_status_sender.acknowledge"]
reason = "Request and acknowledge of the configuration and status handshakes between clk and ring_clk, each through sync_2ff."

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.u_configuration_sender.hold_data", "u_register_ring.u_status_sender.hold_data"]
reason = "Holding registers of the two handshakes; the receiver loads them on the rising edge of its synchronized acknowledge only."

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Both resets assert asynchronously and are released through reset_sync in their own clock domain."
