#!/usr/bin/env python3
"""Sample the resident memory of a run and of each check in it.

    memory_sampler.py --out DIR [--interval S] [--pid PID] [--label NAME]

Every interval (2 s unless told) the sampler reads every process on the machine and gives each
one a tag:
  CONFIG/CHECK      a process whose working folder, or one of its ancestors', lies under
                    .../signoff/CONFIG/CHECK (the sign-off runs each tool in its check's folder);
  CONFIG/signoff    the sign-off's own process, and tools it runs from elsewhere;
  TARGET/...        a process under a make of the project, named by the make targets above it,
                    outermost first (signoff/own-checks-b1/own-checks/scan-check, say);
  other             anything else, which is counted in the machine's total only.
It writes DIR/memory.csv (time, tag, resident MiB summed over the tag's processes) and, when the
watched process ends or the sampler gets SIGTERM or SIGINT, DIR/memory_peaks.txt: each tag's peak
and when it came, the peak of the watched process and everything below it (its resident memory summed), and the
machine's peak of used memory (MemTotal - MemAvailable) with the tags that were resident then. Resident memory counts shared pages in every process that maps them, so a
tag's sum can be a little above what it alone takes; a peak shorter than the interval can be
missed.
"""
import argparse
import os
import re
import signal
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")
CHECK_DIR = re.compile(r"/signoff/([^/]+)/([^/]+)")
SIGNOFF_RUN = re.compile(r"signoff run \S*?([^/\s]+)\.toml")
SIGNOFF_OUT = re.compile(r"--out \S*?/signoff/([^/\s]+)")


def read_procs():
    procs = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        pid = int(name)
        try:
            with open(f"/proc/{pid}/stat") as handle:
                stat = handle.read()
            ppid = int(stat[stat.rindex(")") + 2:].split()[1])
            with open(f"/proc/{pid}/statm") as handle:
                rss = int(handle.read().split()[1]) * PAGE
            with open(f"/proc/{pid}/cmdline", "rb") as handle:
                cmd = handle.read().replace(b"\0", b" ").decode(errors="replace").strip()
            try:
                cwd = os.readlink(f"/proc/{pid}/cwd")
            except OSError:
                cwd = ""
        except (OSError, ValueError, IndexError):
            continue
        procs[pid] = (ppid, rss, cmd, cwd)
    return procs


def make_target(cmd):
    words = cmd.split()
    if not words or os.path.basename(words[0]) not in ("make", "gmake"):
        return None
    targets = []
    skip = False
    for word in words[1:]:
        if skip:
            skip = False
        elif word in ("-C", "-f", "-j", "-l", "-I", "-o", "-W", "--file", "--directory"):
            skip = True
        elif not word.startswith("-") and "=" not in word:
            targets.append(word)
    return targets[-1] if targets else "make"


def tag_of(pid, procs, cache):
    if pid in cache:
        return cache[pid]
    chain = []
    current = pid
    while current in procs and current not in cache and len(chain) < 64:
        chain.append(current)
        current = procs[current][0]
    tag = cache.get(current, None)
    # Walk back down from the highest known ancestor, refining the tag at each process
    for member in reversed(chain):
        ppid, rss, cmd, cwd = procs[member]
        check = CHECK_DIR.search(cwd) or CHECK_DIR.search(cmd if " cd " in f" {cmd}" else "")
        run = SIGNOFF_RUN.search(cmd)
        target = make_target(cmd)
        if run:
            out = SIGNOFF_OUT.search(cmd)
            tag = ("signoff", (out.group(1) if out else run.group(1)) + "/signoff")
        elif check and (tag is None or tag[0] in ("signoff", "check")):
            tag = ("check", f"{check.group(1)}/{check.group(2)}")
        elif target:
            chain = tag[1] if tag is not None and tag[0] == "make" else ()
            if not chain or chain[-1] != target:
                chain = chain + (target,)
            tag = ("make", chain)
        cache[member] = tag
    return cache.get(pid)


def label(tag):
    if tag is None:
        return "other"
    if tag[0] == "make":
        return "/".join(tag[1])
    return tag[1]


def used_bytes():
    info = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, value = line.split(":", 1)
            info[key] = int(value.split()[0]) * 1024
    return info["MemTotal"] - info["MemAvailable"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True)
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("--pid", type=int, help="stop when this process ends")
    parser.add_argument("--label", default="run")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    stop = {"now": False}

    def finish(signum, frame):
        stop["now"] = True

    signal.signal(signal.SIGTERM, finish)
    signal.signal(signal.SIGINT, finish)

    me = os.getpid()
    start = time.time()
    peaks = {}
    machine = (0, 0.0, {})
    run_peak = (0, 0.0)
    samples = 0
    with open(os.path.join(args.out, "memory.csv"), "w") as csv:
        csv.write("seconds,tag,resident_mib\n")
        while not stop["now"]:
            now = time.time() - start
            procs = read_procs()
            cache = {}
            sums = {}
            for pid, (ppid, rss, cmd, cwd) in procs.items():
                if pid == me or rss == 0:
                    continue
                name = label(tag_of(pid, procs, cache))
                sums[name] = sums.get(name, 0) + rss
            used = used_bytes()
            samples += 1
            csv.write(f"{now:.0f},machine_used,{used / 2**20:.0f}\n")
            if args.pid:
                inside = {args.pid: True}

                def under(pid):
                    trail = []
                    while pid not in inside and pid in procs and len(trail) < 64:
                        trail.append(pid)
                        pid = procs[pid][0]
                    result = inside.get(pid, False)
                    for member in trail:
                        inside[member] = result
                    return result

                run = sum(rss for pid, (ppid, rss, cmd, cwd) in procs.items() if pid != me and under(pid))
                csv.write(f"{now:.0f},run_total,{run / 2**20:.0f}\n")
                if run > run_peak[0]:
                    run_peak = (run, now)
            for name, total in sorted(sums.items()):
                if name == "other" or total < 64 * 2**20:
                    continue
                csv.write(f"{now:.0f},{name},{total / 2**20:.0f}\n")
                if total > peaks.get(name, (0, 0))[0]:
                    peaks[name] = (total, now)
            csv.flush()
            if used > machine[0]:
                machine = (used, now, {k: v for k, v in sums.items() if k != "other" and v >= 256 * 2**20})
            if args.pid and not os.path.exists(f"/proc/{args.pid}"):
                break
            time.sleep(args.interval)

    with open(os.path.join(args.out, "memory_peaks.txt"), "w") as report:
        report.write(f"# Resident memory of {args.label}, sampled every {args.interval:g} s "
                     f"({samples} samples over {time.time() - start:.0f} s) by flow/memory_sampler.py\n")
        if args.pid:
            report.write(f"run peak resident (process {args.pid} and all below it): "
                         f"{run_peak[0] / 2**30:.1f} GiB at {run_peak[1]:.0f} s\n")
        report.write(f"machine peak used: {machine[0] / 2**30:.1f} GiB at {machine[1]:.0f} s\n")
        for name, total in sorted(machine[2].items(), key=lambda item: -item[1]):
            report.write(f"  at that time  {name:40s} {total / 2**30:6.2f} GiB\n")
        report.write("peak by tag (GiB, seconds from the start):\n")
        for name, (total, when) in sorted(peaks.items(), key=lambda item: -item[1][0]):
            report.write(f"  {name:40s} {total / 2**30:6.2f}  at {when:.0f} s\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
