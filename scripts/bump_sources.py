#!/usr/bin/env python3
# SoC bump array as IR feed points

import argparse
import re
import sys

BUMP_PITCH = 50.0
PAD = 16.0
FIRST = {"VDD": (25.0, 25.0), "VSS": (50.0, 25.0)}


def read_straps(path):
    straps = {"VDD": [], "VSS": []}
    units = None
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = numbers
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            name = re.match(r"\s*-\s+(\S+)", line)
            if name:
                net = name.group(1)
            strap = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if net in straps and strap:
                w, x1, y1, x2, y2 = (float(n) for n in strap.groups())
                if x1 == x2:
                    straps[net].append((x1, min(y1, y2), max(y1, y2), w))
    if units is None or not straps["VDD"] or not straps["VSS"]:
        sys.exit(f"bump_sources: no units or no M9 straps of VDD and VSS in {path}")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return {net: [(x / units, y1 / units, y2 / units, w / units) for x, y1, y2, w in found]
            for net, found in straps.items()}, width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--centre", action="store_true", help="one point a strap at each pad's centre")
    args = parser.parse_args()
    straps, width, height = read_straps(args.def_file)
    option = " --centre" if args.centre else ""
    print(f"# written by scripts/bump_sources.py{option} from the routed DEF ({width:.3f} x {height:.3f} um die)")
    for net, (x0, y0) in FIRST.items():
        points = []
        bumps = 0
        y = y0
        while y < height:
            x = x0
            while x < width:
                bumps += 1
                under = [s for s in straps[net] if abs(s[0] - x) + s[3] / 2 <= PAD / 2 and s[1] < y < s[2]]
                if not under:
                    sys.exit(f"bump_sources: the {net} bump at ({x}, {y}) covers no strap")
                for sx, low, high, sw in under:
                    if args.centre:
                        points.append((sx, y))
                        continue
                    bottom = max(low, y - PAD / 2)
                    steps = int((min(high, y + PAD / 2) - bottom) / sw + 1e-6)
                    points += [(sx, bottom + (k + 0.5) * sw) for k in range(steps)]
                x += BUMP_PITCH
            y += BUMP_PITCH
        where = "at the pads' centres" if args.centre else f"tiling the straps under the {PAD:.0f} um pads"
        print(f"# {net}: {bumps} bumps, {len(points)} points {where}")
        text = ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points)
        print(f"sources.{net} = [{text}]")


if __name__ == "__main__":
    main()
