import re
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}

BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf[a-z]*_[0-9]+$")
LOCKUP = re.compile(r"^sky130_fd_sc_hd__dlxtn_[0-9]+$")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s+|[^()\\])*?)\s*\)")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.MULTILINE)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;", re.MULTILINE)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        header = MODULE.search(text)
        if header is None or text.find(");", header.end()) < 0:
            raise ValueError(f"{path}: no module header")
        if MODULE.search(text, header.end()):
            raise ValueError(f"{path}: more than one module, a flat netlist is needed")
        self.top = header.group(1)
        body_start = text.find(");", header.end())

        # PORTS
        self.inputs = set()
        self.outputs = set()
        for match in DECLARATION.finditer(text):
            direction, high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

        # INSTANCES
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(text, body_start + 2):
            cell, name, connections = match.groups()
            if cell in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
                continue
            name = net_name(name)
            self.cells[name] = cell
            pins = {}
            for pin, net in PIN.findall(connections):
                if not net or net.startswith("{"):
                    continue
                net = net_name(net)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.pins[name] = pins
        if not self.cells:
            raise ValueError(f"{path}: no cell instances")

    def cell(self, instance):
        return self.cells[instance]

    def pin(self, instance, pin):
        return self.pins[instance].get(pin)

    def is_repeater(self, instance):
        cell = self.cells[instance]
        return bool(BUFFER.match(cell) or INVERTER.match(cell))

    def repeater_output(self, instance):
        cell = self.cells[instance]
        if BUFFER.match(cell):
            return self.pins[instance].get("X"), 0
        return self.pins[instance].get("Y"), 1

    def fanout(self, net):
        """Loads reached from net through buffers and inverters, with the inversions on the way.
        Returns (cell pins, output port bits), each a list of (name, pin or None, inversions)."""
        found = []
        ports = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, inversions = queue.pop()
            if current in self.outputs:
                ports.append((current, None, inversions))
            for instance, pin in self.loads.get(current, []):
                if pin == "A" and self.is_repeater(instance):
                    output, flip = self.repeater_output(instance)
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, inversions + flip))
                else:
                    found.append((instance, pin, inversions))
        return found, ports

    def source(self, net):
        """The driver of net seen back through buffers and inverters: (instance or port, pin, inversions)."""
        inversions = 0
        for _ in range(256):
            if net in self.inputs:
                return net, None, inversions
            if net not in self.driver:
                return None, None, inversions
            instance, pin = self.driver[net]
            if not self.is_repeater(instance):
                return instance, pin, inversions
            inversions += self.repeater_output(instance)[1]
            net = self.pins[instance].get("A")
            if net is None:
                return None, None, inversions
        return None, None, inversions
