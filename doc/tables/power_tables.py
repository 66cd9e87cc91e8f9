import argparse
import csv
import json
import math
import os
import re
import sys

parser = argparse.ArgumentParser(
    description="Write the drop shares, met5 strap currents and current densities of a revision from sign-off's IR run.")
parser.add_argument("report", help="sign-off's report.json of the same run")
parser.add_argument("ir_dir", help="sign-off's ir folder, with NET.current.csv for each supply net")
parser.add_argument("def_file", help="the routed DEF that sign-off read")
parser.add_argument("tech_lef", help="technology LEF with the via4 current limit")
parser.add_argument("output")
parser.add_argument("--run", required=True, help="name of the run that made the IR results")
arguments = parser.parse_args()

NETS = ["VDD", "VSS"]

# SHARES OF THE DROP
# The limit holds from the chip's supply to the cells, so the chip keeps what the block's own drop
# leaves of it.
with open(arguments.report) as handle:
    ir = json.load(handle).get("checks", {}).get("ir", {})
shares = {}
for item in ir.get("items", []):
    name = re.match(r"drop/(\S+)$", item["name"])
    text = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item["text"])
    if not name or not text:
        sys.exit(f"{arguments.report}: cannot read IR item {item}")
    percent, limit_percent, millivolts = (float(value) for value in text.groups())
    supply = millivolts / percent * 100
    shares[name.group(1)] = (millivolts, percent, limit_percent * supply / 100 - millivolts, limit_percent - percent)
if sorted(shares) != NETS:
    sys.exit(f"{arguments.report}: IR items for {sorted(shares)}, not {NETS}")

# LIMITS
# Average current limits of the technology LEF, in mA a cut for cut layers and mA/um of width for
# metal layers.
with open(arguments.tech_lef) as handle:
    limits = {layer: float(value) for layer, value in
              re.findall(r"^LAYER (\S+)\s.*?DCCURRENTDENSITY AVERAGE ([\d.]+)", handle.read(),
                         re.MULTILINE | re.DOTALL)}
CUTS = {("met1", "met2"): "via", ("met2", "met3"): "via2", ("met3", "met4"): "via3", ("met4", "met5"): "via4"}
METALS = ["met1", "met2", "met3", "met4", "met5"]
for layer in METALS + list(CUTS.values()):
    if layer not in limits:
        sys.exit(f"{arguments.tech_lef}: no average current limit for {layer}")

# GRID IN THE DEF
# Each via array's cut count and extent, each placed array of a supply net, and the narrowest
# wire of each metal layer on that net, which the current density of the layer's segments is
# taken over.
with open(arguments.def_file) as handle:
    text = handle.read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
arrays = {}
for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", re.search(r"^VIAS.*?^END VIAS", text,
                                                                     re.MULTILINE | re.DOTALL).group(0),
                             re.MULTILINE):
    layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
    if not layers or (layers.group(1), layers.group(3)) not in CUTS:
        continue
    rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", body)
    rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
    size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", body)
    spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", body)
    if not size or not spacing:
        sys.exit(f"{arguments.def_file}: via {name} has no cut size or spacing")
    half_width = (columns * int(size.group(1)) + (columns - 1) * int(spacing.group(1))) / 2 / dbu
    half_height = (rows * int(size.group(2)) + (rows - 1) * int(spacing.group(2))) / 2 / dbu
    arrays[name] = (layers.group(2), rows * columns, half_width, half_height)
if not arrays:
    sys.exit(f"{arguments.def_file}: no supply via arrays")
special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.MULTILINE | re.DOTALL).group(1)
BUCKET = 20.0
placed = {net: {} for net in NETS}
narrowest = {net: {} for net in NETS}
for statement in special.split(";"):
    header = re.match(r"\s*-\s+(\S+)", statement)
    if not header or header.group(1) not in placed:
        continue
    net = header.group(1)
    for layer, width in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)", statement):
        if layer in METALS and int(width) > 0:
            narrowest[net][layer] = min(narrowest[net].get(layer, math.inf), int(width) / dbu)
    for x, y, name in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement):
        if name in arrays:
            cut, cuts, half_width, half_height = arrays[name]
            array = [int(x) / dbu, int(y) / dbu, cuts, 0, half_width, half_height]
            for column in range(int((array[0] - half_width - 10) // BUCKET), int((array[0] + half_width + 10) // BUCKET) + 1):
                for row in range(int((array[1] - half_height - 10) // BUCKET), int((array[1] + half_height + 10) // BUCKET) + 1):
                    placed[net].setdefault((cut, column, row), []).append(array)


def gap(array, x, y):
    return max(0.0, abs(array[0] - x) - array[4]) + max(0.0, abs(array[1] - y) - array[5])


def read_currents(net):
    path = os.path.join(arguments.ir_dir, f"{net}.current.csv")
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"{path} is empty")
    return rows


# STRAP ENDS AND CURRENT DENSITY BY NET
# A strap's end current is the current in its outermost met5 segment on each side. Each via
# resistor of the grid is matched to the array of its net and layer in the DEF that lies nearest,
# and an array's current is shared evenly between its cuts.
strap_rows = []
worst = {}
totals = {}
for net in NETS:
    segments = {}
    resistors = []
    for row in read_currents(net):
        layers = (row["Node0 Layer"], row["Node1 Layer"])
        x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
        x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
        current = abs(float(row["Current"])) * 1e3
        if layers[0] == layers[1]:
            if layers[0] not in narrowest[net]:
                sys.exit(f"{net}: the IR results hold {layers[0]}, which the DEF's grid lacks")
            density = current / narrowest[net][layers[0]]
            if density > worst.get(layers[0], (-1,))[0]:
                worst[layers[0]] = (density, net, x0, y0, None)
            if layers[0] == "met5" and y0 == y1:
                segments.setdefault(y0, []).append((min(x0, x1), max(x0, x1), current))
        elif tuple(sorted(layers)) in CUTS:
            resistors.append((CUTS[tuple(sorted(layers))], x0, y0, current))
        else:
            sys.exit(f"{net}: the IR results join {layers[0]} to {layers[1]}")
    if not segments or not resistors:
        sys.exit(f"{net}: no met5 straps or no vias in the IR results")
    totals[net] = 0.0
    for y in sorted(segments):
        west = min(segments[y])[2]
        east = max(segments[y], key=lambda segment: segment[1])[2]
        totals[net] += west + east
        strap_rows.append((y, net, west, east))

    matched = []
    for cut, x, y, current in resistors:
        candidates = placed[net].get((cut, int(x // BUCKET), int(y // BUCKET)), [])
        array = min(candidates, key=lambda array: gap(array, x, y), default=None)
        if array is None or gap(array, x, y) > 10:
            sys.exit(f"{net}: no {cut} array in the DEF within 10 um of the grid's via at ({x}, {y})")
        array[3] += 1
        matched.append((cut, array, x, y, current))
    for cut, array, x, y, current in matched:
        per_cut = current / max(1.0, array[2] / array[3])
        if per_cut > worst.get(cut, (-1,))[0]:
            worst[cut] = (per_cut, net, array[0], array[1], array[2])


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


lines = [f".. Generated by doc/tables/power_tables.py from the IR results of run {arguments.run}.", ""]
lines += table(["Net", "Block's share", "Chip's share"],
               [[net, f"{block:.1f} mV ({block_percent:.2f}%)", f"{chip:.1f} mV ({chip_percent:.2f}%)"]
                for net, (block, block_percent, chip, chip_percent) in sorted(shares.items())])
lines += [""]
lines += [f"Supply current: VDD {totals['VDD']:.1f} mA, VSS {totals['VSS']:.1f} mA.", ""]
lines += table(["Net", "Centre, um", "West end, mA", "East end, mA", "Strap, mA"],
               [[net, f"{y:,.2f}", f"{west:.2f}", f"{east:.2f}", f"{west + east:.2f}"]
                for y, net, west, east in sorted(strap_rows)])
rows = []
for layer in ["met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]:
    if layer not in worst:
        continue
    value, net, x, y, cuts = worst[layer]
    unit = "mA/um" if cuts is None else "mA a cut"
    where = f"({x:,.2f}, {y:,.2f})" + ("" if cuts is None else f", {cuts} cuts" if cuts > 1 else ", 1 cut")
    rows.append([layer, net, f"{value:.2f} {unit}", f"{limits[layer]:g} {unit}", f"{100 * value / limits[layer]:.0f}%", where])
lines += ["", "Highest average current density of each layer of the grid, against the technology LEF:", ""]
lines += table(["Layer", "Net", "Highest", "Limit", "Share", "At, um"], rows)

with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
