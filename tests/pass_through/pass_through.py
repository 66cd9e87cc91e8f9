import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scan_shift"))
import netlist as gates  # noqa: E402

parser = argparse.ArgumentParser(description="Counts the register stages between pt_in and pt_out in a gate netlist.")
parser.add_argument("netlist")
parser.add_argument("--bits", type=int, default=72)
parser.add_argument("--stages", type=int, default=2)
parser.add_argument("--report", required=True)
parser.add_argument("--figure", required=True)
parser.add_argument("--source", default="", help="where the netlist came from, for the figure")
arguments = parser.parse_args()

# Flops without reset, set or enable, with or without a scan multiplexer.
PLAIN_STAGE = re.compile(r"^sky130_fd_sc_hd__s?dfxtp_[0-9]+$")

try:
    netlist = gates.Netlist(arguments.netlist)
except (OSError, ValueError) as error:
    sys.exit(str(error))
for bit in range(arguments.bits):
    if f"pt_in[{bit}]" not in netlist.inputs or f"pt_out[{bit}]" not in netlist.outputs:
        sys.exit(f"{arguments.netlist}: no port pt_in[{bit}] or pt_out[{bit}]")
for port in ("clk", "scan_en"):
    if port not in netlist.inputs:
        sys.exit(f"{arguments.netlist}: no port {port}")


def is_scan_load(instance, pin):
    cell = netlist.cell(instance)
    return (pin == "SCD" and gates.SCAN_FLOP.match(cell)) or (pin == "D" and gates.LOCKUP.match(cell))


def stage_faults(instance):
    """What keeps a flop from being a plain pass-through stage on clk."""
    faults = []
    cell = netlist.cell(instance)
    if not PLAIN_STAGE.match(cell):
        faults.append(f"{instance} is a {cell}")
    clock, _, inversions = netlist.source(netlist.pin(instance, "CLK"))
    if clock != "clk" or inversions % 2:
        faults.append(f"{instance} is clocked from {clock} with {inversions} inversions")
    if gates.SCAN_FLOP.match(cell):
        enable, pin, inversions = netlist.source(netlist.pin(instance, "SCE"))
        tied_low = enable is not None and pin == "LO"
        if not ((enable == "scan_en" and inversions % 2 == 0) or tied_low):
            faults.append(f"{instance} has its scan enable from {enable}")
    return faults


# TRACE
# From pt_in each net must reach one flop's D and nothing else but scan data pins, and after the
# last flop the net must reach pt_out of the same bit alone.
lines = []
good = 0
for bit in range(arguments.bits):
    net = f"pt_in[{bit}]"
    stages = []
    inversions = 0
    faults = []
    while len(stages) <= arguments.stages + 2:
        cells, ports = netlist.fanout(net)
        functional = [(name, pin, flips) for name, pin, flips in cells if not is_scan_load(name, pin)]
        if ports:
            if functional or len(ports) > 1 or ports[0][0] != f"pt_out[{bit}]":
                faults.append(f"{net} reaches {', '.join(port for port, _, _ in ports)} and {len(functional)} cell pins")
            inversions += ports[0][2]
            break
        if len(functional) != 1 or functional[0][1] != "D":
            described = ", ".join(f"{name}.{pin}" for name, pin, _ in functional[:3]) or "nothing"
            faults.append(f"{net} reaches {described}")
            break
        name, _, flips = functional[0]
        inversions += flips
        stages.append(name)
        faults.extend(stage_faults(name))
        net = netlist.pin(name, "Q")
        if net is None:
            faults.append(f"{name} has no Q net")
            break
    if inversions % 2:
        faults.append(f"{inversions} inversions on the way")
    if len(stages) != arguments.stages:
        faults.append(f"{len(stages)} stages")
    if faults:
        lines.append(f"bit {bit}: FAIL {'; '.join(faults)}")
    else:
        good += 1
        lines.append(f"bit {bit}: {' -> '.join(stages)}")

verdict = "PASS" if good == arguments.bits else "FAIL"
summary = f"PASS_THROUGH {verdict}: {good} of {arguments.bits} bits with {arguments.stages} plain register stages"
lines.append(summary)
pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
source = arguments.source or arguments.netlist
pathlib.Path(arguments.figure).write_text(f"pass_through_bits {good} of {arguments.bits} ({source})\n")
print("\n".join(line for line in lines if "FAIL" in line or line is summary))
sys.exit(0 if verdict == "PASS" else 1)
