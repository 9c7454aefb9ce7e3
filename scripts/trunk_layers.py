#!/usr/bin/env python3
"""Clock trunk layers of a routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

TREE_CELL = re.compile(r"^(BUF|CKINV|INV|HB)")
GATE_CELL = re.compile(r"^ICG")


def statements(text, section):
    """Yield the statements of a DEF section as token lists."""
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (section, section), text, re.S | re.M)
    if not match:
        raise ValueError("no %s section" % section)
    for statement in match.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens and tokens[0] == "-":
            yield tokens


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS line")
    masters = {}
    for tokens in statements(text, "COMPONENTS"):
        masters[tokens[1]] = tokens[2]
    nets = {}
    for tokens in statements(text, "NETS"):
        nets[tokens[1]] = tokens[2:]
    return float(units.group(1)), masters, nets


def connections(tokens):
    """Pins of a net statement as (instance, pin), PIN for ports."""
    pins = []
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        pins.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return pins


def wire_length(tokens, units):
    """Wire length per layer of a net statement, in microns."""
    lengths = defaultdict(float)
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if token == "RECT" or token == "VIRTUAL":
            index += 1
            while index < len(tokens) and tokens[index] != ")":
                index += 1
            index += 1
            continue
        if token == "(" and layer is not None:
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            index += 1
            if len(values) < 2:
                continue
            x = last[0] if values[0] == "*" and last else float(values[0])
            y = last[1] if values[1] == "*" and last else float(values[1])
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            continue
        if token == "+":
            layer = None
            last = None
        index += 1
    return lengths


def trunk_nets(masters, nets, clocks, gated_buffers=None):
    """Nets from each clock port down to the inputs of the last buffer level.

    The walk also passes through clock gates, so that a buffer after a gate puts the nets ahead
    of it into the trunk. Such buffers are collected in gated_buffers."""
    driven = {}
    for name, tokens in nets.items():
        for pin in connections(tokens):
            driven[pin] = name
    trunk = []
    for clock in clocks:
        start = driven.get(("PIN", clock))
        if start is None:
            raise ValueError("no net on clock port %s" % clock)
        queue = [(start, False)]
        seen = set()
        while queue:
            name, behind_gate = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            sinks = [pin for pin in connections(nets[name]) if pin[0] != "PIN"]
            inputs = [pin for pin in sinks if pin[1] not in ("Y", "GCLK")]
            for instance, pin in inputs:
                if GATE_CELL.match(masters.get(instance, "")) and pin == "CLK":
                    output = driven.get((instance, "GCLK"))
                    if output is not None:
                        queue.append((output, True))
            if not inputs or not all(TREE_CELL.match(masters.get(instance, "")) for instance, _ in inputs):
                continue
            trunk.append(name)
            for instance, _ in inputs:
                if behind_gate and gated_buffers is not None:
                    gated_buffers.add(instance)
                output = driven.get((instance, "Y"))
                if output is not None:
                    queue.append((output, behind_gate))
    return trunk


def damage(source, target):
    """Copy a DEF with every clock trunk wire on M6 and M7 moved to M4 and M5."""
    with open(source) as handle:
        text = handle.read()
    units, masters, nets = read_def(source)
    trunk = set(trunk_nets(masters, nets, ["clk", "hclk"]))
    head, body = text.split("\nNETS ", 1)
    body, tail = body.split("\nEND NETS", 1)
    parts = body.split(";")
    for index, part in enumerate(parts):
        words = part.split()
        if len(words) > 1 and words[0] == "-" and words[1] in trunk:
            parts[index] = re.sub(r"\b(ROUTED|NEW) M6\b", r"\1 M4", part)
            parts[index] = re.sub(r"\b(ROUTED|NEW) M7\b", r"\1 M5", parts[index])
    with open(target, "w") as handle:
        handle.write(head + "\nNETS " + ";".join(parts) + "\nEND NETS" + tail)
    print("trunk: wrote %s with %d trunk nets moved to M4 and M5" % (target, len(trunk)))


def damage_gate(source, target):
    """Copy a DEF with a buffer put after the first clock gate that drives flops."""
    with open(source) as handle:
        text = handle.read()
    units, masters, nets = read_def(source)
    gate = net = None
    for name, tokens in sorted(nets.items()):
        pins = connections(tokens)
        drivers = [instance for instance, pin in pins if pin == "GCLK" and GATE_CELL.match(masters.get(instance, ""))]
        if drivers and len(pins) > 2:
            gate, net = drivers[0], name
            break
    if gate is None:
        raise ValueError("no clock gate drives flops")
    head, rest = text.split("\nCOMPONENTS ", 1)
    count, rest = rest.split(" ;", 1)
    place = re.search(r"-\s+%s\s+\S+\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)" % re.escape(gate), rest)
    component = "\n    - gate_buffer BUFx4_ASAP7_75t_L + PLACED ( %s %s ) N ;" % (place.group(1), place.group(2))
    text = head + "\nCOMPONENTS %d ;" % (int(count) + 1) + component + rest
    pattern = re.compile(r"(\n\s*-\s+%s\s)(.*?);" % re.escape(net), re.S)
    match = pattern.search(text)
    statement = match.group(2).replace("( %s GCLK )" % gate, "( gate_buffer Y )", 1)
    text = text[:match.start()] + match.group(1) + statement + ";" \
        + "\n    - gate_buffer_in ( %s GCLK ) ( gate_buffer A ) + USE CLOCK ;" % gate + text[match.end():]
    head, rest = text.split("\nNETS ", 1)
    count, rest = rest.split(" ;", 1)
    text = head + "\nNETS %d ;" % (int(count) + 1) + rest
    with open(target, "w") as handle:
        handle.write(text)
    print("trunk: wrote %s with a buffer after gate %s on net %s" % (target, gate, net))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--clock", action="append", default=None, help="clock port (default clk and hclk)")
    parser.add_argument("--layers", default="M6,M7", help="trunk layers")
    parser.add_argument("--share", type=float, default=95.0, help="least share on the trunk layers, percent")
    parser.add_argument("--damage", metavar="OUT", help="write a copy with the trunk moved off its layers")
    parser.add_argument("--damage-gate", metavar="OUT", help="write a copy with a buffer after a clock gate")
    args = parser.parse_args()

    if args.damage:
        damage(args.def_file, args.damage)
        return 0
    if args.damage_gate:
        damage_gate(args.def_file, args.damage_gate)
        return 0

    gated_buffers = set()
    try:
        units, masters, nets = read_def(args.def_file)
        trunk = trunk_nets(masters, nets, args.clock or ["clk", "hclk"], gated_buffers)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print("FAIL: cannot read %s: %s" % (args.def_file, error))
        return 1
    gates = sum(1 for master in masters.values() if GATE_CELL.match(master))
    print("trunk: %d clock gates, %d buffers after a gate" % (gates, len(gated_buffers)))
    if gated_buffers:
        print("FAIL: %d tree buffers follow a clock gate, such as %s" % (len(gated_buffers), sorted(gated_buffers)[0]))
        return 1

    totals = defaultdict(float)
    for name in trunk:
        for layer, length in wire_length(nets[name], units).items():
            totals[layer] += length
    total = sum(totals.values())
    print("trunk: %d nets from the clock ports to the last buffer level" % len(trunk))
    for layer in sorted(totals, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        print("trunk: %-4s %10.1f um  %5.1f%%" % (layer, totals[layer], 100.0 * totals[layer] / total if total else 0.0))
    if not trunk or total == 0.0:
        print("FAIL: no routed trunk wire found")
        return 1
    layers = args.layers.split(",")
    share = 100.0 * sum(totals[layer] for layer in layers) / total
    print("trunk: %.1f um in all, %.1f%% on %s" % (total, share, " and ".join(layers)))
    if share < args.share:
        print("FAIL: %.1f%% of the trunk wire is on %s, under %.0f%%" % (share, " and ".join(layers), args.share))
        return 1
    print("PASS: trunk share %.1f%%" % share)
    return 0


if __name__ == "__main__":
    sys.exit(main())
