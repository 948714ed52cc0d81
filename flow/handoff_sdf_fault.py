#!/usr/bin/env python3
"""Copy of the fast SDF with one leaf buffer's delay raised, as handoff_sdf_fault.tcl chose it."""
import argparse
import re
import sys


def read_fault(path):
    fault = {}
    for line in open(path):
        fields = line.split()
        if fields and not line.startswith("#"):
            fault.setdefault(fields[0], fields[1:])
    for key in ("leaf", "iopath", "raise_ns"):
        if key not in fault:
            sys.exit(f"{path}: no {key} line")
    return fault


def escape(instance):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", instance)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--fault", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    fault = read_fault(arguments.fault)
    leaf = fault["leaf"][0]
    source, target = fault["iopath"]
    raise_ns = float(fault["raise_ns"][0])
    instance_line = f"(INSTANCE {escape(leaf)})"

    # Every field of the leaf's one IOPATH is raised, rise and fall, minimum and maximum
    changed = []
    inside = False
    with open(arguments.sdf) as sdf, open(arguments.out, "w") as out:
        for line in sdf:
            text = line.strip()
            if text == "(CELL":
                inside = False
            elif text == instance_line:
                inside = True
            elif inside and text.startswith(f"(IOPATH {source} {target} "):
                raised = re.sub(r"(-?\d+\.\d+)", lambda match: f"{float(match.group(1)) + raise_ns:.4f}", line)
                changed.append((line.strip(), raised.strip()))
                line = raised
            out.write(line)

    if len(changed) != 1:
        print(f"fault: {len(changed)} IOPATH {source} {target} entries of {leaf} changed, expected one")
        return 1
    print(f"fault: {leaf} IOPATH {source} {target} raised by {raise_ns} ns in {arguments.out}")
    print(f"  was {changed[0][0]}")
    print(f"  now {changed[0][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
