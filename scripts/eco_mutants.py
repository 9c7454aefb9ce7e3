#!/usr/bin/env python3
"""Mutant check of the ECO's new and changed RTL lines"""

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CLOCK_GATE = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
BENCH_FILES = ["ahb_master.sv", "ahb_checker.sv", "rmsc_dma.sv", "rmsc_tb.sv"]

RUNS = {
    "workload": "+test=workload",
    "stalls1": "+test=stalls +seed=1",
    "stalls2": "+test=stalls +seed=2",
    "stalls3": "+test=stalls +seed=3",
    "edges0": "+test=edges +junk=0",
    "edges1": "+test=edges +junk=1",
    "refs": "+test=refs",
    "cases": "+test=cases",
    "latency": "+test=latency",
    "ahb": "+test=ahb",
    "resets": "+test=resets",
    "config": "+test=config",
}

print_lock = threading.Lock()
started = time.time()


def say(text):
    with print_lock:
        print(f"[{time.time() - started:6.0f} s] {text}", flush=True)


def read_mutants(path):
    mutants = []
    entry = {}
    with open(path) as handle:
        for line in handle.read().splitlines() + [""]:
            if line.startswith("#"):
                continue
            if not line.strip():
                if entry:
                    mutants.append(entry)
                    entry = {}
                continue
            key, _, value = line.partition(":")
            entry[key.strip()] = value.strip().replace("\\n", "\n")
    for mutant in mutants:
        mutant["runs"] = mutant["runs"].split()
        mutant.setdefault("replace", "")
    return mutants


def make_rtl(folder, mutant, source):
    rtl = os.path.join(folder, "rtl")
    shutil.copytree(source, rtl)
    if mutant is None:
        return rtl
    path = os.path.join(rtl, mutant["file"])
    with open(path) as handle:
        text = handle.read()
    count = text.count(mutant["find"])
    if count != 1:
        raise ValueError(f"{mutant['name']}: text found {count} times in {mutant['file']}")
    with open(path, "w") as handle:
        handle.write(text.replace(mutant["find"], mutant["replace"]))
    return rtl


def read_design(path):
    """Runs and bench defines of a level's design file, the runs named in the order of RUNS."""
    with open(path) as handle:
        bench = json.load(handle)["bench"]
    plusargs = bench["plusargs"]
    if len(plusargs) != len(RUNS):
        raise ValueError(f"{path} has {len(plusargs)} runs, not {len(RUNS)}")
    for name, line in zip(list(RUNS), plusargs):
        if line.split()[0] != RUNS[name].split()[0]:
            raise ValueError(f"{path}: run {line} stands where {RUNS[name]} is expected")
        RUNS[name] = line
    return [f"+define+{key}={value}" for key, value in bench.get("defines", {}).items()]


def build_bench(rtl, folder, bench, defines):
    objects = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "1", "--top-module", "rmsc_tb",
               "--Mdir", objects, "-o", "simv"] + defines
    command += sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".v"))
    command += sorted(os.path.join(ROOT, "macros", name) for name in os.listdir(os.path.join(ROOT, "macros"))
                      if name.endswith(".v"))
    command += [CLOCK_GATE] + [os.path.join(bench, name) for name in BENCH_FILES]
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return os.path.join(objects, "simv") if result.returncode == 0 else None


def bench_run_passes(simv, run, folder):
    log_path = os.path.join(folder, f"{run}.log")
    command = [simv] + RUNS[run].split() + ["+period_ns=0.909"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return False
    output = result.stdout + result.stderr
    with open(log_path, "w") as log:
        log.write(output)
    lines = [line for line in output.splitlines() if line and not line.startswith("- ")]
    return (result.returncode == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output
            and "%Error" not in output and "Assertion failed" not in output)


def script_passes(script, rtl, folder, *options):
    name = os.path.splitext(os.path.basename(script))[0]
    command = ["bash", os.path.join(ROOT, script), "--rtl", rtl, "--work", os.path.join(folder, name)] + list(options)
    with open(os.path.join(folder, name + ".log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


def check(mutant, runs, args):
    name = "baseline" if mutant is None else mutant["name"]
    folder = os.path.abspath(os.path.join(args.work, name))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    rtl = make_rtl(folder, mutant, args.rtl)
    failed = []
    bench_runs = [run for run in runs if run not in ("unit", "crossing")]
    width = ["--bits", str(args.bits)] if args.bits else []

    # Run the unit checks first, because they need no bench build
    if "unit" in runs and not script_passes("tests/eco1/run_unit.sh", rtl, folder, "--jobs", "1", *width):
        failed.append("unit")
    if "crossing" in runs and not failed and not script_passes("tests/eco1/run_crossing.sh", rtl, folder,
                                                                "--seeds", "20", *width):
        failed.append("crossing")
    if bench_runs and not failed:
        simv = build_bench(rtl, folder, args.tb, args.defines)
        if simv is None:
            say(f"{name}: bench build failed, see {folder}/build.log")
            return name, None, ["build"]
        for run in bench_runs:
            if not bench_run_passes(simv, run, folder):
                failed.append(run)
                break
    if mutant is not None:
        shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
    say(f"{name}: {'fails in ' + ', '.join(failed) if failed else 'passes'} ({' '.join(runs)})")
    return name, not failed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="build/eco1/src/rtl", help="patched RTL")
    parser.add_argument("--tb", default="build/eco1/src/tb", help="patched testbench")
    parser.add_argument("--list", default="tests/eco1/mutants.txt")
    parser.add_argument("--work", default="build/eco1/mutants")
    parser.add_argument("--jobs", type=int, default=8, help="parallel builds, one thread each")
    parser.add_argument("--only", nargs="*", help="names of the mutants to check")
    parser.add_argument("--bits", type=int, choices=(24, 32), help="width of the cycle count for the unit and "
                        "crossing checks (default: their own, 24)")
    parser.add_argument("--design", help="design file whose bench runs and defines replace those of rmsc")
    args = parser.parse_args()
    args.defines = read_design(args.design) if args.design else []

    args.rtl = os.path.abspath(args.rtl)
    args.tb = os.path.abspath(args.tb)
    if shutil.which("verilator") is None:
        print("FAIL: the simulator is not installed")
        return 2
    mutants = read_mutants(args.list)
    if args.only:
        mutants = [mutant for mutant in mutants if mutant["name"] in args.only]
    os.makedirs(args.work, exist_ok=True)
    say(f"{len(mutants)} mutants and the baseline, {args.jobs} jobs")

    # Check the unmutated RTL along with the mutants
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        checks = [name for name in ("unit", "crossing") if any(name in mutant["runs"] for mutant in mutants)]
        jobs = [pool.submit(check, None, checks + list(RUNS), args)]
        jobs += [pool.submit(check, mutant, mutant["runs"], args) for mutant in mutants]
        for job in concurrent.futures.as_completed(jobs):
            name, passed, failed = job.result()
            results[name] = (passed, failed)

    # Report per mutant
    print()
    print(f"{'mutant':32s} {'result':9s} caught by")
    survivors = 0
    equivalents = 0
    for mutant in mutants:
        passed, failed = results[mutant["name"]]
        if passed is None:
            verdict = "invalid"
            survivors += 1
        elif passed and "equivalent" in mutant:
            verdict = "equivalent"
            equivalents += 1
        elif passed:
            verdict = "survived"
            survivors += 1
        else:
            verdict = "killed"
        print(f"{mutant['name']:32s} {verdict:10s} {', '.join(failed) or mutant.get('equivalent', '')}")
    baseline_passed, baseline_failed = results["baseline"]
    print()
    if not baseline_passed:
        print(f"FAIL: the unmutated RTL fails in {', '.join(baseline_failed)}")
        return 2
    killed = len(mutants) - survivors - equivalents
    print(f"{killed} of {len(mutants)} mutants killed, {equivalents} equivalent, in {time.time() - started:.0f} s")
    if survivors:
        print(f"FAIL: {survivors} mutants survived")
        return 1
    print("PASS: every mutant killed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
