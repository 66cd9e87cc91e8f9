import argparse
import re
import sys

PINS_START = re.compile(r"PINS (\d+) ;")
PIN_HEADER = re.compile(r"- (?P<name>\S+) \+ NET (?P<net>\S+)(?P<special> \+ SPECIAL)?"
                        r"( \+ DIRECTION (?P<direction>\w+))?( \+ USE (?P<use>\w+))?(?P<end> ;)?")
PORT = re.compile(r"\+ PORT")
LAYER = re.compile(r"\+ LAYER (?P<layer>\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACEMENT = re.compile(r"\+ (?P<status>PLACED|FIXED|COVER) \( (?P<x>-?\d+) (?P<y>-?\d+) \) "
                       r"(?P<orient>F?[NSEW])(?P<end> ;)?")

# Placed and fixed pins both hold their place, so they form one class.
STATUS_CLASS = {"PLACED": "placed", "FIXED": "placed", "COVER": "placed"}


class DefError(Exception):
    pass


def read_pins(path):
    pins = {}
    declared = None
    pin = None
    units = None
    try:
        source = open(path)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if declared is None:
                match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                if match:
                    units = int(match[1])
                match = PINS_START.fullmatch(text)
                if match:
                    declared = int(match[1])
                continue
            if text == "END PINS":
                if pin is not None and not pin["closed"]:
                    raise DefError(f"{path}:{number}: pin {pin['name']} is not closed")
                if len(pins) != declared:
                    raise DefError(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
                if units is None:
                    raise DefError(f"{path}: no UNITS statement before the PINS section")
                return pins, units
            where = f"{path}:{number}"
            match = PIN_HEADER.fullmatch(text)
            if match:
                if pin is not None and not pin["closed"]:
                    raise DefError(f"{where}: pin {pin['name']} is not closed")
                if match["name"] in pins:
                    raise DefError(f"{where}: pin {match['name']} appears twice")
                pin = {"name": match["name"], "net": match["net"], "special": bool(match["special"]),
                       "direction": match["direction"], "use": match["use"], "ports": [],
                       "closed": bool(match["end"])}
                pins[pin["name"]] = pin
                continue
            if pin is None or pin["closed"]:
                raise DefError(f"{where}: line outside a pin: {text}")
            if PORT.fullmatch(text):
                pin["ports"].append({"shapes": [], "place": None})
                continue
            match = LAYER.fullmatch(text)
            if match and pin["ports"] and pin["ports"][-1]["place"] is None:
                pin["ports"][-1]["shapes"].append((match["layer"], *map(int, match.groups()[1:])))
                continue
            match = PLACEMENT.fullmatch(text)
            if match and pin["ports"] and pin["ports"][-1]["place"] is None:
                pin["ports"][-1]["place"] = (STATUS_CLASS[match["status"]], int(match["x"]), int(match["y"]),
                                             match["orient"])
                pin["closed"] = bool(match["end"])
                continue
            raise DefError(f"{where}: line of the PINS section not understood: {text}")
    if declared is None:
        raise DefError(f"{path}: no PINS section")
    raise DefError(f"{path}: the PINS section has no END PINS")


def microns(value, units):
    return f"{value / units:.3f}"


def describe(port, units):
    status, x, y, orient = port["place"] or ("unplaced", 0, 0, "-")
    shapes = ", ".join(f"{layer} ({' '.join(microns(value, units) for value in box)})"
                       for layer, *box in port["shapes"])
    return f"{status} at ({microns(x, units)}, {microns(y, units)}) {orient}, {shapes}"


def differences(layout_pin, plan_pin, units):
    found = []
    for field in ("net", "special", "direction", "use"):
        if layout_pin[field] != plan_pin[field]:
            found.append(f"{field} {layout_pin[field]} where the plan has {plan_pin[field]}")
    if len(layout_pin["ports"]) != len(plan_pin["ports"]):
        found.append(f"{len(layout_pin['ports'])} ports where the plan has {len(plan_pin['ports'])}")
        return found
    for index, (layout_port, plan_port) in enumerate(zip(layout_pin["ports"], plan_pin["ports"])):
        if layout_port["place"] is None or plan_port["place"] is None:
            if layout_port["place"] != plan_port["place"]:
                found.append(f"port {index} is {describe(layout_port, units)}, "
                             f"the plan {describe(plan_port, units)}")
            continue
        layout_status, layout_x, layout_y, layout_orient = layout_port["place"]
        plan_status, plan_x, plan_y, plan_orient = plan_port["place"]
        if layout_status != plan_status:
            found.append(f"status {layout_status} where the plan has {plan_status}")
        if (layout_x, layout_y) != (plan_x, plan_y):
            found.append(f"location ({microns(layout_x, units)}, {microns(layout_y, units)}) um where the plan has "
                         f"({microns(plan_x, units)}, {microns(plan_y, units)}) um")
        if layout_orient != plan_orient:
            found.append(f"orientation {layout_orient} where the plan has {plan_orient}")
        layout_layers = sorted({shape[0] for shape in layout_port["shapes"]})
        plan_layers = sorted({shape[0] for shape in plan_port["shapes"]})
        if layout_layers != plan_layers:
            found.append(f"layer {' '.join(layout_layers)} where the plan has {' '.join(plan_layers)}")
        elif sorted(layout_port["shapes"]) != sorted(plan_port["shapes"]):
            found.append(f"shapes {describe(layout_port, units)} where the plan has {describe(plan_port, units)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("plan", help="pin plan DEF")
    arguments = parser.parse_args()

    try:
        layout, layout_units = read_pins(arguments.layout)
        plan, plan_units = read_pins(arguments.plan)
    except DefError as error:
        print(f"PIN_PLAN FAIL {error}")
        return 1
    if not plan:
        print(f"PIN_PLAN FAIL {arguments.plan} holds no pin")
        return 1
    if layout_units != plan_units:
        print(f"PIN_PLAN FAIL {arguments.layout} has {layout_units} units a micron, the plan {plan_units}")
        return 1

    failed = set()
    for name in sorted(set(layout) | set(plan)):
        if name not in plan:
            print(f"PIN_PLAN FAIL {name}: port missing from the plan")
            failed.add(name)
            continue
        if name not in layout:
            print(f"PIN_PLAN FAIL {name}: plan pin missing from the layout")
            failed.add(name)
            continue
        for difference in differences(layout[name], plan[name], plan_units):
            print(f"PIN_PLAN FAIL {name}: {difference}")
            failed.add(name)

    total = len(set(layout) | set(plan))
    if failed:
        print(f"PIN_PLAN FAIL {len(failed)} of {total} pins differ")
        return 1
    print(f"PIN_PLAN PASS {total} pins equal the plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
