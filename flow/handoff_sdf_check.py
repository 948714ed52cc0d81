#!/usr/bin/env python3
"""Holds a corner's SDF to the netlist that it annotates, and writes the clock-arrival table from it."""
import argparse
import collections
import re
import sys

# Header values of each corner's SDF: voltage and temperature of the standard-cell views
CORNERS = {"slow": ("1.080", "125.000"), "typ": ("1.200", "25.000"), "fast": ("1.320", "-40.000")}

# Cells without timing arcs, which the SDF leaves out
UNTIMED = re.compile(r"^(sg13g2_(fill_\d+|decap_\d+|antennanp|tiehi|tielo|Filler\d+|Corner|IOPad(IO)?V(dd|ss)))$")

# The clock muxes that select clk_i in test mode
CLOCK_MUXES = ["u_clock_reset/u_fe_mux/u_cell", "u_clock_reset/u_ul_mux/u_cell", "u_clock_reset/u_dl_mux/u_cell"]

# Tolerance between the timer's arrival and the sum of the SDF's rounded delays along the same path
ROUNDING_NS = 0.00005


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(name):
    """Instance and pin of an SDF or timer pin name. The divider is the last unescaped slash."""
    match = re.match(r"^(.*[^\\])/([^/]+)$", name)
    if not match:
        return "", name
    return unescape(match.group(1)), match.group(2)


def numbers(text):
    """The (min:typ:max) tuples of an SDF entry, each as [min, max] with None where empty."""
    tuples = []
    for body in re.findall(r"\(([^()]*)\)", text):
        if body == "":
            tuples.append(None)
            continue
        fields = body.split(":")
        if len(fields) != 3:
            return None
        tuples.append([float(fields[0]) if fields[0] else None, float(fields[2]) if fields[2] else None])
    return tuples


def read_sdf(path):
    """Header, instances {name: (celltype, iopaths, checks)} and interconnects {(from, to): tuples}."""
    header = {}
    instances = {}
    interconnects = {}
    counts = collections.Counter()
    problems = []
    celltype = None
    instance = None
    condition = None
    in_checks = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            counts["COND"] += text.count("(COND ")
            if text == "(CELL":
                counts["CELL"] += 1
                celltype = instance = None
                in_checks = False
                continue
            match = re.match(r'^\((SDFVERSION|DESIGN|DIVIDER|VOLTAGE|TEMPERATURE|TIMESCALE) "?([^")]*)"?\)$', text)
            if match and celltype is None:
                header[match.group(1)] = match.group(2)
                continue
            match = re.match(r'^\(CELLTYPE "([^"]+)"\)$', text)
            if match:
                celltype = match.group(1)
                continue
            match = re.match(r"^\(INSTANCE ?(.*)\)$", text)
            if match:
                instance = unescape(match.group(1))
                if instance in instances:
                    problems.append(f"line {number}: instance {instance} twice")
                instances[instance] = (celltype, [], [])
                continue
            if text == "(TIMINGCHECK":
                in_checks = True
                continue
            match = re.match(r"^\(COND (.*)$", text)
            if match and "IOPATH" not in text:
                condition = match.group(1)
                continue
            match = re.match(r"^\(INTERCONNECT (\S+) (\S+) (.*)\)$", text)
            if match:
                counts["INTERCONNECT"] += 1
                tuples = numbers(match.group(3))
                if not tuples or all(entry is None for entry in tuples):
                    problems.append(f"line {number}: interconnect without delay")
                interconnects[(match.group(1), match.group(2))] = tuples
                continue
            match = re.match(r"^\(IOPATH (\S+) (\S+) (.*)$", text)
            if match:
                counts["IOPATH"] += 1
                tuples = numbers(match.group(3))
                if tuples is None or all(entry is None for entry in tuples):
                    problems.append(f"line {number}: cannot read '{text}'")
                    continue
                instances[instance][1].append((match.group(1), match.group(2), condition, tuples))
                if all(value == 0.0 for entry in tuples if entry for value in entry):
                    counts["IOPATH of zero delay"] += 1
                condition = None
                continue
            match = re.match(r"^\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE) (.*)\)$", text)
            if match and in_checks:
                counts["TIMINGCHECK"] += 1
                counts[match.group(1)] += 1
                instances[instance][2].append((match.group(1), match.group(2)))
                continue
            if text in ("(DELAY", "(ABSOLUTE", "(DELAYFILE") or text.startswith("(DATE") \
                    or text.startswith("(VENDOR") or text.startswith("(PROGRAM") or text.startswith("(VERSION") \
                    or text.startswith("(PROCESS") or re.match(r"^\)+$", text):
                continue
            problems.append(f"line {number}: cannot read '{text}'")
    return header, instances, interconnects, counts, problems


def read_netlist(path):
    """Cell type of every instance in a flat Verilog netlist."""
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
    with open(path) as handle:
        for cell, name in pattern.findall(handle.read()):
            cells[name[1:] if name.startswith("\\") else name] = cell
    return cells


def iopath(instances, instance, source, target):
    """The unconditional IOPATH of an instance between two pins, else its first conditional one."""
    if instance not in instances:
        return None
    paths = [entry for entry in instances[instance][1] if entry[0] == source and entry[1] == target]
    paths.sort(key=lambda entry: entry[2] is not None)
    return paths[0][3] if paths else None


def delay(tuples, transition, side):
    """A delay of the given output transition and field (0 min, 1 max)."""
    entry = tuples[0] if transition == "rise" or len(tuples) == 1 else tuples[1]
    return None if entry is None else entry[side]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--paths", required=True, help="clock paths written by handoff_sdf.tcl")
    parser.add_argument("--arrivals", required=True, help="table to write")
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--design", default="emgc_chip")
    arguments = parser.parse_args()
    failures = []

    header, instances, interconnects, counts, problems = read_sdf(arguments.sdf)
    failures += problems[:10]
    netlist = read_netlist(arguments.netlist)
    print(f"sdf {arguments.sdf}")
    print(f"netlist {arguments.netlist}, {len(netlist)} instances")

    # Header
    voltage, temperature = CORNERS[arguments.corner]
    expected = {"SDFVERSION": "3.0", "DESIGN": arguments.design, "DIVIDER": "/", "TIMESCALE": "1ns",
                "VOLTAGE": f"{voltage}::{voltage}", "TEMPERATURE": f"{temperature}::{temperature}"}
    for key, value in expected.items():
        if header.get(key) != value:
            failures.append(f"header {key} is {header.get(key)!r}, expected {value!r}")

    # Names and cell types against the netlist
    top = instances.pop("", None)
    if top is None:
        failures.append("no top-level cell with the interconnects")
    unknown = [name for name in instances if name not in netlist]
    mismatched = [name for name in instances if name in netlist and netlist[name] != instances[name][0]]
    timed = [name for name, cell in netlist.items() if not UNTIMED.match(cell)]
    missing = [name for name in timed if name not in instances]
    if unknown:
        failures.append(f"{len(unknown)} SDF instances not in the netlist, such as {unknown[:3]}")
    if mismatched:
        failures.append(f"{len(mismatched)} SDF instances of another cell type, such as {mismatched[:3]}")
    if missing:
        by_cell = collections.Counter(netlist[name] for name in missing)
        failures.append(f"{len(missing)} timed netlist instances without an SDF cell: {dict(by_cell)}")
    for (source, target) in interconnects:
        for pin in (source, target):
            instance, _ = split_pin(pin)
            if instance and instance not in netlist:
                failures.append(f"interconnect pin {pin} names no netlist instance")
                break

    # Scan flops: clock to output, and the checks on the scan data and enable
    scan_flops = [name for name, cell in netlist.items() if cell.startswith("sg13g2_sdfrbpq")]
    incomplete = []
    for name in scan_flops:
        _, paths, checks = instances.get(name, (None, [], []))
        arcs = {(source, target) for source, target, _, _ in paths}
        checked = " ".join(text for _, text in checks)
        if ("CLK", "Q") not in arcs or ("RESET_B", "Q") not in arcs \
                or not all(re.search(rf"\b{pin}\)", checked) for pin in ("SCD", "SCE", "D")):
            incomplete.append(name)
    if incomplete:
        failures.append(f"{len(incomplete)} of {len(scan_flops)} scan flops lack CLK-Q, RESET_B-Q or the D, SCD and SCE checks, "
                        f"such as {incomplete[:3]}")

    # Test-mode clock muxes and lockup latches
    for mux in CLOCK_MUXES:
        arcs = {(source, target) for source, target, _, _ in instances.get(mux, (None, [], []))[1]}
        if not {("A0", "X"), ("A1", "X"), ("S", "X")} <= arcs:
            failures.append(f"clock mux {mux} lacks an arc: {sorted(arcs)}")
    lockups = [name for name, cell in netlist.items() if cell.startswith("sg13g2_dllrq")]
    for name in lockups:
        arcs = {(source, target) for source, target, _, _ in instances.get(name, (None, [], []))[1]}
        if not {("D", "Q"), ("GATE_N", "Q")} <= arcs:
            failures.append(f"lockup latch {name} lacks an arc: {sorted(arcs)}")

    # TAP
    tap = [name for name in timed if name.startswith("u_jtag_tap/")]
    tap_flops = [name for name in tap if netlist[name].startswith("sg13g2_sdfrbpq")]
    tap_entries = sum(len(instances[name][1]) + len(instances[name][2]) for name in tap if name in instances)
    if not tap_flops or any(name not in instances for name in tap):
        failures.append("TAP instances missing from the SDF")

    # Reset arcs of zero delay mean that the timer left them out
    if counts["IOPATH of zero delay"]:
        failures.append(f"{counts['IOPATH of zero delay']} IOPATH entries of zero delay")

    print(f"corner {arguments.corner}: voltage {header.get('VOLTAGE')}, temperature {header.get('TEMPERATURE')}, divider {header.get('DIVIDER')}")
    print(f"CELL entries       {counts['CELL']:8d}   ({len(instances)} instances and the top level)")
    print(f"IOPATH             {counts['IOPATH']:8d}")
    print(f"INTERCONNECT       {counts['INTERCONNECT']:8d}")
    print(f"TIMINGCHECK        {counts['TIMINGCHECK']:8d}   "
          + ", ".join(f"{kind} {counts[kind]}" for kind in ("SETUP", "HOLD", "SETUPHOLD", "RECOVERY", "REMOVAL", "WIDTH", "PERIOD")
                      if counts[kind]))
    print(f"COND               {counts['COND']:8d}")
    print(f"zero-delay IOPATH  {counts['IOPATH of zero delay']:8d}")
    print(f"scan flops {len(scan_flops)}, lockup latches {len(lockups)}, clock muxes {len(CLOCK_MUXES)}, "
          f"TAP cells {len(tap)} ({len(tap_flops)} flops, {tap_entries} entries)")
    print(f"timed netlist instances {len(timed)}, without an SDF cell {len(missing)}")

    # Clock arrivals: the sum of the SDF's delays along each path that the timer reported
    rows = []
    stages = collections.defaultdict(list)
    try:
        lines = open(arguments.paths).read().splitlines()
    except OSError as error:
        failures.append(f"cannot read {arguments.paths}: {error}")
        lines = []
    comments = []
    for line in lines:
        fields = line.split()
        if line.startswith("#"):
            if not re.match(r"^# (arrival|stage|\(ns|Clock paths)", line):
                comments.append(line)
        elif fields[0] == "arrival" and len(fields) == 8:
            rows.append(fields[1:])
        elif fields[0] == "stage" and len(fields) == 8:
            stages[(fields[1], fields[2])].append((int(fields[3]), fields[4], fields[5], float(fields[6]), float(fields[7])))
        else:
            failures.append(f"{arguments.paths}: cannot parse '{line}'")
    if not rows:
        failures.append(f"{arguments.paths}: no arrival rows")

    table = []
    worst = 0.0
    for mode, pin, clock, gate, leaf, early, late in rows:
        path = stages.get((mode, pin), [])
        if not path or [index for index, *_ in path] != list(range(len(path))) or path[0][1] != "clk_i":
            failures.append(f"{mode} {pin}: stages missing or not starting at clk_i")
            continue
        sums = [0.0, 0.0]
        for (_, source, *_), (_, target, transition, *_) in zip(path, path[1:]):
            source_instance, source_pin = split_pin(source)
            target_instance, target_pin = split_pin(target)
            if source_instance == target_instance and source_instance:
                tuples = iopath(instances, source_instance, source_pin, target_pin)
                what = f"IOPATH {source_instance} {source_pin} {target_pin}"
            else:
                tuples = interconnects.get((escape_pin(source), escape_pin(target)))
                what = f"INTERCONNECT {source} {target}"
            if tuples is None:
                failures.append(f"{mode} {pin}: no {what} in the SDF")
                break
            for side in (0, 1):
                value = delay(tuples, transition, side)
                if value is None:
                    failures.append(f"{mode} {pin}: {what} has no {'min' if side == 0 else 'max'} {transition} delay")
                    break
                sums[side] += value
        else:
            rounding = ROUNDING_NS * (len(path) - 1)
            differences = [sums[0] - float(early), sums[1] - float(late)]
            worst = max(worst, *(abs(value) for value in differences))
            if any(abs(value) > rounding + 1e-9 for value in differences):
                failures.append(f"{mode} {pin}: SDF gives {sums[0]:.4f} and {sums[1]:.4f} ns, "
                                f"the timer {early} and {late} ns")
            table.append((mode, pin, clock, gate, leaf, early, late, f"{sums[0]:.4f}", f"{sums[1]:.4f}", len(path) - 1))

    sdf = arguments.sdf.split("/")[-1]
    with open(arguments.arrivals, "w") as output:
        output.write(f"# Clock arrival of clk_i's rising edge at register clock pins, {arguments.corner} corner, in ns\n")
        output.write(f"# Timer columns from the session that wrote {sdf}, SDF columns summed from its delays along the same path\n")
        output.write("# Early columns take the minimum delays (simulate with -Tmin) and late ones the maximum (-Tmax)\n")
        output.write(f"# Instance names as in {arguments.netlist.split('/')[-1]}, and the SDF matches them\n")
        output.write("# shift: test_mode_i 1, scan_en_i 1, rst_ni 1, as capture. func: test_mode_i 0, scan_en_i 0, as mbist\n")
        output.write("# The last row of each mode is the latest register clock pin of the chip in that mode\n")
        output.write("# The SRAM views are typical-process views at the corner's voltage and temperature. They enter\n")
        output.write("# these arrivals only through the load of the SRAM clock pins.\n")
        for comment in comments:
            output.write(comment + "\n")
        output.write("# mode pin clock gate leaf timer_early timer_late sdf_early sdf_late stages\n")
        for row in table:
            output.write(" ".join(str(field) for field in row) + "\n")
    print(f"clock arrivals: {len(table)} rows, largest difference between timer and SDF sum {worst * 1000:.2f} ps")
    for row in table:
        print("  " + " ".join(str(field) for field in row))

    for failure in failures:
        print(f"fail: {failure}")
    if failures:
        print(f"SDF FAIL {arguments.corner}")
        return 1
    print(f"SDF PASS {arguments.corner}")
    return 0


def escape_pin(name):
    """A timer pin name as the SDF writes it: the instance with each character other than a letter,
    digit or underscore escaped, then the divider and the port."""
    instance, pin = split_pin(name)
    if not instance:
        return name
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", instance) + "/" + pin


if __name__ == "__main__":
    sys.exit(main())
