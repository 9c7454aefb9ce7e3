#!/usr/bin/env python3
"""Routed utilization of the core."""

import argparse
import glob
import os
import re
import sys

EXCLUDED = re.compile(r"^(FILLER|DECAP)")


def lef_sizes(lef_files):
    """Areas of the LEF macros and heights of the sites, in microns."""
    sizes = {}
    sites = {}
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        for kind, name, width, height in re.findall(
                r"^(MACRO|SITE)\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.S | re.M):
            if kind == "MACRO":
                sizes[name] = float(width) * float(height)
            else:
                sites[name] = float(height)
    return sizes, sites


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise ValueError("no rows")
    components = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not components:
        raise ValueError("no COMPONENTS section")
    placed = []
    for statement in components.group(1).split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        if not re.search(r"\+\s*(PLACED|FIXED|COVER)", statement):
            raise ValueError("%s is not placed" % tokens[1])
        placed.append((tokens[1], tokens[2]))
    return scale, rows, placed


def core_box(rows, scale, sites):
    """Bounding box of the rows in microns."""
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise ValueError("no LEF size for site %s" % site)
        x, y = int(x) / scale, int(y) / scale
        x0, y0 = min(x0, x), min(y0, y)
        x1 = max(x1, x + int(count_x) * int(step_x) / scale)
        y1 = max(y1, y + (int(count_y) - 1) * int(step_y) / scale + sites[site])
    return x0, y0, x1, y1


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files (default: the kit's)")
    parser.add_argument("--target", type=float, default=52.0, help="target utilization, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target, points")
    args = parser.parse_args()

    lef_files = args.lef or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) +
                                   [os.path.join(platform, name + ".lef")
                                    for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")])
    try:
        sizes, sites = lef_sizes(lef_files)
        scale, rows, placed = read_def(args.def_file)
        x0, y0, x1, y1 = core_box(rows, scale, sites)
    except (OSError, ValueError) as error:
        print("FAIL: cannot read %s: %s" % (args.def_file, error))
        return 1

    core = (x1 - x0) * (y1 - y0)
    groups = {"cells": [0, 0.0], "taps": [0, 0.0], "macros": [0, 0.0], "fill and decap": [0, 0.0]}
    for name, master in placed:
        if master not in sizes:
            print("FAIL: no LEF size for %s (%s)" % (master, name))
            return 1
        if EXCLUDED.match(master):
            group = "fill and decap"
        elif master.startswith("TAPCELL"):
            group = "taps"
        elif master.startswith(("fakeram", "fakeregfile")):
            group = "macros"
        else:
            group = "cells"
        groups[group][0] += 1
        groups[group][1] += sizes[master]

    used = groups["cells"][1] + groups["taps"][1] + groups["macros"][1]
    share = 100.0 * used / core
    print("utilization: core %.3f x %.3f um, %.1f um2" % (x1 - x0, y1 - y0, core))
    for group, (count, area) in groups.items():
        print("utilization: %-15s %6d  %9.1f um2" % (group, count, area))
    print("utilization: %.2f%% of the core, target %.0f%% within %.0f point" % (share, args.target, args.tolerance))
    if abs(share - args.target) > args.tolerance:
        print("FAIL: utilization %.2f%% is more than %.1f point from %.0f%%" % (share, args.tolerance, args.target))
        return 1
    print("PASS: utilization %.2f%%" % share)
    return 0


if __name__ == "__main__":
    sys.exit(main())
