#!/usr/bin/env python3
# ==============================================================================
# phase_sweep.py   Testbench runs over clock periods and phases
# ==============================================================================

"""Repeats the testbench runs of a design description at every clock period
and hclk start offset, in each simulator given, and writes one CSV row and one
log for each run.

A simulator is given as a name, a build command (empty for none) and a run
command. In both commands @TOP@, @FILES@, @DEFINES@ and @WORK@ are replaced by
the bench's top, the design's and the bench's files, the design's defines and
the simulator's own work folder, and in the run command @PLUSARGS@ by the
run's plusargs with +hclk_start_ns and +period_ns added last. Commands run
from the root folder, where the design's paths start. With --netlist, the
netlist files take the place of the design's RTL files in @FILES@, and the
bench, its runs and the defines stay those of the design description.

A run passes when its last line is BENCH PASS and no line holds BENCH FAIL or
matches the simulator's error patterns, with exit status 0. A time-out, a
crash or a missing log fails it. The exit status is 1 when any run failed.
"""

import argparse
import csv
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CSV_FIELDS = ["variant", "simulator", "run", "period_ns", "offset_ns", "verdict",
              "simulated_us", "wall_s", "first_fail"]


# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

def parse_periods(words):
    """Single values and FIRST:LAST:STEP ranges, kept as written where single."""
    periods = []
    for word in words:
        if ":" in word:
            first, last, step = (float(part) for part in word.split(":"))
            count = int(round((last - first) / step))
            periods += [f"{first + index * step:.3f}".rstrip("0").rstrip(".")
                        for index in range(count + 1)]
        else:
            periods.append(word)
    unique = sorted(set(periods), key=float)
    return unique


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--variant", required=True, help="name of the RTL variant")
    parser.add_argument("--root", default=".", help="folder the runs start in")
    parser.add_argument("--out", default="build/sweep", help="result folder")
    parser.add_argument("--periods", nargs="+", default=["6.90:8.40:0.05", "7.142", "8.333"])
    parser.add_argument("--offsets", nargs="+", default=["5.3", "0.9", "3.1", "7.7"])
    parser.add_argument("--jobs", type=int, default=7)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds a run")
    parser.add_argument("--build-timeout", type=float, default=1800.0)
    parser.add_argument("--simulator", nargs=3, action="append", required=True,
                        metavar=("NAME", "BUILD", "RUN"))
    parser.add_argument("--error", nargs=2, action="append", default=[],
                        metavar=("NAME", "REGEX"), help="a line that fails the run")
    parser.add_argument("--ignore", nargs=2, action="append", default=[],
                        metavar=("NAME", "REGEX"), help="a simulator's own trailing line")
    parser.add_argument("--run", action="append", dest="runs",
                        help="plusargs of a run, in place of the design's list")
    parser.add_argument("--netlist", nargs="+", help="netlist files in place of the design's RTL")
    return parser.parse_args()


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def run_name(plusargs):
    """Named as sign-off names runs; path arguments (+cases) are left out."""
    words = [word.lstrip("+") for word in plusargs.split()]
    return ",".join(word for word in words if "/" not in word)


def fill(template, values):
    for key, value in values.items():
        template = template.replace(f"@{key}@", value)
    return template


def execute(command, cwd, log_path, timeout):
    """Runs a shell command into a log; returns (status, timed out, seconds)."""
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=cwd, stdout=log,
                                   stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
            timed_out = False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            status = process.wait()
            timed_out = True
    return status, timed_out, time.monotonic() - start


def build_simulator(name, template, values, work, root, timeout):
    """Builds once per variant; skipped while the command and sources are unchanged."""
    if not template.strip():
        return True
    command = fill(template, values)
    digest = hashlib.sha256(command.encode())
    for path in values["FILES"].split():
        digest.update(Path(root, path).read_bytes())
    stamp = work / "build.stamp"
    if stamp.exists() and stamp.read_text() == digest.hexdigest():
        print(f"{name}: build up to date")
        return True

    print(f"{name}: building in {work}", flush=True)
    status, timed_out, seconds = execute(command, root, work / "build.log", timeout)
    if status != 0 or timed_out:
        print(f"{name}: build FAILED after {seconds:.0f} s, see {work / 'build.log'}")
        return False
    stamp.write_text(digest.hexdigest())
    print(f"{name}: built in {seconds:.0f} s")
    return True


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

def judge(log_path, status, timed_out, seconds, errors, ignore):
    """Returns verdict, simulated time (us) and the first failing line."""
    if timed_out:
        return "timeout", "", f"stopped after {seconds:.1f} s"
    if not log_path.exists():
        return "missing", "", ""
    lines = [line.rstrip() for line in log_path.read_text(errors="replace").splitlines()]
    bench_lines = [line for line in lines
                   if line.strip() and not any(pattern.search(line) for pattern in ignore)]

    simulated = ""
    for line in lines:
        match = re.search(r"simulated ([0-9.]+) us", line)
        if match:
            simulated = match.group(1)
    failures = [line for line in lines if "BENCH FAIL" in line]
    error_lines = [line for line in lines if any(pattern.search(line) for pattern in errors)]
    if not simulated and failures:
        match = re.search(r"BENCH FAIL ([0-9.]+) ns", failures[0])
        simulated = f"{float(match.group(1)) / 1000:.1f}" if match else ""

    if failures:
        return "fail", simulated, failures[0].strip()
    if error_lines:
        return "error", simulated, error_lines[0].strip()
    if status != 0:
        return "crash", simulated, f"exit status {status}"
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        return "incomplete", simulated, bench_lines[-1].strip() if bench_lines else "no output"
    return "pass", simulated, ""


# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

def summary(rows, simulator, runs, periods, offsets):
    """Runs against periods; each cell counts the offsets that failed."""
    own = [row for row in rows if row["simulator"] == simulator]
    failed = {}
    walls = {}
    for row in own:
        if row["verdict"] != "pass":
            key = (row["run"], row["period_ns"])
            failed[key] = failed.get(key, 0) + 1
        walls.setdefault(row["run"], []).append(float(row["wall_s"]))

    width = max(len(run) for run in runs)
    labels = [period for period in periods]
    text = [f"{simulator}: {len(own)} runs, "
            f"{sum(row['verdict'] == 'pass' for row in own)} passed, "
            f"{sum(row['verdict'] != 'pass' for row in own)} failed "
            f"(cells count the failing offsets of {len(offsets)}: {' '.join(offsets)} ns)",
            "",
            f"{'run':<{width}}  " + " ".join(f"{label:>6}" for label in labels)
            + "   fails  mean s"]
    for run in runs:
        cells = [failed.get((run, period), 0) for period in periods]
        mean = sum(walls.get(run, [0.0])) / max(len(walls.get(run, [])), 1)
        text.append(f"{run:<{width}}  "
                    + " ".join(f"{cell if cell else '.':>6}" for cell in cells)
                    + f"   {sum(cells):>5}  {mean:6.2f}")
    text.append("")
    return "\n".join(text)


# ------------------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    root = Path(arguments.root).resolve()
    design = json.loads(Path(root, arguments.design).read_text())
    bench = design["bench"]
    run_list = arguments.runs or bench["plusargs"]
    runs = [run_name(plusargs) for plusargs in run_list]
    periods = parse_periods(arguments.periods)
    offsets = arguments.offsets
    out = Path(arguments.out).resolve() / arguments.variant

    errors = {name: [] for name, _, _ in arguments.simulator}
    ignore = {name: [] for name, _, _ in arguments.simulator}
    for name, pattern in arguments.error:
        errors[name].append(re.compile(pattern))
    for name, pattern in arguments.ignore:
        ignore[name].append(re.compile(pattern))

    design_files = arguments.netlist or design["files"]
    values = {
        "TOP": bench["top"],
        "FILES": " ".join(design_files + bench["files"]),
        "DEFINES": " ".join(f"+define+{name}" for name in design.get("defines", [])),
    }
    print(f"variant {arguments.variant}: {len(run_list)} runs x {len(periods)} periods x "
          f"{len(offsets)} offsets x {len(arguments.simulator)} simulators, "
          f"{arguments.jobs} jobs", flush=True)

    # Builds, shared by every variant of the same sources and defines
    sources = hashlib.sha256((values["FILES"] + values["DEFINES"]).encode()).hexdigest()[:10]
    ready = {}
    work = {}
    for name, build, _ in arguments.simulator:
        work[name] = Path(arguments.out).resolve() / "build" / f"{name}_{sources}"
        work[name].mkdir(parents=True, exist_ok=True)
        logs = out / name / "logs"
        logs.mkdir(parents=True, exist_ok=True)
        for old in logs.glob("*.log"):
            old.unlink()
        ready[name] = build_simulator(name, build, dict(values, WORK=str(work[name])),
                                      work[name], root, arguments.build_timeout)

    # Runs
    jobs = []
    for name, _, template in arguments.simulator:
        for plusargs, run in zip(run_list, runs):
            for period in periods:
                for offset in offsets:
                    full = f"{plusargs} +hclk_start_ns={offset} +period_ns={period}"
                    log = out / name / "logs" / f"{re.sub(r'[^A-Za-z0-9_.=,-]', '_', run)}" \
                                           f"_p{period}_o{offset}.log"
                    command = fill(template, dict(values, WORK=str(work[name]), PLUSARGS=full))
                    jobs.append((name, run, period, offset, command, log))

    def one(job):
        name, run, period, offset, command, log = job
        if ready[name]:
            status, timed_out, seconds = execute(command, root, log, arguments.timeout)
        else:
            status, timed_out, seconds = None, False, 0.0
        verdict, simulated, first = judge(log, status, timed_out, seconds, errors[name],
                                           ignore[name])
        row = dict(variant=arguments.variant, simulator=name, run=run, period_ns=period,
                   offset_ns=offset, verdict=verdict, simulated_us=simulated,
                   wall_s=f"{seconds:.2f}", first_fail=first)
        if verdict != "pass":
            print(f"{verdict.upper():<10} {name} {run} {period} ns, offset {offset} ns: "
                  f"{first}", flush=True)
        return row

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        rows = list(pool.map(one, jobs))
    elapsed = time.monotonic() - start

    # Results
    table = out.parent / f"{arguments.variant}.csv"
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=CSV_FIELDS)
        writer.writeheader()
        writer.writerows(rows)

    source = arguments.design
    if arguments.netlist:
        source += ", netlist " + " ".join(arguments.netlist)
    report = [f"Variant {arguments.variant} ({source}), {len(rows)} runs "
              f"in {elapsed:.0f} s on {arguments.jobs} jobs", ""]
    for name, _, _ in arguments.simulator:
        report.append(summary(rows, name, runs, periods, offsets))
    (out.parent / f"{arguments.variant}_summary.txt").write_text("\n".join(report))
    print("\n".join(report))
    print(f"results in {table}")

    failed = sum(row["verdict"] != "pass" for row in rows)
    print(f"{len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
