import pathlib
import sys

# Deliberate faults for flow/port_delays.tcl, as two small layouts. In "stranded" the input
# stranded drives a buffer whose output is left open, so that its path ends at no register. In
# "no_view" the input into_macro reaches an SRAM pin, and the run reads no Liberty for the macro.
# Each has a healthy input into a flip-flop beside it, which the script walks first.
folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

healthy = """    sky130_fd_sc_hd__buf_1 input_healthy (.A(healthy), .X(healthy_buffered));
    sky130_fd_sc_hd__dfxtp_1 capture (.CLK(clk), .D(healthy_buffered), .Q(q));
"""
cases = {
    "stranded": ("stranded", """    wire open_end;
    sky130_fd_sc_hd__buf_1 input_stranded (.A(stranded), .X(open_end));
"""),
    "no_view": ("into_macro", """    wire [8:0] address;
    sky130_fd_sc_hd__buf_1 input_into_macro (.A(into_macro), .X(address[0]));
    sky130_sram_2kbyte_1rw1r_32x512_8 memory (.clk0(clk), .addr0(address));
"""),
}

for name, (port, cells) in cases.items():
    (folder / f"{name}.v").write_text(f"""module port_delays_bad (clk, healthy, {port}, q);
    input clk, healthy, {port};
    output q;
    wire healthy_buffered;
{healthy}{cells}endmodule
""")
    (folder / f"{name}.sdc").write_text(f"""create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay -clock clk 0.0 [get_ports {{healthy {port}}}]
set_output_delay -clock clk 0.0 [get_ports q]
""")
    (folder / f"{name}.tcl").write_text(f"""foreach lef $::env(CASE_LEFS) {{
    read_lef $lef
}}
read_verilog {folder.resolve()}/{name}.v
link_design port_delays_bad
write_db {folder.resolve()}/{name}.odb
""")

(folder / "wires.spef").write_text("""*SPEF "ieee 1481-1999"
*DESIGN "port_delays_bad"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET healthy 0.001
*CONN
*P healthy I
*I input_healthy:A I
*CAP
1 healthy 0.001
*END
""")
print(f"port_delays_bad: wrote the cases {', '.join(cases)} in {folder}")
