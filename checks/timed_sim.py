#!/usr/bin/env python3
"""Timing-annotated simulation of a final netlist in Icarus, with the SDF annotation checked."""
import argparse
import bisect
import fnmatch
import os
import re
import signal
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
HERE = os.path.dirname(os.path.abspath(__file__))
# iverilog takes 1.1 GB and vvp 0.6 GB here. The runs wait for room rather than push a sign-off
# beside them into the out-of-memory killer.
MEMORY_NEEDED_GB = 4
CHAINS = 8
RULE_KINDS = ("missing", "unmatched", "unannotated", "cond", "timingcheck", "interconnect")

# Cells with no function and no timing arc, which the simulation leaves out. The antenna diodes
# stay, because the SDF has INTERCONNECT entries to their pins.
EMPTY_CELLS = re.compile(r"^\s*(sg13g2_fill_\d+|sg13g2_decap_\d+|sg13g2_Filler\d+|sg13g2_Corner)"
                         r"\s+\S+\s*\([^;]*\);\s*$\n?", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)

arguments = None


def verdict(passed, message):
    word = "PASS" if passed else "FAIL"
    corner = arguments.corner if arguments else "?"
    name = arguments.name if arguments else "?"
    print(f"TIMED {word} {name} {corner}: {message}")
    sys.exit(0 if passed else 1)


def fail(message):
    verdict(False, message)


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# Allow list

class Rule:
    def __init__(self, kind, cells, path, reason, line):
        self.kind = kind
        self.cells = cells
        self.path = path
        self.reason = reason
        self.line = line
        self.hits = 0

    def covers(self, kind, cell, path=None):
        if kind != self.kind or not fnmatch.fnmatchcase(cell, self.cells):
            return False
        return self.path is None or (path is not None and fnmatch.fnmatchcase(path, self.path))

    def __str__(self):
        return f"line {self.line}: {self.kind} {self.cells}{' ' + self.path if self.path else ''}"


def read_allow(path):
    rules = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the allow list {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 3)
        if fields[0] not in RULE_KINDS:
            fail(f"{path}:{number}: unknown kind '{fields[0]}'")
        with_path = fields[0] in ("unmatched", "unannotated")
        if with_path and len(fields) < 4 or not with_path and len(fields) < 3:
            fail(f"{path}:{number}: a rule needs its cells{', path' if with_path else ''} and a reason")
        if with_path:
            rules.append(Rule(fields[0], fields[1], fields[2], fields[3], number))
        else:
            rules.append(Rule(fields[0], fields[1], None, " ".join(fields[2:]), number))
    return rules


def allowed(rules, kind, cell, path=None):
    for rule in rules:
        if rule.covers(kind, cell, path):
            rule.hits += 1
            return rule
    return None


# SDF reading. Each CELL keeps its type, instance, line range and delay entries.

class Cell:
    def __init__(self, line):
        self.celltype = None
        self.instance = None
        self.first = line
        self.last = line
        self.plain_paths = set()
        self.plain_count = 0
        self.unmatched = 0
        self.conds = []
        self.timingchecks = 0
        self.output_delays = []


TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')


def read_sdf(path, field):
    """Cells and interconnects of an SDF, and the entries whose chosen field is empty."""
    cells = []
    interconnects = {}
    empty_chosen = []
    stack = []
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            for token in TOKEN.findall(line):
                if token == "(":
                    stack.append([number])
                    continue
                if token != ")":
                    if not stack:
                        fail(f"{path}:{number}: text outside the DELAYFILE")
                    if token == "CELL" and len(stack) == 2 and len(stack[-1]) == 1:
                        current = Cell(number)
                    stack[-1].append(token)
                    continue
                if not stack:
                    fail(f"{path}:{number}: unbalanced parenthesis")
                start, *words = stack.pop()
                if stack:
                    stack[-1].append(("group", start, words))
                keyword = words[0] if words and isinstance(words[0], str) else None
                if keyword == "CELL" and current is not None:
                    current.last = number
                    cells.append(current)
                    current = None
                elif current is None:
                    continue
                elif keyword == "CELLTYPE":
                    current.celltype = words[1].strip('"')
                elif keyword == "INSTANCE":
                    current.instance = plain(words[1]) if len(words) > 1 else ""
                elif keyword in ("IOPATH", "INTERCONNECT"):
                    picked = []
                    for value in words[3:]:
                        if not isinstance(value, tuple):
                            continue
                        text = " ".join(part for part in value[2] if isinstance(part, str))
                        fields = text.split(":")
                        if len(fields) == 3 and fields[field] == "" and text != "::":
                            empty_chosen.append((start, keyword))
                        elif len(fields) == 3 and fields[field]:
                            picked.append(float(fields[field]))
                        elif len(fields) == 1 and text:
                            picked.append(float(text))
                    if keyword == "INTERCONNECT":
                        chosen = max([abs(value) for value in picked] + [0.0])
                        interconnects[start] = (f"{plain(words[1])}>{plain(words[2])}", chosen)
                        continue
                    if iopath_key(words)[1] == "A_CLK" and iopath_key(words)[2].startswith("A_DOUT"):
                        current.output_delays += picked
                    if stack and stack[-1][1:2] == ["COND"]:
                        stack[-1].append(("key", iopath_key(words)))
                    else:
                        current.plain_paths.add(iopath_key(words))
                        current.plain_count += 1
                elif keyword == "COND":
                    for word in words:
                        if isinstance(word, tuple) and word[0] == "key":
                            current.conds.append((start, word[1]))
                elif keyword == "TIMINGCHECK":
                    current.timingchecks += 1
    if stack:
        fail(f"{path}: unbalanced parenthesis at the end")
    return cells, interconnects, empty_chosen


def iopath_key(words):
    source = words[1]
    if isinstance(source, tuple):
        edge, port = source[2][0].lower(), source[2][1]
    else:
        edge, port = None, source
    return edge, plain(port), plain(words[2])


# Kit models: module paths of each cell, and run-time copies that Icarus 13 accepts

MODPATH = re.compile(r"\(\s*(posedge|negedge)?\s*(\w+)\s*[*=]>\s*\(?\s*(\w+)")


def model_paths(text):
    paths = {}
    for module, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        found = set()
        for block in re.findall(r"\bspecify\b(.*?)\bendspecify\b", body, re.DOTALL):
            for edge, source, target in MODPATH.findall(block):
                found.add((edge or None, source, target))
        paths[module] = found
    return paths


def write_models(build):
    stdcell = open(os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")).read()
    pads = open(os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")).read()
    udp = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")

    # Icarus 13 stops at ifnone on an edge path, so ifnone paths become plain ones. Each is given
    # the same delays as its conditional twins by the plain IOPATH, so the chosen delay is unchanged.
    # One picosecond precision keeps a clock path of 35 stages within a few picoseconds.
    count = len(re.findall(r"\bifnone\b", stdcell))
    stdcell = re.sub(r"\bifnone\b", "", stdcell)
    stdcell = stdcell.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps")
    pads = pads.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps")
    if "`timescale 1ns/1ps" not in stdcell or "`timescale 1ns/1ps" not in pads:
        fail("the kit's cell models no longer carry `timescale 1ns/10ps")
    cells = os.path.join(build, "cells.v")
    with open(cells, "w") as handle:
        handle.write(stdcell)
    io = os.path.join(build, "pads.v")
    with open(io, "w") as handle:
        handle.write(pads)
    return [udp, cells, io], model_paths(stdcell + pads), count


def write_liberty_models(build):
    models = os.path.join(build, "liberty_cells.v")
    liberty = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    code = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
               os.path.join(build, "liberty_cells.log"), 600, None)
    if code:
        fail(f"cell models not written, see {build}/liberty_cells.log")
    return [models, os.path.join(HERE, "scan_shift_cells.v"), os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")]


def write_sram_model(build, path, modules):
    """The project's SRAM models, with each macro's output delayed by the SDF's clock-to-output.

    Icarus cannot annotate the macro's bit-wise IOPATHs on a model without module paths, so without
    this the output changes at the macro's clock pin. The registers beside the macros are clocked
    up to 0.7 ns later and would take the new word in the same edge.
    """
    text = open(path).read()
    for module, width in re.findall(r"^module (RM_IHPSG13_1P_\w+) \(.*?output\s+\[(\d+):0\]\s+A_DOUT",
                                    text, re.MULTILINE | re.DOTALL):
        start = text.index(f"module {module} (")
        end = text.index("endmodule", start)
        body = text[start:end]
        if body.count(".data_out(A_DOUT)") != 1 or body.count("sram_model #(") != 1:
            fail(f"{path}: {module} no longer drives A_DOUT from one sram_model")
        body = body.replace(".data_out(A_DOUT)", ".data_out(timed_data_out)")
        body = body.replace("  sram_model #(", f"  parameter real TIMED_OUTPUT_DELAY = 0.0;\n"
                            f"  wire [{width}:0] timed_data_out;\n\n"
                            f"  assign #(TIMED_OUTPUT_DELAY) A_DOUT = timed_data_out;\n\n  sram_model #(")
        text = text[:start] + body + text[end:]
        modules.add(module)
    if not modules:
        fail(f"{path}: no SRAM macro module found")
    copy = os.path.join(build, "sram_models.v")
    with open(copy, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text)
    return copy


# Processes

def wait_for_memory():
    while True:
        available = 0
        for line in open("/proc/meminfo"):
            if line.startswith("MemAvailable:"):
                available = int(line.split()[1]) / 2**20
        if available >= MEMORY_NEEDED_GB:
            return available
        print(f"timed-sim: {available:.1f} GB available, waiting for {MEMORY_NEEDED_GB} GB", flush=True)
        time.sleep(60)


def run(command, log, timeout, timing, errors=None):
    if timing:
        command = ["/usr/bin/time", "-v", "-o", timing] + command
    with open(log, "w") as handle, open(errors or os.devnull, "w") as error_handle:
        process = subprocess.Popen(command, stdout=handle, stderr=error_handle if errors else subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # vvp catches SIGTERM while the annotation runs, so it is killed after a grace period
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            fail(f"{os.path.basename(log)}: timed out after {timeout} s")


def measured(timing):
    """Wall time in seconds and peak memory in GB from a /usr/bin/time -v report."""
    text = open(timing).read() if os.path.isfile(timing) else ""
    wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", text)
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    seconds = None
    if wall:
        seconds = 0.0
        for part in wall.group(1).split(":"):
            seconds = seconds * 60 + float(part)
    return seconds, int(peak.group(1)) / 2**20 if peak else None


# Chains and clock table

def read_chains(path):
    chains = [[] for _ in range(CHAINS)]
    following = [0] * CHAINS
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if (len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit()
                or fields[2] not in ("flop", "lockup") or int(fields[0]) >= CHAINS):
            fail(f"{path}:{number}: cannot parse '{line}'")
        chain, index = int(fields[0]), int(fields[1])
        if index != following[chain]:
            fail(f"{path}:{number}: chain {chain} index {index} out of order")
        following[chain] += 1
        if fields[2] == "flop":
            chains[chain].append(fields[3])
    for chain, flops in enumerate(chains):
        if len(flops) < 2:
            fail(f"{path}: chain {chain} has {len(flops)} flops")
    return chains


def read_clock_table(path, mode, corner):
    """Pins and timer latencies of one mode from the clock arrival table of the SDF's own corner.

    Columns: mode pin clock gate leaf timer_early timer_late sdf_early sdf_late stages. The slow
    corner is compared with the late columns and the fast one with the early columns.
    """
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 10:
            fail(f"{path}:{number}: cannot parse '{line}'")
        if fields[0] != mode:
            continue
        try:
            timer = float(fields[6] if corner == "slow" else fields[5])
            summed = float(fields[8] if corner == "slow" else fields[7])
            stages = int(fields[9])
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line}'")
        rows.append((fields[1], timer, summed, stages))
    if not rows:
        fail(f"{path}: no row for mode {mode}")
    return rows


def main():
    global arguments
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top")
    parser.add_argument("--scope")
    parser.add_argument("--corner", required=True, choices=("slow", "fast", "zero"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--verdict", default="TIMED")
    parser.add_argument("--name")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--source", action="append", default=[])
    parser.add_argument("--allow", default=os.path.join(HERE, "timed_sdf_allow.txt"))
    parser.add_argument("--chains")
    parser.add_argument("--clocks")
    parser.add_argument("--clock-mode", default="shift")
    parser.add_argument("--timeout", type=int, default=14400)
    parser.add_argument("--analyze", action="store_true")
    arguments = parser.parse_args()
    arguments.top = arguments.top or os.path.splitext(os.path.basename(arguments.bench))[0]
    arguments.scope = arguments.scope or f"{arguments.top}.dut"
    arguments.name = arguments.name or arguments.top
    timed = arguments.corner != "zero"
    start = time.time()

    for path in [arguments.bench, arguments.netlist, arguments.sram_model] + arguments.source:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if timed and not (arguments.sdf and os.path.isfile(arguments.sdf)):
        fail(f"no SDF {arguments.sdf}")
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    outputs = ["sdf_report.txt", "summary.txt"]
    if not arguments.analyze:
        outputs += ["sim.vvp", "compile.log", "sim.log", "sim.err", "compile.time", "sim.time", "sim.code"]
    for name in outputs:
        if os.path.exists(os.path.join(build, name)):
            os.remove(os.path.join(build, name))
    rules = read_allow(arguments.allow) if timed else []
    summary = [f"bench {arguments.bench}", f"corner {arguments.corner}", f"netlist {arguments.netlist}",
               f"sdf {arguments.sdf if timed else 'none, zero delay'}", f"sram model {arguments.sram_model}"]

    # Netlist without the cells that have neither function nor timing. Icarus splits the paths of
    # SDF INTERCONNECT entries at every dot, escaped or not, so a dot in an escaped name (the
    # generate blocks g_lane[k].) becomes a slash in the netlist copy and in the SDF copy.
    netlist_text = open(arguments.netlist).read()
    netlist_text = re.sub(r"\\\S+", lambda match: match.group(0).replace(".", "/"), netlist_text)
    found = [(celltype, plain(name)) for celltype, name in INSTANCE.findall(netlist_text)
             if celltype not in ("module", "input", "output", "inout", "wire", "assign")]
    instances = dict((name, celltype) for celltype, name in found)
    if len(instances) != len(found):
        fail("instance names collide once their dots are slashes")
    netlist_text, removed = EMPTY_CELLS.subn("", netlist_text)
    netlist = os.path.join(build, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(netlist_text)
    del netlist_text
    summary.append(f"netlist instances {len(instances)}, of which {removed} fill, decap and pad filler "
                   f"cells are left out of the simulation")

    # Cell models
    if timed:
        models, paths, ifnone = write_models(build)
        summary.append(f"kit models: {ifnone} ifnone conditions dropped, precision 1 ps")
    else:
        models = write_liberty_models(build)
        paths = {}

    # Static check of the SDF against the netlist and the models
    report = []
    problems = []
    cells_by_line = []
    sdf_cells = []
    if timed:
        # Icarus reads a bit index only in INTERCONNECT ports. Elsewhere (the SRAM macros' IOPATH
        # and TIMINGCHECK entries) it is a syntax error that ends the whole file, so those
        # brackets are escaped and the entry names one port.
        sdf = os.path.join(build, "annotate.sdf")
        bit_index = re.compile(r"(?<!\\)\[(\d+)(?<!\\)\]")
        single_and = re.compile(r"(?<!&)&(?!&)")
        with open(arguments.sdf) as source, open(sdf, "w") as target:
            for line in source:
                line = line.replace("\\.", "\\/")
                if "INTERCONNECT" not in line:
                    line = bit_index.sub(r"\\[\1\\]", line)
                # Icarus takes only && in a COND expression and stops reading the file at a
                # single &, which OpenSTA writes for some cells. On one-bit terms both mean the same.
                if "(COND" in line:
                    line = single_and.sub("&&", line)
                target.write(line)
        field = 2 if arguments.corner == "slow" else 0
        sdf_cells, interconnects, empty_chosen = read_sdf(sdf, field)
        cells_by_line = [cell.first for cell in sdf_cells]
        by_instance = {}
        for cell in sdf_cells:
            if cell.instance:
                by_instance[cell.instance] = cell
        summary.append(f"SDF: {len(sdf_cells)} CELL entries, {len(by_instance)} of them for instances, "
                       f"{len(interconnects)} INTERCONNECT entries, "
                       f"{sum(len(cell.conds) for cell in sdf_cells)} COND IOPATH entries, "
                       f"{sum(cell.timingchecks for cell in sdf_cells)} TIMINGCHECK blocks")
        for line, keyword in empty_chosen[:20]:
            problems.append(f"{arguments.sdf}:{line}: {keyword} has no {('min', 'typ', 'max')[field]} value")
        if empty_chosen:
            problems.append(f"{len(empty_chosen)} entries have no {('min', 'typ', 'max')[field]} value")

        # Every instance has a CELL entry of its own type, unless a rule allows it
        missing = {}
        for name, celltype in instances.items():
            cell = by_instance.get(name)
            if cell is None:
                rule = allowed(rules, "missing", celltype)
                missing.setdefault((celltype, str(rule) if rule else None), []).append(name)
            elif cell.celltype != celltype:
                problems.append(f"{name} is a {celltype} in the netlist and a {cell.celltype} in the SDF")
        for (celltype, rule), names in sorted(missing.items()):
            line = f"no CELL entry: {len(names)} {celltype} instances (e.g. {names[0]}), "
            report.append(line + (f"allowed by {rule}" if rule else "NOT ALLOWED"))
            if not rule:
                problems.append(line.rstrip(", "))
        for name in by_instance:
            if name not in instances:
                problems.append(f"SDF instance {name} is not in the netlist")

        # Every module path of a model takes a plain IOPATH, and every COND entry has a plain twin
        uncovered = {}
        conds = {}
        for cell in sdf_cells:
            if not cell.instance:
                continue
            for path in paths.get(cell.celltype, ()):
                if not any(covers(key, path) for key in cell.plain_paths):
                    uncovered.setdefault((cell.celltype, path_name(path)), []).append(cell.instance)
            for line, key in cell.conds:
                twin = any(covers(plain_key, key) for plain_key in cell.plain_paths)
                conds.setdefault((cell.celltype, path_name(key), twin), []).append(line)
        for (celltype, path), names in sorted(uncovered.items()):
            rule = allowed(rules, "unannotated", celltype, path)
            line = f"model path without IOPATH: {celltype} {path} in {len(names)} instances (e.g. {names[0]}), "
            report.append(line + (f"allowed by {rule}" if rule else "NOT ALLOWED"))
            if not rule:
                problems.append(line.rstrip(", "))
        for (celltype, path, twin), lines in sorted(conds.items()):
            line = f"COND IOPATH {path} in {len(lines)} {celltype} entries"
            if twin:
                report.append(line + ", each beside a plain IOPATH of the same path")
            else:
                report.append(line + " WITHOUT a plain IOPATH of the same path: NOT ALLOWED")
                problems.append(line + " without a plain IOPATH of the same path")

    # Generated roots: the annotation, the chain state and the clock probes
    sram_model = arguments.sram_model
    roots = [arguments.top]
    generated = []
    defines = list(arguments.define)
    plusargs = list(arguments.plusarg)
    if timed:
        # The SRAM outputs take the SDF's clock-to-output of their macro, the latest bit at the
        # slow corner and the earliest at the fast one
        modules = set()
        sram_model = write_sram_model(build, arguments.sram_model, modules)
        defparams = []
        for cell in sdf_cells:
            if cell.celltype in modules:
                if not cell.output_delays:
                    problems.append(f"the SDF gives {cell.instance} no A_CLK to A_DOUT delay")
                    continue
                delay = max(cell.output_delays) if arguments.corner == "slow" else min(cell.output_delays)
                defparams.append(f"  defparam {arguments.scope}.{escaped(cell.instance)}.TIMED_OUTPUT_DELAY = {delay};\n")
        macros = sum(1 for celltype in instances.values() if celltype in modules)
        if len(defparams) != macros:
            problems.append(f"{macros} SRAM macros in the netlist and {len(defparams)} with a clock-to-output in the SDF")
        summary.append(f"SRAM models: {len(defparams)} macros take the SDF's clock-to-output as a fixed output delay")
        annotate = os.path.join(build, "timed_annotate.v")
        with open(annotate, "w") as handle:
            handle.write("`timescale 1ns/1ps\nmodule timed_annotate;\n"
                         f"  initial $sdf_annotate(\"{sdf}\", {arguments.scope});\n" + "".join(defparams) +
                         "endmodule\n")
        generated.append(annotate)
        roots.append("timed_annotate")
    if arguments.chains:
        chains = read_chains(arguments.chains)
        plusargs += [f"+length{chain}={len(flops)}" for chain, flops in enumerate(chains)]
        state = os.path.join(build, "timed_chain_state.v")
        with open(state, "w") as handle:
            handle.write("`timescale 1ns/1ps\nmodule timed_chain_state;\n"
                         "  function automatic logic value(input int chain, input int index);\n"
                         "    case (chain * 4096 + index)\n")
            for chain, flops in enumerate(chains):
                for index, name in enumerate(flops):
                    name = name.replace(".", "/")
                    if name not in instances:
                        fail(f"chain {chain} flop {name} is not in the netlist")
                    handle.write(f"      {chain * 4096 + index}: value = {arguments.scope}.{escaped(name)}.Q;\n")
            handle.write("      default: value = 1'bz;\n    endcase\n  endfunction\nendmodule\n")
        generated.append(state)
        roots.append("timed_chain_state")
        defines.append("TIMED_CHAIN_STATE")
    clock_rows = []
    if arguments.clocks:
        if not timed:
            fail("the clock table needs an annotated run")
        clock_rows = read_clock_table(arguments.clocks, arguments.clock_mode, arguments.corner)
        probe = os.path.join(build, "timed_clock_probe.v")
        with open(probe, "w") as handle:
            handle.write("`timescale 1ns/1ps\nmodule timed_clock_probe;\n")
            for pin, *_ in clock_rows:
                instance, _, port = pin.replace(".", "/").rpartition("/")
                if instance not in instances:
                    fail(f"clock table pin {pin}: no instance {instance} in the netlist")
                handle.write(f"  always @(posedge {arguments.scope}.{escaped(instance)}.{port})\n"
                             f"    $display(\"ARRIVAL %0.4f {pin}\", $realtime);\n")
            handle.write("endmodule\n")
        generated.append(probe)
        roots.append("timed_clock_probe")

    # Compile, unless an earlier run's logs are only read again
    if not arguments.analyze:
        simulate(arguments, build, timed, roots, defines, plusargs, models + [sram_model], netlist, generated)
    compile_seconds, compile_peak = measured(os.path.join(build, "compile.time"))
    compile_log = open(os.path.join(build, "compile.log")).read()
    timing_checks = compile_log.count("Timing checks are not supported")
    summary.append(f"compile: {compile_seconds:.0f} s, peak {compile_peak:.2f} GB, "
                   f"{timing_checks} timing check warnings (Icarus does not evaluate $setuphold and the like)")
    sim_seconds, sim_peak = measured(os.path.join(build, "sim.time"))
    code = int(open(os.path.join(build, "sim.code")).read())
    summary.append(f"simulation: {sim_seconds:.0f} s, peak {sim_peak:.2f} GB, exit code {code}")

    # SDF messages of the simulator, each matched to its CELL entry by line
    created = 0
    loaded = 0
    lost_nets = 0
    edge_times = []
    arrivals = {}
    verdicts = []
    cell_errors = set()
    with open(os.path.join(build, "sim.log"), errors="replace") as handle:
        lines = handle.readlines()
    with open(os.path.join(build, "sim.err"), errors="replace") as handle:
        lines += handle.readlines()
    for line in lines:
        line = line.rstrip("\n")
        if line.startswith("SDF INFO:"):
            if line.endswith("Created a vpiInterModPath"):
                created += 1
            elif line.startswith("SDF INFO: Loading "):
                loaded += 1
            continue
        if line.startswith("SDF "):
            classify(line, sdf_cells, cells_by_line, interconnects, rules, report, problems, cell_errors)
            continue
        if line.startswith("Error: Could not find net."):
            lost_nets += 1
            continue
        if line.startswith("ERROR: NULL handle") or line.startswith("Error:"):
            report.append(f"{line}: NOT ALLOWED, simulator error")
            problems.append(f"simulator: {line}")
            continue
        if re.match(rf"^{re.escape(arguments.verdict)} (PASS|FAIL)\b", line):
            verdicts.append(line)
        match = re.match(r"^CLOCK EDGE (\S+)", line)
        if match:
            edge_times.append(float(match.group(1)))
        match = re.match(r"^ARRIVAL (\S+) (\S+)", line)
        if match:
            arrivals.setdefault(match.group(2), []).append(float(match.group(1)))
            continue
        if line.startswith("vvp: ") or "Segmentation" in line:
            problems.append(f"simulator: {line}")

    if timed and loaded != 1:
        problems.append(f"the SDF was loaded {loaded} times, once expected")
        cell_errors.update(cell.first for cell in sdf_cells)
    if timed:
        annotated = sum(1 for cell in sdf_cells if cell.instance and cell.plain_count > cell.unmatched and
                        cell.first not in cell_errors and cell.instance in instances)
        unmatched = sum(1 for cell in sdf_cells if cell.instance and cell.plain_count == cell.unmatched)
        summary.append(f"annotated: {annotated} cell instances with IOPATH delays, {unmatched} CELL entries "
                       f"that matched no module path, {created} of {len(interconnects)} INTERCONNECT entries")
        if created + interconnect_allowed(rules) != len(interconnects):
            problems.append(f"{len(interconnects) - created} INTERCONNECT entries were not annotated")
        if lost_nets != interconnect_allowed(rules):
            problems.append(f"{lost_nets} 'Could not find net' errors against "
                            f"{interconnect_allowed(rules)} allowed INTERCONNECT failures")
        for rule in rules:
            summary.append(f"allow rule {rule}: {rule.hits} hits")

    # Clock arrivals against the timer of the table
    # The simulator rounds every delay to 1 ps, so each stage may add half a picosecond
    if clock_rows:
        if len(edge_times) != 1:
            problems.append(f"the bench marked {len(edge_times)} clock edges, one expected")
        else:
            edge = edge_times[0]
            summary.append(f"clock arrival of the edge at {edge:.4f} ns, {arguments.clock_mode} mode, "
                           f"against the timer (tolerance 0.5 ps per stage and 0.5 ps):")
            for pin, latency, summed, stages in clock_rows:
                after = [moment - edge for moment in arrivals.get(pin, []) if moment >= edge]
                if not after:
                    problems.append(f"no rising edge at {pin} after the marked clock edge")
                    summary.append(f"  {pin}: NO EDGE, timer {latency:.4f} ns")
                    continue
                difference = after[0] - latency
                tolerance = 0.0005 * (stages + 1)
                good = abs(difference) <= tolerance
                summary.append(f"  {pin}: simulated {after[0]:.4f} ns, timer {latency:.4f} ns, SDF sum {summed:.4f} ns, "
                               f"difference {difference * 1000:+.1f} ps of {tolerance * 1000:.1f} ps "
                               f"{'ok' if good else 'OUT OF TOLERANCE'}")
                if not good:
                    problems.append(f"clock arrival at {pin} is {after[0]:.4f} ns against {latency:.4f} ns")

    # Reports and verdict
    with open(os.path.join(build, "sdf_report.txt"), "w") as handle:
        handle.write("".join(f"{line}\n" for line in report))
        handle.write(f"\n{len(problems)} problems\n" + "".join(f"{line}\n" for line in problems))
    summary.append(f"bench verdict: {verdicts[0] if len(verdicts) == 1 else f'{len(verdicts)} verdict lines'}")
    summary.append(f"total {time.time() - start:.0f} s")
    with open(os.path.join(build, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    for line in summary:
        print(f"timed-sim: {line}")
    for line in problems[:30]:
        print(f"timed-sim: {line}")
    if len(problems) > 30:
        print(f"timed-sim: ... and {len(problems) - 30} more, listed at the end of {build}/sdf_report.txt")

    if len(verdicts) != 1:
        fail(f"{len(verdicts)} '{arguments.verdict} PASS|FAIL' lines in {build}/sim.log")
    if problems:
        fail(f"{len(problems)} problems, listed at the end of {build}/sdf_report.txt")
    if code or not verdicts[0].startswith(f"{arguments.verdict} PASS"):
        fail(f"bench: {verdicts[0]} (exit code {code})")
    verdict(True, verdicts[0])


def simulate(arguments, build, timed, roots, defines, plusargs, models, netlist, generated):
    available = wait_for_memory()
    command = ["iverilog", "-g2012", "-o", os.path.join(build, "sim.vvp")]
    if timed:
        command += ["-gspecify", "-ginterconnect", "-Tmax" if arguments.corner == "slow" else "-Tmin"]
    for root in roots:
        command += ["-s", root]
    for define in defines:
        command.append(f"-D{define}")
    command += models + arguments.source + [netlist, arguments.bench] + generated
    with open(os.path.join(build, "compile.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    print(f"timed-sim: compiling {arguments.name} for the {arguments.corner} corner "
          f"({available:.0f} GB available)", flush=True)
    code = run(command, os.path.join(build, "compile.log"), 7200, os.path.join(build, "compile.time"))
    compile_log = open(os.path.join(build, "compile.log")).read()
    if code:
        print("\n".join(compile_log.splitlines()[-20:]))
        fail(f"iverilog exit code {code}, log in {build}/compile.log")
    sorry = [line for line in compile_log.splitlines() if "sorry" in line or "error" in line.lower()]
    if sorry:
        fail(f"iverilog: {sorry[0]}")

    available = wait_for_memory()
    command = ["vvp", "-n", os.path.join(build, "sim.vvp")]
    if timed:
        command.append("-sdf-verbose")
    command += plusargs
    with open(os.path.join(build, "sim.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    print(f"timed-sim: simulating ({available:.0f} GB available)", flush=True)
    # The simulator's own errors go to stderr, which would break lines of stdout in one file
    code = run(command, os.path.join(build, "sim.log"), arguments.timeout, os.path.join(build, "sim.time"),
               os.path.join(build, "sim.err"))
    with open(os.path.join(build, "sim.code"), "w") as handle:
        handle.write(f"{code}\n")


def covers(key, path):
    edge, source, target = key
    return source == path[1] and target == path[2] and (edge is None or edge == path[0])


def path_name(path):
    edge, source, target = path
    return f"{edge + ':' if edge else ''}{source}>{target}"


SDF_MESSAGE = re.compile(r"^SDF (WARNING|ERROR): ([^:]+):(\d+): (?:loaded from [^:]+:\d+: )?(.*)$")


def interconnect_allowed(rules):
    return sum(rule.hits for rule in rules if rule.kind == "interconnect")


def classify(line, cells, cells_by_line, interconnects, rules, report, problems, cell_errors):
    match = SDF_MESSAGE.match(line)
    if not match:
        report.append(f"{line}: NOT ALLOWED, unknown simulator message")
        problems.append(line)
        return
    severity, _, number, text = match.groups()
    number = int(number)
    position = bisect.bisect_right(cells_by_line, number) - 1
    cell = cells[position] if position >= 0 and cells[position].last >= number else None
    celltype = cell.celltype if cell else "?"
    kind = None
    path = None
    if text.startswith("COND not supported") or text.startswith("CONDELSE not supported"):
        # Dropped harmlessly only where a plain IOPATH of the same path gives the delay
        keys = [key for cell_line, key in (cell.conds if cell else []) if cell_line == number]
        if keys and all(any(covers(plain_key, key) for plain_key in cell.plain_paths) for key in keys):
            kind = "cond"
    elif text.startswith("TIMINGCHECK not supported"):
        kind = "timingcheck"
    elif text.startswith("Could not find intermodpath"):
        # Allowed only for an entry of zero delay, which the failure cannot change
        path, delay = interconnects.get(number, ("?", None))
        rule = allowed(rules, "interconnect", path) if delay == 0.0 else None
        if rule:
            return
        report.append(f"{line} [{path}, {delay} ns]: NOT ALLOWED")
        problems.append(f"{line} [{path}]")
        return
    elif text.startswith("Unable to match ModPath"):
        kind = "unmatched"
        if cell:
            cell.unmatched += 1
        found = re.match(r"Unable to match ModPath (?:(posedge|negedge|edge\.\.) )?(\S+) -> (\S+) in", text)
        if found:
            path = f"{found.group(1) + ':' if found.group(1) else ''}{found.group(2)}>{found.group(3)}"
    if kind:
        rule = allowed(rules, kind, celltype, path)
        if rule:
            return
    if cell:
        cell_errors.add(cell.first)
    report.append(f"{line} [{celltype} {cell.instance if cell else ''}]: NOT ALLOWED")
    problems.append(f"{line} [{celltype}]")


if __name__ == "__main__":
    main()
