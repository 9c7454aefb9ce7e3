#!/usr/bin/env python3
# Peak memory of sign-off runs

import argparse
import fnmatch
import os
import signal
import subprocess
import sys
import tempfile
import time

GIB = 1024 ** 3
PAGE = os.sysconf("SC_PAGE_SIZE")


class ProcError(Exception):
    pass


def list_pids(proc):
    try:
        names = os.listdir(proc)
    except OSError as error:
        raise ProcError(f"cannot list {proc}: {error}")
    pids = [int(name) for name in names if name.isdigit()]
    if not pids:
        raise ProcError(f"{proc} holds no processes")
    return pids


def read_process(proc, pid):
    """Parent, RSS in bytes and argument list, or None once the process has gone."""
    try:
        with open(f"{proc}/{pid}/stat") as handle:
            stat = handle.read()
        with open(f"{proc}/{pid}/statm") as handle:
            resident = int(handle.read().split()[1]) * PAGE
        with open(f"{proc}/{pid}/cmdline", "rb") as handle:
            argv = [word.decode(errors="replace") for word in handle.read().split(b"\0") if word]
    except (FileNotFoundError, ProcessLookupError):
        return None
    except OSError as error:
        raise ProcError(f"cannot read {proc}/{pid}: {error}")
    # The command name may hold spaces and brackets, so split after the last one.
    try:
        parent = int(stat[stat.rindex(")") + 2:].split()[1])
    except (ValueError, IndexError):
        raise ProcError(f"cannot parse {proc}/{pid}/stat: {stat[:80]!r}")
    return parent, resident, argv


def signoff_run(argv):
    """Config and output folder when the process itself is a sign-off run, else None.

    Wrappers such as flock or env carry the same words but run nothing themselves,
    so the program must be the sign-off command, its interpreter or its shell.
    """
    if not argv:
        return None
    program = os.path.basename(argv[0])
    if program != "signoff" and not program.startswith(("python", "sh", "bash", "dash")):
        return None
    for index in range(1, len(argv) - 2):
        if os.path.basename(argv[index].rstrip("/")) == "signoff" and argv[index + 1] == "run":
            config = argv[index + 2]
            break
    else:
        if program != "signoff" or len(argv) < 3 or argv[1] != "run":
            return None
        config = argv[2]
    out = ""
    if "--out" in argv[:-1]:
        out = argv[argv.index("--out") + 1]
    return config, out


def snapshot(proc, pattern):
    """Summed RSS of every sign-off run's process tree, keyed by its top process."""
    table = {}
    for pid in list_pids(proc):
        entry = read_process(proc, pid)
        if entry:
            table[pid] = entry
    children = {}
    for pid, (parent, _, _) in table.items():
        children.setdefault(parent, []).append(pid)

    runs = {}
    for pid, (parent, _, argv) in table.items():
        run = signoff_run(argv)
        if not run or not fnmatch.fnmatch(run[0], pattern):
            continue
        # Skip a run started inside another run of its config, whose tree already holds it.
        ancestor, nested = parent, False
        while ancestor in table and ancestor > 1:
            outer = signoff_run(table[ancestor][2])
            if outer and outer[0] == run[0]:
                nested = True
                break
            ancestor = table[ancestor][0]
        if nested:
            continue
        total, stack = 0, [pid]
        while stack:
            member = stack.pop()
            total += table[member][1]
            stack.extend(children.get(member, []))
        runs[pid] = (run, total)
    return runs


def machine_in_use(proc):
    """Memory in use on the whole machine, in bytes, from MemTotal less MemAvailable."""
    fields = {}
    try:
        with open(f"{proc}/meminfo") as handle:
            for line in handle:
                name, _, value = line.partition(":")
                fields[name] = int(value.split()[0]) * 1024
    except (OSError, ValueError, IndexError) as error:
        raise ProcError(f"cannot read {proc}/meminfo: {error}")
    if "MemTotal" not in fields or "MemAvailable" not in fields:
        raise ProcError(f"{proc}/meminfo lacks MemTotal or MemAvailable")
    return fields["MemTotal"] - fields["MemAvailable"], fields["MemTotal"]


def stamp(seconds):
    return time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(seconds))


def write_table(records, overall, path):
    lines = [f"{'config':<34} {'out':<40} {'start':<19}  {'end':<19}  {'minutes':>7}  {'peak GB':>7}"]
    for record in sorted(records.values(), key=lambda item: item["start"]):
        end = stamp(record["end"]) if record["ended"] else "still running"
        minutes = (record["end"] - record["start"]) / 60
        lines.append(f"{record['config']:<34} {record['out'] or '-':<40} {stamp(record['start']):<19}  {end:<19}  "
                     f"{minutes:7.1f}  {record['peak'] / GIB:7.1f}")
    lines.append(f"all runs together: peak {overall['peak'] / GIB:.1f} GB with {overall['count']} at once")
    lines.append(f"machine: at most {overall['machine'] / GIB:.1f} GB of {overall['total'] / GIB:.1f} GB in use "
                 f"while runs were seen")
    text = "\n".join(lines) + "\n"
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


def watch(args):
    stopping = []
    for number in (signal.SIGTERM, signal.SIGINT, signal.SIGHUP):
        signal.signal(number, lambda signum, frame: stopping.append(signum))

    records = {}
    overall = {"peak": 0, "count": 0, "machine": 0, "total": 0}
    begun = time.time()
    print(f"peak_memory: watching {args.proc} every {args.interval:g} s for runs of {args.config}", flush=True)
    while True:
        now = time.time()
        try:
            runs = snapshot(args.proc, args.config)
            in_use, overall["total"] = machine_in_use(args.proc)
        except ProcError as error:
            print(f"peak_memory: FAIL: {error}", file=sys.stderr)
            return 2

        for record in records.values():
            if not record["ended"] and record["pid"] not in runs:
                record["ended"] = True
                print(f"peak_memory: {record['config']} ended, peak {record['peak'] / GIB:.1f} GB", flush=True)
        together = 0
        for pid, ((config, out), total) in runs.items():
            key = (pid, config, out)
            if key not in records:
                records[key] = {"pid": pid, "config": config, "out": out, "start": now, "end": now,
                                "peak": 0, "ended": False}
                print(f"peak_memory: {config} started, pid {pid}, out {out or '-'}", flush=True)
            record = records[key]
            record["end"] = now
            record["peak"] = max(record["peak"], total)
            together += total
        if together > overall["peak"]:
            overall["peak"] = together
        if runs:
            overall["machine"] = max(overall["machine"], in_use)
        overall["count"] = max(overall["count"], len(runs))

        if stopping:
            break
        if args.until_idle and records and not runs:
            break
        if not records and args.max_wait and now - begun > args.max_wait:
            break
        time.sleep(args.interval)

    if not records:
        print(f"peak_memory: FAIL: saw no sign-off run of {args.config}", file=sys.stderr)
        return 1
    write_table(records, overall, args.out)
    return 0


# The sampler must fail without /proc and without a run, and must sum a run's whole tree.
def selftest(args):
    script = os.path.abspath(__file__)
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        config = os.path.join(work, "selftest.toml")
        command = [sys.executable, script, "--config", config, "--interval", "0.5"]

        print("selftest: no /proc", flush=True)
        result = subprocess.run(command + ["--proc", os.path.join(work, "none"), "--max-wait", "2"],
                                capture_output=True, text=True)
        print(result.stderr.strip())
        if result.returncode == 0 or "FAIL" not in result.stderr:
            print("selftest: the sampler passed without /proc")
            failures += 1

        print("selftest: no run", flush=True)
        result = subprocess.run(command + ["--max-wait", "2"], capture_output=True, text=True)
        print(result.stderr.strip())
        if result.returncode == 0 or "saw no sign-off run" not in result.stderr:
            print("selftest: the sampler passed without a run")
            failures += 1

        # A stand-in run holds 300 MB and starts a child that holds 200 MB more.
        print("selftest: stand-in run of 0.5 GB over two processes", flush=True)
        hold = ("import subprocess, sys, time\n"
                "block = bytearray(300 * 2 ** 20)\n"
                "child = subprocess.Popen([sys.executable, '-c', "
                "'import time; block = bytearray(200 * 2 ** 20); time.sleep(4)'])\n"
                "time.sleep(5)\n"
                "child.wait()\n")
        table = os.path.join(work, "peak.txt")
        sampler = subprocess.Popen(command + ["--until-idle", "--max-wait", "20", "--out", table],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        time.sleep(1)
        subprocess.run([sys.executable, "-c", hold, "/selftest/signoff", "run", config, "--out", work], check=True)
        output, _ = sampler.communicate(timeout=30)
        print(output.strip())
        peak = None
        if sampler.returncode == 0 and os.path.exists(table):
            for line in open(table):
                if line.startswith(config):
                    peak = float(line.split()[-1])
        if peak is None or not 0.4 <= peak <= 0.7:
            print(f"selftest: the sampler gave {peak} GB for the 0.5 GB stand-in run")
            failures += 1

    if failures:
        print(f"selftest: FAIL: {failures} case(s)")
        return 1
    print("selftest: the sampler failed without /proc and without a run, and summed the stand-in tree, as it must")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="file for the table, beside standard output")
    parser.add_argument("--config", default="*", help="glob on the config path of the runs to watch")
    parser.add_argument("--interval", type=float, default=3.0, help="seconds between samples")
    parser.add_argument("--until-idle", action="store_true", help="stop once every run seen has ended")
    parser.add_argument("--max-wait", type=float, default=0, help="give up after this many seconds without a run")
    parser.add_argument("--proc", default="/proc")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args)
    return watch(args)


if __name__ == "__main__":
    sys.exit(main())
