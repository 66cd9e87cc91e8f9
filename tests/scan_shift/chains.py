import argparse
import pathlib
import re
import sys
from collections import Counter

import netlist as gates

parser = argparse.ArgumentParser(description="Traces the scan chains of a gate netlist and compares them with the stitch record.")
parser.add_argument("netlist")
parser.add_argument("record", help="the chain list that the scan stitch wrote")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--lengths", required=True, help="chain lengths for the shift simulation, from the record")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

failures = []
lines = []


def fail(text):
    failures.append(text)
    lines.append(f"FAIL {text}")


# STITCH RECORD
record = {chain: [] for chain in range(arguments.chains)}
record_path = pathlib.Path(arguments.record)
if not record_path.is_file():
    sys.exit(f"{record_path}: no stitch record")
for number, line in enumerate(record_path.read_text().splitlines(), 1):
    fields = line.split(maxsplit=2)
    if len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) not in record:
        sys.exit(f"{record_path}:{number}: not a chain entry: {line}")
    if fields[1] != "lockup":
        record[int(fields[0])].append(fields[2].replace("\\", ""))
expected = [len(record[chain]) for chain in range(arguments.chains)]
if min(expected) == 0:
    sys.exit(f"{record_path}: a chain without flops")

# NETLIST
try:
    netlist = gates.Netlist(arguments.netlist)
except (OSError, ValueError) as error:
    sys.exit(str(error))
for chain in range(arguments.chains):
    for port, kind in ((f"scan_in[{chain}]", netlist.inputs), (f"scan_out[{chain}]", netlist.outputs)):
        if port not in kind:
            sys.exit(f"{arguments.netlist}: no port {port}")
# The general groups' spare flops stay out of the chains until a metal change stitches one in.
spare_flops = sorted(name for name, cell in netlist.cells.items()
                     if gates.SCAN_FLOP.match(cell) and re.match(r"spare_g\d+_", name))
scan_flops = sorted(name for name, cell in netlist.cells.items()
                    if gates.SCAN_FLOP.match(cell) and name not in spare_flops)

# TRACE
# Each scan input must reach exactly one scan data pin, each flop's Q the next one, and the last
# flop's Q the chain's scan output, through buffers and an even number of inverters.
placed = Counter()
traced = []
for chain in range(arguments.chains):
    members = []
    lockups = 0
    inversions = 0
    net = f"scan_in[{chain}]"
    ended = False
    failures_before = len(failures)
    while len(members) <= 2 * max(expected):
        cells, ports = netlist.fanout(net)
        steps = [(name, pin, flips) for name, pin, flips in cells
                 if (pin == "SCD" and gates.SCAN_FLOP.match(netlist.cell(name)))
                 or (pin == "D" and gates.LOCKUP.match(netlist.cell(name)))]
        chain_ports = [(port, flips) for port, _, flips in ports if port.startswith("scan_out[")]
        if chain_ports and steps:
            fail(f"chain {chain}: {net} reaches both {chain_ports[0][0]} and {steps[0][0]}")
            break
        if chain_ports:
            port, flips = chain_ports[0]
            inversions += flips
            if len(chain_ports) > 1 or port != f"scan_out[{chain}]":
                fail(f"chain {chain} ends at {', '.join(port for port, _ in chain_ports)}")
            ended = True
            break
        if len(steps) != 1:
            fail(f"chain {chain}: {net} after {len(members)} flops reaches {len(steps)} scan inputs")
            break
        name, _, flips = steps[0]
        inversions += flips
        if gates.LOCKUP.match(netlist.cell(name)):
            lockups += 1
        else:
            if placed[name]:
                fail(f"chain {chain}: {name} is reached a second time after {len(members)} flops")
                break
            placed[name] += 1
            members.append(name)
        net = netlist.pin(name, "Q")
        if net is None:
            fail(f"chain {chain}: {name} has no Q net")
            break
    if not ended and len(failures) == failures_before:
        fail(f"chain {chain}: no end after {len(members)} flops")
    if inversions % 2:
        fail(f"chain {chain}: {inversions} inversions between scan_in and scan_out")
    traced.append(members)
    order = "same order" if members == record[chain] else "order differs"
    lines.append(f"chain {chain}: record {expected[chain]} flops, netlist {len(members)} flops, "
                 f"{lockups} lockup latches, {inversions} inversions, {order}")
    if members != record[chain]:
        fail(f"chain {chain}: the netlist's chain differs from the record")

# COVERAGE
unchained = [name for name in scan_flops if not placed[name]]
lines.append(f"scan flops in the netlist {len(scan_flops)}, in chains {sum(placed.values())}, recorded {sum(expected)}, "
             f"and {len(spare_flops)} spare flops of the general groups left out")
for name in spare_flops:
    if placed[name]:
        fail(f"the spare flop {name} is in a chain")
if unchained:
    fail(f"{len(unchained)} scan flops in no chain, the first {unchained[0]}")
if sum(expected) != len(scan_flops):
    fail(f"the record holds {sum(expected)} flops and the netlist {len(scan_flops)}")
if max(expected) - min(expected) > 1:
    fail(f"recorded chain lengths {min(expected)} to {max(expected)} differ by more than one flop")

pathlib.Path(arguments.lengths).write_text("".join(f"{length}\n" for length in expected))
lines.append("CHAINS FAIL" if failures else "CHAINS PASS")
pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
