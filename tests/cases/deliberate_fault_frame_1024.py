import argparse
import pathlib
import shutil
import sys

parser = argparse.ArgumentParser(description="Copies a case's vector files with one expected output pixel changed.")
parser.add_argument("vectors", help="the case's vector folder")
parser.add_argument("faulty", help="folder for the changed copy")
parser.add_argument("--beat", type=int, default=300000, help="output beat whose even pixel is changed")
arguments = parser.parse_args()

source = pathlib.Path(arguments.vectors)
target = pathlib.Path(arguments.faulty)
if not (source / "expect.hex").is_file():
    sys.exit(f"{source}: no expect.hex")
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

# The first line holds the count, so beat n is on line n + 1.
lines = (target / "expect.hex").read_text().splitlines()
if not 0 <= arguments.beat < int(lines[0], 16):
    sys.exit(f"{source}: no output beat {arguments.beat}")
entry = int(lines[arguments.beat + 1], 16)
changed = entry ^ 0x1
lines[arguments.beat + 1] = f"{changed:0{len(lines[arguments.beat + 1])}x}"
(target / "expect.hex").write_text("\n".join(lines) + "\n")
print(f"output beat {arguments.beat}: {entry:09x} written as {changed:09x}")
