import argparse
import pathlib
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
EDGES = ("west", "north", "east", "south")
EDGE_ORDER = {
    "west": ("y", "south to north"),
    "east": ("y", "south to north"),
    "north": ("x", "west to east"),
    "south": ("x", "west to east"),
}
# DEF orientation and its OpenDB name, which the integration notes use
ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FE": "MYR90", "FS": "MX", "FW": "MXR90"}
SRAM_NAME = re.compile(r"u_buffer_(\d+)[./]u_(tile|window_(\d+))[./]u_macro$")


# Each statement of a DEF section, joined onto one line
def statements(lines, section):
    inside = False
    statement = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if not inside:
            inside = words[0] == section
            continue
        if words[:2] == ["END", section]:
            return
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def transform(orientation, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orientation]


def read_def(path):
    with open(path) as source:
        lines = iter(source)
        header = {}
        for line in lines:
            if line.startswith("DESIGN "):
                header["design"] = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                header["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                header["die"] = numbers[:4]
                break
        units = header["units"]

        srams = []
        for statement in statements(lines, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if match and match[2] == MACRO:
                srams.append((match[1].replace("\\", ""), int(match[3]) / units, int(match[4]) / units, match[5]))

        pins = []
        for statement in statements(lines, "PINS"):
            if "+ SPECIAL" in statement:
                continue
            name = statement.split()[1]
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if not (layer and place):
                sys.exit(f"{path}: pin {name} has no placed shape")
            x0, y0 = transform(place[3], int(layer[2]), int(layer[3]))
            x1, y1 = transform(place[3], int(layer[4]), int(layer[5]))
            x = int(place[1]) + (x0 + x1) / 2
            y = int(place[2]) + (y0 + y1) / 2
            pins.append((name, direction[1].lower() if direction else "", layer[1], x / units, y / units))
    return header, srams, pins


def edge_of(pin, die):
    x, y = pin[3:5]
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match[1], int(match[2])) if match else (name, -1)


def table(header, rows, title=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = " ".join("=" * width for width in widths)
    lines = [border, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(border)
    if title is None:
        return lines
    return [f".. table:: {title}", ""] + ["   " + line for line in lines]


def number(value):
    return f"{value:,.3f}"


def pin_tables(pins, die, units):
    scale = [value / units for value in die]
    lines = []
    for edge in EDGES:
        axis, order = EDGE_ORDER[edge]
        on_edge = [pin for pin in pins if edge_of(pin, scale) == edge]
        on_edge.sort(key=lambda pin: (pin[4] if axis == "y" else pin[3], bit_key(pin[0])))
        rows = [(str(index), f"``{name}``", direction, layer, number(x), number(y))
                for index, (name, direction, layer, x, y) in enumerate(on_edge, 1)]
        if not rows:
            continue
        title = f"{edge.capitalize()} edge, {len(rows)} pins from {order}"
        lines += table(("Order", "Pin", "Direction", "Layer", "Centre x, um", "Centre y, um"), rows, title) + [""]
    return lines


def sram_table(srams, path):
    rows = []
    for name, x, y, orientation in srams:
        match = SRAM_NAME.search(name)
        if match is None:
            sys.exit(f"{path}: SRAM instance {name} names no buffer and role")
        role = "tile" if match[2] == "tile" else f"window {match[3]}"
        key = (int(match[1]), -1 if match[2] == "tile" else int(match[3]))
        rows.append((key, (f"``{name}``", match[1], role, number(x), number(y), orientation, ORIENTATIONS[orientation])))
    rows = [row for key, row in sorted(rows)]
    header = ("Instance", "Buffer", "Role", "Origin x, um", "Origin y, um", "Orientation, DEF", "Orientation, OpenDB")
    return table(header, rows)


parser = argparse.ArgumentParser(description="Writes the pin order and the SRAM placement of a routed DEF as reStructuredText tables.")
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("--revision", required=True)
parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent))
arguments = parser.parse_args()

header, srams, pins = read_def(arguments.def_file)
if not pins or not srams:
    sys.exit(f"{arguments.def_file}: {len(pins)} signal pins and {len(srams)} {MACRO} instances")
stamp = f".. Generated by doc/tables/integration_tables.py from {arguments.def_file} ({header['design']}); do not edit."
out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

pins_file = out / f"{arguments.revision}_pins.rst"
pins_file.write_text("\n".join([stamp, ""] + pin_tables(pins, header["die"], header["units"])).rstrip() + "\n")
srams_file = out / f"{arguments.revision}_srams.rst"
srams_file.write_text("\n".join([stamp, ""] + sram_table(srams, arguments.def_file)) + "\n")
print(f"{pins_file}: {len(pins)} pins; {srams_file}: {len(srams)} SRAMs")
