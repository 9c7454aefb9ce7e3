#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import glob
import os
import re
import sys

DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# Supply wiring that flow/pdn.tcl draws, as layer (or the setting that lists layers), use, DEF
# shape and the setting that gives the width. Any other supply wire fails the check.
SUPPLY_WIRES = [
    ("M1", "rails", "FOLLOWPIN", "rail_width"),
    ("M2", "rails", "FOLLOWPIN", "rail_width"),
    ("M5", "macro straps", "STRIPE", "macro_strap_width"),
    ("M7", "stack straps", "STRIPE", "stack_strap_width"),
    ("supply_layers", "mesh straps", "STRIPE", "strap_width"),
]
# The single-cut stacks from the rails to M7 and the SRAM stacks from M5 to M8 leave pads on
# the layers between their ends. The via rules size the pads, so no setting holds their width.
SUPPLY_STACKS = [("M2", "M7"), ("M5", "M8")]
SHAPE_USES = {"FOLLOWPIN": "rails", "STRIPE": "straps", "DRCFILL": "pads"}


class CheckError(Exception):
    pass


def read_settings(path):
    try:
        import tkinter
    except ImportError as error:
        raise CheckError(f"cannot read {path}: Python has no Tcl ({error})")
    tcl = tkinter.Tcl()
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set")
    try:
        tcl.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        raise CheckError(f"cannot read {path}: {error}")
    settings = {}
    for name in tcl.splitlist(tcl.eval("info vars")):
        if tcl.eval(f"array exists {{{name}}}") == "0" and name not in ("env", "argv", "argv0", "argc"):
            settings[name] = tcl.eval(f"set {{{name}}}")
    settings["_split"] = tcl.splitlist
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macros[name]["pins"][pin]["use"] = words[1]
    if not macros:
        raise CheckError("no LEF macros read")
    return macros


def read_tech_vias(path):
    vias = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["VIA"]:
                name, layers = words[1], []
            elif name and words[:1] == ["LAYER"]:
                layers.append(words[1])
            elif name and words[:2] == ["END", name]:
                if via_layers(layers):
                    vias[name] = via_layers(layers)
                name = None
    return vias


def via_layers(layers):
    metals = sorted({layer for layer in layers if layer.startswith("M")}, key=layer_number)
    cuts = {layer for layer in layers if layer.startswith("V")}
    return (metals[0], cuts.pop(), metals[1]) if len(metals) == 2 and len(cuts) == 1 else None


def layer_number(layer):
    return int(layer[1:]) if re.fullmatch(r"[MV]\d+", layer) else 99


def supply_rules(settings, split):
    rules = {}
    for layer, use, shape, width in SUPPLY_WIRES:
        for name in (split(settings[layer]) if layer in settings else [layer]):
            rules[(name, shape)] = (use, float(settings[width]))
    for low, high in SUPPLY_STACKS:
        for number in range(layer_number(low) + 1, layer_number(high)):
            rules.setdefault((f"M{number}", "DRCFILL"), ("stack pads", None))
    return rules


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {section} section")
    for statement in match.group(1).split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    design["components"] = {}
    for words in def_statements(text, "COMPONENTS"):
        name, master = words[0], words[1]
        item = {"master": master, "status": None, "x": None, "y": None, "orient": None, "halo": None}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                item["status"] = word
                item["x"] = int(words[i + 2]) / scale
                item["y"] = int(words[i + 3]) / scale
                item["orient"] = DEF_ORIENT[words[i + 5]]
            elif word == "HALO":
                item["halo"] = [int(value) / scale for value in words[i + 1:i + 5]]
        design["components"][name.replace("\\", "")] = item

    design["pins"] = {}
    for words in def_statements(text, "PINS"):
        item = {"layer": None, "x": None, "y": None, "direction": None, "net": None, "use": "SIGNAL"}
        for i, word in enumerate(words):
            if word == "LAYER":
                item["layer"] = words[i + 1]
            elif word in ("PLACED", "FIXED", "COVER") and words[i + 1] == "(":
                item["x"] = int(words[i + 2]) / scale
                item["y"] = int(words[i + 3]) / scale
            elif word == "DIRECTION":
                item["direction"] = words[i + 1]
            elif word == "NET":
                item["net"] = words[i + 1]
            elif word == "USE":
                item["use"] = words[i + 1]
        design["pins"][words[0].replace("\\", "")] = item

    # Read connections only up to the first option, because the wires of a routed net
    # also come in parentheses.
    design["nets"] = {}
    for words in def_statements(text, "NETS"):
        name = words[0].replace("\\", "")
        connections = " ".join(words[1:]).split(" + ")[0]
        pins = []
        for match in re.finditer(r"\( (\S+) (\S+) \)", connections):
            pins.append((match.group(1).replace("\\", ""), match.group(2).replace("\\", "")))
        design["nets"][name] = pins

    # special wiring, as wires and vias
    design["vias"] = {}
    if re.search(r"^VIAS \d+ ;", text, re.M):
        for words in def_statements(text, "VIAS"):
            layers = [words[i + 1] for i, word in enumerate(words) if word == "RECT"]
            if "LAYERS" in words:
                layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            if via_layers(layers):
                design["vias"][words[0]] = via_layers(layers)
    design["wires"] = {}
    design["via_uses"] = {}
    for words in def_statements(text, "SPECIALNETS"):
        net = words[0]
        joined = " ".join(words[1:])
        for segment in re.split(r"(?:\+ )?\b(?:ROUTED|FIXED|COVER|NEW) ", joined)[1:]:
            tokens = segment.replace(";", " ").split()
            layer, width = tokens[0], int(tokens[1]) / scale
            shape = tokens[tokens.index("SHAPE") + 1] if "SHAPE" in tokens else "none"
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
            after = segment.rsplit(")", 1)[-1].replace(";", " ").split() if points else []
            via = after[0] if after and after[0] != "+" else None
            if len(points) >= 2:
                x0, y0 = (int(value) / scale for value in points[0])
                x1 = x0 if points[-1][0] == "*" else int(points[-1][0]) / scale
                y1 = y0 if points[-1][1] == "*" else int(points[-1][1]) / scale
                design["wires"].setdefault(net, []).append((layer, shape, width, x0, y0, x1, y1))
            if via:
                design["via_uses"].setdefault(net, []).append((layer, via))
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, passed, text):
        print(("PASS: " if passed else "FAIL: ") + text, flush=True)
        if not passed:
            self.failures += 1


def pin_direction(lef, master, pin):
    if master not in lef or pin not in lef[master]["pins"]:
        raise CheckError(f"no LEF pin {master}/{pin}")
    return lef[master]["pins"][pin]["direction"]


def build_connectivity(design, lef):
    inst_nets = {}
    driver = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port = design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            inst_nets.setdefault(inst, {})[pin] = net
            master = design["components"][inst]["master"]
            if pin_direction(lef, master, pin) == "OUTPUT":
                driver[net] = (inst, pin)
    return inst_nets, driver


def clock_port(design, inst_nets, driver, net):
    for _ in range(32):
        source = driver.get(net)
        if source is None:
            return None
        inst, pin = source
        if inst == "PIN":
            return pin
        master = design["components"][inst]["master"]
        if master.startswith("ICG"):
            net = inst_nets[inst].get("CLK")
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = inst_nets[inst].get("A")
        else:
            return None
    return None


def check(args):
    settings = read_settings(args.settings)
    split = settings["_split"]
    platform = settings["platform"]
    lef_paths = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in split(settings["cell_vts"])]
    lef_paths += [os.path.join(platform, "lef", f"{macro}.lef") for macro in split(settings["macro_masters"])]
    for path in lef_paths:
        if not os.path.exists(path):
            raise CheckError(f"missing LEF {path}")
    lef = read_lef(lef_paths)
    design = read_def(args.def_file)
    checker = Checker()
    print(f"check: {args.def_file}, {len(design['components'])} components, {len(design['pins'])} pins, "
          f"{len(design['nets'])} nets", flush=True)

    # die and core
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_w, die_h = die_x1 - die_x0, die_y1 - die_y0
    margin = float(settings["core_margin"])
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    aspect = float(settings["aspect"])
    checker.report(abs(die_w / die_h - aspect) <= 0.01 * aspect,
                   f"die {die_w:.3f} x {die_h:.3f} um is {die_w / die_h:.4f}:1, target {aspect}:1 within 1%")
    checker.report(die_w > die_h, "the long edge is north")
    row_x0 = min(row[0] for row in design["rows"])
    row_y0 = min(row[1] for row in design["rows"])
    row_x1 = max(row[2] for row in design["rows"])
    checker.report(abs(row_x0 - core[0]) < 0.01 and abs(row_y0 - core[1]) < 0.3 and abs(row_x1 - core[2]) < 0.06,
                   f"rows span the core inset {margin} um from the die")

    # utilization of cells, taps and macros over the core
    area = 0.0
    for name, item in design["components"].items():
        if re.match(r"(FILLER|DECAP)", item["master"]):
            continue
        master = lef.get(item["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF size for {item['master']} ({name})")
        if item["status"] is None:
            checker.report(False, f"{name} is not placed")
            continue
        area += master["size"][0] * master["size"][1]
    utilization = area / (core_w * core_h)
    target = float(settings["utilization"])
    checker.report(abs(utilization - target) <= 0.01,
                   f"utilization {100 * utilization:.2f}% of the core, target {100 * target:.0f}% within one point")

    # macros, their regions and orientations
    macro_masters = set(split(settings["macro_masters"]))
    macros = {name: item for name, item in design["components"].items() if item["master"] in macro_masters}
    expected = 2 + 4 * args.num_refs
    checker.report(len(macros) == expected, f"{len(macros)} macros, {expected} expected for NUM_REFS = {args.num_refs}")
    boxes = {}
    for name, item in macros.items():
        width, height = lef[item["master"]]["size"]
        boxes[name] = (item["x"], item["y"], item["x"] + width, item["y"] + height)
        checker.report(item["orient"] in split(settings["macro_orients"]) and item["status"] in ("FIXED", "FIRM"),
                       f"{name} is fixed at {item['orient']}")
        box = boxes[name]
        checker.report(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6
                       and box[3] <= core[3] + 1e-6, f"{name} lies inside the core")
        halo = float(settings["macro_halo"])
        checker.report(item["halo"] is not None and min(item["halo"]) >= halo - 1e-6,
                       f"{name} has a keep-out of {halo} um")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    checker.report(not overlaps, f"no macros overlap {overlaps[:3] if overlaps else ''}".rstrip())

    # no rows or cells inside a keep-out
    inside = 0
    for name, item in design["components"].items():
        if item["master"] in macro_masters or item["x"] is None:
            continue
        width, height = lef[item["master"]]["size"]
        for box in boxes.values():
            if item["x"] < box[2] + halo - 1e-6 and item["x"] + width > box[0] - halo + 1e-6 and \
               item["y"] < box[3] + halo - 1e-6 and item["y"] + height > box[1] - halo + 1e-6:
                inside += 1
                break
    checker.report(inside == 0, f"{inside} cells inside a macro keep-out")

    # which macro is which, by the stream that writes it
    inst_nets, driver = build_connectivity(design, lef)
    loads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst != "PIN" and pin_direction(lef, design["components"][inst]["master"], pin) != "OUTPUT":
                loads.setdefault(net, []).append((inst, pin))

    # Repair buffers put some bits of a stream levels deeper than others, so collect the
    # buffers that its first sixteen levels of logic reach.
    def fed_by(prefix):
        nets = [port["net"] for name, port in design["pins"].items() if name.startswith(prefix) and port["net"]]
        seen = set()
        found = set()
        for _ in range(16):
            found |= {inst for net in nets for inst, pin in loads.get(net, [])
                      if design["components"][inst]["master"] == "fakeram_256x128" and pin.startswith("wd_in")}
            following = []
            for net in nets:
                for inst, pin in loads.get(net, []):
                    if inst in seen or inst in macros or pin in ("SI", "SE"):
                        continue
                    seen.add(inst)
                    master = design["components"][inst]["master"]
                    following += [n for p, n in inst_nets[inst].items() if pin_direction(lef, master, p) == "OUTPUT"]
            nets = following
        return sorted(found)

    tile = fed_by("tile_data")
    patches = fed_by("patch_data")
    checker.report(len(tile) == 1 and len(patches) == args.num_refs,
                   f"tile buffer {tile} and {len(patches)} patch buffers found by their streams")

    def share(box):
        return (box[0] - core[0]) / core_w, (box[2] - core[0]) / core_w

    def in_region(name, region):
        low, high = (float(value) for value in split(settings[region]))
        left, right = share(boxes[name])
        return low - 1e-6 <= left and right <= high + 1e-6

    top = core[3] - float(settings["north_strip"])
    for name in tile:
        checker.report(in_region(name, "tile_region") and boxes[name][0] - core[0] < 0.06
                       and top - 0.1 <= boxes[name][3] <= top + 1e-6 and macros[name]["orient"] == "MY",
                       f"tile buffer {name} at the north-west, pins east, under the port strip")
    for name in patches:
        checker.report(in_region(name, "patch_region") and top - 0.1 <= boxes[name][3] <= top + 1e-6,
                       f"patch buffer {name} at the north edge, x {share(boxes[name])[0]:.3f} to {share(boxes[name])[1]:.3f}")
    if len(patches) == 2:
        west, east = sorted(patches, key=lambda name: boxes[name][0])
        checker.report(macros[west]["orient"] == "MY" and macros[east]["orient"] == "R0",
                       "patch buffers face each other")
    banks = sorted(name for name, item in macros.items() if item["master"] == "fakeregfile_64x64")
    columns = {}
    for name in banks:
        columns.setdefault(round(boxes[name][0], 3), []).append(name)
    checker.report(len(columns) == args.num_refs and all(len(column) == 3 for column in columns.values()),
                   f"window banks stand in {len(columns)} columns of {[len(c) for c in columns.values()]}")
    for name in banks:
        checker.report(in_region(name, "window_region"), f"window bank {name} in the middle third")
    column_x = sorted(columns)
    if len(column_x) == 2:
        checker.report(all(macros[name]["orient"] == "MY" for name in columns[column_x[0]])
                       and all(macros[name]["orient"] == "R0" for name in columns[column_x[1]]),
                       "window bank columns face each other")
        vectors = [name for name, item in macros.items() if item["master"] == "fakeram_256x64"]
        west_edge = column_x[0] + lef["fakeregfile_64x64"]["size"][0]
        checker.report(len(vectors) == 1 and west_edge <= boxes[vectors[0]][0] and boxes[vectors[0]][2] <= column_x[1],
                       "vector row buffer between the matcher columns")

    # north pins in the DMA's order, west pins on M4 and M6
    order = []
    groups = {}
    with open(args.pins) as handle:
        first = handle.readline()
        if not first.startswith("# Generated by"):
            raise CheckError(f"{args.pins} does not start with its generator line")
        for line in handle:
            if line.strip() and not line.startswith("#"):
                pin, group = line.split()
                order.append(pin)
                groups[pin] = group
    north = sorted((port["x"], name) for name, port in design["pins"].items()
                   if port["y"] is not None and abs(port["y"] - die_y1) < 1.0)
    north_names = [name for _, name in north]
    checker.report(north_names == order, f"{len(north_names)} north pins in the order of {args.pins}")
    layers = {design["pins"][name]["layer"] for name in north_names}
    checker.report(layers == {settings["north_layer"]}, f"north pins on {sorted(layers)}")
    spans = dict(zip(split(settings["north_groups"])[0::2], split(settings["north_groups"])[1::2]))
    outside = [name for x, name in north if name in groups and not
               (float(split(spans[groups[name]])[0]) - 0.01 <= (x - core[0]) / core_w <= float(split(spans[groups[name]])[1]) + 0.01)]
    checker.report(not outside, f"north pins above their units {outside[:3] if outside else ''}".rstrip())
    west = [name for name, port in design["pins"].items() if port["x"] is not None and abs(port["x"] - die_x0) < 1.0]
    west_bases = set(split(settings["west_pins"]))
    stray = [name for name in west if re.sub(r"\[\d+\]$", "", name) not in west_bases]
    missing = [name for name in design["pins"] if re.sub(r"\[\d+\]$", "", name) in west_bases and name not in west]
    checker.report(not stray and not missing, f"{len(west)} west pins, {len(missing)} west ports elsewhere")
    west_layers = {design["pins"][name]["layer"] for name in west}
    checker.report(west_layers <= set(split(settings["west_layers"])), f"west pins on {sorted(west_layers)}")
    sideless = [name for name in design["pins"] if name not in west and name not in north_names
                and design["pins"][name]["use"] not in ("POWER", "GROUND")]
    checker.report(not sideless, f"{len(sideless)} signal ports on other edges")

    # scan chains
    flops = {name for name, item in design["components"].items() if item["master"].startswith("SDF")}
    plain = [name for name, item in design["components"].items()
             if re.match(r"DFF", item["master"]) and item["master"] not in macro_masters]
    checker.report(not plain, f"{len(flops)} scan flops, {len(plain)} flops without scan")
    chain_spec = split(settings["scan_chains"])
    clocks = []
    for port, count in zip(chain_spec[0::2], chain_spec[1::2]):
        clocks += [port] * int(count)
    chains = []

    def base_length(chain):
        return sum(1 for flop in chain if not flop.startswith(args.spares))

    for index in range(len(clocks)):
        scan_in = design["pins"].get(f"scan_in[{index}]")
        if scan_in is None or scan_in["net"] is None:
            raise CheckError(f"scan_in[{index}] is missing or unconnected")
        chain = []
        net = scan_in["net"]
        end = None
        for _ in range(len(flops) + 2):
            following = []
            frontier = [net]
            visited = set()
            while frontier:
                current = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in design["nets"].get(current, []):
                    if inst == "PIN" and pin.startswith("scan_out["):
                        following.append(("PIN", pin))
                    elif inst != "PIN" and inst in flops and pin == "SI":
                        following.append((inst, pin))
                    elif inst != "PIN" and re.match(r"(BUF|INV|HB|CKINV|CKBUF)", design["components"][inst]["master"]) \
                            and pin == "A":
                        frontier.append(inst_nets[inst]["Y"])
            if len(following) != 1:
                raise CheckError(f"chain {index} forks or stops after {len(chain)} flops: {following[:4]}")
            inst, pin = following[0]
            if inst == "PIN":
                end = pin
                break
            chain.append(inst)
            net = inst_nets[inst].get("QN")
            if net is None:
                raise CheckError(f"{inst} has no QN net")
        chains.append((chain, end))
        domains = {clock_port(design, inst_nets, driver, inst_nets[flop]["CLK"]) for flop in chain}
        pattern = settings["sync_first_stage"]
        last = chain[-1] if chain else ""
        length = f"{len(chain)} flops"
        if args.spares:
            length += f", {base_length(chain)} without spares,"
        checker.report(end == f"scan_out[{index}]" and domains == {clocks[index]}
                       and not fnmatch.fnmatchcase(last, pattern),
                       f"chain {index}: {length} on {sorted(d or '?' for d in domains)}, "
                       f"ends on {last} into {end}")

    # Spare flops are stitched into the nearest chain, so with --spares only the flops of the
    # base layout count towards the balance.
    for port in sorted(set(clocks), key=str):
        lengths = [len(chain) for (chain, _), clock in zip(chains, clocks) if clock == port]
        if args.spares:
            bases = [base_length(chain) for (chain, _), clock in zip(chains, clocks) if clock == port]
            checker.report(max(bases) - min(bases) <= 1,
                           f"chains on {port} are {min(bases)} to {max(bases)} long without the spare flops "
                           f"{args.spares}*, {min(lengths)} to {max(lengths)} with them")
        else:
            checker.report(max(lengths) - min(lengths) <= 1, f"chains on {port} are {min(lengths)} to {max(lengths)} long")
    stitched = sum(len(chain) for chain, _ in chains)
    spare_flops = f" ({sum(1 for flop in flops if flop.startswith(args.spares))} spare flops among them)" if args.spares else ""
    checker.report(stitched == len(flops) and len({f for chain, _ in chains for f in chain}) == stitched,
                   f"{stitched} of {len(flops)} scan flops on the {len(chains)} chains, each once{spare_flops}")
    if args.chains:
        with open(args.chains) as handle:
            recorded = [line.split() for line in handle.readlines()[1:] if line.strip()]
        checker.report([int(row[2]) for row in recorded] == [len(chain) for chain, _ in chains],
                       f"chain lengths match {args.chains}")

    # routing and supply layers
    signal_low, signal_high = split(settings["signal_layers"])
    checker.report(int(signal_low[1:]) >= 1 and signal_high == "M7",
                   f"signals on {signal_low} to {signal_high}")
    high_pins = [name for name, port in design["pins"].items()
                 if port["layer"] and int(port["layer"][1:]) > int(signal_high[1:]) and port["use"] == "SIGNAL"]
    checker.report(not high_pins, f"{len(high_pins)} signal pins above {signal_high}")

    # supply wiring, layer by layer
    tech = glob.glob(os.path.join(platform, "lef", "*_tech_*.lef"))
    if len(tech) != 1:
        raise CheckError(f"no single technology LEF in {platform}/lef")
    vias = dict(read_tech_vias(tech[0]), **design["vias"])
    rules = supply_rules(settings, split)
    allowed = {layer for layer, _ in rules}
    for net in ("VDD", "VSS"):
        wires = design["wires"].get(net, [])
        groups = {}
        for layer, shape, width, *_ in wires:
            groups.setdefault((layer, shape), []).append(width)
        for (layer, shape), widths in sorted(groups.items(), key=lambda item: (layer_number(item[0][0]), item[0][1])):
            rule = rules.get((layer, shape))
            use = rule[0] if rule else SHAPE_USES.get(shape, shape.lower())
            sizes = "/".join(f"{width:g}" for width in sorted(set(widths)))
            text = f"{net} {use} on {layer}, {sizes} um, {len(widths)} wires"
            if rule is None:
                others = [found[0] for (other, _), found in rules.items() if other == layer]
                reason = f"but the settings allow only {' and '.join(others)} there" if others else \
                    "on a layer the settings do not allow for supplies"
                checker.report(False, f"{text}, {reason}")
            elif rule[1] is not None and any(abs(width - rule[1]) > 1e-6 for width in widths):
                checker.report(False, f"{text}, but the settings give {rule[1]:g} um")
            else:
                checker.report(True, text)
        for (layer, shape), (use, width) in rules.items():
            if width is not None and (layer, shape) not in groups:
                checker.report(False, f"{net} has no {use} on {layer}")

        # vias, by their cut layers
        cuts = {}
        strays = set()
        for layer, via in design["via_uses"].get(net, []):
            bottom, cut, top = vias.get(via, (layer, "?", "?"))
            cuts[cut] = cuts.get(cut, 0) + 1
            if bottom not in allowed or top not in allowed:
                strays.add(f"{via} on {cut}")
        print(f"check: {net} vias by cut layer, " + ", ".join(f"{cut} {cuts[cut]}" for cut in sorted(cuts, key=layer_number)),
              flush=True)
        checker.report(not strays, f"{net} vias join allowed layers {sorted(strays)[:3] if strays else ''}".rstrip())

        # mesh straps across the core
        xs = sorted(wire[3] for wire in wires if wire[0] == "M9" and wire[1] == "STRIPE")
        gaps = [b - a for a, b in zip(xs, xs[1:])]
        edges = [xs[0] - core[0], core[2] - xs[-1]] if xs else [core_w]
        checker.report(xs and max(gaps + edges) <= float(settings["strap_pitch"]) + 1e-6,
                       f"{net} M9 straps at most {settings['strap_pitch']} um apart, widest gap "
                       f"{max(gaps + edges) if xs else core_w:.2f} um")

    print(f"check: {checker.failures} failed", flush=True)
    return 1 if checker.failures else 0


def damage(source, target):
    with open(source) as handle:
        text = handle.read()
    text, turned = re.subn(r"(fakeram_256x128 \+ FIXED \( \d+ \d+ \) )FN", r"\1FS", text, count=1)
    pins = re.findall(r"^    - (tile_data\[[01]\]) .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text, re.M | re.S)
    if not turned or len(pins) != 2:
        raise CheckError(f"{source} has no macro or pins to damage")
    (name0, x0, _), (name1, x1, _) = pins
    text = re.sub(rf"(- {re.escape(name0)} .*?\+ (?:FIXED|PLACED) \( ){x0} ", rf"\g<1>{x1} ", text, count=1, flags=re.S)
    text = re.sub(rf"(- {re.escape(name1)} .*?\+ (?:FIXED|PLACED) \( ){x1} ", rf"\g<1>{x0} ", text, count=1, flags=re.S)

    # move a few VDD mesh straps down to M6
    special = re.search(r"^SPECIALNETS ", text, re.M)
    power = re.compile(r"^    - VDD .*?;\n", re.S | re.M).search(text, special.start()) if special else None
    if not power:
        raise CheckError(f"{source} has no VDD special net")
    wiring, moved = re.subn(r"\b(ROUTED|NEW) M8 (\d+ \+ SHAPE STRIPE \( \d+ \d+ \) \()", r"\1 M6 \2",
                            power.group(0), count=5)
    if not moved:
        raise CheckError(f"{source} has no VDD M8 straps to move")
    text = text[:power.start()] + wiring + text[power.end():]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"damage: {target} has a buffer macro turned to MX, {name0} swapped with {name1} "
          f"and {moved} VDD M8 straps moved to M6")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pins", default="flow/north_pins.txt")
    parser.add_argument("--chains")
    parser.add_argument("--num-refs", type=int, default=int(os.environ.get("NUM_REFS", "2")))
    parser.add_argument("--spares", metavar="PREFIX", help="leave flops named PREFIX* out of the chain balance")
    parser.add_argument("--damage", nargs=2, metavar=("SOURCE", "TARGET"))
    args = parser.parse_args()
    try:
        if args.damage:
            return damage(*args.damage)
        if not args.def_file:
            raise CheckError("no --def given")
        return check(args)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL: cannot check: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
