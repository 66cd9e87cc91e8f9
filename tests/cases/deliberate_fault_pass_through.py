import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scan_shift"))
import netlist as gates  # noqa: E402

parser = argparse.ArgumentParser(description="Writes a copy of a gate netlist in which one pass-through bit skips its first stage.")
parser.add_argument("netlist")
parser.add_argument("faulty")
parser.add_argument("--bit", type=int, default=37)
arguments = parser.parse_args()

netlist = gates.Netlist(arguments.netlist)
with open(arguments.netlist) as source:
    text = source.read()


def stage_after(net):
    loads = [(name, pin) for name, pin, _ in netlist.fanout(net)[0] if pin == "D"]
    if len(loads) != 1:
        sys.exit(f"{net}: {len(loads)} flops follow, not one")
    return loads[0][0]


def reconnect(text, instance, pin, net):
    escaped = re.escape(f"\\{instance} ") if not re.fullmatch(r"[A-Za-z_][\w$]*", instance) else re.escape(instance) + r"\s"
    header = re.search(r"^\s*\S+\s+" + escaped + r"\s*\(", text, re.MULTILINE)
    if header is None:
        sys.exit(f"{arguments.netlist}: no instance {instance}")
    end = text.index(";", header.end())
    connection = re.compile(r"\." + pin + r"\(\s*((?:\\\S+\s+|[^()\\])*?)\s*\)")
    found = connection.search(text, header.end(), end)
    if found is None:
        sys.exit(f"{instance}: no pin {pin}")
    return text[: found.start(1)] + net + text[found.end(1) :]


# The second stage takes the first stage's data, and the first stage is tied low.
first = stage_after(f"pt_in[{arguments.bit}]")
second = stage_after(netlist.pin(first, "Q"))
data = netlist.pin(first, "D")
written = data if re.fullmatch(r"[A-Za-z_][\w$]*(\[[0-9]+\])?", data) else f"\\{data} "
text = reconnect(text, second, "D", written)
text = reconnect(text, first, "D", "1'b0")
with open(arguments.faulty, "w") as target:
    target.write(text)
print(f"pt_in[{arguments.bit}]: {second} takes {data} and {first} is tied low")
