import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: move_pin.py IN.def OUT.def PIN DX_UM")
source_path, output_path, pin, dx_um = sys.argv[1:5]

units = None
in_pins = False
in_pin = False
moved = 0
with open(source_path) as source, open(output_path, "w") as output:
    for line in source:
        text = line.strip()
        match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
        if match:
            units = int(match[1])
        if text.startswith("PINS "):
            in_pins = True
        elif text == "END PINS":
            in_pins = False
        elif in_pins and text.startswith("- "):
            in_pin = text.split()[1] == pin
        elif in_pin and units is not None:
            match = re.fullmatch(r"(\s*\+ (?:PLACED|FIXED|COVER) \( )(-?\d+)( -?\d+ \) .*)", line.rstrip("\n"))
            if match:
                x = int(match[2]) + round(float(dx_um) * units)
                line = f"{match[1]}{x}{match[3]}\n"
                moved += 1
        output.write(line)

if moved == 0:
    sys.exit(f"move_pin.py: pin {pin} has no placed port in {source_path}")
print(f"moved {pin} by {dx_um} um in x in {output_path}")
