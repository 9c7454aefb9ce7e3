#!/usr/bin/env python3
# Sign-off figures for the hand-off

import argparse
import hashlib
import json
import os
import shutil
import sys

FILES = ["report.json", "ir/VDD.voltage.csv", "ir/VSS.voltage.csv", "power/power.log"]
SECTIONS = [
    ("IR drop", "ir", ["ir_drop_pct", "ir_drop_mv"]),
    ("Power", "power", ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                        "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
                        "workload_energy_nj"]),
    ("Clocks", "clocks", ["clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps"]
     + [f"clock_arrival_{clock}_func_{corner}_ns" for clock in ("clk", "hclk") for corner in ("SS", "TT", "FF")]),
    ("Placement and utilization", "placement", ["die_area_um2", "core_area_um2", "placed_cells", "cell_area_um2",
                                                "macro_area_um2", "utilisation_pct"]),
    ("Routing", "routing", ["wire_length_um", "vias"] + [f"wire_length_M{layer}_um" for layer in range(1, 10)]),
    ("Timing", "slack", [f"{check}_slack_{mode}_{corner}_ns" for mode in ("func", "shift")
                         for corner in ("SS", "TT", "FF") for check in ("setup", "hold")]),
]


class SignoffError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def judged(report, layout, folder=None):
    """Fail unless the sign-off judged exactly the files of this layout."""
    inputs = report.get("inputs", {})
    for suffix, path in layout:
        # An ECO's sign-off also lists the layout that it started from, so take the layout's own folder.
        if folder:
            keys = [key for key in inputs if key == folder.rstrip("/") + suffix]
        else:
            keys = [key for key in inputs if key.endswith(suffix)]
        if len(keys) != 1:
            raise SignoffError(f"the sign-off lists {len(keys)} inputs ending in {suffix}, so its layout is unknown")
        if inputs[keys[0]] != digest(path):
            raise SignoffError(f"the sign-off judged another {keys[0]} than {path}")
        print(f"signoff: {keys[0]} is the one that the sign-off judged", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Copy the sign-off's figures of the handed-off layout.")
    parser.add_argument("signoff", help="output folder of the sign-off")
    parser.add_argument("output", help="folder to write")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the hand-off")
    parser.add_argument("--gds", required=True, help="GDS of the hand-off")
    parser.add_argument("--layout-dir", help="folder of the layout's final.def and final.gds, as the sign-off names it")
    args = parser.parse_args()
    try:
        path = os.path.join(args.signoff, "report.json")
        if not os.path.isfile(path):
            raise SignoffError(f"no sign-off output in {args.signoff} (no report.json): run the sign-off first")
        with open(path) as handle:
            report = json.load(handle)
        print(f"signoff: {path}, verdict {report.get('verdict')}", flush=True)
        judged(report, [("/final.def", args.def_file), ("/final.gds", args.gds)], args.layout_dir)

        # copy the tables that the drop map and the power figures come from
        os.makedirs(os.path.join(args.output, "ir"), exist_ok=True)
        os.makedirs(os.path.join(args.output, "power"), exist_ok=True)
        for name in FILES:
            source = os.path.join(args.signoff, name)
            if not os.path.isfile(source):
                raise SignoffError(f"the sign-off output has no {name}")
            shutil.copyfile(source, os.path.join(args.output, name))
            print(f"signoff: copied {name}", flush=True)

        # figures, check items and notes of each section
        figures = report.get("figures", {})
        checks = report.get("checks", {})
        lines = [f"Sign-off of {report.get('name')}: {report.get('verdict')}", ""]
        for title, check, names in SECTIONS:
            if check not in checks:
                raise SignoffError(f"report.json has no check {check}")
            missing = [name for name in names if name not in figures]
            if missing:
                raise SignoffError(f"report.json has no figure {missing[0]}")
            entry = checks[check]
            lines += [title, "-" * len(title), f"check {check}: {entry['status']}", ""]
            lines += [f"{name:<32} {figures[name]:.6g}" for name in names]
            items = [item for item in entry.get("items", []) if not item["name"].startswith(("tree/", "slew/"))]
            if items:
                lines.append("")
            for item in items:
                lines.append(f"{item['name']:<32} {item['status']:<5} {item['text']}")
                if "pending" in item:
                    lines.append(f"{'':<32} open: {item['pending']}")
            for note in entry.get("notes", []):
                lines.append(f"note: {note}")
            lines.append("")
            print(f"signoff: {title.lower()}, check {entry['status']}, {len(names)} figures", flush=True)
        with open(os.path.join(args.output, "report.txt"), "w") as handle:
            handle.write("\n".join(lines))
        print(f"signoff: wrote {os.path.join(args.output, 'report.txt')}", flush=True)
        return 0
    except (SignoffError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL: signoff: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
