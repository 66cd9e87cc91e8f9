import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write the delay cells on the input ports' paths as a table.")
parser.add_argument("cells", help="file of flow/port_delays.tcl")
parser.add_argument("--run", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"port_delays: {arguments.cells}: {text}")


def number(text):
    if text == "untimed":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"not a number: {text}")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# READ
try:
    lines = open(arguments.cells).read().splitlines()
except OSError as error:
    sys.exit(f"port_delays: {error}")

clocks = []
walked = []
cells = []
for line in lines:
    fields = line.split()
    if fields[:1] == ["clock"] and len(fields) == 2:
        clocks.append(fields[1])
    elif fields[:1] == ["port"] and len(fields) == 4 and fields[2].isdigit() and fields[3].isdigit():
        walked.append(fields[1])
    elif fields[:1] == ["cell"] and len(fields) == 9 and fields[4].isdigit():
        ports, instance, master, gates, delay, built, bare = fields[1:8]
        cells.append({"ports": ports.split(","), "instance": instance, "master": master.replace("sky130_fd_sc_hd__", ""),
                      "gates": int(gates), "delay": number(delay), "built": number(built), "bare": number(bare)})
    else:
        fail(f"line not understood: {line}")
if not walked:
    fail("no input port was walked")
for cell in cells:
    for port in cell["ports"]:
        if port not in walked:
            fail(f"{cell['instance']} is on {port}, which was not walked")

# GROUPS
# The bits of a bus whose cells share a master make one row, and every other cell a row of its own.
widths = {}
for port in walked:
    bit = re.fullmatch(r"(.+)\[(\d+)\]", port)
    if bit:
        widths.setdefault(bit.group(1), []).append(int(bit.group(2)))

groups = {}
for cell in cells:
    bit = re.fullmatch(r"(.+)\[(\d+)\]", cell["ports"][0])
    if len(cell["ports"]) == 1 and bit:
        key = (bit.group(1), cell["master"], "")
    else:
        key = (", ".join(cell["ports"]), cell["master"], cell["instance"])
    groups.setdefault(key, []).append(cell)


def bits(bus, members):
    indices = sorted({int(re.fullmatch(r".+\[(\d+)\]", port).group(1)) for cell in members for port in cell["ports"]})
    runs = []
    for index in indices:
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    if len(runs) > 3:
        every = sorted(widths[bus])
        return f"{len(indices)} of {bus}[{every[0]}..{every[-1]}]"
    return bus + "[" + ", ".join(str(first) if first == last else f"{first}..{last}" for first, last in runs) + "]"


def span(values, form):
    if None in values:
        return "untimed" if len(set(values)) == 1 else "partly untimed"
    low, high = form.format(min(values)), form.format(max(values))
    return low if low == high else f"{low} to {high}"


body = []
for key in sorted(groups, key=lambda key: (natural(key[0]), min(cell["gates"] for cell in groups[key]), key[1], natural(key[2]))):
    members = groups[key]
    ports, master, instance = key
    if not instance:
        ports = bits(ports, members)
        instance = members[0]["instance"] if len(members) == 1 else f"{len(members)} cells"
    body.append([ports, instance, master, span([cell["gates"] for cell in members], "{}"),
                 span([cell["delay"] for cell in members], "{:.3f}"), span([cell["built"] for cell in members], "{:+.3f}"),
                 span([cell["bare"] for cell in members], "{:+.3f}")])

# TABLE
negative = sum(1 for cell in cells if cell["bare"] is not None and cell["bare"] < 0)
untimed = sum(1 for cell in cells if None in (cell["built"], cell["bare"]))
reached = len({port for cell in cells for port in cell["ports"]})
summary = (f"{len(cells)} delay cells lie on the paths from {reached} of the {len(walked)} input ports walked, each counted at "
           f"the port with the fewest gates before it, and {negative} of them would leave hold negative with a buf_1 in "
           "their place.")
if untimed:
    summary += f" {untimed} of them have no timed hold path."
if clocks:
    summary += f" The clock ports {' and '.join(clocks)} are not walked."

header = ["Ports", "Cells", "Master", "Gates from port", "Delay, ns", "Hold, ns", "Hold with buf_1, ns"]
lines = [f"Delay cells on the paths from the input ports to their first registers in run {arguments.run}, and the worst hold slack",
         "through each cell at ff_n40C_1v95 as built and with a buf_1 in its place (func mode, sign-off's extraction). "
         "Written by doc/tables/port_delays.py; do not edit.", ""]
if body:
    columns = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    rule = " ".join("=" * width for width in columns)
    lines += [rule, " ".join(text.ljust(width) for text, width in zip(header, columns)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, columns)).rstrip() for row in body]
    lines += [rule, ""]
lines.append(summary)
with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
