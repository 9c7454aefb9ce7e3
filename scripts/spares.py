#!/usr/bin/env python3
# Spare cell checks

import argparse
import bisect
import csv
import os
import re
import sys

import numpy

import check_floorplan
import utilization

# roles of a group, in inventory order, with their masters
KINDS = [("flop", "SDFHx1", 2), ("icg", "ICGx1", 1), ("inv", "INVx1", 4), ("buf", "BUFx2", 2), ("nand", "NAND2xp5", 4),
         ("nor", "NOR2xp33", 4), ("aoi", "AOI22xp5", 2), ("oai", "OAI22xp5", 2), ("xor", "XOR2xp5", 2),
         ("tielo", "TIELOx1", 1), ("tiehi", "TIEHIx1", 1)]
ROLES = [(f"{kind}{index}" if count > 1 else kind, f"{master}_ASAP7_75t_R")
         for kind, master, count in KINDS for index in range(count)]
ROLE_ORDER = {role: index for index, (role, _) in enumerate(ROLES)}
ROLE_MASTER = dict(ROLES)

FILL = utilization.EXCLUDED
TAP = re.compile(r"^TAPCELL")
MACRO = re.compile(r"^fake")
TURNED = ("W", "E", "FW", "FE")

MAX_DISTANCE = 25.0
PLAN_GROUPS = 60
MAX_GROUPS = 95
PLAN_SHARE = 1.5
PLAN_AREA = 150.0
TARGET_UTILIZATION = 52.0
TOLERANCE = 1.0
EPSILON = 1e-6


class InputError(Exception):
    pass


class Component:
    __slots__ = ("name", "raw", "master", "status", "x", "y", "orient", "index")


class Layout:
    def __init__(self, path):
        print(f"spares: reading {path}", flush=True)
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", self.text, re.M)
        if not units:
            raise InputError(f"{path} has no UNITS DISTANCE MICRONS line")
        self.scale = int(units.group(1))
        self.rows = [(site, int(y)) for site, y in
                     re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+-?\d+\s+(-?\d+)\s", self.text, re.M)]
        if not self.rows:
            raise InputError(f"{path} has no rows")
        section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", self.text, re.S | re.M)
        if not section:
            raise InputError(f"{path} has no COMPONENTS section")
        self.section = section
        self.statements = section.group(2).split(";")
        self.components = {}
        place = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
        for index, statement in enumerate(self.statements):
            tokens = statement.split()
            if not tokens:
                continue
            if tokens[0] != "-" or len(tokens) < 3:
                raise InputError(f"cannot read the component '{statement.strip()[:80]}'")
            item = Component()
            item.raw, item.master, item.index = tokens[1], tokens[2], index
            item.name = tokens[1].replace("\\", "")
            item.status = item.x = item.y = item.orient = None
            found = place.search(statement)
            if found:
                item.status, item.orient = found.group(1), found.group(4)
                item.x, item.y = int(found.group(2)), int(found.group(3))
            self.components[item.name] = item
        if len(self.components) != int(section.group(1)):
            raise InputError(f"{path} lists {len(self.components)} components, its header {section.group(1)}")
        print(f"spares: {len(self.components)} components, {len(self.rows)} rows", flush=True)

    def write(self, path, dropped=(), shifted=None, step=0):
        """Copy the DEF without the dropped components, and with one component moved right by step."""
        statements = list(self.statements)
        for name in dropped:
            statements[self.components[name].index] = None
        if shifted is not None:
            index = self.components[shifted].index
            statements[index] = re.sub(r"(\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*)(-?\d+)",
                                       lambda match: match.group(1) + str(int(match.group(2)) + step),
                                       statements[index], count=1)
        body = ";".join(statement for statement in statements if statement is not None)
        count = int(self.section.group(1)) - len(dropped)
        text = self.text[:self.section.start(1)] + str(count) + self.text[self.section.end(1):self.section.start(2)] \
            + body + self.text[self.section.end(2):]

        # drop the removed cells' pins from their nets
        if dropped:
            pins = re.compile(r"[ \t]*\(\s*(?:%s)\s+\S+\s*\)" % "|".join(re.escape(self.components[name].raw)
                                                                          for name in dropped))
            start = text.find("\nNETS ")
            end = text.find("\nEND NETS", start)
            if start >= 0 and end >= 0:
                text = text[:start] + pins.sub("", text[start:end]) + text[end:]
        with open(path, "w") as handle:
            handle.write(text)


def lef_paths(paths):
    if paths:
        return paths
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return [os.path.join(folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")] + \
        [os.path.join(folder, f"{name}.lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")]


def read_outlines(paths):
    """Widths and heights of the LEF macros and sites, in microns."""
    outlines = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for kind, name, width, height in re.findall(
                r"^(MACRO|SITE)\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.S | re.M):
            (outlines if kind == "MACRO" else sites)[name] = (float(width), float(height))
    if not outlines:
        raise InputError("no LEF macros read")
    return outlines, sites


def read_settings(path):
    settings = check_floorplan.read_settings(path)
    values = {}
    for name in ("north_strip", "macro_halo"):
        if name not in settings:
            raise InputError(f"{path} does not set {name}")
        values[name] = float(settings[name])
    return values


def outline(item, outlines, scale):
    """Placed outline in microns, as x0, y0, x1, y1."""
    if item.master not in outlines:
        raise InputError(f"no LEF size for {item.master} ({item.name})")
    if item.status is None:
        raise InputError(f"{item.name} is not placed")
    width, height = outlines[item.master]
    if item.orient in TURNED:
        width, height = height, width
    x, y = item.x / scale, item.y / scale
    return x, y, x + width, y + height


def is_logic(master):
    return not (FILL.match(master) or TAP.match(master) or MACRO.match(master))


def spare_cells(layout, prefix):
    """Spare cells by group and role, and those whose names break the convention."""
    pattern = re.compile(re.escape(prefix) + r"(g\d{2,3})_(\w+)")
    groups = {}
    strays = []
    for item in layout.components.values():
        if not item.name.startswith(prefix):
            continue
        match = pattern.fullmatch(item.name)
        if not match or match.group(2) not in ROLE_ORDER:
            strays.append(item.name)
            continue
        groups.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(item)
    ordered = {group: groups[group] for group in sorted(groups, key=lambda group: int(group[1:]))}
    return ordered, strays


def group_centre(roles, outlines, scale):
    boxes = [outline(item, outlines, scale) for items in roles.values() for item in items if item.status]
    if not boxes:
        return None
    return (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2, \
        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2


def load(args, path):
    outlines, sites = read_outlines(lef_paths(args.lef))
    return Layout(path), outlines, sites


def distance(args):
    layout, outlines, _ = load(args, args.def_file)
    groups, _ = spare_cells(layout, args.prefix)
    centres = {}
    for group, roles in groups.items():
        centre = group_centre(roles, outlines, layout.scale)
        if centre is not None:
            centres[group] = centre
    cells = []
    points = []
    for item in layout.components.values():
        if is_logic(item.master) and not item.name.startswith(args.prefix):
            box = outline(item, outlines, layout.scale)
            cells.append(item.name)
            points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    print(f"distance: {len(cells)} logic cells, {len(centres)} spare groups with placed cells", flush=True)
    if not centres:
        print(f"FAIL: {args.def_file} holds no spare groups")
        return 1
    if not cells:
        print(f"FAIL: {args.def_file} holds no logic cells")
        return 1

    # Manhattan distance of every logic cell to every group centre
    names = list(centres)
    cell_xy = numpy.array(points)
    centre_xy = numpy.array([centres[group] for group in names])
    spans = numpy.abs(cell_xy[:, None, 0] - centre_xy[None, :, 0]) + numpy.abs(cell_xy[:, None, 1] - centre_xy[None, :, 1])
    nearest = numpy.argmin(spans, axis=1)
    best = spans[numpy.arange(len(cells)), nearest]
    worst = int(numpy.argmax(best))
    largest = float(best[worst])
    beyond = int(numpy.sum(best > MAX_DISTANCE + EPSILON))
    group = names[nearest[worst]]
    print(f"distance: mean {best.mean():.2f} um, largest {largest:.2f} um from {cells[worst]} "
          f"({points[worst][0]:.3f}, {points[worst][1]:.3f}) to {group} ({centres[group][0]:.3f}, {centres[group][1]:.3f})")

    if args.damage:
        # Remove the group whose loss leaves some cell farthest from the others.
        if len(names) > 1:
            second = numpy.partition(spans, 1, axis=1)[:, 1]
        else:
            second = numpy.full(len(cells), numpy.inf)
        harm = []
        for column in range(len(names)):
            own = nearest == column
            harm.append(max(float(best[~own].max()) if (~own).any() else 0.0,
                            float(second[own].max()) if own.any() else 0.0))
        column = int(numpy.argmax(harm))
        dropped = [item.name for items in groups[names[column]].values() for item in items]
        layout.write(args.damage, dropped=dropped)
        print(f"damage: wrote {args.damage} without group {names[column]} ({len(dropped)} cells), "
              f"which leaves a cell {harm[column]:.2f} um from the nearest group")
        return 0

    print(f"distance: {beyond} logic cells more than {MAX_DISTANCE:g} um from a group centre")
    if largest > MAX_DISTANCE + EPSILON:
        print(f"FAIL: {cells[worst]} is {largest:.2f} um from the nearest group centre ({group}), "
              f"more than {MAX_DISTANCE:g} um")
        return 1
    print(f"PASS: every logic cell within {MAX_DISTANCE:g} um of a group centre, largest {largest:.2f} um")
    return 0


def count(args):
    settings = read_settings(args.settings)
    layout, outlines, _ = load(args, args.def_file)
    groups, strays = spare_cells(layout, args.prefix)
    failures = 0

    if args.damage:
        if not groups:
            raise InputError("no spare cell to remove")
        first = next(iter(groups.values()))
        victim = min((item for items in first.values() for item in items), key=lambda item: item.name)
        layout.write(args.damage, dropped=[victim.name])
        print(f"damage: wrote {args.damage} without {victim.name}")
        return 0

    # core, north strip and macro halos
    sizes, site_heights = utilization.lef_sizes(lef_paths(args.lef))
    scale, rows, placed = utilization.read_def(args.def_file)
    x0, y0, x1, y1 = utilization.core_box(rows, scale, site_heights)
    strip = y1 - (settings["north_strip"] - settings["macro_halo"])
    halo = settings["macro_halo"]
    halos = []
    for item in layout.components.values():
        if MACRO.match(item.master):
            box = outline(item, outlines, layout.scale)
            halos.append((item.name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    print(f"count: core top {y1:.3f} um, north strip above {strip:.3f} um, {len(halos)} macros with "
          f"{halo:g} um halos", flush=True)

    # each group complete and clear of the halos and the strip
    complete = 0
    blocked = 0
    spare_total = 0
    for group, roles in groups.items():
        problems = []
        missing = [role for role, _ in ROLES if role not in roles]
        if missing:
            problems.append("lacks " + " ".join(missing))
        for role, items in roles.items():
            spare_total += len(items)
            if len(items) > 1:
                problems.append(f"has {len(items)} cells as {role}")
            for item in items:
                if item.master != ROLE_MASTER[role]:
                    problems.append(f"{item.name} is {item.master}, not {ROLE_MASTER[role]}")
                if item.status not in ("PLACED", "FIXED"):
                    problems.append(f"{item.name} is not placed")
        if problems:
            failures += 1
            print(f"FAIL: group {group} is incomplete: " + ", ".join(problems))
        else:
            complete += 1
        for items in roles.values():
            for item in items:
                if item.status is None:
                    continue
                box = outline(item, outlines, layout.scale)
                under = [name for name, (hx0, hy0, hx1, hy1) in halos
                         if box[0] < hx1 - EPSILON and box[2] > hx0 + EPSILON
                         and box[1] < hy1 - EPSILON and box[3] > hy0 + EPSILON]
                if under:
                    blocked += 1
                    failures += 1
                    print(f"FAIL: {item.name} of group {group} lies under the halo of {under[0]}")
                if box[3] > strip + EPSILON:
                    blocked += 1
                    failures += 1
                    print(f"FAIL: {item.name} of group {group} reaches into the north strip ({box[3]:.3f} um)")
    if strays:
        failures += 1
        print(f"FAIL: {len(strays)} cells named {args.prefix}* are not spare_g<NN>_<role>, such as {sorted(strays)[0]}")

    # areas and utilization by the method of utilization.py
    used = 0.0
    cell_area = 0.0
    for name, master in placed:
        if master not in sizes:
            raise InputError(f"no LEF size for {master} ({name})")
        if not FILL.match(master):
            used += sizes[master]
            if is_logic(master):
                cell_area += sizes[master]
    spare_area = sum(sizes[item.master] for roles in groups.values() for items in roles.values()
                     for item in items if item.master in sizes)
    core = (x1 - x0) * (y1 - y0)
    with_spares = 100.0 * used / core
    without_spares = 100.0 * (used - spare_area) / core
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    group_area = sum(outlines[master][0] * outlines[master][1] for _, master in ROLES)
    print(f"count: {len(groups)} groups, {complete} complete, {spare_total} spare cells "
          f"(plan about {PLAN_GROUPS} groups, at most {MAX_GROUPS}, {len(ROLES)} cells a group)")
    print(f"count: spare area {spare_area:.1f} um2, {group_area:.2f} um2 a complete group")
    print(f"count: spares {share:.2f}% of the standard-cell area {cell_area:.1f} um2 "
          f"(plan about {PLAN_SHARE:g}%, about {PLAN_AREA:g} um2)")
    print(f"count: utilization {with_spares:.2f}% with the spares, {without_spares:.2f}% without")

    # verdicts
    if not groups:
        failures += 1
        print(f"FAIL: {args.def_file} holds no spare groups")
    elif len(groups) > MAX_GROUPS:
        failures += 1
        print(f"FAIL: {len(groups)} groups, more than {MAX_GROUPS}")
    elif complete == len(groups):
        print(f"PASS: {complete} complete groups of {len(ROLES)} cells, at most {MAX_GROUPS}")
    if groups and not blocked:
        print("PASS: no spare cell under a macro halo or in the north strip")
    low, high = TARGET_UTILIZATION - TOLERANCE, TARGET_UTILIZATION + TOLERANCE
    if abs(with_spares - TARGET_UTILIZATION) > TOLERANCE:
        failures += 1
        print(f"FAIL: utilization {with_spares:.2f}% is outside {low:.1f} to {high:.1f}%")
    else:
        print(f"PASS: utilization {with_spares:.2f}% within {low:.1f} to {high:.1f}%")

    print(f"count: {failures} failed")
    return 1 if failures else 0


def inventory(args):
    layout, outlines, _ = load(args, args.def_file)
    groups, strays = spare_cells(layout, args.prefix)
    if strays:
        print(f"FAIL: {len(strays)} cells named {args.prefix}* are not spare_g<NN>_<role>, such as {sorted(strays)[0]}")
        return 1
    if not groups:
        print(f"FAIL: {args.def_file} holds no spare cells")
        return 1
    lines = 0
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "cell", "master", "x_um", "y_um", "orientation", "centre_x_um", "centre_y_um"])
        for group, roles in groups.items():
            centre = group_centre(roles, outlines, layout.scale)
            for role in sorted(roles, key=ROLE_ORDER.get):
                for item in roles[role]:
                    if item.status is None:
                        raise InputError(f"{item.name} is not placed")
                    writer.writerow([group, item.name, item.master, f"{item.x / layout.scale:.3f}",
                                     f"{item.y / layout.scale:.3f}", item.orient,
                                     f"{centre[0]:.3f}", f"{centre[1]:.3f}"])
                    lines += 1
    print(f"inventory: {lines} spare cells in {len(groups)} groups written to {args.out}")
    print(f"PASS: inventory of {lines} spare cells")
    return 0


class Rows:
    """Base cells of each row, to find the gap a cell stands in."""

    def __init__(self, layout, outlines, names):
        self.ys = sorted({y for _, y in layout.rows})
        intervals = {}
        for name in names:
            item = layout.components[name]
            width, height = outlines_dbu(item, outlines, layout.scale)
            for y in self.ys_within(item.y, item.y + height):
                intervals.setdefault(y, []).append((item.x, item.x + width))
        self.starts = {}
        self.ends = {}
        for y, spans in intervals.items():
            spans.sort()
            self.starts[y] = [start for start, _ in spans]
            self.ends[y] = [end for _, end in spans]

    def ys_within(self, low, high):
        first = bisect.bisect_left(self.ys, low)
        last = bisect.bisect_left(self.ys, high)
        return self.ys[first:last]

    def gaps(self, x, y, width, height):
        """Gaps that a cell spans, and whether it overlaps a base cell."""
        found = []
        overlap = False
        for row in self.ys_within(y, y + height):
            ends = self.ends.get(row, [])
            starts = self.starts.get(row, [])
            index = bisect.bisect_right(ends, x)
            found.append((row, index))
            if index < len(starts) and starts[index] < x + width:
                overlap = True
        return found, overlap


def outlines_dbu(item, outlines, scale):
    if item.master not in outlines:
        raise InputError(f"no LEF size for {item.master} ({item.name})")
    if item.status is None:
        raise InputError(f"{item.name} is not placed")
    width, height = outlines[item.master]
    if item.orient in TURNED:
        width, height = height, width
    return round(width * scale), round(height * scale)


def fill(args):
    outlines, sites = read_outlines(lef_paths(args.lef))
    old = Layout(args.old_def)
    new = Layout(args.new_def)

    if args.damage:
        site = old.rows[0][0]
        if site not in sites:
            raise InputError(f"no LEF size for site {site}")
        step = round(sites[site][0] * new.scale)
        victim = next((item for item in new.components.values() if not FILL.match(item.master)
                       and item.name in old.components and item.status), None)
        if victim is None:
            raise InputError(f"{args.new_def} has no base cell to move")
        new.write(args.damage, shifted=victim.name, step=step)
        print(f"damage: wrote {args.damage} with {victim.name} moved right by {step} units, one site")
        return 0

    # base cells of the old layout in the new one
    base = [name for name, item in old.components.items() if not FILL.match(item.master)]
    removed = moved = remastered = 0
    examples = []
    for name in base:
        before = old.components[name]
        after = new.components.get(name)
        if after is None or FILL.match(after.master):
            removed += 1
            examples.append(f"{name} removed")
        elif after.master != before.master:
            remastered += 1
            examples.append(f"{name} is {after.master}, was {before.master}")
        elif (after.x, after.y, after.orient) != (before.x, before.y, before.orient):
            moved += 1
            examples.append(f"{name} moved from ({before.x}, {before.y}) {before.orient} to "
                            f"({after.x}, {after.y}) {after.orient}")
    print(f"fill: {len(base)} base cells, moved {moved}, removed {removed}, master changed {remastered}", flush=True)

    # fill taken out, and the gaps that new cells went into
    rows = Rows(old, outlines, base)
    if old.scale != new.scale:
        raise InputError(f"{args.old_def} and {args.new_def} have different units")
    added = [item for name, item in new.components.items() if name not in old.components and not FILL.match(item.master)]
    filled_gaps = set()
    over_base = []
    for item in added:
        width, height = outlines_dbu(item, outlines, new.scale)
        gaps, overlap = rows.gaps(item.x, item.y, width, height)
        filled_gaps.update(gaps)
        if overlap:
            over_base.append(item.name)
    spares = sum(1 for item in added if item.name.startswith(args.prefix))
    old_fill = [item for item in old.components.values() if FILL.match(item.master)]
    new_fill = [item for item in new.components.values() if FILL.match(item.master)]
    old_keys = {(item.master, item.x, item.y, item.orient) for item in old_fill}
    new_keys = {(item.master, item.x, item.y, item.orient) for item in new_fill}
    taken = [item for item in old_fill if (item.master, item.x, item.y, item.orient) not in new_keys]
    fill_added = sum(1 for item in new_fill if (item.master, item.x, item.y, item.orient) not in old_keys)
    stray = []
    for item in taken:
        width, height = outlines_dbu(item, outlines, old.scale)
        gaps, _ = rows.gaps(item.x, item.y, width, height)
        if not set(gaps) <= filled_gaps:
            stray.append(item.name)
    print(f"fill: {len(added)} new cells ({spares} named {args.prefix}*) in {len(filled_gaps)} row gaps, "
          f"{len(over_base)} over a base cell")
    print(f"fill: {len(old_fill)} fill and decap cells before, {len(taken)} gone or changed, {fill_added} added, "
          f"{len(stray)} gone from gaps without a new cell")

    # verdicts
    failures = 0
    if moved or removed or remastered:
        failures += 1
        print(f"FAIL: base cells moved {moved}, removed {removed}, master changed {remastered}, such as {examples[0]}")
    else:
        print(f"PASS: cells moved 0, removed 0, master changed 0 of {len(base)}")
    if over_base:
        failures += 1
        print(f"FAIL: {len(over_base)} new cells overlap a base cell, such as {over_base[0]}")
    if stray:
        failures += 1
        print(f"FAIL: {len(stray)} fill cells gone from row gaps without a new cell, such as {stray[0]}")
    elif not over_base:
        print(f"PASS: the {len(taken)} fill cells gone or changed all lie in the {len(filled_gaps)} gaps of new cells")
    print(f"fill: {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of a routed DEF.")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files (default: the kit's)")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("distance", help="largest distance from a logic cell to a group centre")
    command.add_argument("def_file")
    command.add_argument("--damage", metavar="OUT", help="write a copy without the group whose loss hurts most")
    command.set_defaults(run=distance)

    command = commands.add_parser("count", help="groups, their cells and area, and the utilization")
    command.add_argument("def_file")
    command.add_argument("--settings", default="flow/settings.tcl", help="settings with north_strip and macro_halo")
    command.add_argument("--damage", metavar="OUT", help="write a copy without one spare cell")
    command.set_defaults(run=count)

    command = commands.add_parser("inventory", help="list the spare cells in a CSV file")
    command.add_argument("def_file")
    command.add_argument("--out", required=True)
    command.set_defaults(run=inventory)

    command = commands.add_parser("fill", help="base cells kept, fill taken out only where new cells went")
    command.add_argument("old_def")
    command.add_argument("new_def")
    command.add_argument("--damage", metavar="OUT", help="write a copy of NEW_DEF with one base cell moved by a site")
    command.set_defaults(run=fill)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (InputError, check_floorplan.CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: cannot check: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
