#!/usr/bin/env python3
# Generator of the test cases in tests/cases

import argparse
import os
import sys
from collections import Counter
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rmsc_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

# Scenes are drawn larger than the frame so that displaced frames have content at the edges
PAD = 64
CHANNELS = ("W", "R", "G", "B")
WORKLOAD_COLUMNS = 12


@dataclass
class MovingObject:
    x: float
    y: float
    radius: float
    level: float
    tint: tuple
    motion: tuple


@dataclass
class Case:
    name: str
    config: model.FrameConfig
    cur: np.ndarray
    refs: np.ndarray
    info: dict


# Scene content

def smooth_noise(rng, shape, radius):
    size = 2 * radius + 1
    noise = rng.standard_normal((shape[0] + 2 * radius, shape[1] + 2 * radius))
    kernel = np.ones(size) / size
    noise = np.apply_along_axis(np.convolve, 0, noise, kernel, "valid")
    noise = np.apply_along_axis(np.convolve, 1, noise, kernel, "valid")
    return noise / noise.std()


def tint(rng, light, shape):
    scene = {"W": light}
    for name, gain in (("R", 0.45), ("G", 0.6), ("B", 0.35)):
        scene[name] = gain * light * (1.0 + 0.2 * smooth_noise(rng, shape, 6))
    return {name: np.clip(value, 0, 4095) for name, value in scene.items()}


def make_scene(rng, height, width, texture=380.0, edges=6):
    shape = (height + 2 * PAD, width + 2 * PAD)
    y, x = np.mgrid[0:shape[0], 0:shape[1]].astype(float)

    # Add gradients, edges and texture
    light = 1500.0 + 400.0 * x / shape[1]
    light += 450.0 * np.sin(x / rng.uniform(18, 40) + rng.uniform(0, 6))
    light += 350.0 * np.cos(y / rng.uniform(12, 30) + rng.uniform(0, 6))
    for _ in range(edges):
        top = rng.integers(0, shape[0])
        left = rng.integers(0, shape[1])
        bottom = top + rng.integers(6, 40)
        right = left + rng.integers(6, 60)
        light[top:bottom, left:right] += rng.uniform(-800, 800)
    light += texture * smooth_noise(rng, shape, 1)
    return tint(rng, light, shape)


def gradient_scene(rng, height, width):
    shape = (height + 2 * PAD, width + 2 * PAD)
    y, x = np.mgrid[0:shape[0], 0:shape[1]].astype(float)

    # Peak a steep vertical gradient at mid height, so that it crosses mid grey at the top
    # and bottom rows and never repeats under a vertical shift
    middle = height / 4.0 - 0.5
    plane_row = (y - PAD) / 2.0
    light = 16.0 * (128.0 + 110.0 * (1.0 - np.abs(plane_row - middle) / middle))
    light += 250.0 * smooth_noise(rng, (1, shape[1]), 1) + 60.0 * smooth_noise(rng, shape, 1)
    return tint(rng, light, shape)


def add_zebra(scene, abscol, row, cols):
    # Drive the stripes past both ends of the range so that noise cannot break exact ties
    top = PAD + 16 * row - 16
    left = PAD + 16 * abscol - 16
    for name in CHANNELS:
        area = scene[name][top:top + 48, left:left + 16 * cols + 32]
        area[:, :] = 4500.0
        area[:, 0::4] = -400.0
        area[:, 1::4] = -400.0


def pattern_index(x, y):
    names = np.empty(x.shape, dtype=np.int64)
    for py in range(4):
        for px in range(4):
            names[(x % 4 == px) & (y % 4 == py)] = CHANNELS.index(model.rgbw_colour(px, py))
    return names


def sample(channels, xs, ys, pattern):
    frame = np.zeros(xs.shape)
    for index, name in enumerate(CHANNELS):
        mask = pattern == index
        frame[mask] = channels[name][ys[mask], xs[mask]]
    return frame


def render(scene, height, width, background=(0, 0), regions=(), objects=(), ref=None):
    """Regions are (left, top, right, bottom, vector) in current pixels, painted in order."""
    y, x = np.mgrid[0:height, 0:width]
    pattern = pattern_index(x, y)

    # Displace the background and every region that moved
    vx = np.full(x.shape, background[0])
    vy = np.full(x.shape, background[1])
    for left, top, right, bottom, (region_vx, region_vy) in regions:
        inside = (x >= left + 2 * region_vx) & (x < right + 2 * region_vx)
        inside &= (y >= top + 2 * region_vy) & (y < bottom + 2 * region_vy)
        vx[inside] = region_vx
        vy[inside] = region_vy
    frame = sample(scene, x + PAD - 2 * vx, y + PAD - 2 * vy, pattern)

    # Paint the objects where they were at this frame
    for item in objects:
        object_vx, object_vy = item.motion[ref] if ref is not None else (0, 0)
        u = x - 2 * object_vx - item.x
        v = y - 2 * object_vy - item.y
        inside = u * u + v * v < item.radius * item.radius
        light = item.level + 300.0 * np.sin(u / 2.3) * np.cos(v / 3.1)
        values = {"W": light}
        for name, gain in zip(("R", "G", "B"), item.tint):
            values[name] = gain * light
        for index, name in enumerate(CHANNELS):
            mask = inside & (pattern == index)
            frame[mask] = values[name][mask]
    return frame


def finish(frame, rng=None, noise=0.0, offset=0.0):
    if rng is not None and noise:
        frame = frame + rng.normal(0.0, noise, frame.shape)
    return np.clip(np.rint(frame + offset), 0, 4095).astype(np.int64)


def block_rect(abscol, row, cols=1, rows=1):
    return (16 * abscol, 16 * row, 16 * (abscol + cols), 16 * (row + rows))


def moving_frames(config, seed, motions, noise=6.0, scene_function=make_scene, regions=None,
                  objects=None, offsets=None, zebras=None):
    """motions[k][i] is the background vector of camera k, reference i, for the config's references."""
    rng = np.random.default_rng(seed)
    height = config.height
    width = config.width
    cur = []
    refs = []
    for camera in range(2):
        scene = scene_function(rng, height, width)
        if zebras and zebras[camera]:
            add_zebra(scene, *zebras[camera])
        camera_objects = objects[camera] if objects else ()
        cur.append(finish(render(scene, height, width, objects=camera_objects)))
        camera_refs = []
        for i in range(config.num_refs):
            camera_regions = regions[camera][i] if regions else ()
            frame = render(scene, height, width, motions[camera][i], camera_regions, camera_objects, ref=i)
            offset = offsets[camera][i] if offsets else 0.0
            camera_refs.append(finish(frame, rng, noise, offset))
        refs.append(camera_refs)
    return np.array(cur), np.array(refs)


# Cases

def per_ref(lists, refs):
    return [entries[:refs] for entries in lists]


def case_workload(refs, cols=WORKLOAD_COLUMNS):
    config = model.FrameConfig(cols, 2, (refs, refs), num_refs=refs)
    motions = per_ref([[(3, 0), (-5, 0), (1, -2)], [(6, 0), (-2, 0), (-4, 1)]], refs)

    # Put a zebra crossing under camera 0 so that candidates tie exactly
    zebra = [(4, 1, 3), None]
    cur, frames = moving_frames(config, 101, motions, zebras=zebra)
    return Case("workload", config, cur, frames, {"motions": motions})


def shifted(vector, step):
    return vector[0] + step, vector[1]


def case_vectors(refs):
    config = model.FrameConfig(4, 3, (refs, refs), num_refs=refs)

    # Move reference 0 by block row, reference 1 by pairs of block columns and reference 2
    # by block column and row together
    row_vectors = [[(6, 0), (4, 1), (5, 0)], [(-3, 1), (-5, -1), (-4, 0)]]
    col_vectors = [[(-6, 0), (-5, 0), (-4, 0), (-3, 0)], [(4, 0), (5, 0), (6, 0), (7, 0)]]
    block_vectors = [[(1, -2), (0, 2), (2, -1)], [(-1, 2), (1, -2), (0, 3)]]
    regions = []
    for camera in range(2):
        by_row = [block_rect(0, r, 2 * config.cols, 1) + (row_vectors[camera][r],) for r in range(config.rows)]
        by_col = [block_rect(2 * n, 0, 2, config.rows) + (col_vectors[camera][n],) for n in range(config.cols)]
        by_both = [block_rect(a, r, 1, 1) + (shifted(block_vectors[camera][r], a % 3 - 1),)
                   for r in range(config.rows) for a in range(2 * config.cols)]
        regions.append([by_row, by_col, by_both][:refs])
    motions = per_ref([[(0, 0)] * 3, [(0, 0)] * 3], refs)
    cur, frames = moving_frames(config, 102, motions, regions=regions)
    return Case("vectors", config, cur, frames, {"rows": row_vectors, "cols": col_vectors})


def case_edges_shift(refs):
    config = model.FrameConfig(2, 3, (refs, refs), num_refs=refs)

    # Use a steep vertical gradient, so that in the top and bottom rows a masked candidate
    # would beat every candidate inside the plane if the rows outside held mid grey
    motions = per_ref([[(0, 3), (0, -3), (0, 2)], [(0, -3), (0, 3), (0, -2)]], refs)

    # Draw another scene at three references, where seed 103 lets a block of the bottom row
    # match a vector of (12, -4) away from the shift
    seed = 103 if refs == 2 else 105
    cur, frames = moving_frames(config, seed, motions, scene_function=gradient_scene)
    return Case("edges_shift", config, cur, frames, {"motions": motions})


def case_stripe1(refs):
    config = model.FrameConfig(3, 3, (refs, refs), num_refs=refs)

    # Move the stripes apart so that no region covers another, and keep column 0 near zero
    # because a negative vector there points out of the frame
    stripe_vectors = [[((0, 0), (-4, 0), (4, 0)), ((2, 0), (-5, 0), (3, 0)), ((1, 0), (-3, 0), (2, 1))],
                      [((1, 0), (-2, 0), (6, 0)), ((0, 0), (-3, 0), (5, 0)), ((0, 0), (-4, 1), (3, 0))]]
    regions = []
    for camera in range(2):
        camera_regions = []
        for i in range(refs):
            edge, west, east = stripe_vectors[camera][i]
            camera_regions.append([block_rect(1, 0, config.cols - 1, config.rows) + (west,),
                                   block_rect(config.cols, 0, config.cols, config.rows) + (east,),
                                   block_rect(0, 0, 1, config.rows) + (edge,)])
        regions.append(camera_regions)
    motions = per_ref([[(0, 0)] * 3, [(0, 0)] * 3], refs)
    cur, frames = moving_frames(config, 104, motions, regions=regions)
    return Case("stripe1", config, cur, frames, {"stripes": stripe_vectors})


def case_refs(name, refs_valid, seed, refs):
    config = model.FrameConfig(2, 2, refs_valid, num_refs=refs)
    motions = per_ref([[(2, 0), (-3, 0), (1, 1)], [(-1, 0), (4, 0), (-3, -1)]], refs)
    objects = [[MovingObject(40, 14, 7, 3400, (0.8, 0.4, 0.2), [(-2, 1), (3, 0), (1, -2)])],
               [MovingObject(20, 18, 6, 500, (0.3, 0.5, 0.9), [(1, -1), (-2, 1), (2, 0)])]]
    cur, frames = moving_frames(config, seed, motions, objects=objects)
    return Case(name, config, cur, frames, {"motions": motions})


def case_flat_then_texture(refs):
    config = model.FrameConfig(4, 2, (refs, refs), num_refs=refs)
    rng = np.random.default_rng(108)
    textured = [(1, 2), (1, config.cols + 2)]
    cur = np.full((2, config.height, config.width), 4095, dtype=np.int64)
    for camera, (row, abscol) in enumerate(textured):
        scene = make_scene(rng, config.height, config.width, texture=500.0)
        frame = finish(render(scene, config.height, config.width))
        left, top, right, bottom = block_rect(abscol, row)
        cur[camera, top:bottom, left:right] = frame[top:bottom, left:right]

    # Keep the camera still, with a little noise on the references
    frames = np.array([[finish(cur[camera], rng, 6.0) for _ in range(refs)] for camera in range(2)])
    return Case("flat_then_texture", config, cur, frames, {"textured": textured})


def case_ghost(refs):
    config = model.FrameConfig(2, 2, (refs, refs), num_refs=refs)
    motions = per_ref([[(0, 0), (1, 0), (-1, 0)], [(0, 0), (-1, 0), (1, 0)]], refs)
    objects = [[MovingObject(42, 15, 9, 3600, (0.9, 0.4, 0.2), [(-3, 1), (2, -2), (1, 2)])],
               [MovingObject(22, 17, 8, 300, (0.4, 0.5, 1.0), [(3, 0), (-2, -1), (-1, 2)])]]
    cur, frames = moving_frames(config, 109, motions, objects=objects)
    return Case("ghost", config, cur, frames, {"motions": motions})


def case_thresholds(refs):
    config = model.FrameConfig(2, 2, (refs, refs), ghost_threshold=0x04, num_refs=refs)

    # Arrange camera 0 so that the centre of stripe 1, row 1, column 1 lands either side of
    # zero depending on the blend weight of the left vector (-12, 0)
    west_layout = [(0, 2, (-6, 0)), (0, 3, (-2, 0)), (1, 2, (-12, 0)), (1, 3, (0, 0))]

    # Arrange camera 1 so that row 0 reaches (15, 0) only when its centre is L alone
    row_layout = [(0, 0, (14, 0)), (0, 1, (15, 0))]

    regions = []
    for layout in (west_layout, row_layout):
        blocks = [block_rect(abscol, row) + (vector,) for row, abscol, vector in layout]
        regions.append([blocks] * refs)
    motions = per_ref([[(2, 0)] * 3, [(1, 0)] * 3], refs)
    offsets = per_ref([[0.0, 160.0, -96.0], [0.0, -320.0, 224.0]], refs)
    cur, frames = moving_frames(config, 110, motions, regions=regions, offsets=offsets)

    # Put CONF_THRESHOLD exactly on the confidence of that left vector, which no blend affects
    outputs = model.run_frame(config, cur, frames, white_planes(frames))
    left = results_at(outputs)[(1, 1, 0, 0)][1]
    config.conf_threshold = left.conf
    return Case("thresholds", config, cur, frames, {"west": west_layout, "row": row_layout})


def plane_raw(rng, plane):
    # Split each plane sample into two white samples that keep it exactly
    raw = rng.integers(0, 4096, size=(2 * plane.shape[0], 2 * plane.shape[1]))
    jitter = rng.integers(-8, 9, size=plane.shape)
    raw[0::2, 0::2] = 16 * plane + jitter
    raw[1::2, 1::2] = 16 * plane - jitter
    return raw


def move_block(ref, cur, row, abscol, vector, offset=0):
    top, left = 16 * row, 16 * abscol
    vx, vy = vector
    area = cur[top:top + 16, left:left + 16].copy()
    area[0::2, 0::2] += 16 * offset
    area[1::2, 1::2] += 16 * offset
    ref[top + 2 * vy:top + 2 * vy + 16, left + 2 * vx:left + 2 * vx + 16] = area


def set_plane(raw, top, left, plane):
    rows, cols = plane.shape
    raw[2 * top:2 * (top + rows):2, 2 * left:2 * (left + cols):2] = 16 * plane
    raw[2 * top + 1:2 * (top + rows):2, 2 * left + 1:2 * (left + cols):2] = 16 * plane


def case_thresholds_bit2(refs):
    # Take the frames of thresholds with CONF_THRESHOLD below the left vector's confidence by bit 2
    # alone, so that a threshold with bit 2 set gives another vector.
    case = case_thresholds(refs)
    confidence = case.config.conf_threshold
    if not confidence & 4:
        raise ValueError("the left vector's confidence 0x%02x has bit 2 clear" % confidence)
    case.config.conf_threshold = confidence & ~4
    return Case("thresholds_bit2", case.config, case.cur, case.refs, case.info)


def case_blend_tie(refs):
    config = model.FrameConfig(2, 2, (refs, refs), num_refs=refs)
    rng = np.random.default_rng(111)
    shape = (config.plane_height, config.plane_width)
    cur = np.array([plane_raw(rng, rng.integers(40, 216, shape)) for _ in range(2)])
    frames = np.array([[plane_raw(rng, rng.integers(1, 256, shape)) for _ in range(refs)]
                       for _ in range(2)])

    # Blend camera 0, stripe 0, reference 0 into a centre that sits just above a rounding step.
    # L = (0, 0) with confidence 228, from a white offset of 27, and A = (6, 0) give
    # 228*0 + 28*6 + 128 = 296, so the centre is 1 and the block's (8, 0) is on the window edge.
    layout = [(0, 0, (0, 0), 0), (0, 1, (6, 0), 0), (1, 0, (0, 0), 27), (1, 1, (8, 0), 0)]
    for row, abscol, vector, offset in layout:
        move_block(frames[0][0], cur[0], row, abscol, vector, offset)

    # Give camera 1's first block of stripe 1 horizontal stripes that reference 0 holds nine
    # samples wide, so (1, 3) and (2, 3) tie on SAD and their |vx| + |vy| are 4 and 5
    levels = np.array([40, 200, 90, 160, 60, 220, 120, 180])
    set_plane(cur[1], 0, 16, np.repeat(levels[:, None], 8, axis=1))
    set_plane(frames[1][0], 3, 17, np.repeat(levels[:, None], 9, axis=1))
    return Case("blend_tie", config, cur, frames, {"layout": layout, "levels": levels})


def case_last_pass(refs):
    config = model.FrameConfig(2, 3, (refs, refs), num_refs=refs)

    # Move every reference down by 12 and right by 8 to 13, so that the top-row blocks,
    # whose centre is clamped to (7, 5) or (8, 5), find their best in the last pass
    # (dy = +7, dx from +1 to +7), which the matcher folds on its last step
    motions = per_ref([[(9, 12), (11, 12), (13, 12)], [(8, 12), (10, 12), (12, 12)]], refs)
    cur, frames = moving_frames(config, 116, motions)
    return Case("last_pass", config, cur, frames, {"motions": motions})


def case_list(refs, workload_columns=WORKLOAD_COLUMNS):
    cases = {
        "workload": lambda: case_workload(refs, workload_columns),
        "vectors": lambda: case_vectors(refs),
        "edges_shift": lambda: case_edges_shift(refs),
        "stripe1": lambda: case_stripe1(refs),
        "refs_one": lambda: case_refs("refs_one", (1, 1), 105, refs),
        "refs_none": lambda: case_refs("refs_none", (0, 0), 106, refs),
        "refs_mixed": lambda: case_refs("refs_mixed", (refs, 1), 107, refs),
        "flat_then_texture": lambda: case_flat_then_texture(refs),
        "ghost": lambda: case_ghost(refs),
        "thresholds": lambda: case_thresholds(refs),
        "thresholds_bit2": lambda: case_thresholds_bit2(refs),
        "blend_tie": lambda: case_blend_tie(refs),
    }
    if refs < 3:
        return cases

    # Mix every REFS_VALID value between the cameras. The register field has two bits, so
    # a value above 3 is written as 7, whose field reads 3.
    cases["refs_two_none"] = lambda: case_refs("refs_two_none", (2, 0), 112, refs)
    cases["refs_none_three"] = lambda: case_refs("refs_none_three", (0, 3), 113, refs)
    cases["refs_one_two"] = lambda: case_refs("refs_one_two", (1, 2), 114, refs)
    cases["refs_above"] = lambda: case_refs("refs_above", (7, 2), 115, refs)
    cases["last_pass"] = lambda: case_last_pass(refs)
    return cases


# Checks of the cases

def results_at(outputs):
    return {(t.block.stripe, t.block.row, t.block.camera, t.block.col): t.results for t in outputs.trace}


def check_flat_then_texture(case, outputs):
    problems = []
    results = results_at(outputs)
    for camera, (row, abscol) in enumerate(case.info["textured"]):
        stripe, col = divmod(abscol, case.config.cols)
        for i, result in enumerate(results[(stripe, row, camera, col)]):
            if (result.vx, result.vy) != (0, 0):
                problems.append("camera %d reference %d: textured block has %s" % (camera, i, result))
    return problems


def check_edges_shift(case, outputs):
    problems = []
    config = case.config
    for trace in outputs.trace:
        block = trace.block
        for i, result in enumerate(trace.results):
            shift = case.info["motions"][block.camera][i][1]
            wanted_row = 0 if shift > 0 else config.rows - 1
            if block.row == wanted_row and (result.vx, result.vy) != (0, shift):
                problems.append("block %d reference %d in row %d: %s" % (block.index, i, block.row, result))
    return problems


def check_stripe1(case, outputs):
    problems = []
    config = case.config
    results = results_at(outputs)
    for row in range(1, config.rows):
        for camera in range(2):
            left = results[(0, row, camera, config.cols - 1)]
            above = results[(1, row - 1, camera, 0)]
            for i in range(config.num_refs):
                if (left[i].vx, left[i].vy) == (above[i].vx, above[i].vy):
                    problems.append("row %d camera %d reference %d: left and above are both %s"
                                    % (row, camera, i, left[i]))
    return problems


def check_vectors(case, outputs):
    results = results_at(outputs)
    lower = [(key, found) for key, found in results.items() if key[1] > 0]
    differing = 0
    for (stripe, row, camera, col), found in lower:
        above = {(result.vx, result.vy) for result in results[(stripe, row - 1, camera, col)]}
        differing += len(above) == case.config.num_refs
    print("  above vectors differ between the references at %d of %d blocks" % (differing, len(lower)))
    if 4 * differing < 3 * len(lower):
        return ["too few blocks see different above vectors"]
    return []


def check_thresholds_bit2(case, outputs):
    config = case.config
    raised = model.FrameConfig(config.cols, config.rows, config.refs_valid, conf_threshold=config.conf_threshold | 4,
                               ghost_threshold=config.ghost_threshold, num_refs=config.num_refs)
    other = model.run_frame(raised, case.cur, case.refs, white_planes(case.refs))
    vec_changes = sum(a != b for a, b in zip(outputs.vec, other.vec))
    print("  against CONF_THRESHOLD 0x%02x: %d vector beats differ" % (config.conf_threshold | 4, vec_changes))
    return [] if vec_changes else ["bit 2 of CONF_THRESHOLD changes no vector"]


def check_ghost(case, outputs):
    failures = sum(t.ghost_failures for t in outputs.trace)
    return [] if failures else ["no cell fails the ghost test"]


def check_thresholds(case, outputs):
    config = case.config
    default = model.FrameConfig(config.cols, config.rows, config.refs_valid, num_refs=config.num_refs)
    planes = white_planes(case.refs)
    other = model.run_frame(default, case.cur, case.refs, planes)
    vec_changes = sum(a != b for a, b in zip(outputs.vec, other.vec))
    bayer_changes = sum(a != b for a, b in zip(outputs.bayer, other.bayer))
    print("  against the default thresholds: %d vector beats and %d Bayer beats differ"
          % (vec_changes, bayer_changes))
    weights = [w for t in outputs.trace for w in t.blend_weights]
    problems = []
    if not vec_changes:
        problems.append("CONF_THRESHOLD changes no vector")
    if not bayer_changes:
        problems.append("the thresholds change no Bayer beat")
    if 128 not in weights or all(w == 128 for w in weights):
        problems.append("the blends do not take both weights")
    return problems


def check_blend_tie(case, outputs):
    problems = []
    config = case.config
    traces = {(t.block.stripe, t.block.row, t.block.camera, t.block.col): t for t in outputs.trace}

    # Check the blend of camera 0, row 1, column 1 against the rounding step below it
    left = traces[(0, 1, 0, 0)].results[0]
    above = traces[(0, 0, 0, 1)].results[0]
    target = traces[(0, 1, 0, 1)]
    weight = target.blend_weights[0]
    total = weight * left.vx + (256 - weight) * above.vx + 128
    cx = target.centres[0][0]
    print("  blend of (%d, %d) conf %d and (%d, %d): sum %d, centre %d, vector %d"
          % (left.vx, left.vy, left.conf, above.vx, above.vy, total, cx, target.results[0].vx))
    if weight != left.conf or total % 256 >= 64:
        problems.append("the blend sum %d is not within 64 above a rounding step" % total)
    if target.results[0].vx != cx + 7:
        problems.append("the blended block's vector is not on the east edge of its window")

    # Check that the tie rule alone separates (1, 3) from (2, 3)
    tile = model.load_tile(case.cur[1], config, config.cols, 0)
    plane = white_planes(case.refs)[1][0]
    white = model.white_block(tile)
    xp = 8 * config.cols
    sads = [model.block_sad(white, plane, xp + vx, 3) for vx in (1, 2)]
    found = traces[(1, 0, 1, 0)].results[0]
    print("  tie block: SAD %d at (1, 3) and %d at (2, 3), best (%d, %d) SAD %d"
          % (sads[0], sads[1], found.vx, found.vy, found.sad))
    if sads[0] != sads[1] or (found.vx, found.vy, found.sad) != (1, 3, sads[0]):
        problems.append("the tie block does not tie at (1, 3) and (2, 3)")
    return problems


def check_last_pass(case, outputs):
    # Find, for every reference of both cameras, a search whose best lies in the last pass,
    # so that a best taken from the pass before it changes that reference's vector
    found = Counter()
    for trace in outputs.trace:
        for ref, (centre, result) in enumerate(zip(trace.centres, trace.results)):
            if centre is None:
                continue
            dx = result.vx - centre[0]
            dy = result.vy - centre[1]
            found[(trace.block.camera, ref)] += dy == 7 and 1 <= dx <= 7
    print("  best candidate in the last pass in %d searches" % sum(found.values()))
    missing = [key for key in found if not found[key]]
    if missing or len(found) != 2 * case.config.num_refs:
        return ["no search finds its best in the last pass for camera and reference %s" % missing]
    return []


CASE_CHECKS = {
    "flat_then_texture": check_flat_then_texture,
    "edges_shift": check_edges_shift,
    "stripe1": check_stripe1,
    "vectors": check_vectors,
    "ghost": check_ghost,
    "thresholds": check_thresholds,
    "thresholds_bit2": check_thresholds_bit2,
    "blend_tie": check_blend_tie,
    "last_pass": check_last_pass,
}


# Files and summary

def white_planes(refs):
    return np.array([[model.white_plane(frame) for frame in camera_refs] for camera_refs in refs])


def generated_line(refs):
    command = "model/gen_cases.py" if refs == model.NUM_REFS else "model/gen_cases.py --refs %d" % refs
    return "Generated by %s, do not edit" % command


def write_case(case, outputs, folder):
    os.makedirs(folder, exist_ok=True)
    config = case.config
    planes = white_planes(case.refs)
    config_words = [config.cols, config.rows, config.refs_valid[0], config.refs_valid[1],
                    config.conf_threshold, config.ghost_threshold, config.blocks, len(outputs.preq)]
    files = (
        ("config.hex", config_words, 8),
        ("cur.hex", case.cur.ravel().tolist(), 3),
        ("ref.hex", case.refs.ravel().tolist(), 3),
        ("plane.hex", planes.ravel().tolist(), 2),
        ("exp_bayer.hex", outputs.bayer, 32),
        ("exp_wpl.hex", outputs.wpl, 16),
        ("exp_vec.hex", outputs.vec, 8),
        ("exp_preq.hex", outputs.preq, 12),
    )
    for name, values, digits in files:
        model.write_hex(os.path.join(folder, name), values, digits, generated_line(config.num_refs))


def summarize(case, outputs):
    config = case.config
    valid = [result for t in outputs.trace for i, result in enumerate(t.results)
             if i < config.refs(t.block.camera)]
    weights = [w for t in outputs.trace for w in t.fill_weights]
    blends = [w for t in outputs.trace for w in t.blend_weights]
    ghost_failures = sum(t.ghost_failures for t in outputs.trace)

    print("case %s: C=%d R=%d refs=%d,%d blocks=%d requests=%d"
          % (case.name, config.cols, config.rows, config.refs_valid[0], config.refs_valid[1],
             config.blocks, len(outputs.preq)))
    if valid:
        histogram = Counter((r.vx, r.vy) for r in valid).most_common(6)
        print("  mean confidence %.1f, lowest %d" % (np.mean([r.conf for r in valid]), min(r.conf for r in valid)))
        print("  vectors " + "  ".join("(%d,%d) x%d" % (v[0], v[1], n) for v, n in histogram))
    else:
        print("  no valid reference")
    nonzero = sum(1 for w in weights if w) / len(weights)
    print("  fill weights non-zero %.0f%%, ghost failures %d" % (100 * nonzero, ghost_failures))
    if blends:
        print("  centre blends %d, with weight 128 %d" % (len(blends), blends.count(128)))


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the reference model")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--refs", type=int, default=model.NUM_REFS, choices=(2, 3),
                        help="references per camera, as NUM_REFS of the design (default %d)" % model.NUM_REFS)
    parser.add_argument("--out", help="folder of the cases, tests/cases or tests/cases/refsN by default")
    parser.add_argument("--cols", type=int, default=WORKLOAD_COLUMNS,
                        help="block columns of the workload case (default %d)" % WORKLOAD_COLUMNS)
    args = parser.parse_args()
    if not 2 <= args.cols <= 120:
        parser.error("--cols must lie in 2 to 120")
    if args.cols != WORKLOAD_COLUMNS and args.out is None:
        parser.error("--cols %d gives another workload than the committed one, so give --out" % args.cols)
    cases = case_list(args.refs, args.cols)
    unknown = [name for name in args.names if name not in cases]
    if unknown:
        parser.error("unknown case %s, choose from %s" % (", ".join(unknown), ", ".join(cases)))

    # Keep the cases of another reference count in a folder of their own
    out = args.out
    if out is None:
        out = CASES_DIR if args.refs == model.NUM_REFS else os.path.join(CASES_DIR, "refs%d" % args.refs)
    print("writing cases with %d references per camera into %s" % (args.refs, out))

    passed = 0
    failed = 0
    for name in args.names or cases:
        case = cases[name]()

        # Run the model and write the files
        planes = white_planes(case.refs)
        outputs = model.run_frame(case.config, case.cur, case.refs, planes)
        folder = os.path.join(out, case.name)
        write_case(case, outputs, folder)
        summarize(case, outputs)

        # Check what the case is for, then read it back
        problems = []
        if case.name in CASE_CHECKS:
            problems += CASE_CHECKS[case.name](case, outputs)
        problems += model.check_case(folder, args.refs)
        for problem in problems:
            print("  FAILED: " + problem)
        if problems:
            failed += 1
        else:
            passed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
