import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(
    description="Sum sign-off's per-instance workload power by unit and by class, with each clock gate's open fraction.")
parser.add_argument("folder", help="sign-off output folder of a layout configuration")
parser.add_argument("--run", required=True, help="name of the run that made the folder")
parser.add_argument("--passes", help="gate_probe log with each gate's open cycles by pass")
parser.add_argument("--prefix", default="", help="instance prefix of a wrapper, left off before a unit is named")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"power_by_unit: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(str(error))


# NETLIST
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1"}
instance_cell = {}
instance_pins = collections.defaultdict(list)
net_driver = {}
net_sinks = collections.defaultdict(list)
netlist = "\n".join(read_lines(f"{arguments.folder}/layout/final.v"))
for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", netlist, re.M | re.S):
    cell, name, body = match.groups()
    name = name.lstrip("\\")
    instance_cell[name] = cell
    for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
        if not net:
            continue
        bit = re.sub(r"\s", "", net.lstrip("\\"))
        base_pin = re.sub(r"\[\d+\]$", "", pin)
        instance_pins[name].append((pin, bit))
        if base_pin in OUTPUT_PINS:
            net_driver[bit] = (name, pin)
        else:
            net_sinks[bit].append((name, pin))
if len(instance_cell) < 1000:
    fail("the routed netlist holds too few instances to be read right")


def is_register(cell):
    return bool(re.search(r"__(s?df|s?edf|dl[xr]|dlxtn|dlxtp)", cell))


def is_clock_gate(cell):
    return "dlclkp" in cell


def is_macro(cell):
    return "sram" in cell


# Clock network: from each clock port through buffers, inverters and gates to the register pins
clock_cells = set()
clock_cell_gate = {}
clock_leaf_owner = {}
frontier = [("clk", None), ("ring_clk", None)]
seen_nets = set()
while frontier:
    net, gate = frontier.pop()
    if net in seen_nets:
        continue
    seen_nets.add(net)
    for sink, pin in net_sinks.get(net, []):
        cell = instance_cell[sink]
        if is_register(cell) or is_macro(cell):
            if pin in CLOCK_PINS:
                clock_leaf_owner[sink] = gate
            continue
        if is_clock_gate(cell):
            if pin != "CLK":
                continue
            clock_cells.add(sink)
            for out_pin, out_net in instance_pins[sink]:
                if out_pin == "GCLK":
                    frontier.append((out_net, sink))
            continue
        if re.search(r"__(clkbuf|clkinv|buf|inv|clkdlybuf|dlygate|dlymetal|mux2)", cell):
            clock_cells.add(sink)
            clock_cell_gate[sink] = gate
            for out_pin, out_net in instance_pins[sink]:
                if out_pin in OUTPUT_PINS:
                    frontier.append((out_net, gate))
if not clock_leaf_owner:
    fail("no register was reached from the clock ports")


# UNITS
def named_unit(name):
    if arguments.prefix and name.startswith(arguments.prefix):
        name = name[len(arguments.prefix):]
    if "." in name and name.startswith("u_"):
        return name.split(".")[0]
    return None


def unit_of(name, depth=0, seen=None):
    unit = named_unit(name)
    if unit or depth > 12:
        return unit
    seen = seen if seen is not None else set()
    if name in seen:
        return None
    seen.add(name)
    votes = collections.Counter()
    for pin, net in instance_pins[name]:
        if re.sub(r"\[\d+\]$", "", pin) not in OUTPUT_PINS:
            continue
        for sink, _ in net_sinks.get(net, []):
            found = unit_of(sink, depth + 1, seen)
            if found:
                votes[found] += 1
    if not votes:
        for pin, net in instance_pins[name]:
            if net in net_driver:
                found = named_unit(net_driver[net][0])
                if found:
                    votes[found] += 1
    if not votes:
        return None
    top, count = votes.most_common(1)[0]
    return top if count * 2 > sum(votes.values()) or len(votes) == 1 else "shared"


# ACTIVITY
activity = {}
for line in read_lines(f"{arguments.folder}/activity/activity.tcl"):
    if line.startswith("foreach {objects setter}"):
        break
    match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
    if not match:
        fail(f"activity line not understood: {line[:80]}")
    activity[match.group(1).replace("\\", "")] = float(match.group(2))
clock_rate = activity.get("clk")
if not clock_rate:
    fail("no activity on clk")

# POWER
rows = read_lines(f"{arguments.folder}/power/instances.tsv")
if not rows or rows[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail("instances.tsv has no header that this script knows")
power = {}
for row in rows[1:]:
    fields = row.split("\t")
    if len(fields) != 6:
        fail(f"instances.tsv line not understood: {row[:80]}")
    power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))

# A register's internal power is split into its clock pin's share and its data share by a fit, for each
# cell type, of internal power against the clock pin's and the output's transition rates.
samples = collections.defaultdict(list)
for name, (cell, internal, switching, leakage) in power.items():
    if not is_register(cell):
        continue
    clock_pin_rate = 0.0
    output_rate = 0.0
    for pin, net in instance_pins.get(name, []):
        if pin in CLOCK_PINS:
            clock_pin_rate = activity.get(f"{name}.{pin}", activity.get(net, 0.0))
        if pin in ("Q", "Q_N"):
            output_rate = max(output_rate, activity.get(f"{name}.{pin}", activity.get(net, 0.0)))
    samples[cell].append((name, internal, clock_pin_rate, output_rate))

clock_share = {}
for cell, entries in samples.items():
    sum_cc = sum(c * c for _, _, c, _ in entries)
    sum_qq = sum(q * q for _, _, _, q in entries)
    sum_cq = sum(c * q for _, _, c, q in entries)
    sum_ci = sum(c * i for _, i, c, _ in entries)
    sum_qi = sum(q * i for _, i, _, q in entries)
    determinant = sum_cc * sum_qq - sum_cq * sum_cq
    if determinant > 0 and len(entries) > 20:
        per_clock = (sum_ci * sum_qq - sum_qi * sum_cq) / determinant
    elif sum_cc > 0:
        per_clock = sum_ci / sum_cc
    else:
        per_clock = 0.0
    for name, internal, clock_pin_rate, _ in entries:
        clock_share[name] = min(max(per_clock * clock_pin_rate, 0.0), internal)

CLASSES = ["clock tree", "register clock", "register data", "logic", "SRAM", "leakage"]
table = collections.defaultdict(lambda: collections.defaultdict(float))
unit_cache = {}
for name, (cell, internal, switching, leakage) in power.items():
    if re.search(r"__(fill|tap|decap|diode)", cell):
        unit = "fill, taps, diodes"
    elif name in clock_cells:
        unit = named_unit(name) or "clock trunk"
    else:
        unit = named_unit(name) or unit_of(name) or "unattributed"
    if is_macro(cell):
        table[unit]["SRAM"] += internal + switching
    elif name in clock_cells:
        table[unit]["clock tree"] += internal + switching
    elif is_register(cell):
        table[unit]["register clock"] += clock_share.get(name, 0.0)
        table[unit]["register data"] += internal - clock_share.get(name, 0.0) + switching
    else:
        table[unit]["logic"] += internal + switching
    table[unit]["leakage"] += leakage

# Clock tree cells below a gate, and the trunk above, go to the unit of the registers that they clock
subtree_unit = {}
for name in clock_cells:
    if named_unit(name):
        continue
    units = collections.Counter()
    stack = [name]
    visited = set()
    while stack:
        current = stack.pop()
        if current in visited:
            continue
        visited.add(current)
        for pin, net in instance_pins[current]:
            if pin not in OUTPUT_PINS:
                continue
            for sink, _ in net_sinks.get(net, []):
                if sink in clock_cells:
                    stack.append(sink)
                elif sink in clock_leaf_owner:
                    units[named_unit(sink) or "other"] += 1
    if len(units) == 1:
        subtree_unit[name] = next(iter(units))
for name, unit in subtree_unit.items():
    cell, internal, switching, leakage = power[name]
    table["clock trunk"]["clock tree"] -= internal + switching
    table["clock trunk"]["leakage"] -= leakage
    table[unit]["clock tree"] += internal + switching
    table[unit]["leakage"] += leakage

total = sum(sum(row.values()) for row in table.values())

# GATES
gate_registers = collections.Counter()
for register, gate in clock_leaf_owner.items():
    if gate:
        gate_registers[gate] += 1
gate_power = collections.defaultdict(float)
for name in clock_cells:
    if name not in power:
        continue
    if is_clock_gate(power[name][0]):
        gate_power[name] += power[name][1] + power[name][2]
    elif clock_cell_gate.get(name):
        gate_power[clock_cell_gate[name]] += power[name][1] + power[name][2]
for register, gate in clock_leaf_owner.items():
    if gate:
        gate_power[gate] += clock_share.get(register, 0.0)


# UNGATED REGISTERS
# The tree above the gates is shared out among its leaves (ungated registers, macros and gates) by count.
above_share = collections.defaultdict(float)
leaf_memo = {}


def ungated_leaves(name):
    if name in leaf_memo:
        return leaf_memo[name]
    found = collections.Counter()
    for pin, net in instance_pins[name]:
        if pin not in OUTPUT_PINS:
            continue
        for sink, sink_pin in net_sinks.get(net, []):
            if sink in clock_cells and not is_clock_gate(instance_cell[sink]):
                found.update(ungated_leaves(sink))
            elif sink in clock_cells or (sink in clock_leaf_owner and sink_pin in CLOCK_PINS):
                found[named_unit(sink) or "other"] += 1
    leaf_memo[name] = found
    return found


sys.setrecursionlimit(10000)
for name in clock_cells:
    if name in power and not is_clock_gate(power[name][0]) and clock_cell_gate.get(name) is None:
        leaves = ungated_leaves(name)
        count = sum(leaves.values())
        for unit, number in leaves.items():
            above_share[unit] += (power[name][1] + power[name][2]) * number / count
ungated = collections.defaultdict(lambda: [0, 0.0, 0.0])
for register, gate in clock_leaf_owner.items():
    if gate is None and register in power and not is_macro(instance_cell[register]):
        output_rate = 0.0
        for pin, net in instance_pins[register]:
            if pin in ("Q", "Q_N"):
                output_rate = max(output_rate, activity.get(f"{register}.{pin}", activity.get(net, 0.0)))
        entry = ungated[named_unit(register) or "other"]
        entry[0] += 1
        entry[1] += clock_share.get(register, 0.0)
        entry[2] += output_rate / clock_rate

passes = {}
if arguments.passes:
    for line in read_lines(arguments.passes):
        match = re.match(r"GATE (\S+) cycles (\d+) open (\d+) tile (\d+) (\d+) stitch (\d+) (\d+)$", line)
        if match:
            name = re.sub(r"\.u_probe$", "", re.sub(r"^.*?\.dut\.", "", match.group(1)))
            numbers = [int(value) for value in match.groups()[1:]]
            passes[name] = numbers
    if not passes:
        fail(f"{arguments.passes} holds no GATE line")


# OUTPUT
def milliwatts(value):
    return f"{value * 1e3:.2f}"


lines = []
lines.append(f"Workload power of run {arguments.run} by unit and class, in mW, from sign-off's per-instance power report")
lines.append("(test=workload, tt_025C_1v80). Written by doc/tables/power_by_unit.py; do not edit.")
lines.append("")
header = ["unit"] + CLASSES + ["total"]
units = sorted(table, key=lambda unit: -sum(table[unit].values()))
body = []
for unit in units:
    row = table[unit]
    body.append([unit] + [milliwatts(row[c]) for c in CLASSES] + [milliwatts(sum(row.values()))])
body.append(["total"] + [milliwatts(sum(table[u][c] for u in units)) for c in CLASSES] + [milliwatts(total)])
widths = [max(len(str(r[i])) for r in [header] + body) for i in range(len(header))]
rule = " ".join("=" * w for w in widths)
lines.append(rule)
lines.append(" ".join(h.ljust(w) for h, w in zip(header, widths)))
lines.append(rule)
for r in body:
    lines.append(" ".join(str(v).ljust(w) for v, w in zip(r, widths)))
lines.append(rule)
lines.append("")

lines.append("Clock gates: registers behind each, open fraction over the workload (from the gated clock's activity),")
lines.append("and by pass where the gate probe ran. Power is the gate, its tree and its registers' clock pins, in mW.")
lines.append("")
header = ["gate", "registers", "open", "tile pass", "stitch pass", "power"]
body = []
for gate in sorted(gate_registers, key=lambda g: -gate_power[g]):
    rate = activity.get(f"{gate}.GCLK")
    if rate is None:
        fail(f"no activity on {gate}.GCLK")
    probe_name = re.sub(r"\.u_cell$", "", gate)
    if probe_name in passes:
        cycles, opened, tile_cycles, tile_open, stitch_cycles, stitch_open = passes[probe_name]
        tile = f"{tile_open / tile_cycles:.3f}" if tile_cycles else "-"
        stitch = f"{stitch_open / stitch_cycles:.3f}" if stitch_cycles else "-"
    elif passes:
        fail(f"the gate probe has no line for {probe_name}")
    else:
        tile = stitch = "not run"
    body.append([probe_name, str(gate_registers[gate]), f"{rate / clock_rate:.3f}", tile, stitch, milliwatts(gate_power[gate])])
widths = [max(len(str(r[i])) for r in [header] + body) for i in range(len(header))]
rule = " ".join("=" * w for w in widths)
lines.append(rule)
lines.append(" ".join(h.ljust(w) for h, w in zip(header, widths)))
lines.append(rule)
for r in body:
    lines.append(" ".join(str(v).ljust(w) for v, w in zip(r, widths)))
lines.append(rule)
ungated_count = sum(1 for register, gate in clock_leaf_owner.items() if gate is None)
lines.append("")
lines.append(f"Registers and macros on ungated clock branches: {ungated_count} of {len(clock_leaf_owner)}.")
lines.append("")
lines.append("Registers on ungated clock branches by unit: their clock pins, their share of the tree above the gates")
lines.append("(which also feeds the gates and macros of the unit), in mW, and their outputs' transitions a cycle.")
lines.append("")
header = ["unit", "registers", "clock pins", "tree above gates", "output transitions"]
body = []
for unit in sorted(set(ungated) | set(above_share), key=lambda u: -(ungated[u][1] + above_share[u])):
    count, pins, rate = ungated[unit]
    body.append([unit, str(count), milliwatts(pins), milliwatts(above_share[unit]), f"{rate / count:.3f}" if count else "-"])
widths = [max(len(str(r[i])) for r in [header] + body) for i in range(len(header))]
rule = " ".join("=" * w for w in widths)
lines.append(rule)
lines.append(" ".join(h.ljust(w) for h, w in zip(header, widths)))
lines.append(rule)
for r in body:
    lines.append(" ".join(str(v).ljust(w) for v, w in zip(r, widths)))
lines.append(rule)


with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
