import argparse
import csv
import json
import math
import os
import re
import sys

parser = argparse.ArgumentParser(
    description="Write the met5 strap currents and the via4 current a cut of a revision from sign-off's IR run.")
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

with open(arguments.tech_lef) as handle:
    limit = re.search(r"LAYER via4\b.*?DCCURRENTDENSITY AVERAGE ([\d.]+)", handle.read(), re.DOTALL)
if not limit:
    sys.exit(f"{arguments.tech_lef}: no average current limit for via4")
via4_limit_ma = float(limit.group(1))

# VIA4 IN THE DEF
with open(arguments.def_file) as handle:
    text = handle.read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
cuts_of = {}
for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", re.search(r"^VIAS.*?^END VIAS", text,
                                                                    re.MULTILINE | re.DOTALL).group(0),
                             re.MULTILINE):
    if re.search(r"\+\s*LAYERS\s+met4\s+via4\s+met5", body):
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", body)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", body)
        spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", body)
        if not size or not spacing:
            sys.exit(f"{arguments.def_file}: via {name} has no cut size or spacing")
        half_width = (columns * int(size.group(1)) + (columns - 1) * int(spacing.group(1))) / 2
        half_height = (rows * int(size.group(2)) + (rows - 1) * int(spacing.group(2))) / 2
        cuts_of[name] = (rows * columns, half_width, half_height)
if not cuts_of:
    sys.exit(f"{arguments.def_file}: no met4 to met5 via")
special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.MULTILINE | re.DOTALL).group(1)
vias = {net: [] for net in NETS}
for statement in special.split(";"):
    header = re.match(r"\s*-\s+(\S+)", statement)
    if not header or header.group(1) not in vias:
        continue
    for x, y, name in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement):
        if name in cuts_of:
            cuts, half_width, half_height = cuts_of[name]
            vias[header.group(1)].append([int(x) / dbu, int(y) / dbu, cuts, 0, half_width / dbu, half_height / dbu])


def read_currents(net):
    path = os.path.join(arguments.ir_dir, f"{net}.current.csv")
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"{path} is empty")
    return rows


# STRAP ENDS AND VIA4 BY NET
# A strap's end current is the current in its outermost met5 segment on each side. Each via4
# resistor of the grid is matched to the via4 array of its net in the DEF that lies nearest, and an array's
# current is shared between its cuts.
strap_rows = []
via_rows = []
totals = {}
for net in NETS:
    segments = {}
    resistors = []
    for row in read_currents(net):
        layers = (row["Node0 Layer"], row["Node1 Layer"])
        x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
        x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
        current = abs(float(row["Current"])) * 1e3
        if layers == ("met5", "met5") and y0 == y1:
            segments.setdefault(y0, []).append((min(x0, x1), max(x0, x1), current))
        elif set(layers) == {"met4", "met5"}:
            resistors.append((x0, y0, current))
    if not segments or not resistors:
        sys.exit(f"{net}: no met5 straps or no via4 in the IR results")
    totals[net] = 0.0
    for y in sorted(segments):
        west = min(segments[y])[2]
        east = max(segments[y], key=lambda segment: segment[1])[2]
        totals[net] += west + east
        strap_rows.append((y, net, west, east))

    nearest = []
    for x, y, current in resistors:
        via = min(vias[net], key=lambda via: max(0.0, abs(via[0] - x) - via[4]) + max(0.0, abs(via[1] - y) - via[5]))
        if max(0.0, abs(via[0] - x) - via[4]) + max(0.0, abs(via[1] - y) - via[5]) > 10:
            sys.exit(f"{net}: no via4 in the DEF within 10 um of the grid's via at ({x}, {y})")
        via[3] += 1
        nearest.append((via, x, y, current))
    worst = max(nearest, key=lambda entry: entry[3] / max(1.0, entry[0][2] / entry[0][3]))
    via, x, y, current = worst
    per_cut = current / max(1.0, via[2] / via[3])
    via_rows.append((net, per_cut, via[2], via[0], via[1]))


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
lines += ["", f"Highest via4 current a cut, against the technology LEF's {via4_limit_ma:g} mA:", ""]
lines += table(["Net", "mA a cut", "Cuts in the array", "Array at, um"],
               [[net, f"{per_cut:.2f}", cuts, f"({x:,.2f}, {y:,.2f})"] for net, per_cut, cuts, x, y in via_rows])

with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
