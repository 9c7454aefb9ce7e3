#!/usr/bin/env python3
# Rate self-test and row start-up of the top-level testbench

import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = (("eco2", "build/eco2/src/design.json"), ("refs3", "build/refs3/src/design.json"))
REFERENCES = {2: "two references", 3: "three references"}

# The documents gave these figures before the rate was measured, and the latency run must fail on them.
OLD_FIRST_BEAT = {2: 433, 3: 393}
OLD_RATE_CYCLES = 1024
OLD_RATE_SLOTS = 6
BEYOND = (0, 125, 225, 425)

ROW_COLUMNS = 120

# At 60 frames a second both cameras give 2 x 2 x 135 x 60 block rows a second, which 1.1 GHz must cover.
ROW_BUDGET = 1.1e9 / (2 * 2 * 135 * 60)


class Tally:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def check(self, ok, message):
        if ok:
            self.passed += 1
            print(f"pass: {message}")
        else:
            self.failed += 1
            print(f"FAIL: {message}")

    def finish(self):
        print(f"{self.name}: {self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


class Bench:
    """The bench of one level, built from its patched design file."""

    def __init__(self, level, design_path, work):
        self.level = level
        with open(os.path.join(ROOT, design_path)) as handle:
            design = json.load(handle)
        bench = design["bench"]
        self.defines = bench.get("defines") or {}
        self.refs = int(self.defines.get("TB_NUM_REFS", 2))
        self.period = design["clocks"][0]["period_ns"]
        self.work = work
        os.makedirs(work, exist_ok=True)

        # List the RTL, the bench, the SRAM models and the clock gate cell's model
        cell_models = os.path.join(os.environ.get("FLOW_HOME", ""),
                                   "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
        if not os.path.isfile(cell_models):
            raise OSError(f"the kit's cell models are missing ({cell_models})")
        files = design["files"] + bench["files"] + sorted(glob.glob(os.path.join(ROOT, "macros", "*.v")))
        self.list = os.path.join(work, f"{level}.f")
        with open(self.list, "w") as handle:
            for path in files:
                handle.write(os.path.join(ROOT, path) + "\n")
            handle.write(cell_models + "\n")
            for name, value in self.defines.items():
                handle.write(f"+define+{name}={value}\n")

    def run(self, name, plusargs):
        """Run the bench and return its last BENCH line, its ERROR lines and its figures."""
        log = os.path.join(self.work, f"{self.level}_{name}.log")
        print(f"{self.level}: {name} run {' '.join(plusargs)}, log {os.path.relpath(log, ROOT)}", flush=True)
        command = ["bash", "tools/bench_sim.sh", log, self.list] + plusargs + [f"+period_ns={self.period}"]
        status = subprocess.run(command, cwd=ROOT).returncode
        try:
            with open(log) as handle:
                lines = handle.read().splitlines()
        except OSError:
            lines = []
        verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
        errors = [line for line in lines if line.startswith("ERROR: ")]
        figures = {}
        for line in lines:
            match = re.match(r"FIGURE (\w+) (-?[0-9.]+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
        if not verdicts:
            print(f"  {self.level}: the {name} run ended without a BENCH line (exit {status})")
            for line in lines[-5:]:
                print(f"  {line}")
        return status, (verdicts[-1] if verdicts else None), errors, figures


def show_points(figures):
    points = sorted(int(key[len("block_cycles_f"):]) for key in figures if key.startswith("block_cycles_f"))
    for first in points:
        print(f"  first beat {first}: block {figures[f'block_cycles_f{first}']:.2f} cycles, "
              f"L {figures.get(f'patch_cycles_f{first}', -1):.1f}")
    return points


def selftest(args):
    tally = Tally("rate-selftest")
    for level, design_path in LEVELS:
        try:
            bench = Bench(level, design_path, args.work)
        except (OSError, KeyError, ValueError) as error:
            tally.check(False, f"{level}: the bench cannot be set up: {error}")
            continue

        # Run the latency run with the old figures, which must fail at every point and for no other reason
        old = OLD_FIRST_BEAT[bench.refs]
        status, verdict, errors, figures = bench.run(
            "old", ["+test=latency", f"+first_beat={old}", f"+rate_cycles={OLD_RATE_CYCLES}", f"+rate_slots={OLD_RATE_SLOTS}"])
        show_points(figures)
        expected = [old + step for step in BEYOND]
        missing = [first for first in expected if not any(line.startswith(f"ERROR: rate at first beat {first}:")
                                                         for line in errors)]
        other = [line for line in errors if not line.startswith("ERROR: rate at first beat ")]
        for line in errors:
            print(f"  {line}")
        tally.check(verdict == "BENCH FAIL" and not missing and not other,
                    f"{level}, {REFERENCES[bench.refs]}, old figures (first beat {old}, (L + {OLD_RATE_CYCLES}) / "
                    f"{OLD_RATE_SLOTS}): {verdict or 'no verdict'}, rate failures at "
                    f"{len(expected) - len(missing)} of {len(expected)} points, {len(other)} other errors")

        # Run it with the documented figures, which must pass
        status, verdict, errors, figures = bench.run("documented", ["+test=latency"])
        points = show_points(figures)
        for line in errors:
            print(f"  {line}")
        tally.check(verdict == "BENCH PASS" and status == 0 and len(points) == len(BEYOND),
                    f"{level}, {REFERENCES[bench.refs]}, documented figures: {verdict or 'no verdict'} "
                    f"(exit {status}), {len(points)} points")
    return tally.finish()


def row_start(args):
    tally = Tally("row-start")
    for level, design_path in LEVELS:
        try:
            bench = Bench(level, design_path, args.work)
        except (OSError, KeyError, ValueError) as error:
            tally.check(False, f"{level}: the bench cannot be set up: {error}")
            continue

        # Write the wide workload and the case that the workload run reads after it
        cases = os.path.join(args.work, f"cases_refs{bench.refs}")
        print(f"{level}: writing the workload of {ROW_COLUMNS} block columns and refs_one into "
              f"{os.path.relpath(cases, ROOT)}", flush=True)
        written = True
        for command in (["workload", "--cols", str(ROW_COLUMNS)], ["refs_one"]):
            result = subprocess.run([sys.executable, "model/gen_cases.py", *command, "--refs", str(bench.refs),
                                     "--out", cases], cwd=ROOT, capture_output=True, text=True)
            if result.returncode != 0:
                print(result.stdout[-2000:] + result.stderr[-2000:])
                written = False
        if not written:
            tally.check(False, f"{level}: the model could not write the cases")
            continue

        # Run the workload with prompt patches, then with the first beat 300 cycles after each request
        def wide_run(first):
            status, verdict, errors, figures = bench.run(
                f"c{ROW_COLUMNS}_f{first}", ["+test=workload", f"+patch_latency={first}",
                                             f"+cases={os.path.relpath(cases, ROOT)}", "+timeout_us=2000"])
            for line in errors:
                print(f"  {line}")
            return verdict, figures

        for first in (0, 300):
            verdict, figures = wide_run(first)
            cycles = figures.get("row_start_cycles")
            if cycles is None:
                tally.check(False, f"{level}: the workload run at first beat {first} printed no FIGURE row_start_cycles")
                continue
            share = 100.0 * cycles / (256 * ROW_COLUMNS)
            tally.check(True, f"{level}, {REFERENCES[bench.refs]}, C = {ROW_COLUMNS}, first beat {first}: a row start "
                              f"costs {cycles:.1f} cycles ({share:.2f}% of a row), block "
                              f"{figures.get('block_cycles', -1):.2f} cycles, {verdict or 'no verdict'}")

        # Bisect for the last first-beat latency at which a row still fits the throughput's budget
        low, high = 300, 700
        rows = {}
        while high - low > 1:
            middle = (low + high) // 2
            verdict, figures = wide_run(middle)
            if "row_start_cycles" not in figures or "patch_cycles" not in figures:
                break
            rows[middle] = (256 * ROW_COLUMNS + figures["row_start_cycles"], figures["patch_cycles"])
            print(f"  first beat {middle}: a row takes {rows[middle][0]:.1f} cycles, L {rows[middle][1]:.1f}")
            if rows[middle][0] <= ROW_BUDGET:
                low = middle
            else:
                high = middle
        if low not in rows or high not in rows:
            tally.check(False, f"{level}: the search for the budget's latency stopped without both ends")
            continue
        tally.check(True, f"{level}, {REFERENCES[bench.refs]}: a row of {ROW_COLUMNS} blocks fits {ROW_BUDGET:.1f} "
                          f"cycles up to first beat {low} (L {rows[low][1]:.1f}, {rows[low][0]:.1f} cycles) and not "
                          f"at {high} (L {rows[high][1]:.1f}, {rows[high][0]:.1f} cycles)")
    return tally.finish()


def main():
    parser = argparse.ArgumentParser(description="Rate self-test and row start-up of the top-level testbench")
    parser.add_argument("mode", choices=("selftest", "row-start"))
    parser.add_argument("--work", help="folder of the lists, logs and cases")
    args = parser.parse_args()
    default = "build/rate_selftest" if args.mode == "selftest" else "build/row_start"
    args.work = os.path.abspath(os.path.join(ROOT, args.work or default))
    return selftest(args) if args.mode == "selftest" else row_start(args)


if __name__ == "__main__":
    sys.exit(main())
