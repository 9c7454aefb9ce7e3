#!/usr/bin/env python3
# Spare cells out of a netlist copy

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\?\S+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "GCLK", "L", "H"}


def main():
    parser = argparse.ArgumentParser(description="netlist copy without its spare cells, for the equivalence proof")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--damage", action="store_true",
                        help="write to OUT a copy in which one flop of the design reads a spare flop")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    cells = []
    for match in INSTANCE.finditer(text):
        cells.append((match.group(3), match.group(2), dict(PIN.findall(match.group(4))), match.span()))
    spares = {name: (master, pins) for name, master, pins, _ in cells if name.startswith(args.prefix)}
    if not spares:
        print(f"FAIL: no cell named {args.prefix}* in {args.netlist}")
        return 1
    print(f"strip: {len(spares)} spare cells of {len(cells)} in {args.netlist}")

    # Let the first flop of the design read the first spare flop, for the self-test.
    if args.damage:
        spare_out = next(pins["QN"] for name, (master, pins) in sorted(spares.items()) if "QN" in pins)
        victim = next(item for item in cells if item[0] not in spares and "D" in item[2] and "SI" in item[2])
        start, end = victim[3]
        body = re.sub(r"\.D\s*\(\s*[^()]*?\s*\)", f".D({spare_out})", text[start:end], count=1)
        with open(args.out, "w") as handle:
            handle.write(text[:start] + body + text[end:])
        print(f"strip: {args.out} has {victim[0]} reading {spare_out}")
        return 0

    # loads of each net outside the spare cells
    loads = {}
    for name, master, pins, _ in cells:
        if name in spares:
            continue
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))

    # Each pair of spare flops sits in a chain between a net and the SI pin of one flop. Join that
    # pin to the net again, and fail on any spare output that reaches another pin.
    masters = {name: (master, pins) for name, master, pins, _ in cells}
    rewired = {}
    buffers = set()
    for name, (master, pins) in sorted(spares.items()):
        for pin, net in pins.items():
            if pin not in OUTPUTS or not net:
                continue
            outside = loads.get(net, [])
            # follow the hold buffers of the scan link
            while len(outside) == 1 and outside[0][1] == "A" and re.match(r"(HB|BUF)", masters[outside[0][0]][0]):
                buffers.add(outside[0][0])
                net = masters[outside[0][0]][1]["Y"]
                outside = loads.get(net, [])
            if not outside:
                continue
            if pin != "QN" or len(outside) != 1 or outside[0][1] != "SI":
                print(f"FAIL: {name}/{pin} drives {outside[:3]}, not the scan input of one flop")
                return 1
            source = pins.get("SI")
            while source is not None:
                driver = [spare for spare, (_, other) in spares.items() if other.get("QN") == source]
                if not driver:
                    break
                source = spares[driver[0]][1].get("SI")
            rewired[outside[0][0]] = (net, source)
    print(f"strip: {len(rewired)} chain flops take their scan input from ahead of the spare flops again, "
          f"{len(buffers)} hold buffers behind the spare flops go with them")

    # write the copy
    pieces = []
    last = 0
    for name, master, pins, (start, end) in cells:
        pieces.append(text[last:start])
        last = end
        if name in spares or name in buffers:
            continue
        body = text[start:end]
        if name in rewired:
            old, new = rewired[name]
            body, count = re.subn(r"\.SI\s*\(\s*" + re.escape(old) + r"\s*\)", f".SI({new})", body)
            if count != 1:
                print(f"FAIL: cannot rewire the scan input of {name}")
                return 1
        pieces.append(body)
    pieces.append(text[last:])
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"PASS: {args.out} written without {len(spares)} spare cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
