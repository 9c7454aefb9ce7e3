#!/usr/bin/env python3
# Pin order of the routed block

import argparse
import re
import sys

from check_floorplan import CheckError, Checker, damage as damage_floorplan

ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class PinError(Exception):
    pass


def read_text(path):
    with open(path) as handle:
        return handle.read()


def read_def_pins(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise PinError(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    pins = {}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        if "SPECIAL" in tokens or "POWER" in tokens or "GROUND" in tokens:
            continue
        text_statement = " ".join(tokens)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text_statement)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text_statement)
        direction = re.search(r"\+ DIRECTION (\S+)", text_statement)
        if not layer or not place or not direction:
            raise PinError(f"{path}: cannot read pin {name} (no layer, placement or direction)")
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        orient = place.group(3)
        if orient not in ORIENTS:
            raise PinError(f"{path}: pin {name} has the unknown orientation {orient}")
        dx, dy = ORIENTS[orient]((x0 + x1) / 2.0, (y0 + y1) / 2.0)
        pins[name] = {
            "direction": direction.group(1).lower(),
            "layer": layer.group(1),
            "x": (int(place.group(1)) + dx) / scale,
            "y": (int(place.group(2)) + dy) / scale,
        }
    box = tuple(int(value) / scale for value in die.groups())
    print(f"pins: {path}, {len(pins)} signal pins, die {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um", flush=True)
    return pins, box


def read_lef_pins(path, macro):
    text = read_text(path)
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        raise PinError(f"{path} has no macro {macro}")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        shape = re.search(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin)
        if not shape:
            raise PinError(f"{path}: pin {name} has no shape")
        x0, y0, x1, y1 = (float(value) for value in shape.groups()[1:])
        pins[name] = {"layer": shape.group(1), "x": (x0 + x1) / 2.0, "y": (y0 + y1) / 2.0}
    print(f"pins: {path}, {len(pins)} signal pins of {macro}", flush=True)
    return pins


def rst_table(text, heading, path):
    """Rows of the first simple table after a heading, as lists of cells."""
    start = text.find("\n" + heading + "\n")
    if start < 0:
        raise PinError(f"{path} has no section '{heading}'")
    lines = text[start:].splitlines()
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+\s*", line)]
    if len(borders) < 3:
        raise PinError(f"{path}: no table under '{heading}'")
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[borders[0]])]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        cells = []
        for number, (left, right) in enumerate(spans):
            end = spans[number + 1][0] if number + 1 < len(spans) else len(line)
            cells.append(line[left:end].strip())
        rows.append(cells)
    return rows


def spec_ports(interface_path, integration_path):
    interface = read_text(interface_path)
    integration = " ".join(read_text(integration_path).split())
    if "LSB westmost" not in " ".join(interface.split()):
        raise PinError(f"{interface_path} states no bit order on the north edge")

    # ports of each edge in the order of the interface tables, bits LSB first
    edges = []
    for heading in ("North edge, west to east", "West edge"):
        bits = []
        for cells in rst_table(interface, heading, interface_path):
            match = re.fullmatch(r"``(\w+)``", cells[0])
            if not match or not cells[2].isdigit():
                raise PinError(f"{interface_path}: cannot read the row {cells} under '{heading}'")
            name, width = match.group(1), int(cells[2])
            bits += [f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name]
        edges.append(bits)
    north, west = edges

    # count and layers from the integration notes
    stream = re.search(r"All (\d+) stream pins are on the north edge, on (M\d+)", integration)
    side = re.search(r"are on the west edge, on (M\d+) and (M\d+)", integration)
    if not stream or not side:
        raise PinError(f"{integration_path} states no north pin count and layer, or no west layers")
    print(f"pins: the specification has {len(north)} north pins on {stream.group(2)} and {len(west)} west pins on "
          f"{side.group(1)} and {side.group(2)}", flush=True)
    return north, west, int(stream.group(1)), stream.group(2), {side.group(1), side.group(2)}


def read_flow_order(path):
    order = []
    for line in read_text(path).splitlines():
        if line.strip() and not line.startswith("#"):
            order.append(line.split()[0])
    return order


def side_of(pin, box):
    distances = {"west": pin["x"] - box[0], "east": box[2] - pin["x"], "south": pin["y"] - box[1],
                 "north": box[3] - pin["y"]}
    return min(distances, key=distances.get)


def first_difference(found, wanted):
    for index, (one, other) in enumerate(zip(found, wanted)):
        if one != other:
            return f"position {index} holds {one}, the specification puts {other} there"
    return f"{len(found)} pins found, {len(wanted)} specified"


def check(args):
    pins, box = read_def_pins(args.def_file)
    north_spec, west_spec, north_count, north_layer, west_layers = spec_ports(args.interface, args.integration)
    checker = Checker()

    # sides and indices
    sides = {"north": [], "west": [], "south": [], "east": []}
    for name, pin in pins.items():
        pin["side"] = side_of(pin, box)
        sides[pin["side"]].append(name)
    sides["north"].sort(key=lambda name: pins[name]["x"])
    sides["south"].sort(key=lambda name: pins[name]["x"])
    sides["west"].sort(key=lambda name: pins[name]["y"])
    sides["east"].sort(key=lambda name: pins[name]["y"])
    for side, names in sides.items():
        for index, name in enumerate(names):
            pins[name]["index"] = index

    # table
    with open(args.table, "w") as table:
        table.write("# Ports of the routed block: north edge west to east, west edge south to north, centres in um\n")
        table.write(f"{'port':<18} {'direction':<9} {'side':<5} {'index':>5} {'layer':<5} {'x':>9} {'y':>9}\n")
        for side in ("north", "west", "south", "east"):
            for name in sides[side]:
                pin = pins[name]
                table.write(f"{name:<18} {pin['direction']:<9} {side:<5} {pin['index']:>5} {pin['layer']:<5} "
                            f"{pin['x']:>9.3f} {pin['y']:>9.3f}\n")
    print(f"pins: wrote {args.table}", flush=True)

    # ports against the specification
    specified = set(north_spec) | set(west_spec)
    missing = sorted(specified - set(pins))
    extra = sorted(set(pins) - specified)
    checker.report(not missing, f"{len(missing)} specified ports missing from the layout {missing[:5]}")
    checker.report(not extra, f"{len(extra)} ports of the layout missing from the specification {extra[:5]}")
    checker.report(len(north_spec) == north_count,
                   f"the interface lists {len(north_spec)} north pins, the integration notes {north_count}")

    # north edge
    checker.report(sides["north"] == north_spec,
                   f"{len(sides['north'])} north pins in the order of the specification, west to east"
                   + ("" if sides["north"] == north_spec else f": {first_difference(sides['north'], north_spec)}"))
    off_layer = [name for name in sides["north"] if pins[name]["layer"] != north_layer]
    checker.report(not off_layer, f"{len(off_layer)} north pins off {north_layer} {off_layer[:5]}")
    flow_order = read_flow_order(args.flow_order)
    checker.report(flow_order == north_spec, f"{args.flow_order} follows the specification"
                   + ("" if flow_order == north_spec else f": {first_difference(flow_order, north_spec)}"))

    # west edge, whose order the specification leaves open
    wrong_side = sorted(name for name in west_spec if name in pins and pins[name]["side"] != "west")
    checker.report(not wrong_side, f"{len(wrong_side)} west ports on another edge {wrong_side[:5]}")
    off_layer = [name for name in sides["west"] if pins[name]["layer"] not in west_layers]
    checker.report(not off_layer,
                   f"{len(off_layer)} west pins off {' and '.join(sorted(west_layers))} {off_layer[:5]}")
    checker.report(not sides["south"] and not sides["east"],
                   f"{len(sides['south'])} pins on the south edge and {len(sides['east'])} on the east edge")

    # abstract against the layout
    if args.lef:
        abstract = read_lef_pins(args.lef, args.macro)
        moved = sorted(name for name in pins if name not in abstract or abstract[name]["layer"] != pins[name]["layer"]
                       or abs(abstract[name]["x"] - pins[name]["x"]) > 0.001
                       or abs(abstract[name]["y"] - pins[name]["y"]) > 0.001)
        moved += sorted(set(abstract) - set(pins))
        checker.report(not moved, f"{len(moved)} pins of {args.lef} differ from the layout in layer or centre "
                       f"{moved[:5]}")

    print(f"pins: {checker.failures} failed", flush=True)
    return 1 if checker.failures else 0


def damage(source, target):
    damage_floorplan(source, target)
    text = read_text(target)
    text, moved = re.subn(r"(- irq .*?\+ LAYER )M[46] ", r"\1M5 ", text, count=1, flags=re.S)
    if not moved:
        raise PinError(f"{source} has no irq pin to move")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"damage: {target} has irq on M5 as well")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a routed DEF and hold it to the specification.")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--table", help="pin table to write")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--integration", default="doc/integration.rst")
    parser.add_argument("--flow-order", default="flow/north_pins.txt")
    parser.add_argument("--lef", help="abstract of the block, held to the DEF's pins")
    parser.add_argument("--macro", default="rmsc")
    parser.add_argument("--damage", nargs=2, metavar=("SOURCE", "TARGET"))
    args = parser.parse_args()
    try:
        if args.damage:
            return damage(*args.damage)
        if not args.def_file or not args.table:
            raise PinError("give --def and --table")
        return check(args)
    except (PinError, CheckError, OSError, ValueError) as error:
        print(f"FAIL: cannot check: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
