#!/usr/bin/env python3
# IR drop map of both rails

import argparse
import csv
import math
import os
import re
import shutil
import sys
import tomllib

import numpy

from bump_sources import BUMP_PITCH, FIRST, PAD
from shrink_png import write_png

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = ("VDD", "VSS")
SCALE = 2
BIN = 1.0
BANDS = 12

# 5x7 glyphs for the labels
GLYPHS = {
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.#",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "D": "###.. #..#. #...# #...# #...# #..#. ###..",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    " ": "..... ..... ..... ..... ..... ..... .....",
}

# colour ramp, low drop to high
RAMP = [(0.0, (30, 60, 150)), (0.3, (40, 160, 180)), (0.5, (110, 195, 90)),
        (0.7, (245, 205, 50)), (1.0, (190, 30, 30))]


class TableError(Exception):
    pass


def read_table(path, rail):
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [column.strip() for column in header] != COLUMNS:
            raise TableError(f"{path}: the header is not {','.join(COLUMNS)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                raise TableError(f"{path} line {number}: {len(row)} fields, not {len(COLUMNS)}")
            if row[1] != rail:
                raise TableError(f"{path} line {number}: terminal {row[1]} is not {rail}")
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise TableError(f"{path} line {number}: cannot read {row[3:]}") from None
            if not all(math.isfinite(value) for value in (x, y, volt)):
                raise TableError(f"{path} line {number}: {row[3:]} is not finite")
            names.append(row[0].replace("\\", ""))
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        raise TableError(f"{path} holds no terminal")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = float(found.group(1))
            if line.lstrip().startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                if units is None or len(numbers) < 4:
                    break
                xs, ys = numbers[0::2], numbers[1::2]
                return min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units
            if line.startswith("COMPONENTS"):
                break
    raise TableError(f"{path}: no UNITS and DIEAREA before COMPONENTS")


def bumps(rail, die):
    x0, y0 = FIRST[rail]
    columns = numpy.arange(die[0] + x0, die[2], BUMP_PITCH)
    rows = numpy.arange(die[1] + y0, die[3], BUMP_PITCH)
    return [(x, y) for y in rows for x in columns]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def bin_drops(xs, ys, drops, die):
    columns = int(math.ceil((die[2] - die[0]) / BIN))
    rows = int(math.ceil((die[3] - die[1]) / BIN))
    column = numpy.clip(((xs - die[0]) / BIN).astype(int), 0, columns - 1)
    row = numpy.clip(((die[3] - ys) / BIN).astype(int), 0, rows - 1)
    grid = numpy.full(rows * columns, numpy.nan)
    numpy.fmax.at(grid, row * columns + column, drops)
    grid = grid.reshape(rows, columns)

    # Fill lone empty bins from their neighbours, and leave the macros empty.
    padded = numpy.pad(grid, 1, constant_values=numpy.nan)
    around = numpy.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                          for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
    filled = (~numpy.isnan(around)).sum(axis=0)
    mean = numpy.nansum(around, axis=0) / numpy.maximum(filled, 1)
    return numpy.where(numpy.isnan(grid) & (filled >= 4), mean, grid)


def paint_text(image, x, y, text, rgb=(0, 0, 0)):
    for index, char in enumerate(text):
        for dy, line in enumerate(GLYPHS[char].split()):
            for dx, bit in enumerate(line):
                if bit == "#":
                    image[y + dy, x + 6 * index + dx] = rgb


def paint_box(image, left, top, right, bottom, rgb):
    height, width = image.shape[:2]
    left, right = max(left, 0), min(right, width - 1)
    top, bottom = max(top, 0), min(bottom, height - 1)
    image[top, left:right + 1] = rgb
    image[bottom, left:right + 1] = rgb
    image[top:bottom + 1, left] = rgb
    image[top:bottom + 1, right] = rgb


def paint_ring(image, cx, cy, radius, rgb):
    height, width = image.shape[:2]
    for angle in numpy.linspace(0, 2 * math.pi, 8 * radius, endpoint=False):
        for r in (radius - 1, radius):
            x, y = int(round(cx + r * math.cos(angle))), int(round(cy + r * math.sin(angle)))
            if 0 <= x < width and 0 <= y < height:
                image[y, x] = rgb


def draw(results, die, top_mv, limit_mv, per_limit, path):
    columns = int(math.ceil((die[2] - die[0]) / BIN))
    rows = int(math.ceil((die[3] - die[1]) / BIN))
    panel_w, panel_h = columns * SCALE, rows * SCALE
    margin, title, gap, bar_w = 10, 14, 16, 14
    width = margin + len(results) * (panel_w + gap) + bar_w + 50
    height = margin + title + panel_h + margin
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    bands = round(top_mv / limit_mv * per_limit)
    palette = numpy.array([colour((band + 0.5) / bands) for band in range(bands)], dtype=numpy.uint8)

    # panels of the rails
    for index, (rail, result) in enumerate(results.items()):
        left = margin + index * (panel_w + gap)
        top = margin + title
        grid = result["grid"]
        empty = numpy.isnan(grid)
        band = numpy.clip((numpy.where(empty, 0, grid) * 1000 / top_mv * bands).astype(int), 0, bands - 1)
        panel = numpy.where(empty[..., None], numpy.uint8(215), palette[band])
        panel = panel.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
        image[top:top + panel_h, left:left + panel_w] = panel
        paint_box(image, left - 1, top - 1, left + panel_w, top + panel_h, (0, 0, 0))

        def place(x, y):
            return left + int(round((x - die[0]) * SCALE)), top + int(round((die[3] - y) * SCALE))

        half = int(PAD / 2 * SCALE)
        for bump in result["bumps"]:
            px, py = place(*bump)
            paint_box(image, px - half, py - half, px + half, py + half, (0, 0, 0))
            paint_box(image, px - half + 1, py - half + 1, px + half - 1, py + half - 1, (255, 255, 255))
        px, py = place(result["worst_x"], result["worst_y"])
        paint_ring(image, px, py, 9, (0, 0, 0))
        paint_ring(image, px, py, 7, (255, 255, 255))
        paint_text(image, left, margin, f"{rail} {result['worst_mv']:.1f} mV {result['worst_pct']:.2f}%")

    # colour scale with the limit marked
    left = margin + len(results) * (panel_w + gap)
    top = margin + title
    for y in range(panel_h):
        band = min(int((panel_h - 1 - y) / panel_h * bands), bands - 1)
        image[top + y, left:left + bar_w] = palette[band]
    paint_box(image, left - 1, top - 1, left + bar_w, top + panel_h, (0, 0, 0))
    step = 1
    while top_mv / (limit_mv * step) > 4:
        step += 1
    for multiple in range(0, int(round(top_mv / limit_mv)) + 1, step):
        mv = multiple * limit_mv
        y = top + panel_h - 1 - int(round(mv / top_mv * (panel_h - 1)))
        image[y, left - 3:left + bar_w + 3] = (0, 0, 0)
        label = f"{mv:g}" + (" mV" if multiple == 0 else "")
        paint_text(image, left + bar_w + 5, min(max(y - 3, 0), height - 7), label)
    y = top + panel_h - 1 - int(round(limit_mv / top_mv * (panel_h - 1)))
    image[y - 1:y + 2, left - 4:left + bar_w + 4] = (0, 0, 0)

    write_png(path, width, height, [bytes(line) for line in image])
    return width, height


def damage(source, target):
    os.makedirs(target, exist_ok=True)
    shutil.copy(os.path.join(source, "VSS.voltage.csv"), os.path.join(target, "VSS.voltage.csv"))
    with open(os.path.join(source, "VDD.voltage.csv")) as handle:
        lines = handle.readlines()

    # Spoil one voltage in the middle of the table and cut the last line short.
    middle = len(lines) // 2
    fields = lines[middle].rstrip("\n").split(",")
    fields[-1] = "nan-V"
    lines[middle] = ",".join(fields) + "\n"
    lines[-1] = lines[-1][:len(lines[-1]) // 2]
    with open(os.path.join(target, "VDD.voltage.csv"), "w") as handle:
        handle.writelines(lines)
    print(f"drop_map: wrote {target}/VDD.voltage.csv with line {middle + 1} spoilt and the last line cut")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--def", dest="def_file", help="DEF to take the die from")
    parser.add_argument("--margin", type=float, default=2.16,
                        help="margin around the table's extent when no DEF is given, um")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD, volts")
    parser.add_argument("--limits", default="signoff/rmsc.limits.toml", help="limits with ir_drop_pct")
    parser.add_argument("--out", help="PNG to write")
    parser.add_argument("--damage", metavar="OUT_DIR", help="write a damaged copy of the tables and stop")
    args = parser.parse_args()

    if args.damage:
        damage(args.ir_dir, args.damage)
        return 0

    try:
        with open(args.limits, "rb") as handle:
            limit_pct = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: no limits.ir_drop_pct in {args.limits}: {error}")
        return 1
    limit_mv = limit_pct / 100 * args.supply * 1000

    # read both tables
    tables = {}
    try:
        for rail in RAILS:
            path = os.path.join(args.ir_dir, f"{rail}.voltage.csv")
            tables[rail] = read_table(path, rail)
            print(f"drop_map: {rail} {len(tables[rail][0])} terminals from {path}")
        if args.def_file:
            die = read_die(args.def_file)
            origin = f"from {args.def_file}"
        else:
            xs = numpy.concatenate([table[1] for table in tables.values()])
            ys = numpy.concatenate([table[2] for table in tables.values()])
            die = (xs.min() - args.margin, ys.min() - args.margin, xs.max() + args.margin, ys.max() + args.margin)
            origin = f"from the tables' extent with a {args.margin:g} um margin"
    except (OSError, TableError) as error:
        print(f"FAIL: {error}")
        return 1
    print(f"drop_map: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um {origin}")

    # worst and mean drop of each rail
    results = {}
    for rail, (names, xs, ys, volts) in tables.items():
        drops = args.supply - volts if rail == "VDD" else volts
        worst = int(numpy.argmax(drops))
        pads = bumps(rail, die)
        distances = [math.hypot(xs[worst] - x, ys[worst] - y) for x, y in pads]
        nearest = int(numpy.argmin(distances))
        result = {
            "grid": bin_drops(xs, ys, drops, die),
            "bumps": pads,
            "worst_x": xs[worst],
            "worst_y": ys[worst],
            "worst_mv": 1000 * drops[worst],
            "worst_pct": 100 * drops[worst] / args.supply,
        }
        results[rail] = result
        bump_x, bump_y = pads[nearest]
        close = int((drops > drops[worst] - 0.001).sum())
        mean = drops.mean()
        print(f"drop_map: {rail} worst {result['worst_mv']:.1f} mV ({result['worst_pct']:.2f}%) at {names[worst]} "
              f"({xs[worst]:.2f}, {ys[worst]:.2f}) um, {distances[nearest]:.1f} um from the bump at "
              f"({bump_x - die[0]:g}, {bump_y - die[1]:g}), {close} terminals within 1 mV of it")
        print(f"drop_map: {rail} terminal average {1000 * mean:.1f} mV ({100 * mean / args.supply:.2f}%), "
              f"{(drops * 1000 > limit_mv).mean() * 100:.1f}% of terminals over {limit_mv:g} mV ({limit_pct:g}%)")

    if args.out:
        # Cut the scale into about BANDS colours up to the worst drop, with the limit on a band edge.
        worst_mv = max([result["worst_mv"] for result in results.values()] + [0.001])
        per_limit = min(math.ceil(BANDS * limit_mv / worst_mv), 4 * BANDS)
        top_mv = max(math.ceil(worst_mv / limit_mv * per_limit), per_limit) * limit_mv / per_limit
        width, height = draw(results, die, top_mv, limit_mv, per_limit, args.out)
        print(f"drop_map: wrote {args.out}, {width} x {height}, {os.path.getsize(args.out) // 1024} kB, "
              f"scale 0 to {top_mv:g} mV, limit {limit_mv:g} mV marked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
