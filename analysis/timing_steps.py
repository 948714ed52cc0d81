#!/usr/bin/env python3
# Slow-corner setup from sign-off's session to the flow's report, one difference a step
import argparse
import difflib
import json
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STEPS = [
    ("signoff", "sign-off's session, views and parasitics"),
    ("spef", "the flow's extraction (final_slow.spef)"),
    ("sram", "the kit's SRAM views"),
    ("tables", "the kit's cell library, capacitance ranges removed"),
    ("ranges", "the kit's cell library as released"),
    ("session", "the flow's report session (flow/corners.tcl)"),
]
TOLERANCE_NS = 0.0005
# How each part of a path enters its slack
SLACK_SIGNS = {"launch": -1, "data": -1, "capture": 1, "crpr": 1, "setup": 1, "uncertainty": 1}


def fail(message):
    print(f"FAIL timing-pessimism: {message}")
    sys.exit(1)


def run_step(step, out, signoff_out, threads, timeout):
    folder = out / step
    folder.mkdir(parents=True, exist_ok=True)
    results = folder / "results.tsv"
    if results.exists():
        results.unlink()
    env = dict(os.environ, TMPDIR="/tmp", TIMING_STEP=step, TIMING_OUT=str(out),
               TIMING_SIGNOFF_OUT=str(signoff_out), TIMING_THREADS=str(threads))
    usage = folder / "time.txt"
    command = ["/usr/bin/time", "-v", "-o", str(usage), "openroad", "-no_splash", "-no_init",
               "-threads", str(threads), "-exit", str(ROOT / "analysis/timing_pessimism.tcl")]
    with open(folder / "session.log", "w") as log:
        session = subprocess.Popen(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = session.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(session.pid, signal.SIGKILL)
            session.wait()
            fail(f"step {step} ran past {timeout} s")
    if status != 0 or not results.exists():
        fail(f"step {step} ended with status {status}, see {folder / 'session.log'}")
    figures = {}
    for line in results.read_text().splitlines():
        _, name, value = line.split("\t")
        figures[name] = value
    text = usage.read_text()
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): ([\d:.]+)", text)
    if not peak or not wall:
        fail(f"cannot read {usage}")
    seconds = 0.0
    for part in wall.group(1).split(":"):
        seconds = seconds * 60 + float(part)
    figures["peak_mib"] = int(peak.group(1)) / 1024
    figures["wall_s"] = seconds
    figures["path"] = path_parts(folder / "path.rpt")
    return figures


# Launch and capture clock latency, data path, and the signed uncertainty, CRPR and setup terms of a
# full report
def path_parts(report):
    lines = report.read_text().splitlines()
    parts = {}
    clock_pins = []
    for line in lines:
        numbers = re.findall(r"-?\d+\.\d+", line.split("^")[0].split(" v ")[0])
        if "/CLK (" in line and numbers:
            clock_pins.append(float(numbers[-1]))
        for key, label in (("arrival", "data arrival time"), ("uncertainty", "clock uncertainty"),
                           ("crpr", "clock reconvergence pessimism"), ("setup", "library setup time"),
                           ("slack", "slack (")):
            if label in line and key not in parts:
                parts[key] = float(numbers[0] if key in ("arrival", "slack") else numbers[-2])
        if "clock clk_core (rise edge)" in line:
            parts.setdefault("edges", []).append(float(numbers[-1]))
    if len(clock_pins) != 2 or len(parts) != 6 or len(parts["edges"]) != 2:
        fail(f"cannot read the path in {report}")
    launch, capture = clock_pins
    parts["launch"] = launch - parts["edges"][0]
    parts["data"] = parts["arrival"] - launch
    parts["capture"] = capture - parts["edges"][1]
    slack = (parts["edges"][1] + parts["capture"] + parts["uncertainty"] + parts["crpr"] + parts["setup"]
             - parts["arrival"])
    if abs(slack - parts["slack"]) > 0.0002:
        fail(f"the parts of the path in {report} add up to {slack:.4f}, not {parts['slack']:.4f}")
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build/analysis/timing"))
    parser.add_argument("--signoff-out", default=str(ROOT / "build/signoff/emgc_chip"))
    parser.add_argument("--flow-report", default=str(ROOT / "build/flow/eco_timing.txt"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    out = Path(args.out).resolve()
    signoff_out = Path(args.signoff_out).resolve()

    # Both ends as their own runs recorded them
    report = signoff_out / "report.json"
    try:
        signoff_ns = json.loads(report.read_text())["figures"]["setup_slack_func_slow_1p08V_125C_ns"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read sign-off's slow func setup from {report}: {error}")
    match = re.search(r"^func slow: setup (-?[\d.]+) ns", Path(args.flow_report).read_text(), re.M)
    if not match:
        fail(f"no 'func slow: setup' line in {args.flow_report}")
    flow_ns = float(match.group(1))

    figures = {}
    for step, _ in STEPS:
        figures[step] = run_step(step, out, signoff_out, args.threads, args.timeout)
        print(f"{step}: worst {figures[step]['worst_setup_ns']} ns, path {figures[step]['path_ns']} ns, "
              f"{figures[step]['wall_s']:.0f} s, {figures[step]['peak_mib']:.0f} MiB", flush=True)

    # Steps, shares and the parts of the path that moved
    first = float(figures["signoff"]["path_ns"])
    last = float(figures["session"]["path_ns"])
    total = last - first
    rows = []
    previous = None
    for step, change in STEPS:
        figure = figures[step]
        path_ns = float(figure["path_ns"])
        delta = 0.0 if previous is None else path_ns - float(figures[previous]["path_ns"])
        parts = figure["path"]
        moved = ""
        if previous is not None:
            before = figures[previous]["path"]
            moved = " ".join(f"{key} {1000 * sign * (parts[key] - before[key]):+.1f}"
                             for key, sign in SLACK_SIGNS.items() if abs(parts[key] - before[key]) >= 0.00005)
        rows.append([step, change, f"{float(figure['worst_setup_ns']):.4f}", f"{path_ns:.4f}",
                     "" if previous is None else f"{round(1000 * delta, 1) + 0.0:+.1f}",
                     "" if previous is None else f"{round(100 * delta / total, 1) + 0.0:.1f}",
                     f"{float(figure['tns_setup_ns']):.4f}", figure["setup_violations"],
                     f"{float(figure['worst_hold_ns']):.4f}", moved or "none",
                     f"{figure['wall_s']:.0f}", f"{figure['peak_mib']:.0f}"])
        previous = step
    header = ["step", "change from the step before", "worst setup (ns)", "path (ns)", "share (ps)", "share (%)",
              "TNS (ns)", "violating endpoints", "worst hold (ns)", "parts of the share (ps)", "run (s)",
              "peak (MiB)"]
    with open(out / "steps.tsv", "w") as handle:
        for row in [header] + rows:
            handle.write("\t".join(str(cell) for cell in row) + "\n")
    for row in [header] + rows:
        print(" | ".join(str(cell) for cell in row))
    session = figures["session"]
    for name in ("without_crpr", "without_derate", "without_uncertainty", "restored"):
        print(f"session {name}: worst and path slack {session[name]} ns")

    # Constraints as each session held them
    held = [(out / step / "effective.sdc").read_text().splitlines() for step in ("signoff", "session")]
    differences = [line for line in difflib.unified_diff(*held, lineterm="", n=0)
                   if line[:1] in "+-" and line[:3] not in ("+++", "---")]
    print(f"effective constraints, sign-off against the flow's session: {len(differences)} lines differ")
    for line in differences[:20]:
        print(f"  {line}")

    # Checks
    problems = []
    if abs(first - signoff_ns) > TOLERANCE_NS:
        problems.append(f"the sign-off step reads {first:.4f} ns, sign-off recorded {signoff_ns:.4f} ns")
    if abs(last - flow_ns) > TOLERANCE_NS:
        problems.append(f"the session step reads {last:.4f} ns, the flow's report {flow_ns:.3f} ns")
    for step, _ in STEPS:
        if figures[step]["unannotated_drivers"] != figures["signoff"]["unannotated_drivers"]:
            problems.append(f"step {step} leaves {figures[step]['unannotated_drivers']} drivers unannotated")
    shares = sum(float(row[4]) for row in rows[1:])
    if abs(shares - 1000 * total) > 0.5:
        problems.append(f"the shares add up to {shares:.1f} ps, the whole difference is {1000 * total:.1f} ps")
    for problem in problems:
        print(f"FAIL timing-pessimism: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS timing-pessimism: {1000 * total:+.1f} ps from sign-off ({first:.4f} ns) to the flow's "
          f"report ({last:.4f} ns) in {len(STEPS) - 1} steps")


if __name__ == "__main__":
    main()
