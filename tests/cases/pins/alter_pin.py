import re
import sys

USAGE = """usage: alter_pin.py IN.def OUT.def CHANGE PIN VALUE
  move  PIN DX_UM     moves the pin's place in x
  layer PIN LAYER     puts the pin's shape on another layer
  widen PIN DW_UM     makes the pin's shape wider on both sides
  swap  PIN OTHER     gives the two pins each other's place"""

if len(sys.argv) != 6 or sys.argv[3] not in ("move", "layer", "widen", "swap"):
    sys.exit(USAGE)
source_path, output_path, change, pin, value = sys.argv[1:6]

PLACEMENT = re.compile(r"(\s*\+ (?:PLACED|FIXED|COVER) \( )(-?\d+) (-?\d+)( \) .*)")
LAYER = re.compile(r"(\s*\+ LAYER )(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(.*)")

with open(source_path) as source:
    lines = source.readlines()

units = None
owner = {}
pin_name = None
in_pins = False
for index, line in enumerate(lines):
    text = line.strip()
    match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    if match:
        units = int(match[1])
    if text.startswith("PINS "):
        in_pins = True
    elif text == "END PINS":
        in_pins = False
    elif in_pins and text.startswith("- "):
        pin_name = text.split()[1]
    elif in_pins and pin_name is not None:
        owner[index] = pin_name
if units is None:
    sys.exit(f"alter_pin.py: no UNITS in {source_path}")


def lines_of(name, pattern):
    found = [index for index, name_of in owner.items() if name_of == name and pattern.fullmatch(lines[index].rstrip("\n"))]
    if not found:
        sys.exit(f"alter_pin.py: pin {name} has no such line in {source_path}")
    return found


if change == "move":
    for index in lines_of(pin, PLACEMENT):
        match = PLACEMENT.fullmatch(lines[index].rstrip("\n"))
        x = int(match[2]) + round(float(value) * units)
        lines[index] = f"{match[1]}{x} {match[3]}{match[4]}\n"
elif change == "layer":
    for index in lines_of(pin, LAYER):
        match = LAYER.fullmatch(lines[index].rstrip("\n"))
        lines[index] = f"{match[1]}{value} ( {match[3]} {match[4]} ) ( {match[5]} {match[6]} ){match[7]}\n"
elif change == "widen":
    step = round(float(value) * units)
    for index in lines_of(pin, LAYER):
        match = LAYER.fullmatch(lines[index].rstrip("\n"))
        x0 = int(match[3]) - step
        x1 = int(match[5]) + step
        lines[index] = f"{match[1]}{match[2]} ( {x0} {match[4]} ) ( {x1} {match[6]} ){match[7]}\n"
else:
    first = lines_of(pin, PLACEMENT)
    second = lines_of(value, PLACEMENT)
    if len(first) != 1 or len(second) != 1:
        sys.exit("alter_pin.py: swap needs pins with one placed port each")
    lines[first[0]], lines[second[0]] = lines[second[0]], lines[first[0]]

with open(output_path, "w") as output:
    output.writelines(lines)
print(f"alter_pin.py: {change} {pin} {value} in {output_path}")
