#!/usr/bin/env python3
# Small spare layout for the CI self-tests

import argparse
import os
import random
import re
import sys

SUFFIX = "_ASAP7_75t_R"
SITE = "asap7sc7p5t"
SITE_WIDTH = 54
ROW_HEIGHT = 270
MARGIN = 2160
SITES = 660
ROWS = 40
TARGET = 0.52
SEED = 2

# The three groups stand side by side and each is needed, because without an end group the far top corner
# lies about 27 um from the next centre. The blocks stay in rows 2 to 4, below the north strip of the refs3 settings.
GROUPS = 3
GROUP_ROWS = (2, 3, 4)
GROUP_SITES = 64
TAP_SITES = (220, 440)

# roles of a group and their masters
KINDS = [("flop", "SDFHx1", 2), ("icg", "ICGx1", 1), ("inv", "INVx1", 4), ("buf", "BUFx2", 2), ("nand", "NAND2xp5", 4),
         ("nor", "NOR2xp33", 4), ("aoi", "AOI22xp5", 2), ("oai", "OAI22xp5", 2), ("xor", "XOR2xp5", 2),
         ("tielo", "TIELOx1", 1), ("tiehi", "TIEHIx1", 1)]
ROLES = [(f"{kind}{index}" if count > 1 else kind, master) for kind, master, count in KINDS for index in range(count)]

# logic masters and their weights
LOGIC = [("INVx1", 15), ("NAND2x1", 15), ("NOR2x1", 10), ("AOI21xp5", 8), ("OAI21xp5", 8), ("BUFx2", 8),
         ("AND2x2", 5), ("XOR2xp5", 5), ("AO22x1", 5), ("DFFHQNx1", 21)]
FILL = ["DECAPx10", "DECAPx4", "DECAPx1", "FILLER", "FILLERxp5"]


def read_widths(path):
    with open(path) as handle:
        text = handle.read()
    widths = {}
    for name, width in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY", text, re.S | re.M):
        widths[name] = round(float(width) * 1000 / SITE_WIDTH)
    needed = {master for _, master in ROLES} | {master for master, _ in LOGIC} | set(FILL) | {"TAPCELL"}
    missing = sorted(master + SUFFIX for master in needed if master + SUFFIX not in widths)
    if missing:
        sys.exit(f"make_def: {path} lacks {' '.join(missing)}")
    return {master: widths[master + SUFFIX] for master in needed}


def orientation(row):
    return "N" if row % 2 == 0 else "FS"


class Floor:
    def __init__(self):
        self.taken = [[False] * SITES for _ in range(ROWS)]
        self.cells = []

    def fits(self, row, site, width):
        return site + width <= SITES and not any(self.taken[row][site:site + width])

    def place(self, name, master, row, site, width, orient=None, fixed=False):
        if not self.fits(row, site, width):
            raise ValueError(f"{name} overlaps at row {row}, site {site}")
        self.taken[row][site:site + width] = [True] * width
        self.cells.append((name, master, row, site, orient or orientation(row), fixed))


def block_left(group):
    centre = SITES * (2 * group + 1) // (2 * GROUPS)
    return centre - GROUP_SITES // 2


def add_taps(floor, widths):
    width = widths["TAPCELL"]
    for row in range(ROWS):
        floor.place(f"PHY_EDGE_ROW_{row}_Left", "TAPCELL", row, 0, width, fixed=True)
        floor.place(f"PHY_EDGE_ROW_{row}_Right", "TAPCELL", row, SITES - width, width,
                    "FN" if row % 2 == 0 else "S", fixed=True)
        for index, site in enumerate(TAP_SITES):
            floor.place(f"TAP_TAPCELL_ROW_{row}_{index}", "TAPCELL", row, site, width, fixed=True)


def add_groups(floor, widths):
    """Pack each group into its block, widest cells first, each into the emptiest row."""
    for group in range(GROUPS):
        left = block_left(group)
        ends = {row: left for row in GROUP_ROWS}
        for role, master in sorted(ROLES, key=lambda item: -widths[item[1]]):
            row = min(GROUP_ROWS, key=lambda row: (ends[row], row))
            if ends[row] + widths[master] > left + GROUP_SITES:
                raise ValueError(f"group {group} does not fit its block")
            floor.place(f"spare_g{group:02d}_{role}", master, row, ends[row], widths[master])
            ends[row] += widths[master]


def add_logic(floor, widths):
    """Scan the rows and place runs of logic cells, then gaps, keeping the running utilization near the target."""
    draw = random.Random(SEED)
    masters = [master for master, _ in LOGIC]
    weights = [weight for _, weight in LOGIC]
    master = draw.choices(masters, weights)[0]
    band = draw.randint(4, 40)
    placing = True
    used = scanned = 0
    number = 0
    for row in range(ROWS):
        site = 0
        while site < SITES:
            if floor.taken[row][site]:
                used += 1
                scanned += 1
                site += 1
            elif placing and floor.fits(row, site, widths[master]):
                floor.place(f"_{number}_", master, row, site, widths[master])
                number += 1
                used += widths[master]
                scanned += widths[master]
                site += widths[master]
                master = draw.choices(masters, weights)[0]
            else:
                scanned += 1
                site += 1

            # switch between runs and gaps at a random distance from the target
            if placing and used >= TARGET * scanned + band:
                placing = False
                band = draw.randint(4, 40)
            elif not placing and used <= TARGET * scanned - band:
                placing = True
                band = draw.randint(4, 40)
    return number


def fill_cells(taken, widths):
    """Fill every free run of sites, cut at the group blocks so that fill outside them is the same in both layouts."""
    edges = {edge for group in range(GROUPS) for edge in (block_left(group), block_left(group) + GROUP_SITES)}
    cells = []
    for row in range(ROWS):
        site = 0
        while site < SITES:
            if taken[row][site]:
                site += 1
                continue
            end = site
            while end < SITES and not taken[row][end] and (end == site or end not in edges):
                end += 1
            while site < end:
                master = next(master for master in FILL if widths[master] <= end - site)
                cells.append((f"FILLER_{row}_{site}", master, row, site, orientation(row), False))
                site += widths[master]
    return cells


def write_def(path, design, cells):
    width = SITES * SITE_WIDTH + 2 * MARGIN
    height = ROWS * ROW_HEIGHT + 2 * MARGIN
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
    for row in range(ROWS):
        lines.append(f"ROW ROW_{row} {SITE} {MARGIN} {MARGIN + row * ROW_HEIGHT} {orientation(row)} "
                     f"DO {SITES} BY 1 STEP {SITE_WIDTH} 0 ;")
    lines.append(f"COMPONENTS {len(cells)} ;")
    for name, master, row, site, orient, fixed in sorted(cells, key=lambda cell: (cell[2], cell[3])):
        status = "+ SOURCE DIST + FIXED" if fixed else "+ PLACED"
        lines.append(f"    - {name} {master}{SUFFIX} {status} ( {MARGIN + site * SITE_WIDTH} "
                     f"{MARGIN + row * ROW_HEIGHT} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Write a small routed DEF with spare groups, and one without them.")
    parser.add_argument("folder", help="build folder for new.def and old.def")
    parser.add_argument("--lef", default=os.path.join(flow_home, "platforms", "asap7", "lef",
                                                      "asap7sc7p5t_28_R_1x_220121a.lef"))
    args = parser.parse_args()

    widths = read_widths(args.lef)
    floor = Floor()
    add_taps(floor, widths)
    add_groups(floor, widths)
    spares = [cell for cell in floor.cells if cell[0].startswith("spare_")]
    logic = add_logic(floor, widths)

    # give the group sites to fill in the old layout
    old_taken = [list(row) for row in floor.taken]
    for _, master, row, site, _, _ in spares:
        old_taken[row][site:site + widths[master]] = [False] * widths[master]
    base = [cell for cell in floor.cells if not cell[0].startswith("spare_")]
    new_cells = floor.cells + fill_cells(floor.taken, widths)
    old_cells = base + fill_cells(old_taken, widths)

    # write both
    os.makedirs(args.folder, exist_ok=True)
    write_def(os.path.join(args.folder, "new.def"), "spares_selftest", new_cells)
    write_def(os.path.join(args.folder, "old.def"), "spares_selftest", old_cells)

    # bad inputs: every second logic cell gone, so the utilization falls out of its band, and one
    # spare cell put onto the place of a base logic cell
    sparse = [cell for cell in new_cells if not (re.fullmatch(r"_\d+_", cell[0]) and int(cell[0][1:-1]) % 2)]
    write_def(os.path.join(args.folder, "sparse.def"), "spares_selftest", sparse)
    victim = next(cell for cell in base if re.fullmatch(r"_\d+_", cell[0]) and cell[2] == ROWS // 2)
    moved = next(cell for cell in spares if cell[1] == "INVx1")
    overlap = [cell if cell is not moved else (moved[0], moved[1], victim[2], victim[3], victim[4], moved[5])
               for cell in new_cells]
    write_def(os.path.join(args.folder, "overlap.def"), "spares_selftest", overlap)
    used = sum(widths[cell[1]] for cell in floor.cells)
    print(f"make_def: {ROWS} rows of {SITES} sites, {logic} logic cells, {len(spares)} spare cells in {GROUPS} groups, "
          f"{len(base) - logic} taps, utilization {100.0 * used / (ROWS * SITES):.2f}%")
    print(f"make_def: wrote {args.folder}/new.def ({len(new_cells)} components) and "
          f"{args.folder}/old.def ({len(old_cells)} components)")
    print(f"make_def: wrote {args.folder}/sparse.def without {len(new_cells) - len(sparse)} logic cells and "
          f"{args.folder}/overlap.def with {moved[0]} on {victim[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
