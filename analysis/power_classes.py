#!/usr/bin/env python3
"""Power of the final layout by class and by unit, from the tables of power_classes.tcl."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SUPPLY = 1.2
CLASSES = [
    "clock tree buffers and muxes", "clock gates", "flops' clock pins", "flops' data",
    "combinational logic", "repair buffers", "hold delay cells", "spare cells",
    "ties, fill and diodes", "SRAMs", "pads",
]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
HOLD = re.compile(r"^(hold\d+|port_hold_\d+|eco_port_hold_)")
REPAIR = re.compile(r"^(fanout|wire|max_cap|load_slew|rebuffer|split)\d+$")
ENABLE_TYPES = {"DFFE", "SDFFE", "SDFFCE", "DFFSRE", "ALDFFE"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_table(path):
    lines = Path(path).read_text().splitlines()
    if len(lines) < 2:
        fail(f"{path}: no rows")
    header = lines[0].split("\t")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}: unparsed line {line[:80]}")
        rows.append(dict(zip(header, fields)))
    return rows


def read_report(path):
    groups = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS:
            try:
                groups[fields[0]] = float(fields[4]) * 1e3
            except (IndexError, ValueError):
                fail(f"{path}: unparsed line {line.strip()}")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{path}: no {', '.join(missing)} line")
    return groups


def read_activity(path):
    lines = Path(path).read_text().splitlines()
    start, end = (float(field) for field in lines[0].split())
    nets = {}
    for line in lines[1:]:
        name, density, duty = line.split()
        nets[name.replace("\\", "")] = (float(density), float(duty))
    return end - start, nets


# Connectivity

class Netlist:
    def __init__(self, path):
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.sinks = defaultdict(list)
        self.driver = {}
        for row in read_table(path):
            instance, pin, net = row["instance"], row["pin"], row["net"]
            if row["direction"] == "output":
                self.outputs[instance].append((pin, net))
                self.driver[net] = instance
            else:
                self.inputs[instance].append((pin, net))
                self.sinks[net].append((instance, pin))

    def fanout(self, instance):
        return [sink for _, net in self.outputs[instance] for sink in self.sinks[net]]

    def fanin(self, instance):
        return [self.driver[net] for _, net in self.inputs[instance] if net in self.driver]


def named_unit(name):
    if "/" in name:
        return name.split("/")[0]
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith(("IO_FILL", "IO_CORNER")):
        return "u_pads"
    return None


def unit_shares(cells, netlist, passing):
    """Share of each unit in every cell, from the units of the named cells that it drives.
    The clock passes through the cells of the clock and reset unit by their clock inputs only."""
    shares = {}

    def endpoint(instance, pin):
        if instance in passing and pin in ("CLK", "A0", "A1"):
            return None
        if instance in passing:
            return {named_unit(instance) or "u_clock_reset": 1.0}
        return None if named_unit(instance) is None else {named_unit(instance): 1.0}

    def sinks_of(instance):
        return [(sink, pin) for sink, pin in netlist.fanout(instance) if cells[sink]["outputs"] != "0"
                or sink.startswith("u_pads") or cells[sink]["cell"].startswith("RM_")]

    for start in cells:
        if start in shares:
            continue
        stack = [(start, False)]
        on_path = set()
        while stack:
            instance, expanded = stack.pop()
            if instance in shares:
                continue
            sinks = sinks_of(instance)
            if not expanded:
                on_path.add(instance)
                stack.append((instance, True))
                for sink, pin in sinks:
                    if sink not in shares and endpoint(sink, pin) is None and sink not in on_path:
                        stack.append((sink, False))
                continue
            on_path.discard(instance)
            total = defaultdict(float)
            for sink, pin in sinks:
                share = endpoint(sink, pin) or shares.get(sink, {"loops": 1.0})
                for unit, weight in share.items():
                    total[unit] += weight / len(sinks)
            shares[instance] = dict(total) if sinks else {"unconnected": 1.0}
    return shares


def unit_group(unit):
    if unit in ("unconnected", "loops", "fill, diodes, ties and spares", "spare cells"):
        return "not assigned (fill, ties, spares, loops)"
    if re.match(r"u_bank\d[ab]$", unit):
        return "u_bank0a to u_bank3b (8 banks)"
    if re.match(r"u_t\d$", unit):
        return "u_t1 to u_t3 (temporal SRAMs)"
    return unit


# Classes

def classify(cells, netlist, registers):
    clock_network = {name for name, cell in cells.items()
                     if cell["outputs"] != "0" and cell["outputs"] == cell["clock_outputs"]}

    # The power check's SRAM views give A_DOUT a combinational arc from A_CLK, so the clock
    # reaches the read-data buffers behind each macro. They are data cells.
    read_data = set()
    for name in clock_network:
        if cells[name]["cell"].startswith("RM_"):
            continue
        seen, pending = set(), [name]
        while pending:
            instance = pending.pop()
            if instance in seen:
                continue
            seen.add(instance)
            if cells[instance]["cell"].startswith("RM_"):
                read_data.add(name)
                break
            if instance in clock_network and not cells[instance]["cell"].startswith("RM_"):
                pending += netlist.fanin(instance)

    classes = {}
    for name, cell in cells.items():
        kind = cell["cell"]
        if kind.startswith("RM_"):
            classes[name] = "SRAMs"
        elif kind.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
            classes[name] = "pads"
        elif kind in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
            classes[name] = "clock gates"
        elif name.startswith("spare_"):
            classes[name] = "spare cells"
        elif HOLD.match(name):
            classes[name] = "hold delay cells"
        elif kind in ("sg13g2_tiehi", "sg13g2_tielo", "sg13g2_antennanp") or kind.startswith("sg13g2_fill"):
            classes[name] = "ties, fill and diodes"
        elif name in clock_network and name not in read_data:
            classes[name] = "clock tree buffers and muxes"
        elif REPAIR.match(name):
            classes[name] = "repair buffers"
        elif name in registers:
            classes[name] = "register"
        else:
            classes[name] = "combinational logic"
    return classes, clock_network, read_data


def pin_switching(register):
    """Switching power of a register's clock-pin capacitance, which its clock driver reports, mW."""
    density = float(register["clock_density"]) * 1e9
    return 0.5 * float(register["clock_cap_pf"]) * 1e-12 * SUPPLY ** 2 * density * 1e3


def opensta_group(cell, clock):
    """The report_power group of a cell, by the rule of the tool's own grouping."""
    kind = cell["cell"]
    if kind.startswith("RM_"):
        return "Macro"
    if kind.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        return "Pad"
    if clock:
        return "Clock"
    return "Sequential" if cell["sequential"] else "Combinational"


def window_figures(folder, window, netlist, activity_folder):
    cells = {row["instance"]: row for row in read_table(folder / f"cells_{window}.tsv")}
    registers = {row["instance"]: row for row in read_table(folder / f"registers_{window}.tsv")}
    report = read_report(folder / f"{window}.rpt")
    span, nets = read_activity(activity_folder / f"{window}.txt")
    absent = [name for name in set(netlist.outputs) | set(netlist.inputs) if name not in cells]
    if absent:
        fail(f"{window}: {len(absent)} connected cells are not in the power table, {sorted(absent)[0]} first")
    for name, cell in cells.items():
        cell["power"] = float(cell["total_w"]) * 1e3
        cell["sequential"] = name in registers
    classes, clock_network, read_data = classify(cells, netlist, registers)

    by_class = defaultdict(float)
    clock_pin_switching = 0.0
    for name, cell in cells.items():
        if classes[name] == "register":
            clock_pin = float(registers[name]["clock_internal_w"]) * 1e3
            by_class["flops' clock pins"] += clock_pin
            by_class["flops' data"] += cell["power"] - clock_pin
            clock_pin_switching += pin_switching(registers[name])
        else:
            by_class[classes[name]] += cell["power"]

    # Check against the tool's own groups
    groups = defaultdict(float)
    for name, cell in cells.items():
        # A cell without outputs counts as a clock cell there
        groups[opensta_group(cell, name in clock_network or cell["outputs"] == "0")] += cell["power"]
    groups["Total"] = sum(cell["power"] for cell in cells.values())
    for group in GROUPS:
        if abs(groups[group] - report[group]) > 0.001:
            fail(f"{window}: {group} {groups[group]:.6f} mW from the cells, {report[group]:.6f} mW reported")
    residue = sum(by_class.values()) - report["Total"]
    if abs(residue) > 0.001:
        fail(f"{window}: classes add up to {sum(by_class.values()):.6f} mW, report total {report['Total']:.6f} mW")

    read_data_power = sum(cells[name]["power"] for name in read_data)
    no_output = sum(cell["power"] for name, cell in cells.items()
                    if cell["outputs"] == "0" and opensta_group(cell, True) == "Clock")
    return {
        "cells": cells, "registers": registers, "classes": classes, "report": report,
        "by_class": by_class, "residue": residue, "clock_pin_switching": clock_pin_switching,
        "read_data": (len(read_data), read_data_power), "no_output_clock": no_output,
        "span": span, "nets": nets,
    }


# Recovery estimates

def clock_power(register):
    """Clock-pin internal power of a register and the switching of that pin's capacitance, mW."""
    return float(register["clock_internal_w"]) * 1e3 + pin_switching(register)


def change_rate(register):
    clock = float(register["clock_density"])
    return 0.0 if clock <= 0.0 else min(1.0, 2.0 * float(register["q_density"]) / clock)


def gating_estimates(figures, gate_energy, request_duty):
    """Clock gating of registers that hold, in three disjoint sets, each with one gate per group.
    BIST registers hold outside BIST and read-data registers hold except after a read, which
    the request duty bounds. Other banks with an enable are bounded by the change rate of their
    busiest bit, so that figure is an upper bound."""
    groups = {"bist": defaultdict(list), "read data": defaultdict(list), "enable banks": defaultdict(list)}
    for name, register in figures["registers"].items():
        if figures["classes"][name] != "register" or float(register["clock_density"]) <= 0.0:
            continue
        top = name.split("/")[0]
        if ("/u_collar/" in name or top == "u_mbist_ctrl") and "sync" not in name:
            groups["bist"][top].append(register)
            continue
        if re.match(r"^(u_bank\d[ab]|u_t\d|u_map)/rdata_q", name):
            groups["read data"][top].append(register)
            continue
        match = re.match(r"^(.*?)(\[\d+\])?\$_([A-Z]+)_", name)
        if match and match.group(3) in ENABLE_TYPES:
            groups["enable banks"][match.group(1)].append(register)
    results = {}
    for kind, members in groups.items():
        saving, count, gates, top_rows = 0.0, 0, 0, []
        for group, bits in members.items():
            if kind == "enable banks" and len(bits) < 4:
                continue
            if kind == "read data":
                hold = 1.0 - request_duty[group]
            else:
                hold = 1.0 - max(change_rate(bit) for bit in bits)
            clock = sum(clock_power(bit) for bit in bits)
            gate = gate_energy * max(float(bit["clock_density"]) for bit in bits) * 1e9 * 1e3
            gain = clock * hold - gate
            if gain <= 0.0:
                continue
            saving += gain
            count += len(bits)
            gates += 1
            top_rows.append((gain, group, len(bits), hold, clock))
        results[kind] = (saving, count, gates, sorted(top_rows, reverse=True))
    return results


def hold_loads(figures, netlist):
    """Hold delay cells by what the end of their chain feeds."""
    kinds = defaultdict(lambda: [0, 0.0])
    for name, kind in figures["classes"].items():
        if kind != "hold delay cells":
            continue
        ends, pending, seen = set(), [name], set()
        while pending:
            instance = pending.pop()
            if instance in seen:
                continue
            seen.add(instance)
            for sink, pin in netlist.fanout(instance):
                if figures["classes"].get(sink) == "hold delay cells":
                    pending.append(sink)
                elif pin in ("SCD", "SCE"):
                    ends.add("scan data")
                elif sink.startswith("u_pads"):
                    ends.add("output pads")
                elif figures["classes"].get(sink) == "register" or figures["cells"][sink]["cell"].startswith("RM_"):
                    ends.add("register or SRAM data")
                else:
                    ends.add("logic")
        label = " and ".join(sorted(ends)) or "nothing"
        kinds[label][0] += 1
        kinds[label][1] += figures["cells"][name]["power"]
    return kinds


def sram_energies(libraries):
    """Energy per rising clock edge of each state of the macro's enables, pJ."""
    energy = {}
    for path in libraries:
        text = Path(path).read_text()
        cell = re.search(r"cell\s*\(\s*\"?(\w+)", text).group(1)
        clock = text[text.index("pin(A_CLK)"):]
        clock = clock[:clock.index("pin(", 10)]
        found = re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values\s*\(([\d.]+)\)', clock)
        energy[cell] = {re.sub(r"\s+", "", key): float(value) for key, value in found}
        for state in ("A_MEN&!A_WEN&A_REN", "A_MEN&A_WEN&!A_REN", "!A_MEN&A_WEN&!A_REN", "!A_MEN&!A_WEN&A_REN"):
            if state not in energy[cell]:
                fail(f"{path}: no A_CLK energy for {state}")
    return energy


def sram_accesses(figures, netlist, energies):
    """Enables of each SRAM and the clock-pin power of its accesses and of its unselected cycles.
    A_REN is the inverse of A_WEN in every wrapper, so each cycle is a read or a write state."""
    rows = []
    for name, cell in figures["cells"].items():
        if not cell["cell"].startswith("RM_"):
            continue
        pins = dict(netlist.inputs[name])
        duty = {pin: figures["nets"].get(pins[pin], (0.0, 0.0))[1] for pin in ("A_MEN", "A_WEN", "A_REN")}
        clock = figures["nets"].get(pins["A_CLK"], (0.0, 0.0))[0] * 1e9 / 2
        energy = energies[cell["cell"]]
        selected, write = duty["A_MEN"], duty["A_WEN"]
        reads = energy["A_MEN&!A_WEN&A_REN"] * selected * clock * 1e-9
        writes = energy["A_MEN&A_WEN&!A_REN"] * selected * clock * 1e-9
        idle = (1.0 - selected) * (write * energy["!A_MEN&A_WEN&!A_REN"]
                                   + (1.0 - write) * energy["!A_MEN&!A_WEN&A_REN"]) * clock * 1e-9
        rows.append({"name": name, "unit": name.split("/")[0], "clock": clock, "duty": duty,
                     "tool": cell["power"], "reads": reads, "writes": writes, "unselected": idle})
    return sorted(rows, key=lambda row: row["name"])


def what_if(path):
    """Power and timing before and after a swap of the downsize or leaves step."""
    lines = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(before|after): power ([\d.]+) mW (\w+) setup (\S+) ns hold (\S+) ns tns (\S+) ns "
                         r"slew (\d+) cap (\d+) register clock slew (\S+) ns$", line)
        if match:
            lines[match.group(1)] = match.groups()[1:]
        match = re.match(r"^swapped (\d+) cells$", line)
        if match:
            lines["swapped"] = int(match.group(1))
    if set(lines) != {"before", "after", "swapped"}:
        fail(f"{path}: no before, after and swapped lines")
    return lines


# Tables

def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def percent(value, total):
    return f"{100.0 * value / total:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="power_classes.tcl output, ideal clocks")
    parser.add_argument("--propagated", help="the same with propagated clocks")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--sram-liberty", action="append", required=True)
    parser.add_argument("--what-if", action="append", help="LABEL:WINDOW:LOG of a downsize or leaves step")
    parser.add_argument("--windows", nargs=2, default=["power", "idle"])
    arguments = parser.parse_args()

    tables = Path(arguments.tables)
    netlist = Netlist(tables / "pins.tsv")
    figures = {window: window_figures(tables, window, netlist, Path(arguments.activity))
               for window in arguments.windows}
    coding, idle = (figures[window] for window in arguments.windows)

    # By class
    rows = []
    for kind in CLASSES:
        rows.append([kind, f"{coding['by_class'][kind]:.3f}", percent(coding["by_class"][kind], coding["report"]["Total"]),
                     f"{idle['by_class'][kind]:.3f}", percent(idle["by_class"][kind], idle["report"]["Total"])])
    rows.append(["total", f"{coding['report']['Total']:.3f}", "100.0", f"{idle['report']['Total']:.3f}", "100.0"])
    print(table(["class", "coding mW", "%", "idle mW", "%"], rows))
    for window in arguments.windows:
        entry = figures[window]
        print(f"{window}: residue {entry['residue'] * 1e3:+.3f} uW, flops' clock-pin capacitance "
              f"{entry['clock_pin_switching']:.3f} mW of the clock tree's switching, "
              f"{entry['read_data'][0]} SRAM read-data buffers ({entry['read_data'][1]:.3f} mW) and "
              f"{entry['no_output_clock'] * 1e3:.3f} uW of cells without outputs in the tool's Clock group")
        standard = sum(entry["by_class"][kind] for kind in CLASSES if kind not in ("SRAMs", "pads"))
        print(f"{window}: standard cells {standard:.3f} mW")

    # Propagated clocks
    if arguments.propagated:
        folder = Path(arguments.propagated)
        other = {window: window_figures(folder, window, netlist, Path(arguments.activity))
                 for window in arguments.windows}
        rows = []
        for kind in CLASSES + ["total"]:
            values = []
            for window in arguments.windows:
                ideal = figures[window]["report"]["Total"] if kind == "total" else figures[window]["by_class"][kind]
                real = other[window]["report"]["Total"] if kind == "total" else other[window]["by_class"][kind]
                values += [f"{real:.3f}", f"{real - ideal:+.3f}"]
            rows.append([kind] + values)
        print(table(["class", "coding mW", "change", "idle mW", "change"], rows))

    # By unit
    cells = coding["cells"]
    clock_kinds = ("clock gates", "clock tree buffers and muxes")
    passing = {name for name in cells if name == "root_gate_free" or name.startswith("u_clock_reset/")
               and (coding["classes"][name] in clock_kinds or "divider_q" in name)}
    shares = unit_shares(cells, netlist, passing)
    units = defaultdict(lambda: defaultdict(float))
    for window in arguments.windows:
        entry = figures[window]
        for name, cell in entry["cells"].items():
            kind = entry["classes"][name]
            if kind in ("ties, fill and diodes", "spare cells") and named_unit(name) is None:
                share = {"fill, diodes, ties and spares": 1.0}
            elif named_unit(name) is not None:
                share = {named_unit(name): 1.0}
            else:
                share = shares.get(name, {"unconnected": 1.0})
            clock = 0.0
            if kind in ("clock tree buffers and muxes", "clock gates"):
                clock = cell["power"]
            elif kind == "register":
                clock = float(entry["registers"][name]["clock_internal_w"]) * 1e3
            for unit, weight in share.items():
                group = unit_group(unit)
                units[group][window] += weight * cell["power"]
                units[group][window + " clock"] += weight * clock
                if kind == "SRAMs":
                    units[group][window + " sram"] += weight * cell["power"]
    rows = []
    for unit, values in sorted(units.items(), key=lambda item: -item[1][arguments.windows[0]]):
        rows.append([unit, f"{values[arguments.windows[0]]:.3f}", f"{values[arguments.windows[0] + ' clock']:.3f}",
                     f"{values[arguments.windows[0] + ' sram']:.3f}", f"{values[arguments.windows[1]]:.3f}",
                     f"{values[arguments.windows[1] + ' clock']:.3f}"])
    for window in arguments.windows:
        total = sum(values[window] for values in units.values())
        if abs(total - figures[window]["report"]["Total"]) > 0.001:
            fail(f"{window}: units add up to {total:.6f} mW, report total {figures[window]['report']['Total']:.6f} mW")
    rows.append(["total", f"{coding['report']['Total']:.3f}", "", "", f"{idle['report']['Total']:.3f}", ""])
    print(table(["unit", "coding mW", "of it clock", "of it SRAM", "idle mW", "of it clock"], rows))

    # Recovery
    gates = [name for name, kind in coding["classes"].items() if kind == "clock gates"]
    energies = []
    for name in gates:
        pins = dict(netlist.inputs[name])
        density = coding["nets"].get(pins.get("CLK"), (0.0, 0.0))[0]
        if density > 0.0:
            energies.append(cells[name]["power"] * 1e-3 / (density * 1e9))
    gate_energy = max(energies)
    print(f"clock gate {gate_energy * 1e15:.1f} fJ per clock edge, the largest of {len(energies)} running root gates")

    library = sram_energies(arguments.sram_liberty)
    recovery = defaultdict(dict)
    for window in arguments.windows:
        rows = sram_accesses(figures[window], netlist, library)
        print(f"{window}: SRAM  clock MHz  A_MEN  A_WEN  A_REN  tool mW  all reads mW  all writes mW  unselected mW")
        for row in rows:
            print(f"   {row['name']:16s} {row['clock'] / 1e6:7.2f} {row['duty']['A_MEN']:.3f} {row['duty']['A_WEN']:.3f} "
                  f"{row['duty']['A_REN']:.3f} {row['tool']:8.3f} {row['reads']:8.3f} {row['writes']:8.3f} {row['unselected']:8.3f}")
        print(f"   all SRAMs: tool {sum(row['tool'] for row in rows):.3f} mW, accesses between "
              f"{sum(min(row['reads'], row['writes']) for row in rows):.3f} and "
              f"{sum(max(row['reads'], row['writes']) for row in rows):.3f} mW")
        recovery["SRAM enables held low with the request"][window] = sum(row["unselected"] for row in rows)

        request = {row["unit"]: row["duty"]["A_MEN"] for row in rows}
        for kind, (saving, count, groups, top) in gating_estimates(figures[window], gate_energy, request).items():
            recovery[f"clock gating, {kind}"][window] = saving
            print(f"{window}: clock gating of {kind}: {saving:.3f} mW from {count} registers behind {groups} gates")
            for gain, group, width, hold, clock in top[:6]:
                print(f"   {group:44s} {width:4d} bits hold {100 * hold:5.1f}% clock {clock:.4f} mW saves {gain:.4f} mW")

        loads = hold_loads(figures[window], netlist)
        print(f"{window}: hold delay cells by the end of their chain")
        for label, (count, power) in sorted(loads.items()):
            print(f"   {label:40s} {count:5d} cells {power:.4f} mW")
        recovery["hold delay cells, all"][window] = figures[window]["by_class"]["hold delay cells"]
        recovery["hold delay cells on scan data only"][window] = loads.get("scan data", [0, 0.0])[1]

    for entry in arguments.what_if or []:
        label, window, path = entry.split(":", 2)
        lines = what_if(path)
        before, after = lines["before"], lines["after"]
        recovery[label][window] = float(before[0]) - float(after[0])
        print(f"{label} ({window}): {lines['swapped']} cells, power {before[0]} to {after[0]} mW, "
              f"{before[1]} setup {before[2]} to {after[2]} ns, hold {before[3]} to {after[3]} ns, "
              f"tns {before[4]} to {after[4]} ns, slew violations {before[5]} to {after[5]}, "
              f"capacitance violations {before[6]} to {after[6]}, register clock slew {before[7]} to {after[7]} ns")
    rows = [[label] + [f"{values[window]:.3f}" if window in values else "not run" for window in arguments.windows]
            for label, values in recovery.items()]
    print(table(["means", "coding mW", "idle mW"], rows))

if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError, IndexError) as error:
        fail(f"{type(error).__name__}: {error}")
