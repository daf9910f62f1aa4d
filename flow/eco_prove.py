#!/usr/bin/env python3
"""Prove a netlist patch on the routed layout against the synthesis of the patched RTL.

The patch names cells, their pins and the pins that it moves to other nets. Every endpoint of the
patched layout must equal the new synthesis's under the combinational checker. An endpoint that does
not is taken again as the next state of each register behind it (D where the register's clock gate
opens, Q where it stays shut), so that a patch may leave a clock gate's enable as the layout has it where
opening the gate changes no register.
"""
import argparse
import fnmatch
import sys
import tempfile

from eco_derive import MASK, Design, read_liberty, unproved

GATE_CELL = "sg13g2_slgcp_1"
NEXT_CELL = "sg13g2_mux2_1"


# PATCH FILE
def read_patch(path):
    """Cells with their pin connections, and the pins that move to another net."""
    cells, moves = {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "cell" and len(words) == 3:
                cells[words[1]] = (words[2], {})
            elif words[0] == "pin" and len(words) == 4 and words[1] in cells:
                cells[words[1]][1][words[2]] = words[3]
            elif words[0] == "move" and len(words) == 3:
                moves.append((words[1], words[2]))
            else:
                sys.exit(f"eco-prove: {path}:{number}: cannot read '{line.strip()}'")
    return cells, moves


def resolve(layout, reference):
    """A net of the layout: net:NAME for a new net, INSTANCE/PIN for the net on a layout pin."""
    if reference.startswith("net:"):
        return reference[4:]
    inst, pin = reference.rsplit("/", 1)
    if inst not in layout.instances or pin not in layout.instances[inst][1]:
        sys.exit(f"eco-prove: the layout has no pin {reference}")
    return layout.instances[inst][1][pin]


def apply_patch(layout, cells, moves):
    nets = {}
    for name, (cell, pins) in cells.items():
        if name in layout.instances:
            sys.exit(f"eco-prove: patch cell {name} is already in the layout")
        if cell not in layout.cells:
            sys.exit(f"eco-prove: patch cell {name} is a {cell}, which no Liberty file holds")
        nets[name] = {pin: resolve(layout, reference) for pin, reference in pins.items()}
    moved = [(inst_pin, resolve(layout, target)) for inst_pin, target in moves]

    for name, (cell, pins) in cells.items():
        layout.instances[name] = (cell, nets[name])
        for pin, net in nets[name].items():
            data = layout.cells[cell]["pins"].get(pin)
            if data is None:
                sys.exit(f"eco-prove: {cell} has no pin {pin}")
            if data["direction"] == "output":
                if net in layout.driver:
                    sys.exit(f"eco-prove: {name}/{pin} drives {net}, which {layout.driver[net]} drives")
                layout.driver[net] = (name, pin)
            else:
                layout.loads.setdefault(net, []).append((name, pin))
        missing = [pin for pin in layout.input_pins(cell) if pin not in nets[name]]
        if missing:
            sys.exit(f"eco-prove: {name} leaves {' '.join(missing)} unconnected")
    for inst_pin, net in moved:
        inst, pin = inst_pin.rsplit("/", 1)
        if inst not in layout.instances or pin not in layout.instances[inst][1]:
            sys.exit(f"eco-prove: the layout has no pin {inst_pin}")
        old = layout.instances[inst][1][pin]
        layout.loads[old] = [item for item in layout.loads.get(old, []) if item != (inst, pin)]
        layout.instances[inst][1][pin] = net
        layout.loads.setdefault(net, []).append((inst, pin))
    for net in {net for pins in nets.values() for net in pins.values()} | {net for _, net in moved}:
        if net not in layout.driver and net not in layout.inputs:
            sys.exit(f"eco-prove: net {net} has no driver after the patch")


# REGISTERS BEHIND A CLOCK GATE
def buffer_output(design, inst):
    """The output pin of a buffer, or None for any other cell."""
    cell, pins = design.instances[inst]
    outputs = [pin for pin in pins if design.cells[cell]["pins"][pin]["direction"] == "output"]
    if len(outputs) == 1 and design.cells[cell]["pins"][outputs[0]]["function"] == "A":
        return outputs[0]
    return None


def gated_registers(design, gate):
    """Registers whose clock comes from the gate's output through buffers only."""
    output = design.instances[gate][1]["GCLK"]
    registers, nets = set(), [output]
    while nets:
        net = nets.pop()
        for inst, pin in design.loads.get(net, []):
            cell = design.instances[inst][0]
            if design.sequential(inst) and pin == "CLK":
                registers.add(inst)
            elif not design.sequential(inst) and buffer_output(design, inst):
                nets.append(design.instances[inst][1][buffer_output(design, inst)])
            else:
                sys.exit(f"eco-prove: {gate}'s clock reaches {inst}/{pin}, neither a register nor a buffer")
    return registers


def clock_gate(design, register):
    """The clock gate ahead of a register's clock pin, or None for a free-running clock."""
    net = design.instances[register][1]["CLK"]
    while net in design.driver:
        inst, pin = design.driver[net]
        cell = design.instances[inst][0]
        if cell == GATE_CELL:
            return inst
        if design.sequential(inst) or design.cells[cell]["pins"][pin]["function"] != "A":
            sys.exit(f"eco-prove: {register}'s clock comes from {inst}/{pin}, neither a gate nor a buffer")
        net = design.instances[inst][1]["A"]
    return None


def add_next_state(design, register):
    """A net of the register's next state, D where its gate opens and Q where it stays shut."""
    pins = design.instances[register][1]
    gate = clock_gate(design, register)
    if gate is None:
        return pins["D"]
    name = f"prove_next_{register}"
    net = name + "_net"
    enable = design.instances[gate][1]["GATE"]
    design.instances[name] = (NEXT_CELL, {"A0": pins["Q"], "A1": pins["D"], "S": enable, "X": net})
    design.driver[net] = (name, "X")
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--uncompared", nargs="*", default=[], help="output ports that the layout adds or rewires")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0
    new = Design(args.new, cells, held)
    layout = Design(args.layout, cells, held)
    patch_cells, moves = read_patch(args.patch)
    apply_patch(layout, patch_cells, moves)

    def compared(points):
        return {point: item for point, item in points.items()
                if not any(fnmatch.fnmatchcase(point, "port/" + port) for port in args.uncompared)}

    new_points = compared(new.endpoints())
    layout_points = compared(layout.endpoints())
    missing = sorted(set(new_points) - set(layout_points))
    if missing:
        sys.exit(f"eco-prove: the patched layout lacks {len(missing)} endpoints of the new synthesis: {missing[:10]}")

    lines = []
    with tempfile.TemporaryDirectory() as work:
        # ENDPOINTS
        pairs = [(new_points[point][0], layout_points[point][0], False) for point in sorted(new_points)]
        failed = set(unproved(new, layout, pairs, held, work))
        differ = [point for point in sorted(new_points) if (new_points[point][0], layout_points[point][0], False) in failed]
        lines.append(f"endpoints {len(new_points)}, {len(new_points) - len(differ)} proved equal")

        # NEXT STATE
        registers = set()
        for point in differ:
            inst, pin = point.rsplit("/", 1)
            if point.startswith("port/"):
                registers.add(None)
            elif new.instances[inst][0] == GATE_CELL and pin == "GATE":
                found = gated_registers(new, inst)
                if found != gated_registers(layout, inst):
                    sys.exit(f"eco-prove: {inst} gates other registers in the layout than in the new synthesis")
                registers |= found
            elif pin == "D" and not new.is_macro(inst):
                registers.add(inst)
            else:
                registers.add(None)
            lines.append(f"differs {point}")
        if None in registers:
            lines.append("unproved: an output port, macro pin or other endpoint differs")
            verdict = False
        else:
            pairs = [(add_next_state(new, register), add_next_state(layout, register), False)
                     for register in sorted(registers)]
            refused = set(unproved(new, layout, pairs, held, work)) if pairs else set()
            for register, pair in zip(sorted(registers), pairs):
                state = "unproved" if pair in refused else "proved"
                lines.append(f"next state {register}: {state}")
            verdict = not refused

    lines.append("eco-prove: PASS" if verdict else "eco-prove: FAIL")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
