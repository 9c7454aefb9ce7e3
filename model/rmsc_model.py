#!/usr/bin/env python3
# Mudstone-RMSC reference model

import argparse
import os
import sys
from collections import namedtuple
from dataclasses import dataclass, field

import numpy as np

NUM_REFS = 2
BLOCK = 16
TILE = 20
PATCH_SLOTS = 4
ROW_BUFFER_STRIDE = 120

CELL_COLOUR = {(0, 0): "G", (1, 0): "R", (0, 1): "B", (1, 1): "G"}
COLOURS = ("R", "G", "B")
RECIP = {2: 32768, 3: 21845, 4: 16384, 6: 10923}

Block = namedtuple("Block", "index stripe row camera col abscol")
Result = namedtuple("Result", "vx vy sad conf")
ZERO_RESULT = Result(0, 0, 0, 0)


@dataclass
class FrameConfig:
    cols: int
    rows: int
    refs_valid: tuple = (0, 0)
    conf_threshold: int = 0x80
    ghost_threshold: int = 0x10
    num_refs: int = NUM_REFS

    @property
    def width(self):
        return 32 * self.cols

    @property
    def height(self):
        return 16 * self.rows

    @property
    def plane_width(self):
        return 16 * self.cols

    @property
    def plane_height(self):
        return 8 * self.rows

    @property
    def blocks(self):
        return 4 * self.rows * self.cols

    def refs(self, camera):
        # Take the two bits of the register field, so that 7 counts as 3
        return min(self.refs_valid[camera] & 3, self.num_refs)


@dataclass
class BlockTrace:
    block: Block
    centres: list
    results: list
    blend_weights: list
    fill_weights: list
    ghost_failures: int


@dataclass
class FrameOutputs:
    bayer: list = field(default_factory=list)
    wpl: list = field(default_factory=list)
    vec: list = field(default_factory=list)
    preq: list = field(default_factory=list)
    trace: list = field(default_factory=list)


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# RGBW pattern and Bayer phase

def cell_colour(cell_x, cell_y):
    return CELL_COLOUR[(cell_x % 2, cell_y % 2)]


def rgbw_colour(x, y):
    if (x + y) % 2 == 0:
        return "W"
    return cell_colour(x // 2, y // 2)


def bayer_colour(x, y):
    if x % 2 == 0 and y % 2 == 0:
        return "R"
    if x % 2 == 1 and y % 2 == 1:
        return "B"
    return "G"


# Frame, stripes and block order

def block_order(config):
    index = 0
    for stripe in range(2):
        for row in range(config.rows):
            for camera in range(2):
                for col in range(config.cols):
                    abscol = stripe * config.cols + col
                    yield Block(index, stripe, row, camera, col, abscol)
                    index += 1


# White plane

def white_sample(w0, w1):
    return min(255, (w0 + w1 + 16) >> 5)


def white_plane(raw):
    raw = np.asarray(raw, dtype=np.int64)
    return np.minimum(255, (raw[0::2, 0::2] + raw[1::2, 1::2] + 16) >> 5)


# Tiles

def replace_outside(position, size):
    if position < 0:
        return position + 4
    if position >= size:
        return position - 4
    return position


def load_tile(frame, config, abscol, row):
    left = BLOCK * abscol - 2
    top = BLOCK * row - 2
    tile = []
    for i in range(TILE):
        y = replace_outside(top + i, config.height)
        tile.append([int(frame[y, replace_outside(left + j, config.width)]) for j in range(TILE)])
    return tile


def white_block(tile):
    return [[white_sample(tile[2 + 2 * qy][2 + 2 * qx], tile[3 + 2 * qy][3 + 2 * qx])
             for qx in range(8)]
            for qy in range(8)]


# Candidates and masks

def candidate_masked(vx, vy, xp, yp, config):
    inside_x = 0 <= xp + vx and xp + vx + 7 <= config.plane_width - 1
    inside_y = 0 <= yp + vy and yp + vy + 7 <= config.plane_height - 1
    return not (inside_x and inside_y)


def block_sad(white, plane, x, y):
    return int(np.abs(np.asarray(white) - plane[y:y + 8, x:x + 8]).sum())


# Best candidate and ties

def motion_search(white, plane, cx, cy, xp, yp, config):
    best = None
    best_key = None
    for dy in range(-7, 8):
        for dx in range(-7, 8):
            vx = cx + dx
            vy = cy + dy
            if candidate_masked(vx, vy, xp, yp, config):
                continue
            sad = block_sad(white, plane, xp + vx, yp + vy)

            # Keep the first one reached among equal keys
            key = (sad, abs(vx) + abs(vy))
            if best_key is None or key < best_key:
                best_key = key
                best = (vx, vy, sad)
    return best


# Confidence

def confidence(sad):
    return 255 - ((sad + 32) >> 6)


# Next search centre

def blend_weight(left_conf, conf_threshold):
    if left_conf > conf_threshold:
        return left_conf
    return 128


def search_centre(left, above, conf_threshold):
    if left is None and above is None:
        return 0, 0
    if left is None:
        return above.vx, above.vy
    if above is None:
        return left.vx, left.vy
    weight = blend_weight(left.conf, conf_threshold)
    px = (weight * left.vx + (256 - weight) * above.vx + 128) >> 8
    py = (weight * left.vy + (256 - weight) * above.vy + 128) >> 8
    return px, py


def clamp_centre(px, py, xp, yp, config):
    cx = clamp(px, -9, 8)
    cx = max(cx, min(8, 7 - xp))
    cx = min(cx, max(-9, config.plane_width - 15 - xp))

    cy = clamp(py, -5, 5)
    cy = max(cy, min(5, 7 - yp))
    cy = min(cy, max(-5, config.plane_height - 15 - yp))
    return cx, cy


# Vector row buffer

class VectorRowBuffer:

    def __init__(self, num_refs=NUM_REFS):
        self.num_refs = num_refs
        self.words = {}

    def write(self, camera, col, results):
        word = 0
        for i, result in enumerate(results):
            entry = (result.conf << 10) | ((result.vy & 31) << 5) | (result.vx & 31)
            word |= entry << (18 * i)
        self.words[ROW_BUFFER_STRIDE * camera + col] = word

    def read(self, camera, col):
        word = self.words[ROW_BUFFER_STRIDE * camera + col]
        entries = []
        for i in range(self.num_refs):
            entry = (word >> (18 * i)) & 0x3FFFF
            entries.append(Result(to_signed(entry, 5), to_signed(entry >> 5, 5), None, entry >> 10))
        return entries


# Patches

def patch_origin(abscol, row, vx, vy):
    return BLOCK * abscol - 2 + 2 * vx, BLOCK * row - 2 + 2 * vy


def fetch_patch(frame, config, x0, y0):
    # Leave samples outside the frame as None so that any use of them fails
    patch = []
    for i in range(TILE):
        y = y0 + i
        line = []
        for j in range(TILE):
            x = x0 + j
            inside = 0 <= x < config.width and 0 <= y < config.height
            line.append(int(frame[y, x]) if inside else None)
        patch.append(line)
    return patch


def patch_request(x0, y0, camera, ref, abscol, row, slot, last):
    word = x0 & 0x1FFF
    word |= (y0 & 0x1FFF) << 13
    word |= camera << 26
    word |= ref << 27
    word |= abscol << 29
    word |= row << 37
    word |= slot << 45
    word |= int(last) << 47
    return word


# Fill

def fill(tile, patches, ghost_threshold):
    """patches holds (x0, y0, samples, result) for each valid reference."""
    fill_value = {}
    fill_weight = {}
    ghost_failures = 0
    for qy in range(8):
        for qx in range(8):
            i0 = 2 + 2 * qy
            j0 = 2 + 2 * qx
            tile_white = white_sample(tile[i0][j0], tile[i0 + 1][j0 + 1])
            best = {}
            for x0, y0, samples, result in patches:
                cell = (samples[i0][j0], samples[i0][j0 + 1], samples[i0 + 1][j0], samples[i0 + 1][j0 + 1])

                # Skip a patch cell that lies outside the frame
                if None in cell:
                    continue

                # Apply the ghost test
                ref_white = white_sample(cell[0], cell[3])
                if abs(tile_white - ref_white) > ghost_threshold:
                    ghost_failures += 1
                    continue

                # Keep the most confident reference per colour, the first on a tie
                colour = cell_colour((x0 + j0) // 2, (y0 + i0) // 2)
                value = (cell[1] + cell[2] + 1) >> 1
                if colour not in best or result.conf > best[colour][1]:
                    best[colour] = (value, result.conf)

            for colour in COLOURS:
                value, weight = best.get(colour, (0, 0))
                fill_value[(qx, qy, colour)] = value
                fill_weight[(qx, qy, colour)] = weight
    return fill_value, fill_weight, ghost_failures


# Resample

def cell_white(tile, i, j):
    i -= i % 2
    j -= j % 2
    return (tile[i][j] + tile[i + 1][j + 1] + 1) >> 1


def site_count(px, py, colour):
    return sum(1
               for dy in range(-2, 3)
               for dx in range(-2, 3)
               if rgbw_colour(px + dx, py + dy) == colour)


def spatial_estimate(tile, px, py, colour):
    i = py + 2
    j = px + 2
    total = 0
    count = 0
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            if rgbw_colour(px + dx, py + dy) == colour:
                total += tile[i + dy][j + dx] - cell_white(tile, i + dy, j + dx)
                count += 1
    difference = (total * RECIP[count] + 32768) >> 16
    return clamp(cell_white(tile, i, j) + difference, 0, 4095)


def resample(tile, fill_value, fill_weight):
    pixels = []
    for py in range(BLOCK):
        line = []
        for px in range(BLOCK):
            target = bayer_colour(px, py)
            raw = tile[py + 2][px + 2]
            if rgbw_colour(px, py) == target:
                line.append(raw << 4)
                continue
            key = (px // 2, py // 2, target)
            weight = fill_weight[key]
            estimate = spatial_estimate(tile, px, py, target)
            line.append((weight * fill_value[key] + (256 - weight) * estimate + 8) >> 4)
        pixels.append(line)
    return pixels


# Outputs

def pack_bayer(pixels):
    beats = []
    for b in range(32):
        row = pixels[b >> 1]
        first = 8 * (b & 1)
        beats.append(sum(row[first + m] << (16 * m) for m in range(8)))
    return beats


def pack_white(white):
    return [sum(white[b][m] << (8 * m) for m in range(8)) for b in range(8)]


def pack_vector(result):
    return (result.sad << 18) | (result.conf << 10) | ((result.vy & 31) << 5) | (result.vx & 31)


# Frame

def run_frame(config, cur, refs, planes):
    """cur[k], refs[k][i] and planes[k][i] are 2-D arrays of camera k and reference i."""
    outputs = FrameOutputs()
    row_buffer = VectorRowBuffer(config.num_refs)
    last_index = config.blocks - 1
    left = None

    for block in block_order(config):
        xp = 8 * block.abscol
        yp = 8 * block.row
        refs_valid = config.refs(block.camera)

        # Load the tile and its white block
        tile = load_tile(cur[block.camera], config, block.abscol, block.row)
        white = white_block(tile)

        # Take the neighbours, with no left one at the start of a stripe row
        if block.col == 0:
            left = None
        above = row_buffer.read(block.camera, block.col) if block.row > 0 else None

        # Search every valid reference
        centres = []
        results = []
        blend_weights = []
        for i in range(config.num_refs):
            if i >= refs_valid:
                centres.append(None)
                results.append(ZERO_RESULT)
                continue
            left_result = left[i] if left is not None else None
            above_result = above[i] if above is not None else None
            if left_result is not None and above_result is not None:
                blend_weights.append(blend_weight(left_result.conf, config.conf_threshold))
            px, py = search_centre(left_result, above_result, config.conf_threshold)
            cx, cy = clamp_centre(px, py, xp, yp, config)
            vx, vy, sad = motion_search(white, planes[block.camera][i], cx, cy, xp, yp, config)
            centres.append((cx, cy))
            results.append(Result(vx, vy, sad, confidence(sad)))

        row_buffer.write(block.camera, block.col, results)
        left = results

        # Request and fetch the patches
        patches = []
        for i in range(refs_valid):
            result = results[i]
            x0, y0 = patch_origin(block.abscol, block.row, result.vx, result.vy)
            slot = block.index % PATCH_SLOTS
            last = block.index == last_index
            outputs.preq.append(patch_request(x0, y0, block.camera, i, block.abscol, block.row, slot, last))
            samples = fetch_patch(refs[block.camera][i], config, x0, y0)
            patches.append((x0, y0, samples, result))

        # Fill and resample
        fill_value, fill_weight, ghost_failures = fill(tile, patches, config.ghost_threshold)
        pixels = resample(tile, fill_value, fill_weight)

        outputs.bayer.extend(pack_bayer(pixels))
        outputs.wpl.extend(pack_white(white))
        outputs.vec.extend(pack_vector(result) for result in results)
        outputs.trace.append(BlockTrace(block, centres, results, blend_weights,
                                        list(fill_weight.values()), ghost_failures))
    return outputs


# Case files

CASE_WIDTHS = {"bayer": 32, "wpl": 16, "vec": 8, "preq": 12}


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def write_hex(path, values, digits, title):
    with open(path, "w") as handle:
        handle.write("// %s\n" % title)
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def read_case(folder, num_refs=NUM_REFS):
    config_words = read_hex(os.path.join(folder, "config.hex"))
    cols, rows, refs0, refs1, conf_threshold, ghost_threshold = config_words[:6]
    config = FrameConfig(cols, rows, (refs0, refs1), conf_threshold, ghost_threshold, num_refs)
    height = config.height
    width = config.width

    cur = np.array(read_hex(os.path.join(folder, "cur.hex")), dtype=np.int64)
    cur = cur.reshape(2, height, width)

    # Refuse a case written for another reference count
    refs = np.array(read_hex(os.path.join(folder, "ref.hex")), dtype=np.int64)
    if refs.size != 2 * num_refs * height * width:
        raise ValueError("ref.hex holds %d frames, not the %d of %d references per camera"
                         % (refs.size // (height * width), 2 * num_refs, num_refs))
    refs = refs.reshape(2, num_refs, height, width)
    planes = np.array(read_hex(os.path.join(folder, "plane.hex")), dtype=np.int64)
    planes = planes.reshape(2, num_refs, height // 2, width // 2)

    expected = {name: read_hex(os.path.join(folder, "exp_%s.hex" % name)) for name in CASE_WIDTHS}
    return config, config_words, cur, refs, planes, expected


def check_case(folder, num_refs=NUM_REFS):
    try:
        config, config_words, cur, refs, planes, expected = read_case(folder, num_refs)
    except ValueError as problem:
        return [str(problem)]
    outputs = run_frame(config, cur, refs, planes)
    problems = []

    # Compare the counts in the configuration
    if config_words[6] != config.blocks:
        problems.append("config block count %d, expected %d" % (config_words[6], config.blocks))
    if config_words[7] != len(outputs.preq):
        problems.append("config request count %d, expected %d" % (config_words[7], len(outputs.preq)))

    # Compare the planes with the reference frames
    for k in range(2):
        for i in range(num_refs):
            if not np.array_equal(planes[k][i], white_plane(refs[k][i])):
                problems.append("plane of camera %d reference %d is not the white plane of ref" % (k, i))

    # Compare every stream beat by beat
    for name in CASE_WIDTHS:
        got = getattr(outputs, name)
        want = expected[name]
        if len(got) != len(want):
            problems.append("%s: %d beats, file has %d" % (name, len(got), len(want)))
        mismatches = [b for b in range(min(len(got), len(want))) if got[b] != want[b]]
        if mismatches:
            problems.append("%s: %d beats differ, first at beat %d" % (name, len(mismatches), mismatches[0]))
    return problems


# Self-checks

SITE_TABLE = {
    (0, 0): ("R", 3), (0, 1): None, (0, 2): ("R", 2), (0, 3): ("G", 6),
    (1, 0): None, (1, 1): ("B", 3), (1, 2): ("G", 6), (1, 3): ("B", 4),
    (2, 0): ("R", 4), (2, 1): ("G", 6), (2, 2): ("R", 3), (2, 3): None,
    (3, 0): ("G", 6), (3, 1): ("B", 2), (3, 2): None, (3, 3): ("B", 3),
}

SPEC_RECIP = {2: 32768, 3: 21845, 4: 16384, 6: 10923}


def textured_frame(config, seed):
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:config.height, 0:config.width]
    frame = 1500 + 700 * np.sin(x / 5.0) * np.cos(y / 7.0) + rng.integers(-600, 600, size=x.shape)
    return np.clip(frame, 0, 4095).astype(np.int64)


def static_outputs(config, cur, ref):
    cur_pair = np.array([cur, cur])
    ref_set = np.array([[ref] * config.num_refs] * 2)
    planes = np.array([[white_plane(ref)] * config.num_refs] * 2)
    return run_frame(config, cur_pair, ref_set, planes)


def check_site_counts(table=SITE_TABLE, recip=RECIP):
    problems = []
    for (row, col), entry in sorted(table.items()):
        target = bayer_colour(col, row)
        if rgbw_colour(col, row) == target:
            found = None
        else:
            found = (target, site_count(col, row, target))
        if found != entry:
            problems.append("phase (%d, %d): pattern gives %s, table %s" % (col, row, found, entry))
    for n, value in SPEC_RECIP.items():
        if recip.get(n) != value or value != round(65536 / n):
            problems.append("RECIP[%d] = %s, the table has %d and 65536/n rounds to %d"
                            % (n, recip.get(n), value, round(65536 / n)))
    return problems


def check_static_frame(cur=None, ref=None, num_refs=NUM_REFS):
    config = FrameConfig(3, 3, (num_refs, num_refs), num_refs=num_refs)
    if cur is None:
        cur = textured_frame(config, 1)
    if ref is None:
        ref = cur
    outputs = static_outputs(config, cur, ref)
    problems = []
    for trace in outputs.trace:
        block = trace.block
        interior = 0 < block.row < config.rows - 1 and 0 < block.abscol < 2 * config.cols - 1
        for i, result in enumerate(trace.results):
            if interior and (result.vx, result.vy, result.conf) != (0, 0, 255):
                problems.append("block %d reference %d: %s" % (block.index, i, result))
    return problems


def check_candidates(clamp_function=clamp_centre):
    problems = []

    # Check the x and y ranges on their own, because masks and clamps are separable
    for cols, rows in ((2, 2), (3, 3), (120, 135)):
        config = FrameConfig(cols, rows)
        for abscol in range(2 * cols):
            xp = 8 * abscol
            for px in range(-16, 16):
                cx = clamp_function(px, 0, xp, 8, config)[0]
                for dx in range(-7, 8):
                    vx = cx + dx
                    if not -16 <= vx <= 15:
                        problems.append("C=%d a=%d px=%d: vx %d out of range" % (cols, abscol, px, vx))
                    elif not (0 <= xp + vx and xp + vx + 7 <= config.plane_width - 1):
                        problems.append("C=%d a=%d px=%d: vx %d masked" % (cols, abscol, px, vx))
                if not (0 <= cx + 16 - 7 and cx + 16 + 8 + 7 <= 39):
                    problems.append("C=%d a=%d px=%d: window columns exceeded" % (cols, abscol, px))
        for row in range(rows):
            yp = 8 * row
            for py in range(-12, 13):
                cy = clamp_function(0, py, 8, yp, config)[1]
                unmasked = [cy + dy for dy in range(-7, 8)
                            if not candidate_masked(0, cy + dy, 8, yp, config)]
                if not unmasked:
                    problems.append("R=%d r=%d py=%d: every candidate masked" % (rows, row, py))
                if len(unmasked) < 15 and 0 < row < rows - 1:
                    problems.append("R=%d r=%d py=%d: masked away from the edge" % (rows, row, py))
                if not (cy - 7 >= -12 and cy + 7 <= 12):
                    problems.append("R=%d r=%d py=%d: vy out of range" % (rows, row, py))
                if candidate_masked(0, 0, 8, yp, config):
                    problems.append("R=%d r=%d: zero vector masked" % (rows, row))
                if 0 in range(cy - 7, cy + 8) and 0 not in unmasked:
                    problems.append("R=%d r=%d py=%d: zero candidate masked" % (rows, row, py))
    return problems


def check_flat_frame(cur=None, ref=None, num_refs=NUM_REFS):
    config = FrameConfig(3, 2, (num_refs, num_refs), num_refs=num_refs)
    if cur is None:
        cur = np.full((config.height, config.width), 2000, dtype=np.int64)
    if ref is None:
        ref = cur
    outputs = static_outputs(config, cur, ref)
    problems = []
    for trace in outputs.trace:
        for i, result in enumerate(trace.results):
            if (result.vx, result.vy) != (0, 0):
                problems.append("block %d reference %d: %s" % (trace.block.index, i, result))
    return problems


SELF_CHECKS = (
    ("site counts and RECIP", check_site_counts, False),
    ("static textured frame", check_static_frame, True),
    ("candidates and masks", check_candidates, False),
    ("flat frame", check_flat_frame, True),
)


def run_self_checks(checks=SELF_CHECKS, num_refs=NUM_REFS):
    failed = 0
    for name, check, runs_frame in checks:
        problems = check(num_refs=num_refs) if runs_frame else check()
        if problems:
            failed += 1
            print("selftest %s: FAILED" % name)
            for problem in problems[:8]:
                print("  " + problem)
        else:
            print("selftest %s: ok" % name)
    print("%d passed, %d failed" % (len(checks) - failed, failed))
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Mudstone-RMSC reference model")
    parser.add_argument("--selftest", action="store_true", help="run the self-checks")
    parser.add_argument("--check", nargs="+", metavar="FOLDER",
                        help="recompute the expected files of a case, or of every case in a folder")
    parser.add_argument("--refs", type=int, default=NUM_REFS, choices=(2, 3),
                        help="NUM_REFS of the design, %d by default" % NUM_REFS)
    args = parser.parse_args()
    if not args.selftest and not args.check:
        parser.error("give --selftest or --check")

    passed = True
    if args.selftest:
        print("self-checks with %d references" % args.refs)
        passed = run_self_checks(num_refs=args.refs)

    # Take a folder of cases as every case in it
    folders = []
    for path in args.check or []:
        if os.path.isfile(os.path.join(path, "config.hex")):
            folders.append(path)
            continue
        found = sorted(os.path.join(path, name) for name in os.listdir(path)
                       if os.path.isfile(os.path.join(path, name, "config.hex")))
        if not found:
            print("case %s: FAILED, no config.hex found" % path)
            passed = False
        folders += found

    failed = 0
    for folder in folders:
        problems = check_case(folder, args.refs)
        print("case %s: %s" % (os.path.basename(os.path.normpath(folder)), "FAILED" if problems else "ok"))
        for problem in problems:
            print("  " + problem)
        failed += bool(problems)
    if folders:
        print("%d passed, %d failed" % (len(folders) - failed, failed))
    return 0 if passed and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
