#!/usr/bin/env python3
"""Write the kit's cell and SRAM models in a form that Verilator simulates without races.

The kit's sequential cells read their pins through delayed_* nets, which the $setuphold
checks of the specify block drive. Verilator turns those checks into assignments, so the
specify blocks are dropped and each delayed_ net is assigned from its pin here.

Verilator turns the kit's sequential primitives into blocking assignments, and it
updates the flops that feed clock-gate enables in an earlier region than the others.
In zero delay a flop could then sample a value that another flop wrote at the same
edge. So every flop, latch and clock-gate latch reads its data input as $sampled, the
value from before the current time step, and sees an asynchronous set or reset at once
but its release only from the next time step. The SRAM model samples its inputs the
same way. Clocks are left as they are. Note that an open latch passes a new input only
from the next time step on. Every latch of the chip allows it, since each one takes its
input from rising-edge flops or static pins and opens on a falling edge.

With --plain the models are written as this check wrote them before it sampled any input:
each delayed_ net is assigned from its pin and the specify blocks stay, which Verilator only
warns about. The SRAM core is copied unchanged. The race testbench builds on both forms.
"""
import pathlib
import re
import sys

PRIMITIVE = re.compile(r"^primitive\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endprimitive", re.S | re.M)
MODULE = re.compile(r"^module\s+(\w+).*?^endmodule", re.S | re.M)
DECLARATION = re.compile(r"wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;")
SPECIFY = re.compile(r"^[ \t]*specify\b.*?^[ \t]*endspecify[ \t]*\n", re.S | re.M)
SRAM_INPUT = re.compile(r"^assign\s+(\w+_MUX)\s*=\s*(.*?);", re.M)

# Ports of the kit's sequential primitives, by name
DATA_PORTS = {"d"}
ASYNCHRONOUS_PORTS = {"r", "s"}
PLAIN_PORTS = {"clk", "v", "xcr"}


def sequential_primitives(udp_text):
    """Port names of every primitive that holds a state, by primitive name."""
    found = {}
    for name, ports, body in PRIMITIVE.findall(udp_text):
        ports = [port.strip() for port in ports.split(",")]
        if not re.search(r"\breg\s+" + re.escape(ports[0]) + r"\s*;", body):
            continue
        unknown = set(ports[1:]) - DATA_PORTS - ASYNCHRONOUS_PORTS - PLAIN_PORTS
        if unknown or "clk" not in ports:
            sys.exit(f"sequential primitive {name}: unknown ports {sorted(unknown)} or no clk")
        found[name] = ports
    if not found:
        sys.exit("no sequential primitives found")
    return found


def assign_pins(match):
    nets = [net.strip() for net in match.group(1).split(",")]
    return "\n".join([match.group(0)] + [f"\tassign {net} = {net[len('delayed_'):]};" for net in nets])


def rewrite_cell(text, primitives):
    name = MODULE.match(text).group(1)
    names = "|".join(sorted(primitives, key=len, reverse=True))
    instance = re.compile(r"^([ \t]*)(" + names + r")\b\s*(\w+\s*)?\(([^;]*)\)\s*;", re.M)
    if not instance.search(text):
        if DECLARATION.search(text):
            sys.exit(f"{name}: delayed_ nets without a sequential primitive")
        return text, False

    text, count = DECLARATION.subn(assign_pins, text)
    if count == 0:
        sys.exit(f"{name}: sequential primitive without delayed_ nets")

    def sample_inputs(match):
        indent, primitive, label, arguments = match.groups()
        arguments = [argument.strip() for argument in arguments.split(",")]
        ports = primitives[primitive]
        if len(arguments) != len(ports):
            sys.exit(f"{name}: {primitive} takes {len(ports)} arguments, not {len(arguments)}")
        lines = []
        for position, port in enumerate(ports):
            if port in DATA_PORTS:
                sampled = f"{arguments[position]}_sampled"
                lines.append(f"{indent}wire {sampled} = $sampled({arguments[position]});")
                arguments[position] = sampled
            elif port in ASYNCHRONOUS_PORTS:
                sampled = f"{arguments[position]}_sampled"
                lines.append(f"{indent}wire {sampled} = {arguments[position]} | $sampled({arguments[position]});")
                arguments[position] = sampled
        lines.append(f"{indent}{primitive} {label or ''}({', '.join(arguments)});")
        return "\n".join(lines)

    text = instance.sub(sample_inputs, text)
    return text, True


def rewrite_sram(text):
    """Every input of the memory core but its clock, as sampled before the time step."""
    found = []

    def sample(match):
        found.append(match.group(1))
        if match.group(1) == "CLK_MUX":
            return match.group(0)
        return f"assign {match.group(1)} = $sampled({match.group(2)});"

    text = SRAM_INPUT.sub(sample, text)
    expected = {"ADDR_MUX", "DIN_MUX", "BM_MUX", "MEN_MUX", "WEN_MUX", "REN_MUX", "CLK_MUX"}
    if set(found) != expected or len(found) != len(expected):
        sys.exit(f"SRAM core inputs {sorted(found)}, expected {sorted(expected)}")
    if not re.search(r"always\s*@\s*\(\s*posedge\s+CLK_MUX\s*\)", text):
        sys.exit("SRAM core is not clocked by CLK_MUX alone")
    return text


def write_plain(cells_path, sram_path, cells_out_path, sram_out_path):
    cells, count = DECLARATION.subn(assign_pins, pathlib.Path(cells_path).read_text())
    if count == 0:
        sys.exit(f"no delayed_ nets found in {cells_path}")
    leftover = [line for line in cells.splitlines()
                if re.match(r"\s*wire\b.*\bdelayed_", line) and not DECLARATION.search(line)]
    if leftover:
        sys.exit(f"unparsed delayed_ declaration: {leftover[0].strip()}")
    pathlib.Path(cells_out_path).write_text(cells)
    pathlib.Path(sram_out_path).write_text(pathlib.Path(sram_path).read_text())
    print(f"{count} cells with delayed_ nets tied to their pins, SRAM core unchanged")


def main():
    plain = sys.argv[1:2] == ["--plain"]
    if plain:
        del sys.argv[1]
    if len(sys.argv) != 6:
        sys.exit("usage: mbist_jtag.py [--plain] KIT_UDP_V KIT_CELLS_V KIT_SRAM_CORE_V OUT_CELLS_V OUT_SRAM_CORE_V")
    if plain:
        write_plain(*sys.argv[2:])
        return
    primitives = sequential_primitives(pathlib.Path(sys.argv[1]).read_text())

    source = pathlib.Path(sys.argv[2]).read_text()
    source, blocks = SPECIFY.subn("", source)
    if re.search(r"^\s*(end)?specify\b", source, re.M):
        sys.exit("unparsed specify block")
    count = 0
    pieces = []
    position = 0
    for match in MODULE.finditer(source):
        text, changed = rewrite_cell(match.group(0), primitives)
        count += changed
        pieces += [source[position:match.start()], text]
        position = match.end()
    pieces.append(source[position:])
    cells = "".join(pieces)
    if count == 0:
        sys.exit(f"no sequential cells found in {sys.argv[2]}")
    leftover = [line for line in cells.splitlines()
                if re.match(r"\s*wire\b.*\bdelayed_", line) and not DECLARATION.search(line)
                and "$sampled" not in line]
    if leftover:
        sys.exit(f"unparsed delayed_ declaration: {leftover[0].strip()}")
    unsampled = [line for line in cells.splitlines()
                 if re.match(r"\s*(" + "|".join(primitives) + r")\b", line) and "_sampled" not in line]
    if unsampled:
        sys.exit(f"sequential primitive left unsampled: {unsampled[0].strip()}")
    pathlib.Path(sys.argv[4]).write_text(cells)

    sram = rewrite_sram(pathlib.Path(sys.argv[3]).read_text())
    pathlib.Path(sys.argv[5]).write_text(sram)
    print(f"{count} sequential cells and the SRAM core sample their inputs, {blocks} specify blocks dropped")


if __name__ == "__main__":
    main()
