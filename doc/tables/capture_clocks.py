import argparse
import sys

parser = argparse.ArgumentParser(description="Write each macro's clk0 and capture clock arrivals as a table.")
parser.add_argument("arrivals", nargs="+", help="files of flow/capture_clocks.tcl, one for each corner")
parser.add_argument("--run", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

rows = []
for path in arguments.arrivals:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"capture_clocks: {error}")
    if len(lines) != 8:
        sys.exit(f"capture_clocks: {path} holds {len(lines)} macros, not eight")
    for line in lines:
        fields = line.split()
        if len(fields) != 7:
            sys.exit(f"capture_clocks: {path}: line not understood: {line}")
        rows.append(fields)

header = ["Corner", "Macro", "clk0, ns", "Capture, ns", "Lag, ns"]
body = [[corner, macro.replace(".u_macro", ""), f"{early} to {late}", f"{first} to {last}", lag]
        for corner, macro, early, late, first, last, lag in rows]
widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
rule = " ".join("=" * width for width in widths)
lines = [f"Clock arrival at each macro's clk0 and at its 32 capture flip-flops, early to late, in run {arguments.run}",
         "(func mode, sign-off's extraction). Written by doc/tables/capture_clocks.py; do not edit.", "", rule,
         " ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)) for row in body]
lines.append(rule)
with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
