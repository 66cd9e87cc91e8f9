import argparse
import hashlib
import re
import sys

HEADER_KEYWORDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")

PIN_LINES = [
    re.compile(r"PINS \d+ ;"),
    re.compile(r"- (?P<name>\S+) \+ NET (?P<net>\S+)(?P<special> \+ SPECIAL)?( \+ DIRECTION \w+)?"
               r"(?P<use> \+ USE \w+)?( ;)?"),
    re.compile(r"\+ PORT"),
    re.compile(r"\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)"),
    re.compile(r"\+ (PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) F?[NSEW]( ;)?"),
]


def fail(message):
    sys.exit(f"pin_plan: {message}")


MACRO_LINE = re.compile(r"- (?P<name>\S+) (?P<master>\S+) \+ FIXED \( -?\d+ -?\d+ \) F?[NSEW] ;")


def read_source(path, macro_master):
    header = []
    rows = []
    macros = []
    pins = []
    pin_lines = []
    section = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if section == "PINS":
                if text == "END PINS":
                    pin_lines.append(line.rstrip("\n"))
                    return header, rows, macros, pins, pin_lines
                for pattern in PIN_LINES:
                    match = pattern.fullmatch(text)
                    if match:
                        break
                else:
                    fail(f"{path}:{number}: line of the PINS section not understood: {text}")
                if pattern is PIN_LINES[1]:
                    pins.append((match["name"], match["net"], bool(match["special"]), match["use"] or ""))
                pin_lines.append(line.rstrip("\n"))
            elif text.split(" ", 1)[0] in HEADER_KEYWORDS:
                header.append(text)
            elif text.startswith("ROW "):
                rows.append(text)
            elif text.startswith("- ") and f" {macro_master} " in text:
                if not MACRO_LINE.fullmatch(text):
                    fail(f"{path}:{number}: macro line not understood: {text}")
                macros.append(text)
            elif text.startswith("PINS "):
                section = "PINS"
                pin_lines.append(line.rstrip("\n"))
    fail(f"{path}: no complete PINS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="routed or placed DEF whose pins become the plan")
    parser.add_argument("output", help="plan DEF to write")
    parser.add_argument("--run", required=True, help="run that made the source DEF")
    parser.add_argument("--command", required=True, help="command that regenerates the plan")
    parser.add_argument("--macro", default="sky130_sram_2kbyte_1rw1r_32x512_8", help="master of the fixed macros")
    arguments = parser.parse_args()

    header, rows, macros, pins, pin_lines = read_source(arguments.source, arguments.macro)
    found = [keyword for keyword in HEADER_KEYWORDS if any(line.split(" ", 1)[0] == keyword for line in header)]
    if found != list(HEADER_KEYWORDS):
        fail(f"{arguments.source}: missing {sorted(set(HEADER_KEYWORDS) - set(found))}")
    if not pins:
        fail(f"{arguments.source}: the PINS section holds no pin")
    if not macros:
        fail(f"{arguments.source}: no fixed {arguments.macro} found")
    with open(arguments.source, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()

    # Supply pins belong to special nets, so that a reader joins them to the power grid's nets.
    signal_nets = [(name, net) for name, net, special, _ in pins if not special]
    special_nets = [(name, net, use) for name, net, special, use in pins if special]

    with open(arguments.output, "w") as plan:
        plan.write("# Pin plan of roi_reducer, generated: do not edit.\n")
        plan.write(f"# Command: {arguments.command}\n")
        plan.write(f"# Source: the routed DEF of run {arguments.run}, sha256 {digest}\n")
        plan.write(f"# Pins: {len(pins)}, of which {len(special_nets)} supply pins\n")
        plan.write(f"# The {len(macros)} macros stand at their places too, so that the plan can serve as the start of a\n")
        plan.write("# comparison of pins, pin order, outline and macro placement.\n")
        for line in header:
            plan.write(line + "\n")
        for line in rows:
            plan.write(line + "\n")
        plan.write(f"COMPONENTS {len(macros)} ;\n")
        for line in macros:
            plan.write(f"    {line}\n")
        plan.write("END COMPONENTS\n")
        for line in pin_lines:
            plan.write(line + "\n")
        if special_nets:
            plan.write(f"SPECIALNETS {len(special_nets)} ;\n")
            for name, net, use in special_nets:
                plan.write(f"    - {net} ( PIN {name} ){use} ;\n")
            plan.write("END SPECIALNETS\n")
        plan.write(f"NETS {len(signal_nets)} ;\n")
        for name, net in signal_nets:
            plan.write(f"    - {net} ( PIN {name} ) ;\n")
        plan.write("END NETS\nEND DESIGN\n")
    print(f"PIN_PLAN wrote {arguments.output}: {len(pins)} pins, {len(macros)} macros, {len(rows)} rows")


if __name__ == "__main__":
    main()
