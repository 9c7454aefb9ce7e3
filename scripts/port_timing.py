#!/usr/bin/env python3
# Port timing of the block and of its views

import argparse
import re
import sys

PORT = re.compile(r"\[get_ports \{([^}]+)\}\]")


class TimingError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise TimingError(f"cannot read {path}: {error.strerror}")


def sdc_commands(path):
    """Commands of a written SDC, continuation lines joined."""
    text = re.sub(r"\\\n\s*", " ", read_text(path))
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def read_sdc(path):
    """Port delays, bounds, constants and the other commands of an SDC that write_sdc wrote."""
    constraints = {"delays": {}, "bounds": {}, "constants": {}, "clocks": [], "commands": sdc_commands(path)}
    for command in constraints["commands"]:
        word = command.split()[0]
        if word in ("set_input_delay", "set_output_delay"):
            match = re.match(r"set_(\w+)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\].* -(min|max) ", command)
            ports = PORT.findall(command)
            if not match or len(ports) != 1:
                raise TimingError(f"{path}: cannot read '{command[:100]}'")
            kind, value, clock, side = match.groups()
            entry = constraints["delays"].setdefault(ports[0], {"kind": kind, "clocks": {}})
            entry["clocks"].setdefault(clock, {})[side] = float(value)
        elif word == "set_max_delay":
            value = float(command.split()[-1])
            for side in ("from", "to"):
                part = re.search(rf"-{side} (\[list .*?\]\]|\[get_\w+ \{{[^}}]+\}}\])", command)
                if part:
                    for port in PORT.findall(part.group(1)):
                        constraints["bounds"][port] = value
        elif word == "set_case_analysis":
            for port in PORT.findall(command):
                constraints["constants"][port] = command.split()[1]
        elif word == "create_clock":
            constraints["clocks"].append(re.search(r"-name (\S+)", command).group(1))
    return constraints


def read_ports(path):
    """Setup and hold slack of each port, in ps, None where no path is timed."""
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "setup_ps", "hold_ps"]:
        raise TimingError(f"{path} is no port slack table")
    ports = {}
    for line in lines[1:]:
        cells = line.split("\t")
        if len(cells) != 4:
            raise TimingError(f"{path}: cannot read '{line}'")
        ports[cells[0]] = {"direction": cells[1], "setup": None if cells[2] == "none" else float(cells[2]),
                           "hold": None if cells[3] == "none" else float(cells[3])}
    return ports


def stem(port):
    return port.split("[")[0]


def budget_of(port, constraints):
    """The budget that the SDC gives a port, as (clock, ps, kind) or a description."""
    if port in constraints["delays"]:
        entry = constraints["delays"][port]
        clocks = sorted(entry["clocks"])
        worst = max(entry["clocks"][clock].get("max", 0.0) for clock in clocks)
        return (" ".join(clocks), f"{worst:g}", entry["kind"] + " delay")
    if port in constraints["bounds"]:
        return ("", f"{constraints['bounds'][port]:g}", "max delay")
    if port in constraints["constants"]:
        return ("", constraints["constants"][port], "constant")
    if port in constraints["clocks"]:
        return (port, "", "clock")
    return ("", "", "none")


def port_groups(constraints, ports):
    """Ports grouped by direction and budget."""
    groups = {}
    for port in sorted(ports):
        key = (ports[port]["direction"],) + budget_of(port, constraints)
        groups.setdefault(key, []).append(port)
    return groups


def group_name(members):
    stems = []
    for port in members:
        if stem(port) not in stems:
            stems.append(stem(port))
    return " ".join(stems)


def worst(members, ports, side):
    timed = [(ports[port][side], port) for port in members if ports[port][side] is not None]
    return min(timed) if timed else (None, "")


def show(value):
    return "none" if value is None else f"{value:.1f}"


def columns(line, starts):
    return [line[start:end].strip() for start, end in zip(starts, starts[1:] + [len(line)])]


def interface_budgets(path):
    """Budget column of every port table in the interface document."""
    lines = read_text(path).splitlines()
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+\s*", line)]
    budgets = {}
    for first, second, third in zip(borders, borders[1:], borders[2:]):
        if second != first + 2:
            continue
        starts = [match.start() for match in re.finditer(r"=+", lines[first])]
        titles = columns(lines[first + 1], starts)
        if "port" not in titles or "budget (ps)" not in titles:
            continue
        name_column, budget_column = titles.index("port"), titles.index("budget (ps)")
        for line in lines[second + 1:third]:
            cells = columns(line, starts)
            match = re.fullmatch(r"``(\w+)``", cells[name_column])
            if match:
                budgets[match.group(1)] = cells[budget_column].replace(",", "")
    if not budgets:
        raise TimingError(f"{path} has no port table with a budget column")
    return budgets


def check_budgets(constraints, ports, budgets, mode):
    """Faults where the SDC's port delays disagree with the interface's budgets."""
    faults = []
    for port in sorted(ports):
        if stem(port) not in budgets:
            faults.append(f"{port} has no row in the interface")
            continue
        stated = budgets[stem(port)]
        clock, value, kind = budget_of(port, constraints)
        if kind in ("input delay", "output delay"):
            if not stated.isdigit() or float(stated) != float(value):
                faults.append(f"{port}: mode {mode} sets an {kind} of {value} ps, the interface states {stated or 'none'}")
        elif stated.isdigit() and kind not in ("max delay", "constant"):
            faults.append(f"{port}: the interface states {stated} ps, mode {mode} gives it no budget")
        elif stated.isdigit() and kind == "max delay" and float(stated) != float(value):
            faults.append(f"{port}: mode {mode} bounds it to {value} ps, the interface states {stated}")
    return faults


def command_groups(args):
    """Port groups of every session against their budgets."""
    budgets = interface_budgets(args.interface)
    failures = 0
    rows = []
    for session in args.sessions:
        mode, corner, folder = session.split(":", 2)
        constraints = read_sdc(f"{folder}/{args.design}.sdc")
        ports = read_ports(f"{folder}/ports.tsv")
        faults = check_budgets(constraints, ports, budgets, mode)
        for fault in faults:
            print(f"FAIL: {fault}", flush=True)
        failures += len(faults)
        print(f"ports: {mode} {corner}, {len(ports)} ports, {len(faults)} budgets differ from the interface", flush=True)
        for (direction, clock, value, kind), members in port_groups(constraints, ports).items():
            if kind == "clock":
                continue
            setup, setup_port = worst(members, ports, "setup")
            hold, hold_port = worst(members, ports, "hold")
            rows.append((mode, corner, group_name(members), direction, kind, clock, value, len(members),
                         show(setup), setup_port, show(hold), hold_port))
            if (setup is not None and setup < 0) or (hold is not None and hold < 0):
                print(f"ports: {mode} {corner} {group_name(members)} misses its budget", flush=True)
    with open(args.output, "w") as table:
        table.write("# Worst slack of each port group against its budget, in ps\n")
        titles = ("mode", "corner", "ports", "direction", "budget", "clock", "ps", "bits", "setup", "at", "hold", "at")
        table.write("\t".join(titles) + "\n")
        for row in rows:
            table.write("\t".join(str(cell) for cell in row) + "\n")
    print(f"ports: wrote {args.output}, {failures} failed", flush=True)
    return 1 if failures else 0


def command_summary(args):
    """Setup and hold of every session, and the clock arrivals that the port budgets count from."""
    rows = []
    clocks = []
    for session in args.sessions:
        mode, corner, folder = session.split(":", 2)
        figures = {}
        for line in read_text(f"{folder}/summary.txt").splitlines():
            name, value = line.split()
            figures[name] = value
        names = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")
        if any(name not in figures for name in names):
            raise TimingError(f"{folder}/summary.txt lacks a figure")
        rows.append("\t".join([mode, corner] + [figures[name] for name in names]))
        for line in read_text(f"{folder}/clocks.tsv").splitlines()[1:]:
            clock, pin, early, late, mean = line.split("\t")
            clocks.append("\t".join((mode, corner, clock, mean, early, late, pin)))
        print(f"summary: {mode} {corner} setup WNS {figures['setup_wns_ps']} ps, hold WNS {figures['hold_wns_ps']} ps",
              flush=True)
    with open(args.output, "w") as table:
        table.write("# Setup and hold of the routed block, in ps\n")
        table.write("\t".join(("mode", "corner", "setup_wns", "setup_tns", "hold_wns", "hold_tns")) + "\n")
        table.write("\n".join(rows) + "\n\n")
        table.write("# Clock arrival at the registers (mean) and at the reference register of the port budgets,"
                    " in ps from the clock port\n")
        table.write("\t".join(("mode", "corner", "clock", "mean", "reference_early", "reference_late",
                                "reference_pin")) + "\n")
        table.write("\n".join(clocks) + "\n")
    print(f"summary: wrote {args.output}", flush=True)
    return 0


def command_wrapper(args):
    """A top that holds the block's abstract as one instance, every pin on a port."""
    text = read_text(args.lef)
    body = re.search(rf"^MACRO {re.escape(args.design)}\s*$(.*?)^END {re.escape(args.design)}\s*$", text, re.S | re.M)
    if not body:
        raise TimingError(f"{args.lef} has no macro {args.design}")
    pins = []
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        use = re.search(r"USE (\w+)", pin)
        direction = re.search(r"DIRECTION (\w+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not direction:
            raise TimingError(f"{args.lef}: pin {name} has no direction")
        pins.append((name, direction.group(1).lower()))
    if not pins:
        raise TimingError(f"{args.lef}: {args.design} has no signal pin")
    buses = {}
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    with open(args.output, "w") as verilog:
        verilog.write(f"module {args.design}_wrapper ({', '.join(buses)});\n")
        for base, entry in buses.items():
            width = f"[{max(entry['bits'])}:0] " if entry["bits"] else ""
            verilog.write(f"  {entry['direction']} {width}{base};\n")
        verilog.write(f"  {args.design} u_{args.design} (\n")
        connections = [f"    .{base}({base})" for base in buses]
        verilog.write(",\n".join(connections) + "\n  );\nendmodule\n")
    print(f"wrapper: {len(pins)} pins of {args.design} in {len(buses)} ports, wrote {args.output}", flush=True)
    return 0


def command_surroundings(args):
    """The block's constraints at its ports, counted from the clock port."""
    references = {}
    lines = read_text(args.clocks).splitlines()
    for line in lines[1:]:
        clock, pin, early, late, _ = line.split("\t")
        references[pin] = (float(early), float(late))
    if not references:
        raise TimingError(f"{args.clocks} lists no reference pin")
    kept = []
    left_out = {}
    for command in sdc_commands(args.sdc):
        word = command.split()[0]
        if word in ("set_input_delay", "set_output_delay"):
            match = re.search(r" -reference_pin \[get_pins \{(\S+)\}\]", command)
            if match:
                if match.group(1) not in references:
                    raise TimingError(f"no clock arrival for the reference pin {match.group(1)}")
                early, late = references[match.group(1)]
                value = float(command.split()[1])
                side = "max" if " -max " in command else "min"
                if word == "set_input_delay":
                    value += late if side == "max" else early
                else:
                    value -= early if side == "max" else late
                command = command.replace(match.group(0), "")
                command = re.sub(r"^(\S+) -?[\d.]+ ", rf"\g<1> {value:.4f} ", command)
            kept.append(command)
        elif word in ("current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
                      "set_load", "set_driving_cell"):
            kept.append(command.replace("current_design " + args.design, f"current_design {args.design}_wrapper"))
        else:
            left_out.setdefault(word, []).append(command)

    # The view's clock-to-output arcs come without the grade's derates, while its
    # setup and hold arcs hold them. Put the design's cell derates on the
    # instance's delay arcs alone, as the SoC must.
    derates = {}
    for command in left_out.get("set_timing_derate", []):
        words = command.split()
        if "[get_" in command or "-net_delay" in words or ("-clock" in words and "-data" not in words):
            continue
        derates["early" if "-early" in words else "late"] = float(words[-1])
    if set(derates) != {"early", "late"}:
        raise TimingError(f"{args.sdc} has no design-wide early and late cell derate")
    for side in ("early", "late"):
        kept.append(f"set_timing_derate -{side} -cell_delay {derates[side]:.4f} [get_cells {{u_{args.design}}}]")
    print(f"surroundings: derates {derates['early']:g} early and {derates['late']:g} late on the delay arcs "
          f"of u_{args.design}", flush=True)

    with open(args.output, "w") as sdc:
        sdc.write("\n".join(kept) + "\n")
    for word, commands in left_out.items():
        print(f"surroundings: left out {len(commands)} {word}, for example: {commands[0][:160]}", flush=True)
    print(f"surroundings: {len(kept)} commands kept, wrote {args.output}", flush=True)
    return 0


def command_compare(args):
    """Port group slack of the view against the routed block."""
    constraints = read_sdc(args.block_sdc)
    signed = read_ports(args.block)
    block = read_ports(args.block_without_crpr)
    view = read_ports(args.view)
    if set(view) != set(block):
        raise TimingError(f"{args.view} and {args.block_without_crpr} list different ports")
    failures = 0
    rows = []
    worst_port = (0.0, "")
    for (direction, clock, value, kind), members in port_groups(constraints, block).items():
        if kind not in ("input delay", "output delay"):
            continue
        for side in ("setup", "hold"):
            # a port that only one of the two times has lost or gained an arc
            for port in members:
                if (block[port][side] is None) != (view[port][side] is None):
                    print(f"FAIL: {port} {side}: block {show(block[port][side])} ps, view {show(view[port][side])} ps",
                          flush=True)
                    failures += 1
            block_slack, block_port = worst(members, block, side)
            view_slack, view_port = worst(members, view, side)
            if block_slack is None and view_slack is None:
                print(f"untimed: {group_name(members)[:40]} {side} has no timed path in the block or the view", flush=True)
                rows.append((group_name(members), side, "none", "none", "none", "none", "untimed"))
                continue
            if block_slack is None or view_slack is None:
                difference = None
                passed = False
            else:
                difference = view_slack - block_slack
                passed = abs(difference) <= args.tolerance
            failures += not passed
            signed_slack, _ = worst(members, signed, side)
            rows.append((group_name(members), side, show(signed_slack), show(block_slack), show(view_slack),
                         "none" if difference is None else f"{difference:+.1f}", "pass" if passed else "FAIL"))
            print(f"{'pass' if passed else 'FAIL'}: {group_name(members)[:40]} {side}: block {show(block_slack)} ps "
                  f"at {block_port}, view {show(view_slack)} ps at {view_port}", flush=True)
            for port in members:
                if block[port][side] is not None and view[port][side] is not None:
                    gap = abs(view[port][side] - block[port][side])
                    if gap > worst_port[0]:
                        worst_port = (gap, f"{port} {side}")
    if not rows:
        raise TimingError("no port group with a budget to compare")
    with open(args.output, "w") as table:
        table.write(f"# {args.label}: worst slack of each port group, routed block against its view, in ps;"
                    f" the difference is view minus block without CRPR\n")
        table.write("\t".join(("ports", "check", "block", "block_without_crpr", "view", "difference", "within"))
                    + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
        table.write(f"# tolerance {args.tolerance:g} ps; largest difference at one port {worst_port[0]:.1f} ps "
                    f"({worst_port[1]})\n")
    print(f"compare: {args.label}, {len(rows)} group checks, largest port difference {worst_port[0]:.1f} ps "
          f"({worst_port[1]}), {failures} failed at a tolerance of {args.tolerance:g} ps", flush=True)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Port timing of the routed block and of its views.")
    parser.add_argument("--design", default="rmsc")
    commands = parser.add_subparsers(dest="command", required=True)

    groups = commands.add_parser("groups", help="port groups against their budgets")
    groups.add_argument("--interface", default="doc/interface.rst")
    groups.add_argument("--output", required=True)
    groups.add_argument("sessions", nargs="+", metavar="MODE:CORNER:FOLDER")

    summary = commands.add_parser("summary", help="setup and hold of every session")
    summary.add_argument("--output", required=True)
    summary.add_argument("sessions", nargs="+", metavar="MODE:CORNER:FOLDER")

    wrapper = commands.add_parser("wrapper", help="a top around the abstract")
    wrapper.add_argument("lef")
    wrapper.add_argument("output")

    surroundings = commands.add_parser("surroundings", help="port constraints counted from the clock port")
    surroundings.add_argument("sdc")
    surroundings.add_argument("clocks")
    surroundings.add_argument("output")

    compare = commands.add_parser("compare", help="view against block")
    compare.add_argument("--block", required=True)
    compare.add_argument("--block-without-crpr", required=True)
    compare.add_argument("--block-sdc", required=True)
    compare.add_argument("--view", required=True)
    compare.add_argument("--tolerance", type=float, required=True)
    compare.add_argument("--label", required=True)
    compare.add_argument("--output", required=True)

    args = parser.parse_args()
    handlers = {"groups": command_groups, "summary": command_summary, "wrapper": command_wrapper,
                "surroundings": command_surroundings, "compare": command_compare}
    try:
        return handlers[args.command](args)
    except (TimingError, OSError, ValueError, KeyError) as error:
        print(f"FAIL: cannot run: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
