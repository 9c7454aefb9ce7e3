#!/usr/bin/env python3
# Spare groups marked on a layout picture

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from shrink_png import read_png, write_png  # noqa: E402

MARK = (255, 255, 0)


def main():
    parser = argparse.ArgumentParser(description="draw a frame round each spare group of a DEF on its picture")
    parser.add_argument("picture", help="picture of the whole die, drawn with LAYOUT_DIE_ONLY")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    # read the die and the spare cells' origins
    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        print(f"FAIL: no units or die area in {args.def_file}")
        return 1
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    groups = {}
    pattern = re.compile(r"^\s*- (" + re.escape(args.prefix) + r"(g\d+)_\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                         re.M)
    for match in pattern.finditer(text):
        x, y = int(match.group(3)), int(match.group(4))
        box = groups.setdefault(match.group(2), [x, y, x, y])
        box[0], box[1], box[2], box[3] = min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)
    if not groups:
        print(f"FAIL: no cell named {args.prefix}* in {args.def_file}")
        return 1

    # frame each group, at least 14 pixels across
    width, height, channels, rows = read_png(args.picture)
    if channels == 4:
        rows = [bytearray(b for index, b in enumerate(row) if index % 4 != 3) for row in rows]
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)
    for left, bottom, right, top in groups.values():
        px0, px1 = int((left - x0) * scale_x) - 7, int((right - x0) * scale_x) + 7
        py0, py1 = int((y1 - top) * scale_y) - 7, int((y1 - bottom) * scale_y) + 7
        for y in range(max(0, py0), min(height, py1 + 1)):
            for x in range(max(0, px0), min(width, px1 + 1)):
                if min(x - px0, px1 - x, y - py0, py1 - y) < 3:
                    rows[y][3 * x:3 * x + 3] = bytes(MARK)
    write_png(args.out, width, height, rows)
    print(f"mark: {len(groups)} spare groups framed on {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
