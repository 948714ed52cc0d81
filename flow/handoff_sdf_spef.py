#!/usr/bin/env python3
"""Corner parasitics from the nominal extraction, and the comparison of two SPEF files."""
import argparse
import itertools
import sys

# The kit's rules are nominal only. Sign-off times setup with maximum RC and hold with minimum RC,
# which it takes as the nominal capacitance times 1.12 and 0.88, ground and coupling alike, with the
# resistance left as extracted.
CORNER_SCALE = {"slow": 1.12, "fast": 0.88}

UNIT = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def scale(nominal, corners):
    """Writes one SPEF per corner, with every capacitance multiplied by the corner's factor."""
    outputs = {corner: open(path, "w") for corner, path in corners.items()}
    section = None
    with open(nominal) as source:
        for line in source:
            fields = line.split()
            scaled = None
            if fields and fields[0] == "*D_NET":
                section = None
                scaled = (fields[:-1], float(fields[-1]))
            elif fields and fields[0].startswith("*"):
                section = fields[0]
            elif section == "*CAP" and len(fields) in (3, 4):
                scaled = (fields[:-1], float(fields[-1]))
            for corner, output in outputs.items():
                if scaled is None:
                    output.write(line)
                else:
                    words, value = scaled
                    output.write(" ".join(words + [format(value * CORNER_SCALE[corner], ".9g")]) + "\n")
    for output in outputs.values():
        output.close()


def units(path):
    """Capacitance and resistance scale of a SPEF header, in farad and ohm."""
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] in ("*C_UNIT", "*R_UNIT"):
                found[fields[0]] = float(fields[1]) * UNIT[fields[2].upper()]
            if fields and fields[0] == "*NAME_MAP":
                break
    if len(found) != 2:
        sys.exit(f"{path}: no *C_UNIT or *R_UNIT before the name map")
    return found["*C_UNIT"], found["*R_UNIT"]


def compare(first, second, tolerance):
    """Holds two SPEF files line by line: the same nets, nodes and order, and values within the tolerance."""
    first_cap, first_res = units(first)
    second_cap, second_res = units(second)
    totals = {"nets": 0, "ground": [0.0, 0.0], "coupling": [0.0, 0.0], "resistance": [0.0, 0.0]}
    worst = {"capacitance": 0.0, "resistance": 0.0}
    misses = []
    net_totals = []
    names = {}
    section = None
    with open(first) as one, open(second) as two:
        for number, (line_one, line_two) in enumerate(itertools.zip_longest(one, two), 1):
            if line_one is None or line_two is None:
                misses.append(f"line {number}: one file ends first")
                break
            a, b = line_one.split(), line_two.split()
            if a and a[0] in ("*DATE", "*C_UNIT", "*R_UNIT"):
                continue
            kind = None
            if a and a[0] == "*D_NET":
                section = None
                kind = "total"
            elif a and a[0].startswith("*") and not a[0][1:].isdigit():
                section = a[0]
            elif section == "*NAME_MAP" and len(a) == 2:
                names[a[0]] = a[1]
            elif section == "*CAP" and len(a) == 3:
                kind = "ground"
            elif section == "*CAP" and len(a) == 4:
                kind = "coupling"
            elif section == "*RES" and len(a) == 4:
                kind = "resistance"
            if kind is None:
                if a != b:
                    misses.append(f"line {number}: '{line_one.strip()}' against '{line_two.strip()}'")
            else:
                if a[:-1] != b[:-1]:
                    misses.append(f"line {number}: '{line_one.strip()}' against '{line_two.strip()}'")
                    continue
                unit_one, unit_two = (first_res, second_res) if kind == "resistance" else (first_cap, second_cap)
                value_one, value_two = float(a[-1]) * unit_one, float(b[-1]) * unit_two
                largest = max(abs(value_one), abs(value_two))
                difference = abs(value_one - value_two) / largest if largest > 0 else 0.0
                measure = "resistance" if kind == "resistance" else "capacitance"
                worst[measure] = max(worst[measure], difference)
                if difference > tolerance:
                    misses.append(f"line {number}: {a[-1]} against {b[-1]}, {difference:.2e} apart")
                if kind == "total":
                    totals["nets"] += 1
                    net_totals.append((a[1], value_one, value_two))
                else:
                    totals[kind][0] += value_one
                    totals[kind][1] += value_two
            if len(misses) > 20:
                break

    print(f"compare {first}")
    print(f"   with {second}")
    print(f"nets {totals['nets']}")
    print(f"{'':22}{'first':>14}{'second':>14}")
    print(f"{'ground cap (pF)':22}{totals['ground'][0] * 1e12:14.6f}{totals['ground'][1] * 1e12:14.6f}")
    print(f"{'coupling cap (pF)':22}{totals['coupling'][0] * 1e12:14.6f}{totals['coupling'][1] * 1e12:14.6f}")
    print(f"{'resistance (kohm)':22}{totals['resistance'][0] / 1e3:14.3f}{totals['resistance'][1] / 1e3:14.3f}")
    print(f"largest relative difference: capacitance {worst['capacitance']:.2e}, resistance {worst['resistance']:.2e}")

    # A few nets spread over the file, and the largest ones
    sample = net_totals[:: max(1, len(net_totals) // 6)][:6]
    sample += sorted(net_totals, key=lambda entry: -entry[1])[:4]
    print(f"{'net':40} {'first (fF)':>12} {'second (fF)':>12}")
    for net, value_one, value_two in sample:
        print(f"{names.get(net, net):40} {value_one * 1e15:12.4f} {value_two * 1e15:12.4f}")

    for miss in misses[:20]:
        print(miss)
    if misses:
        print(f"FAIL spef: {len(misses)}{'+' if len(misses) > 20 else ''} lines differ")
        return 1
    print(f"PASS spef: every line agrees within {tolerance:g}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    scaling = commands.add_parser("scale", help="write the slow and fast SPEF from the nominal one")
    scaling.add_argument("nominal")
    scaling.add_argument("--slow", required=True)
    scaling.add_argument("--fast", required=True)
    comparing = commands.add_parser("compare", help="compare two SPEF files, each in its own units")
    comparing.add_argument("first")
    comparing.add_argument("second")
    comparing.add_argument("--tolerance", type=float, default=1e-6)
    arguments = parser.parse_args()

    if arguments.command == "scale":
        scale(arguments.nominal, {"slow": arguments.slow, "fast": arguments.fast})
        return 0
    return compare(arguments.first, arguments.second, arguments.tolerance)


if __name__ == "__main__":
    sys.exit(main())
