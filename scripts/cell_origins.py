#!/usr/bin/env python3
# Cell origins of the routed layout

import argparse
import os
import re
import sys

VTS = ("R", "L", "SL")
MACRO_LEFS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")
BUFFER = re.compile(r"^(BUF|INV|HB)")

# Origins in the order of the table. A cell takes the first origin that matches it.
ORIGINS = [
    ("kept", "synthesized cells kept (same name, maybe resized)"),
    ("scan", "scan flops (synthesized flops swapped, same names)"),
    ("q_inverter", "inverters that rebuild Q of a scan flop (NAME_q)"),
    ("tie", "tie cells (by master)"),
    ("clock", "clock tree buffers (clkbuf_*)"),
    ("port", "port buffers (input*, output*, port_buffer*)"),
    ("hold", "hold cells (hold*)"),
    ("scan_out", "scan_out buffers (scan_out_buffer_*)"),
    ("case_tree", "scan_en and test_mode trees (traced from the ports)"),
    ("electrical", "electrical repair buffers (load_slew*, wire*, fanout*, max_cap*)"),
    ("rebuffer", "timing repair buffers and inverters (rebuffer*, split*)"),
    ("remap", "timing repair, rebuilt logic (remap*, clone*)"),
]
# Every origin by name holds buffers and inverters alone, except rebuilt logic.
NAMED = [
    ("clock", re.compile(r"^clkbuf_"), BUFFER),
    ("port", re.compile(r"^(input|output)\d+$|^port_buffer"), BUFFER),
    ("hold", re.compile(r"^hold\d+$"), BUFFER),
    ("scan_out", re.compile(r"^scan_out_buffer_\d+$"), BUFFER),
    ("electrical", re.compile(r"^(load_slew|wire|fanout|max_cap|max_length)\d+$"), BUFFER),
    ("rebuffer", re.compile(r"^(rebuffer|split)\d+$"), BUFFER),
    ("remap", re.compile(r"^(remap|clone)\d+$"), re.compile(".")),
]


class OriginError(Exception):
    pass


def read_lef_areas(lef_dir):
    areas = {}
    blocks = set()
    paths = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]
    paths += [os.path.join(lef_dir, f"{name}.lef") for name in MACRO_LEFS]
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "SIZE":
                    areas[name] = float(words[1]) * float(words[3])
                elif words[0] == "END" and words[1:] == [name]:
                    name = None
    return areas, blocks


def read_synth(path, areas):
    cells = {}
    pattern = re.compile(r"^\s+(\S+)\s+\\?(\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in areas:
                cells[match.group(2)] = match.group(1)
    if not cells:
        raise OriginError(f"{path}: no cells found")
    return cells


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise OriginError(f"DEF has no {name} section")
    statements = [s.split() for s in match.group(2).split(";")]
    statements = [words[1:] for words in statements if words and words[0] == "-"]
    if len(statements) != int(match.group(1)):
        raise OriginError(f"DEF {name} holds {len(statements)} entries, its header says {match.group(1)}")
    return statements


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    components = {}
    for words in section(text, "COMPONENTS"):
        components[words[0].replace("\\", "")] = words[1]

    # connections only, up to the routing
    nets = {}
    for words in section(text, "NETS"):
        pins = []
        rest = words[1:]
        end = rest.index("+") if "+" in rest else len(rest)
        for i in range(0, end - 3, 4):
            if rest[i] == "(" and rest[i + 3] == ")":
                pins.append((rest[i + 1].replace("\\", ""), rest[i + 2]))
        nets[words[0].replace("\\", "")] = pins
    return components, nets


def case_trees(components, nets, ports):
    pin_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_nets.setdefault(inst, {})[pin] = net
    tree = set()
    frontier = [net for net, pins in nets.items() if any(inst == "PIN" and pin in ports for inst, pin in pins)]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in nets[net]:
            if inst != "PIN" and pin == "A" and BUFFER.match(components[inst]):
                tree.add(inst)
                output = pin_nets[inst].get("Y")
                if output:
                    frontier.append(output)
    return tree


def read_logs(directory):
    figures = {}
    texts = {}
    for stage in ("floorplan", "place", "cts", "route", "finish"):
        with open(os.path.join(directory, f"{stage}.log")) as handle:
            texts[stage] = handle.read()
    everything = "".join(texts[stage] for stage in ("place", "cts", "route", "finish"))
    figures["hold"] = sum(int(n) for n in re.findall(r"Inserted (\d+) hold buffers", everything))
    figures["clock"] = sum(int(n) for n in re.findall(r"Created (\d+) clock buffers", texts["cts"]))
    figures["port"] = sum(int(n) for n in re.findall(r"Inserted (\d+) \S+ (?:input|output) buffers", texts["cts"]))
    tie = re.search(r"Tie cells .*?: added (\d+)", texts["place"])
    figures["tie"] = int(tie.group(1)) if tie else None
    scan = re.search(r"^scan: (\d+) flops swapped for scan flops, (\d+) of them with an inverter on Q",
                     texts["floorplan"], re.M)
    if scan:
        figures["scan"], figures["q_inverter"] = int(scan.group(1)), int(scan.group(2))
    final = re.search(r"^final: .*?, (\d+) cells, ([\d.]+) um2", texts["finish"], re.M)
    if not final:
        raise OriginError(f"{directory}/finish.log has no final cell count")
    return figures, int(final.group(1)), float(final.group(2))


def main():
    parser = argparse.ArgumentParser(description="Count the routed cells by where they came from.")
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    parser.add_argument("--synth", default="build/synth/rmsc.v")
    parser.add_argument("--logs", default="build/pnr", help="stage logs to compare with, or '' for none")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()

    try:
        areas, blocks = read_lef_areas(args.lef_dir)
        print(f"origins: reading {args.synth}", flush=True)
        synth = read_synth(args.synth, areas)
        print(f"origins: reading {args.def_file}", flush=True)
        components, nets = read_def(args.def_file)
        unknown = sorted({master for master in components.values() if master not in areas})
        if unknown:
            raise OriginError(f"no LEF size for {unknown[:5]}")
        trees = case_trees(components, nets, {"scan_en", "test_mode"})

        # split off macros, taps, fill and decap
        counts = {key: 0 for key, _ in ORIGINS}
        area = {key: 0.0 for key, _ in ORIGINS}
        physical = {"macros": [0, 0.0], "taps and end caps": [0, 0.0], "fill": [0, 0.0], "decap": [0, 0.0]}
        unattributed = []
        for name, master in components.items():
            if master in blocks:
                kind = "macros"
            elif master.startswith("TAPCELL"):
                kind = "taps and end caps"
            elif master.startswith("FILLER"):
                kind = "fill"
            elif master.startswith("DECAP"):
                kind = "decap"
            else:
                kind = None
            if kind:
                physical[kind][0] += 1
                physical[kind][1] += areas[master]
                continue

            # attribute a standard cell
            origin = None
            if name in synth:
                origin = "scan" if master.startswith("SDF") and synth[name].startswith("DFF") else "kept"
            elif name.endswith("_q") and components.get(name[:-2], "").startswith("SDF") and master.startswith("INV"):
                origin = "q_inverter"
            elif master.startswith("TIE"):
                origin = "tie"
            else:
                for key, pattern, masters in NAMED:
                    if pattern.match(name) and masters.match(master):
                        origin = key
                        break
                # Trace the scan_en and test_mode trees by connectivity, because repair
                # named their buffers like any other.
                if origin in ("electrical", "rebuffer", "remap", None) and name in trees:
                    origin = "case_tree"
            if origin is None:
                unattributed.append(f"{name} ({master})")
                continue
            counts[origin] += 1
            area[origin] += areas[master]

        synth_cells = {name: master for name, master in synth.items() if master not in blocks}
        removed = [name for name in synth_cells if name not in components]
        removed_area = sum(areas[synth_cells[name]] for name in removed)
        removed_kinds = {}
        for name in removed:
            kind = re.sub(r"x\d.*$", "", synth_cells[name])
            removed_kinds[kind] = removed_kinds.get(kind, 0) + 1

        # print the table
        total = sum(counts.values())
        total_area = sum(area.values())
        width = max(len(text) for _, text in ORIGINS) + 2
        print(f"{'origin':<{width}}{'cells':>8}{'um2':>10}")
        for key, text in ORIGINS:
            print(f"{text:<{width}}{counts[key]:>8}{area[key]:>10.2f}")
        print(f"{'routed cells':<{width}}{total:>8}{total_area:>10.2f}")
        for kind, (count, kind_area) in physical.items():
            print(f"{kind:<{width}}{count:>8}{kind_area:>10.1f}")
        print(f"{'components in the DEF':<{width}}{len(components):>8}")
        print(f"{'synthesized cells removed by the flow':<{width}}{len(removed):>8}{removed_area:>10.1f}")
        ranked = sorted(removed_kinds.items(), key=lambda item: -item[1])
        others = sum(count for _, count in ranked[8:])
        print("removed by type: " + ", ".join(f"{kind} {count}" for kind, count in ranked[:8]) + f", others {others}")

        # check the sums
        failures = []
        if unattributed:
            failures.append(f"{len(unattributed)} cells not attributed, such as {unattributed[:5]}")
        if total + sum(count for count, _ in physical.values()) != len(components):
            failures.append("the origins do not add up to the components of the DEF")
        kept = counts["kept"] + counts["scan"]
        if kept + len(removed) != len(synth_cells):
            failures.append(f"{kept} kept and {len(removed)} removed do not add up to {len(synth_cells)} synthesized")
        if args.logs:
            figures, logged, logged_area = read_logs(args.logs)
            print(f"origins: the finish log counts {logged} cells and {logged_area} um2", flush=True)
            if logged != total or abs(logged_area - total_area) > 0.1:
                failures.append(f"{total} cells and {total_area:.1f} um2 differ from the finish log")
            for key, value in figures.items():
                print(f"origins: {key} cells, {counts[key]} in the layout, {value} added in the logs", flush=True)
        for failure in failures:
            print(f"FAIL: {failure}", flush=True)
        if failures:
            return 1
        print(f"origins: {total} routed cells, {kept} of them synthesized, every cell attributed", flush=True)
        return 0
    except (OriginError, OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
