#!/usr/bin/env python3
"""Nets of a SPEF file whose pins are not all joined by its resistors"""
import sys

HEADER = {'*SPEF', '*DESIGN', '*DATE', '*VENDOR', '*PROGRAM', '*VERSION', '*DESIGN_FLOW',
          '*DIVIDER', '*DELIMITER', '*BUS_DELIMITER', '*T_UNIT', '*C_UNIT', '*R_UNIT', '*L_UNIT'}


class Unreadable(Exception):
    pass


def number(text):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f'{text!r} is not a number')


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def check(lines):
    names = {}
    broken = []
    nets = 0
    section = 'header'
    net = None
    for line_number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith('//'):
            continue
        key = fields[0]
        try:
            if key in ('*NAME_MAP', '*PORTS', '*POWER_NETS', '*GROUND_NETS') and net is None:
                section = key
            elif key == '*D_NET' and net is None:
                if len(fields) != 3:
                    raise Unreadable('*D_NET needs a name and a capacitance')
                number(fields[2])
                net = {'name': fields[1], 'pins': [], 'parent': {}}
                section = '*D_NET'
            elif key in ('*CONN', '*CAP', '*RES') and net is not None:
                section = key
            elif key == '*END' and net is not None:
                parent = net['parent']
                roots = {find(parent, pin) for pin in net['pins']}
                if len(roots) > 1:
                    broken.append(names.get(net['name'], net['name']))
                nets += 1
                net = None
                section = 'between'
            elif section == 'header' and key in HEADER:
                pass
            elif section == '*NAME_MAP' and key.startswith('*') and len(fields) == 2:
                names[key] = fields[1]
            elif section in ('*PORTS', '*POWER_NETS', '*GROUND_NETS') and not key.startswith('*'):
                pass
            elif section == '*CONN' and key in ('*I', '*P') and len(fields) >= 3:
                net['pins'].append(fields[1])
            elif section == '*CAP' and len(fields) in (3, 4):
                number(fields[-1])
            elif section == '*RES' and len(fields) == 4:
                number(fields[3])
                parent = net['parent']
                first, second = find(parent, fields[1]), find(parent, fields[2])
                parent[first] = second
            else:
                raise Unreadable(f'unexpected in {section}')
        except Unreadable as problem:
            raise Unreadable(f'line {line_number}: {problem}: {line.strip()[:80]}')
    if net is not None:
        raise Unreadable(f'net {names.get(net["name"], net["name"])} has no *END')
    if nets == 0:
        raise Unreadable('no *D_NET')
    return nets, broken


# Exit status 0 when every net is whole, 1 when a net is not, 2 when the file cannot be read
def main():
    if len(sys.argv) != 2:
        print('usage: spef_check.py FILE.spef', file=sys.stderr)
        sys.exit(2)
    try:
        with open(sys.argv[1]) as spef:
            nets, broken = check(spef)
    except (OSError, UnicodeDecodeError, Unreadable) as problem:
        print(f'spef_check: {sys.argv[1]}: {problem}', file=sys.stderr)
        sys.exit(2)
    for name in broken:
        print(name)
    noun = 'net' if len(broken) == 1 else 'nets'
    print(f'{len(broken)} {noun} with pins in more than one resistor network, of {nets}')
    sys.exit(1 if broken else 0)


if __name__ == '__main__':
    main()
