import argparse
import collections
import heapq
import json
import math
import re
import sys

parser = argparse.ArgumentParser(
    description="Count the nets and routing tracks across the cuts of a floorplan and write its wire budget.")
parser.add_argument("netlist", help="synthesized flat netlist")
parser.add_argument("--floorplan", required=True, help="name of a floorplan in the floorplan file")
parser.add_argument("--floorplans", default="flow/wire_budget_floorplans.json")
parser.add_argument("--map", default="flow/unit_map.json", help="map of instance names to units and regions")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--sram-lef", required=True)
parser.add_argument("--flow-config", default="flow/config.mk")
parser.add_argument("--pdn", default="flow/pdn.tcl")
parser.add_argument("--route-setup", default="flow/route_setup.tcl")
parser.add_argument("--budget", type=float, default=0.75, help="share of a cut's tracks that its nets may take")
parser.add_argument("--busiest", type=int, default=3, help="cuts broken down by unit pair")
parser.add_argument("--output", help="reStructuredText table to write")
parser.add_argument("--command", help="command line to name in the table's first line")
parser.add_argument("--title", help="name of the floorplan in the tables, in place of the floorplan file's title")
parser.add_argument("--enforce", action="store_true", help="exit nonzero when a cut is over its budget")
parser.add_argument("--cell-lef", help="standard-cell LEF: adds each region's cell area and density")
parser.add_argument("--density", type=float, default=0.60, help="density limit of a region")
parser.add_argument("--write-fences", help="Tcl file of placement fences for the units that the map's fence list "
                                            "names in this floorplan, for the layout's regions script")
parser.add_argument("--place-from-def", action="store_true",
                    help="take each cell's region from the placed DEF instead of the map's region of its unit")
parser.add_argument("--placed-def", help="placed or routed DEF: report each unit's cells by region and "
                                         "the routed nets across each cut")
arguments = parser.parse_args()


class BadInput(Exception):
    pass


def glob_regex(pattern):
    return re.compile("".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", pattern)))


# FLOORPLAN
# Regions are boxes in um. The central channel is cut at the column edges; each channel and margin
# has a south and a north half beside the macro rows. Every cut joins two regions.
COLUMNS = ["west", "c0", "a", "c1", "b", "c2", "c", "c3", "east"]
CHANNELS = ["west", "a", "b", "c", "east"]
CENTRAL_NAMES = {"west": "central_west", "c0": "central_c0", "a": "hub_a", "c1": "central_c1",
                 "b": "central_b", "c2": "central_c2", "c": "hub_c", "c3": "central_c3", "east": "central_east"}
LABELS = {"west": "west margin", "a": "channel A", "b": "channel B", "c": "channel C", "east": "east margin",
          "c0": "c0", "c1": "c1", "c2": "c2", "c3": "c3"}


class Floorplan:
    def __init__(self, description, name):
        if name not in description["floorplans"]:
            raise BadInput(f"no floorplan {name} in {arguments.floorplans}")
        plan = description["floorplans"][name]
        self.name = name
        self.title = plan.get("title", name)
        self.die_width, self.die_height = plan["die"]
        inset = description["core_inset"]
        self.core = (inset["west"], inset["south"], self.die_width - inset["east"], self.die_height - inset["north"])
        self.row_height = description["row_height"]
        macro = description["macro"]
        self.macro_width, self.macro_height, self.halo = macro["width"], macro["height"], macro["halo"]
        west, channel_a, channel_b, channel_c, east = plan["columns"]
        x = self.core[0]
        self.spans = {}
        for column, width in zip(COLUMNS[:-1], [west, self.macro_width, channel_a, self.macro_width, channel_b,
                                                 self.macro_width, channel_c, self.macro_width]):
            self.spans[column] = (x, x + width)
            x += width
        self.spans["east"] = (x, self.core[2])
        if abs(self.core[2] - x - east) > 1.0:
            raise BadInput(f"floorplan {name}: the east margin is {self.core[2] - x:.2f} um, not {east} um")
        # Margins reach the die edge, where the router has tracks too.
        self.spans["west"] = (0.0, self.spans["west"][1])
        self.spans["east"] = (self.spans["east"][0], self.die_width)
        self.central_south = self.core[1] + self.macro_height
        self.central_north = self.central_south + plan["central_channel"]
        if self.central_north + self.macro_height > self.core[3] + 0.01:
            raise BadInput(f"floorplan {name}: the north macro row ends above the core")
        self.north_gap = self.core[3] - self.central_north - self.macro_height

        self.regions = {}
        for column in COLUMNS:
            x0, x1 = self.spans[column]
            self.regions[CENTRAL_NAMES[column]] = (x0, self.central_south, x1, self.central_north)
        for channel in CHANNELS:
            x0, x1 = self.spans[channel]
            self.regions[f"{channel}_south"] = (x0, 0.0, x1, self.central_south)
            self.regions[f"{channel}_north"] = (x0, self.central_north, x1, self.die_height)

        self.cuts = collections.OrderedDict()
        for west_column, east_column in zip(COLUMNS, COLUMNS[1:]):
            x = self.spans[west_column][1]
            self.cuts[f"{CENTRAL_NAMES[west_column]}|{CENTRAL_NAMES[east_column]}"] = {
                "kind": "central", "sides": (CENTRAL_NAMES[west_column], CENTRAL_NAMES[east_column]),
                "line": (x, self.central_south, x, self.central_north),
                "label": f"central, {LABELS[west_column]} | {LABELS[east_column]}"}
        for row, y in (("south", self.central_south), ("north", self.central_north)):
            for channel in CHANNELS:
                x0, x1 = self.spans[channel]
                self.cuts[f"{channel}_{row}|{CENTRAL_NAMES[channel]}"] = {
                    "kind": "mouth", "sides": (f"{channel}_{row}", CENTRAL_NAMES[channel]),
                    "line": (x0, y, x1, y), "label": f"{LABELS[channel]}, {row} mouth"}

        self.routes = {}
        self.neighbours = collections.defaultdict(list)
        self.centre = {region: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for region, box in self.regions.items()}
        for cut_name, cut in self.cuts.items():
            first, second = cut["sides"]
            length = math.dist(self.centre[first], self.centre[second])
            self.neighbours[first].append((second, cut_name, length))
            self.neighbours[second].append((first, cut_name, length))

        # Groups of regions whose boundary the router reported as one edge (R10, R12, R17)
        self.areas = collections.OrderedDict()
        self.areas["south row, channel A to east margin"] = {"a_south", "b_south", "c_south", "east_south"}
        self.areas["north row, channel C and east margin"] = {"c_north", "east_north"}

    def region_at(self, x, y):
        for region, (x0, y0, x1, y1) in self.regions.items():
            if x0 <= x < x1 and y0 <= y < y1:
                return region
        return None

    def area_cuts(self, inside):
        return [name for name, cut in self.cuts.items() if (cut["sides"][0] in inside) != (cut["sides"][1] in inside)]


# TRACKS
# Each cut's tracks of the layers that cross it, less the supply rails and the met4 straps with
# their via stacks, times the router's layer adjustment.
def read_layers(path):
    with open(path) as handle:
        text = handle.read()
    layers = {}
    for name, body in re.findall(r"^LAYER (met[1-4])\s*\n(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
        fields = {}
        for key in ("DIRECTION", "PITCH", "OFFSET", "WIDTH"):
            found = re.search(rf"^\s*{key}\s+(\S+)\s*;", body, re.MULTILINE)
            if not found:
                raise BadInput(f"{path}: no {key} for {name}")
            fields[key] = found.group(1)
        spacing = re.search(r"^\s*SPACINGTABLE.*?WIDTH 0\s+([\d.]+)", body, re.MULTILINE | re.DOTALL)
        if not spacing:
            raise BadInput(f"{path}: no spacing table for {name}")
        layers[name] = {"direction": fields["DIRECTION"].lower(), "pitch": float(fields["PITCH"]),
                        "offset": float(fields["OFFSET"]), "width": float(fields["WIDTH"]),
                        "spacing": float(spacing.group(1))}
    if sorted(layers) != ["met1", "met2", "met3", "met4"]:
        raise BadInput(f"{path}: found layers {sorted(layers)}, not met1 to met4")
    return layers


def read_value(path, pattern, what):
    with open(path) as handle:
        found = re.search(pattern, handle.read(), re.MULTILINE)
    if not found:
        raise BadInput(f"{path}: no {what}")
    return found.group(1)


def read_adjustments(path):
    with open(path) as handle:
        found = dict(re.findall(r"^\s*set_global_routing_layer_adjustment\s+(met[1-4])\s+([\d.]+)", handle.read(),
                                re.MULTILINE))
    if sorted(found) != ["met1", "met2", "met3", "met4"]:
        raise BadInput(f"{path}: layer adjustments for {sorted(found)}, not met1 to met4")
    return {layer: float(value) for layer, value in found.items()}


def tracks_between(layer, low, high, clearance):
    pitch, offset = layer["pitch"], layer["offset"]
    first = math.ceil((low + clearance - offset) / pitch - 1e-9)
    last = math.floor((high - clearance - offset) / pitch + 1e-9)
    return [offset + index * pitch for index in range(first, last + 1)]


def blocked(tracks, layer, centre, half_extent):
    reach = half_extent + layer["spacing"] + layer["width"] / 2
    return sum(1 for track in tracks if abs(track - centre) < reach - 1e-9)


class Grid:
    def __init__(self, floorplan):
        self.layers = read_layers(arguments.tech_lef)
        self.adjustment = read_adjustments(arguments.route_setup)
        self.strap_pitch = float(read_value(arguments.flow_config, r"^export MET4_STRAP_PITCH\s*\??=\s*([\d.]+)",
                                            "MET4_STRAP_PITCH"))
        self.strap_width = float(read_value(arguments.pdn, r"add_pdn_stripe\s.*-layer met4\s.*-width\s+([\d.]+)",
                                            "met4 strap width"))
        self.rail_width = float(read_value(arguments.pdn, r"add_pdn_stripe\s.*-layer met1\s.*-width\s+([\d.]+)",
                                           "met1 rail width"))
        # The via stacks under a strap are as wide as the strap and as tall as the rail (R20's DEF).
        self.stack_height = self.rail_width
        self.floorplan = floorplan

    def straps_in(self, x0, x1):
        # VDD and VSS straps alternate every half pitch from the core's west edge; the grid adds
        # the missing net's strap in a channel or margin that the pitch gives one strap only.
        step = self.strap_pitch / 2
        core_west = self.floorplan.core[0]
        first = math.ceil((x0 - core_west - step) / step)
        positions = []
        index = max(first, 0)
        while core_west + step + index * step < x1:
            centre = core_west + step + index * step
            margin = x0 == 0.0 or x1 == self.floorplan.die_width
            inside = self.floorplan.core[0] <= centre <= self.floorplan.core[2]
            if inside and (margin or x0 + self.floorplan.halo <= centre <= x1 - self.floorplan.halo):
                positions.append(centre)
            index += 1
        return max(len(positions), 2), positions

    def rails_between(self, low, high):
        # Rails lie at the row edges of the rows that the macros' keep-outs leave.
        floorplan = self.floorplan
        first = math.ceil((low + floorplan.halo - floorplan.core[1]) / floorplan.row_height - 1e-9)
        last = math.floor((high - floorplan.halo - floorplan.core[1]) / floorplan.row_height + 1e-9)
        return [floorplan.core[1] + index * floorplan.row_height for index in range(first, last + 1)]

    def cut_tracks(self, cut):
        x0, y0, x1, y1 = cut["line"]
        result = {}
        if cut["kind"] == "central":
            rails = self.rails_between(y0, y1)
            for name in ("met1", "met3"):
                layer = self.layers[name]
                tracks = tracks_between(layer, y0, y1, layer["spacing"] + layer["width"] / 2)
                if name == "met1":
                    lost = sum(blocked(tracks, layer, rail, self.rail_width / 2) for rail in rails)
                    note = f"{len(rails)} rails"
                else:
                    # A strap of one net stacks vias on every other rail, and one strap stands
                    # within half a strap pitch of every cut.
                    lost = min(sum(blocked(tracks, layer, rail, self.stack_height / 2) for rail in rails[parity::2])
                               for parity in (0, 1))
                    note = "via stacks of one strap"
                free = len(tracks) - lost
                result[name] = {"tracks": len(tracks), "lost": lost, "note": note, "free": free,
                                "adjusted": math.floor(free * (1 - self.adjustment[name]))}
        else:
            count, positions = self.straps_in(x0, x1)
            die_edge = x0 == 0.0 or x1 == self.floorplan.die_width
            for name in ("met2", "met4"):
                layer = self.layers[name]
                tracks = tracks_between(layer, x0, x1, layer["spacing"] + layer["width"] / 2)
                centres = positions + [None] * (count - len(positions))
                lost = 0
                for centre in centres:
                    if centre is None:
                        centre = (x0 + x1) / 2
                    lost += blocked(tracks, layer, centre, self.strap_width / 2)
                free = len(tracks) - lost
                result[name] = {"tracks": len(tracks), "lost": lost, "note": f"{count} straps", "free": free,
                                "adjusted": math.floor(free * (1 - self.adjustment[name]))}
        return result


# NETLIST
# One flat module: port declarations, wires and cell instances with named connections.
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "SUM", "COUT", "GCLK", "HI", "LO", "dout0", "dout1"}
CLOCK_PINS = {"CLK", "clk0", "clk1"}
TIE_PINS = {"HI", "LO"}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.DOTALL)
    header = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not header:
        raise BadInput(f"{path}: no module header")
    ports = {}
    instances = []
    position = header.end()
    end = text.find("endmodule", position)
    if end < 0:
        raise BadInput(f"{path}: no endmodule")
    token = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    expression_item = re.compile(rf"\s*({token})\s*(?:\[(\d+)\])?\s*")
    line = text.count("\n", 0, position) + 1
    for statement in re.finditer(r"[^;]*;", text[position:end]):
        raw = statement.group(0)
        body = raw.strip()
        statement_line = line + raw.count("\n") - raw.lstrip().count("\n")
        line += raw.count("\n")
        declaration = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;", body)
        if declaration:
            kind, high, low, name = declaration.groups()
            if kind in ("input", "output"):
                name = unescape(name)
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        instance = re.fullmatch(rf"(\w+)\s+({token})\s*\((.*)\)\s*;", body, re.DOTALL)
        if not instance:
            raise BadInput(f"{path}:{statement_line}: cannot parse: {body[:80]}")
        cell, name, connections = instance.groups()
        pins = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", connections):
            expression = expression.strip()
            if not expression:
                continue
            items = expression[1:-1].split(",") if expression.startswith("{") and expression.endswith("}") else [expression]
            width = len(items)
            for index, item in enumerate(items):
                found = expression_item.fullmatch(item + " ")
                if not found:
                    raise BadInput(f"{path}:{statement_line}: cannot parse connection .{pin}({expression[:60]})")
                net = unescape(found.group(1).strip())
                if found.group(2) is not None:
                    net = f"{net}[{found.group(2)}]"
                bit_pin = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                pins.append((bit_pin, net))
        if not pins:
            raise BadInput(f"{path}:{statement_line}: instance {name} has no connection")
        instances.append((cell, unescape(name.strip()), pins))
    return ports, instances


# UNITS
# The map's entries are tried in order. An entry names a unit, or lets its cells follow the unit
# that most of their neighbours belong to. Each floorplan gives every unit a region, or regions
# along the central channel with their shares, which the unit's cells take in netlist order.
def load_map(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except json.JSONDecodeError as error:
        raise BadInput(f"{path}: malformed JSON: {error}")
    if not isinstance(data, dict):
        raise BadInput(f"{path}: not a JSON object")
    if "extends" in data:
        base = load_map(data["extends"])
        regions = {name: dict(units) for name, units in base["regions"].items()}
        for name, units in data.get("regions", {}).items():
            regions.setdefault(name, {}).update(units)
        fences = dict(base.get("fences", {}))
        fences.update(data.get("fences", {}))
        data = {"entries": data.get("entries", []) + base["entries"], "regions": regions, "fences": fences}
    entries = data.get("entries")
    if not isinstance(entries, list) or not isinstance(data.get("regions"), dict):
        raise BadInput(f"{path}: needs a list of entries and regions by floorplan")
    for number, entry in enumerate(entries):
        if not isinstance(entry, dict) or "regex" not in entry or ("unit" in entry) == ("follow" in entry):
            raise BadInput(f"{path}: entry {number} needs a regex and either a unit or a follow list: {entry}")
        try:
            entry["compiled"] = re.compile(entry["regex"])
        except re.error as error:
            raise BadInput(f"{path}: entry {number}: bad regex {entry['regex']}: {error}")
    return data


def classify(instances, entries):
    nets_of = {name: [net for _, net in pins] for _, name, pins in instances}
    unit_of = {}
    followers = {}
    matched = [0] * len(entries)
    for cell, name, pins in instances:
        for number, entry in enumerate(entries):
            found = entry["compiled"].fullmatch(name)
            if not found:
                continue
            matched[number] += 1
            if "unit" in entry:
                groups = [int(group) if group is not None and group.isdigit() else group for group in found.groups()]
                unit_of[name] = entry["unit"].format(*groups)
            else:
                followers[name] = entry
            break
        else:
            raise BadInput(f"instance {name} ({cell}) matches no entry of the map")
    for number, entry in enumerate(entries):
        if matched[number] == 0:
            raise BadInput(f"map entry {entry['regex']} matches no instance")

    # Followers take the unit of most of their neighbours on nets of up to 16 pins, among the
    # units that their entry allows, in up to four passes.
    pins_of_net = collections.defaultdict(list)
    for cell, name, pins in instances:
        for pin, net in pins:
            pins_of_net[net].append(name)
    open_names = list(followers)
    allowed = {}
    for _ in range(4):
        decided = {}
        for name in open_names:
            entry = followers[name]
            if id(entry) not in allowed:
                allowed[id(entry)] = [glob_regex(pattern) for pattern in entry["follow"]]
            votes = collections.Counter()
            for net in nets_of[name]:
                members = pins_of_net[net]
                if len(members) > 16:
                    continue
                for other in members:
                    unit = unit_of.get(other)
                    if other != name and unit and any(regex.fullmatch(unit) for regex in allowed[id(entry)]):
                        votes[unit] += 1
            if votes:
                decided[name] = max(sorted(votes), key=lambda key: votes[key])
        unit_of.update(decided)
        open_names = [name for name in open_names if name not in decided]
        if not open_names:
            break
    for name in open_names:
        entry = followers[name]
        if "default" not in entry:
            raise BadInput(f"instance {name} has no neighbour in units {entry['follow']} and its entry no default")
        unit_of[name] = entry["default"]
    return unit_of


def place_units(unit_of, regions, floorplan, all_region_names):
    if floorplan.name not in regions:
        raise BadInput(f"the map gives no regions for floorplan {floorplan.name}")
    table = regions[floorplan.name]
    units = sorted(set(unit_of.values()))
    for unit in units:
        if unit not in table:
            raise BadInput(f"unit {unit} has no region in floorplan {floorplan.name}")
    for unit, value in table.items():
        if unit not in units:
            raise BadInput(f"the map places unit {unit}, which no instance belongs to")
        for region in value if isinstance(value, (list, dict)) else [value]:
            if region not in all_region_names:
                raise BadInput(f"unit {unit} is mapped to unknown region {region}")
            if region not in floorplan.regions:
                raise BadInput(f"unit {unit} is mapped to region {region}, which floorplan {floorplan.name} lacks")
    members = collections.defaultdict(list)
    for name, unit in unit_of.items():
        members[unit].append(name)
    place = {}
    for unit, names in members.items():
        value = table[unit]
        if isinstance(value, str):
            value = {value: 1}
        elif isinstance(value, list):
            value = {region: 1 for region in value}
        total = sum(value.values())
        bounds = []
        reach = 0
        for region, weight in value.items():
            reach += weight
            bounds.append((reach / total, region))
        for index, name in enumerate(names):
            position = (index + 0.5) / len(names)
            place[name] = (unit, next(region for bound, region in bounds if position <= bound))
    return place


def check_units(place, floorplan):
    regions_of = collections.defaultdict(set)
    for unit, region in place.values():
        regions_of[unit].add(region)
    for unit, regions in sorted(regions_of.items()):
        if len(regions) == 1:
            continue
        start = min(regions)
        reached = {start}
        frontier = [start]
        while frontier:
            region = frontier.pop()
            for neighbour, cut_name, _ in floorplan.neighbours[region]:
                if neighbour in regions and neighbour not in reached and floorplan.cuts[cut_name]["kind"] != "mouth":
                    reached.add(neighbour)
                    frontier.append(neighbour)
        if reached != regions:
            for first in sorted(regions):
                for neighbour, cut_name, _ in floorplan.neighbours[first]:
                    if neighbour in regions and floorplan.cuts[cut_name]["kind"] == "mouth":
                        raise BadInput(f"unit {unit} lies across {floorplan.cuts[cut_name]['label']}: "
                                       f"regions {first} and {neighbour}")
            raise BadInput(f"unit {unit} lies in regions that are not adjacent: {', '.join(sorted(regions))}")
    return regions_of


# MACRO PINS AND PORTS
def read_sram_pins(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.MULTILINE)
    if not size:
        raise BadInput(f"{path}: no SIZE")
    long_side = max(float(size.group(1)), float(size.group(2)))
    sides = {}
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.MULTILINE | re.DOTALL):
        rect = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", body)
        if not rect:
            continue
        x0, y0, x1, y1 = map(float, rect.groups())
        # Pins on the long edge form the data edge; the others sit at the control corner.
        along_long = (x1 - x0) < (y1 - y0) if float(size.group(1)) == long_side else (y1 - y0) < (x1 - x0)
        sides[pin] = "data" if along_long else "control"
    return sides


def macro_pin_region(description, floorplan, sram_sides, macro, pin):
    column, row = description["macros"][macro]
    side = sram_sides.get(pin)
    if side is None:
        raise BadInput(f"{arguments.sram_lef}: no pin {pin} of {macro}")
    if side == "data":
        return f"{description['data_edge'][column]}_{row}"
    return CENTRAL_NAMES[column]


def place_ports(description, floorplan, ports):
    placed = {}
    for rule in description["ports"]:
        patterns = [glob_regex(pattern) for pattern in rule["pins"]]
        names = sorted((name for name in ports if name not in placed and any(p.fullmatch(name) for p in patterns)),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        if not names:
            raise BadInput(f"no port matches {rule['pins']}")
        for region in rule["regions"]:
            if region not in floorplan.regions:
                raise BadInput(f"ports {rule['pins']} are given unknown region {region}")
        # Pins spread evenly along the regions of their edge, in proportion to each region's length.
        lengths = []
        for region in rule["regions"]:
            x0, y0, x1, y1 = floorplan.regions[region]
            lengths.append(max(x1 - x0, y1 - y0) if len(rule["regions"]) == 1 else
                           (y1 - y0 if len({floorplan.regions[r][0] for r in rule["regions"]}) == 1 else x1 - x0))
        total = sum(lengths)
        for index, name in enumerate(names):
            position = (index + 0.5) / len(names) * total
            for region, length in zip(rule["regions"], lengths):
                if position < length:
                    placed[name] = region
                    break
                position -= length
            else:
                placed[name] = rule["regions"][-1]
    missing = sorted(set(ports) - set(placed))
    if missing:
        raise BadInput(f"ports without a place: {', '.join(missing[:8])}")
    return placed


# ROUTES
# A net's regions are joined by shortest paths over the region graph, nearest region first.
def steiner_cuts(floorplan, terminals):
    cache = floorplan.routes
    key = frozenset(terminals)
    if key in cache:
        return cache[key]
    ordered = sorted(terminals)
    tree = {ordered[0]}
    cuts = set()
    remaining = set(ordered[1:])
    while remaining:
        distance = {region: 0.0 for region in tree}
        previous = {}
        queue = [(0.0, region) for region in sorted(tree)]
        heapq.heapify(queue)
        reached = None
        while queue:
            length, region = heapq.heappop(queue)
            if length > distance.get(region, math.inf):
                continue
            if region in remaining:
                reached = region
                break
            for neighbour, cut_name, step in floorplan.neighbours[region]:
                if length + step < distance.get(neighbour, math.inf):
                    distance[neighbour] = length + step
                    previous[neighbour] = (region, cut_name)
                    heapq.heappush(queue, (length + step, neighbour))
        if reached is None:
            raise BadInput(f"regions {sorted(remaining)} cannot be reached from {sorted(tree)}")
        region = reached
        while region not in tree:
            region_before, cut_name = previous[region]
            cuts.add(cut_name)
            tree.add(region)
            region = region_before
        remaining.discard(reached)
        remaining -= tree
    cache[key] = cuts
    return cuts


def main():
    with open(arguments.floorplans) as handle:
        try:
            description = json.load(handle)
        except json.JSONDecodeError as error:
            raise BadInput(f"{arguments.floorplans}: malformed JSON: {error}")
    floorplan = Floorplan(description, arguments.floorplan)
    all_region_names = set(floorplan.regions)
    for other in description["floorplans"]:
        all_region_names |= set(Floorplan(description, other).regions)
    grid = Grid(floorplan)
    unit_map = load_map(arguments.map)
    ports, instances = parse_netlist(arguments.netlist)
    sram_sides = read_sram_pins(arguments.sram_lef)

    cells = [item for item in instances if item[1] not in description["macros"]]
    macros = [item for item in instances if item[1] in description["macros"]]
    if len(macros) != len(description["macros"]):
        raise BadInput(f"found {len(macros)} of the {len(description['macros'])} macros")
    unit_of = classify(cells, unit_map["entries"])
    place = place_units(unit_of, unit_map["regions"], floorplan, all_region_names)
    if arguments.place_from_def:
        if not arguments.placed_def:
            raise BadInput("--place-from-def needs --placed-def")
        place = placed_regions(floorplan, place)
        regions_of_unit = collections.defaultdict(set)
        for unit, region in place.values():
            regions_of_unit[unit].add(region)
    else:
        regions_of_unit = check_units(place, floorplan)
    port_region = place_ports(description, floorplan, ports)

    # NETS
    # Each pin: (unit, region, drives). Tie nets are left out: the flow gives every tie pin a
    # tie cell of its own beside it. Clock nets are counted apart, since the clock tree builds them.
    nets = collections.defaultdict(list)
    tie_nets = set()
    clock_nets = set()
    for cell, name, pins in cells:
        unit, region = place[name]
        for pin, net in pins:
            nets[net].append((unit, region, pin in OUTPUT_PINS))
            if pin in TIE_PINS:
                tie_nets.add(net)
            if pin in CLOCK_PINS:
                clock_nets.add(net)
    for cell, name, pins in macros:
        short = re.sub(r"^u_buffer_(\d)\.u_(\w+)\.u_macro$", r"macro b\1 \2", name)
        for pin, net in pins:
            nets[net].append((short, macro_pin_region(description, floorplan, sram_sides, name, pin),
                              pin.startswith("dout")))
            if pin.startswith("clk"):
                clock_nets.add(net)
    for port, direction in ports.items():
        group = re.sub(r"\[\d+\]$", "", port)
        group = re.sub(r"_(tdata|tvalid|tuser|tlast|tready|valid|data|dx|dy)$", "", group)
        nets[port].append((f"pins {group}", port_region[port], direction == "input"))

    crossing = collections.defaultdict(list)
    clock_crossing = collections.Counter()
    area_nets = collections.Counter()
    area_clock = collections.Counter()
    signal_count = 0
    for net, members in nets.items():
        if net in tie_nets:
            continue
        terminals = {region for _, region, _ in members}
        if len(members) < 2 or len(terminals) < 2:
            if net not in clock_nets:
                signal_count += 1
            continue
        cuts = steiner_cuts(floorplan, terminals)
        for area, inside in floorplan.areas.items():
            if terminals & inside and terminals - inside:
                (area_clock if net in clock_nets else area_nets)[area] += 1
        if net in clock_nets:
            for cut_name in cuts:
                clock_crossing[cut_name] += 1
            continue
        signal_count += 1
        for cut_name in cuts:
            crossing[cut_name].append(net)

    # BUDGET
    rows = []
    for cut_name, cut in floorplan.cuts.items():
        tracks = grid.cut_tracks(cut)
        total = sum(layer["adjusted"] for layer in tracks.values())
        rows.append({"name": cut_name, "label": cut["label"], "nets": len(crossing[cut_name]),
                     "clock": clock_crossing[cut_name], "tracks": total, "layers": tracks,
                     "free": sum(layer["free"] for layer in tracks.values())})
    for area, inside in floorplan.areas.items():
        parts = floorplan.area_cuts(inside)
        total = sum(row["tracks"] for row in rows if row["name"] in parts)
        rows.append({"name": area, "label": area, "nets": area_nets[area], "clock": area_clock[area],
                     "tracks": total, "layers": None, "parts": parts,
                     "free": sum(row["free"] for row in rows if row["name"] in parts)})
    for row in rows:
        row["budget"] = math.floor(row["tracks"] * arguments.budget)
        row["use"] = 100.0 * row["nets"] / row["tracks"] if row["tracks"] else math.inf
        row["margin"] = row["budget"] - row["nets"]

    # UNIT PAIRS
    # For each net across a busy cut: its driver's unit and the units of its loads on the far side.
    def family(unit):
        return re.sub(r"^lane_\d+$", "lanes", unit)

    busiest = sorted((row for row in rows if row["layers"] is not None), key=lambda row: -row["use"])[:arguments.busiest]
    pairs = {}
    for row in busiest:
        cut = floorplan.cuts[row["name"]]
        side_one = side_regions(floorplan, cut)
        counter = collections.Counter()
        for net in crossing[row["name"]]:
            members = nets[net]
            drivers = [member for member in members if member[2]]
            driver = drivers[0] if drivers else members[0]
            driver_side = driver[1] in side_one
            far = sorted({family(unit) for unit, region, drives in members
                          if (region in side_one) != driver_side})
            far_text = far[0] if len(far) == 1 else (" and ".join(far) if len(far) == 2 else f"{len(far)} units")
            counter[(family(driver[0]), far_text)] += 1
        pairs[row["name"]] = counter

    density = region_density(floorplan, cells, place) if arguments.cell_lef else None
    if arguments.write_fences:
        write_fences(floorplan, unit_map, place)
    routed = calibrate(floorplan, place, rows, crossing, clock_crossing) if arguments.placed_def else None
    report(floorplan, grid, rows, pairs, busiest, signal_count, len(clock_nets), len(tie_nets), place,
           regions_of_unit, density, routed)
    over = [row for row in rows if row["margin"] < 0]
    for row in over:
        print(f"over budget: {row['label']}: {row['nets']} nets for a budget of {row['budget']} "
              f"({row['tracks']} tracks)", file=sys.stderr)
    if over and arguments.enforce:
        return 1
    return 0


def side_regions(floorplan, cut):
    first = cut["sides"][0]
    blocked_cut = [name for name, other in floorplan.cuts.items() if other is cut][0]
    reached = {first}
    frontier = [first]
    while frontier:
        region = frontier.pop()
        for neighbour, cut_name, _ in floorplan.neighbours[region]:
            if cut_name != blocked_cut and neighbour not in reached:
                reached.add(neighbour)
                frontier.append(neighbour)
    return reached


# TABLES
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def grouped(value):
    return f"{value:,}"


# FENCES
# The map's fence list names, for each floorplan, the units whose cells the layout fences into
# their regions. A fenced region holds those cells alone at global placement, so a region that
# takes a fenced unit takes no other cell.
def write_fences(floorplan, unit_map, place):
    patterns = unit_map.get("fences", {}).get(floorplan.name)
    if not patterns:
        raise BadInput(f"the map names no fenced units for floorplan {floorplan.name}")
    regexes = [glob_regex(pattern) for pattern in patterns]
    for pattern, regex in zip(patterns, regexes):
        if not any(regex.fullmatch(unit) for unit, _ in place.values()):
            raise BadInput(f"fence pattern {pattern} matches no unit")
    members = collections.defaultdict(list)
    for name, (unit, region) in place.items():
        if any(regex.fullmatch(unit) for regex in regexes):
            members[region].append(name)
    unfenced = collections.Counter(region for name, (unit, region) in place.items()
                                   if region in members and not any(regex.fullmatch(unit) for regex in regexes))
    if unfenced:
        raise BadInput("fenced regions also hold cells of units left open: " +
                       ", ".join(f"{region} ({count})" for region, count in sorted(unfenced.items())))
    core_x0, core_y0, core_x1, core_y1 = floorplan.core
    lines = [f"# Generated by flow/wire_budget.py for the {floorplan.title}; do not edit.",
             "set fence_boxes {}", "set fence_members {}"]
    for region in sorted(members):
        x0, y0, x1, y1 = floorplan.regions[region]
        box = (max(x0, core_x0), max(y0, core_y0), min(x1, core_x1), min(y1, core_y1))
        lines.append(f"dict set fence_boxes {region} {{{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}}}")
        names = " ".join("{" + name + "}" for name in sorted(members[region]))
        lines.append(f"dict set fence_members {region} {{{names}}}")
    with open(arguments.write_fences, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# DENSITY
# Cell area by region, every flip-flop as its scan twin, over the region's area outside the macros
# and their keep-outs. Rows, taps and repair buffers are left out.
def read_cell_sizes(path):
    sizes = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
    if not sizes:
        raise BadInput(f"{path}: no cell sizes")
    return sizes


def region_density(floorplan, cells, place):
    sizes = read_cell_sizes(arguments.cell_lef)
    area = collections.Counter()
    for cell, name, pins in cells:
        master = re.sub(r"__df", "__sdf", cell) if re.search(r"__df", cell) else cell
        if master not in sizes:
            master = cell
        if master not in sizes:
            raise BadInput(f"{cell} of {name} has no size in {arguments.cell_lef}")
        area[place[name][1]] += sizes[master]
    core_x0, core_y0, core_x1, core_y1 = floorplan.core
    table = []
    for region, (x0, y0, x1, y1) in floorplan.regions.items():
        x0, x1 = max(x0, core_x0), min(x1, core_x1)
        y0, y1 = max(y0, core_y0), min(y1, core_y1)
        if region.endswith("_south") or region.endswith("_north"):
            column = region.rsplit("_", 1)[0]
            if column in ("a", "b", "c"):
                x0 += floorplan.halo
                x1 -= floorplan.halo
            elif column == "west":
                x1 -= floorplan.halo
            else:
                x0 += floorplan.halo
        else:
            y0 += floorplan.halo
            y1 -= floorplan.halo
        room = max(0.0, x1 - x0) * max(0.0, y1 - y0)
        table.append((region, room, area[region]))
    return table


def report(floorplan, grid, rows, pairs, busiest, signal_count, clock_count, tie_count, place, regions_of_unit,
           density=None, routed=None):
    title = arguments.title or floorplan.title
    command = arguments.command or " ".join(["python3"] + sys.argv)
    lines = [f".. Generated by flow/wire_budget.py ({command}); do not edit.", ""]
    lines.append(f".. table:: Wire budget of the {title}: die {floorplan.die_width:,.2f} x "
                 f"{floorplan.die_height:,.2f} um, central channel "
                 f"{floorplan.central_north - floorplan.central_south:.2f} um, budget {arguments.budget:.0%} of the tracks")
    lines.append("")
    table = []
    for row in rows:
        status = f"over by {-row['margin']:,}" if row["margin"] < 0 else f"under by {row['margin']:,}"
        cells = [row["label"], grouped(row["nets"]), grouped(row["clock"]), grouped(row["tracks"]),
                 grouped(row["budget"]), f"{row['use']:.0f}%", status, grouped(row["free"])]
        if routed is not None:
            cells.insert(2, grouped(routed[row["name"]]) if row["layers"] is not None else "")
        table.append(cells)
    header = ["Cut", "Nets", "Clock nets", "Tracks", "Budget", "Use", "Against budget", "Before adjustment"]
    if routed is not None:
        header.insert(2, "Routed")
    lines += ["   " + line for line in rst_table(header, table)]
    lines.append("")
    lines.append(f"Nets are the {signal_count:,} signal nets of the synthesized netlist, each routed as a tree over "
                 f"the regions of its pins. The {clock_count} clock nets, which the clock tree builds, are counted "
                 f"apart and not in the use, and the {tie_count} tie nets are left out, since every tie pin gets a "
                 f"tie cell of its own. Use is nets over tracks. The last column gives the tracks before the router's "
                 f"layer adjustment, which detailed routing can fill.")
    if routed is not None:
        lines[-1] += (" Routed gives the signal nets whose wires on met1 to met4 cross the cut in the routed DEF, "
                      "the flow's repair buffers' nets among them. It is left empty on a row that joins several "
                      "mouths.")
    lines.append("")
    lines.append("Tracks are counted after the supply rails, the met4 straps and their via stacks, times the "
                 "router's layer adjustment:")
    lines.append("")
    track_rows = []
    seen = set()
    for row in rows:
        if row["layers"] is None:
            continue
        key = tuple(sorted((name, layer["tracks"], layer["lost"], layer["adjusted"]) for name, layer in row["layers"].items()))
        if key in seen:
            continue
        seen.add(key)
        for name, layer in sorted(row["layers"].items()):
            track_rows.append([row["label"] if name in ("met1", "met2") else "", name,
                               grouped(layer["tracks"]), f"{layer['lost']} ({layer['note']})",
                               f"{grid.adjustment[name]:.2f}", grouped(layer["adjusted"])])
    lines += ["   " + line for line in rst_table(
        ["Cut (first of its size)", "Layer", "Tracks", "Blocked", "Adjustment", "Left"], track_rows)]
    lines.append("")
    for area in floorplan.areas:
        parts = [floorplan.cuts[name]["label"] for name in floorplan.area_cuts(floorplan.areas[area])]
        lines.append(f"The {area} counts each net with pins on both sides once, over the tracks of "
                     f"{', '.join(parts)}.")
        lines.append("")
    for row in busiest:
        lines.append(f".. table:: What crosses {row['label']} ({row['nets']} nets), by driver's unit and the "
                     f"units of its loads across the cut")
        lines.append("")
        counter = pairs[row["name"]]
        table = [[driver, far, str(count)] for (driver, far), count in counter.most_common(12)]
        rest = sum(counter.values()) - sum(count for _, count in counter.most_common(12))
        if rest:
            table.append(["other pairs", "", str(rest)])
        lines += ["   " + line for line in rst_table(["Driver's unit", "Loads across the cut", "Nets"], table)]
        lines.append("")
    source = "as placed in the DEF" if arguments.place_from_def else "from the map of units"
    lines.append(f".. table:: Units by region in the {title}, {source}")
    lines.append("")
    by_region = collections.defaultdict(set)
    for unit, regions in regions_of_unit.items():
        for region in regions:
            by_region[region].add(re.sub(r"^lane_(\d+)$", r"lane \1", unit))
    cells = collections.Counter(region for unit, region in place.values())
    table = []
    for region in floorplan.regions:
        units = sorted(by_region.get(region, []), key=lambda name: [int(part) if part.isdigit() else part
                                                                   for part in re.split(r"(\d+)", name)])
        table.append([region, grouped(cells[region]), compress_lanes(units) or "none"])
    lines += ["   " + line for line in rst_table(["Region", "Cells", "Units"], table)]
    lines.append("")
    if density:
        lines.append(f".. table:: Cell area by region in the {title}, every flip-flop as its scan twin")
        lines.append("")
        table = []
        for region, room, area in density:
            share = 100.0 * area / room if room else 0.0
            flag = "over" if share > 100.0 * arguments.density else ""
            table.append([region, grouped(round(room)), grouped(round(area)), f"{share:.1f}%", flag])
        total_room = sum(room for _, room, _ in density)
        total_area = sum(area for _, _, area in density)
        table.append(["total", grouped(round(total_room)), grouped(round(total_area)),
                      f"{100.0 * total_area / total_room:.1f}%", ""])
        lines += ["   " + line for line in rst_table(["Region", "Area, um2", "Cells, um2", "Density", "Limit"], table)]
        lines.append("")
    text = "\n".join(lines)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        print(text)


def compress_lanes(units):
    lanes = [int(unit.split()[1]) for unit in units if re.fullmatch(r"lane \d+", unit)]
    others = [unit for unit in units if not re.fullmatch(r"lane \d+", unit)]
    if not lanes:
        return ", ".join(others)
    runs = []
    for lane in sorted(lanes):
        if runs and lane == runs[-1][1] + 1:
            runs[-1][1] = lane
        else:
            runs.append([lane, lane])
    text = ", ".join(f"lane {a}" if a == b else f"lanes {a} to {b}" for a, b in runs)
    return ", ".join(others + [text])


# CALIBRATION
# Cells of each unit by region in a placed DEF, and the routed nets whose wires cross each cut.
# Each cell's region where the placed DEF puts it. The flow removes some of synthesis's buffers,
# whose cells then keep the region of their unit in the map, and are counted. A cell that lies
# under a macro is a bad input: the DEF belongs to another floorplan.
def placed_regions(floorplan, place):
    with open(arguments.placed_def) as handle:
        text = handle.read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.MULTILINE | re.DOTALL).group(0)
    located = {}
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 components, re.MULTILINE):
        located[name.replace("\\", "")] = (int(x) / dbu, int(y) / dbu)
    result = {}
    missing = 0
    for name, (unit, mapped) in place.items():
        if name not in located:
            missing += 1
            result[name] = (unit, mapped)
            continue
        x, y = located[name]
        region = floorplan.region_at(x, y)
        if region is None:
            # Global placement may leave a cell over a macro, and the macros stand a little off the
            # floorplan's ideal columns: take the nearest region within 100 um.
            distance, region = min((math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1)), name_)
                                   for name_, (x0, y0, x1, y1) in floorplan.regions.items())
            if distance > 100:
                raise BadInput(f"cell {name} of {arguments.placed_def} lies {distance:.1f} um outside every region")
        result[name] = (unit, region)
    if missing > len(place) // 10:
        raise BadInput(f"{arguments.placed_def} lacks {missing} of the netlist's {len(place)} cells")
    print(f"{missing} cells of the netlist are not in {arguments.placed_def} and keep their mapped region",
          file=sys.stderr)
    return result


def calibrate(floorplan, place, rows, crossing, clock_crossing):
    with open(arguments.placed_def) as handle:
        text = handle.read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.MULTILINE | re.DOTALL).group(0)
    counts = collections.defaultdict(collections.Counter)
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 components, re.MULTILINE):
        name = name.replace("\\", "")
        if name not in place:
            continue
        region = floorplan.region_at(int(x) / dbu, int(y) / dbu)
        counts[place[name][0]][region or "macro"] += 1
    print("Cells of each unit by region in the placed DEF (unit: mapped region; placed regions):")
    mapped = collections.defaultdict(set)
    for unit, region in place.values():
        mapped[unit].add(region)
    for unit in sorted(counts, key=lambda name: [int(part) if part.isdigit() else part
                                                 for part in re.split(r"(\d+)", name)]):
        total = sum(counts[unit].values())
        spread = ", ".join(f"{region} {count / total:.0%}" for region, count in counts[unit].most_common(6))
        print(f"  {unit:28} {total:6}  map {'/'.join(sorted(mapped[unit])):28} placed {spread}")

    nets_text = re.search(r"^NETS.*?^END NETS", text, re.MULTILINE | re.DOTALL).group(0)
    routed = collections.Counter()
    routed_clock = collections.Counter()
    for block in re.split(r"\n\s*-\s+", nets_text)[1:]:
        is_clock = "+ USE CLOCK" in block
        points = []
        for piece in re.split(r"\b(?:ROUTED|NEW)\s+", block)[1:]:
            if not re.match(r"met[1-4]\b", piece):
                continue
            last = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece.split(";")[0]):
                x = last[0] if x == "*" else int(x) / dbu
                y = last[1] if y == "*" else int(y) / dbu
                if last is not None:
                    points.append((last, (x, y)))
                last = (x, y)
        crossed = set()
        for cut_name, cut in floorplan.cuts.items():
            x0, y0, x1, y1 = cut["line"]
            for (ax, ay), (bx, by) in points:
                if x0 == x1:
                    if min(ax, bx) < x0 < max(ax, bx) and y0 <= ay <= y1:
                        crossed.add(cut_name)
                        break
                elif min(ay, by) < y0 < max(ay, by) and x0 <= ax <= x1:
                    crossed.add(cut_name)
                    break
        for cut_name in crossed:
            (routed_clock if is_clock else routed)[cut_name] += 1
    print("Nets across each cut: the model's and the routed DEF's (signal, clock):")
    for row in rows:
        if row["layers"] is None:
            continue
        print(f"  {row['label']:36} model {row['nets']:5} {row['clock']:4}   routed {routed[row['name']]:5} "
              f"{routed_clock[row['name']]:4}   tracks {row['tracks']}")
    return routed


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BadInput as error:
        sys.exit(f"wire budget: {error}")
