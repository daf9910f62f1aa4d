#!/usr/bin/env python3
import argparse
import re
import sys

START = ".. pin-table start"
END = ".. pin-table end"
SIDE_ORDER = ("north", "east", "south", "west")


def fail(message):
    sys.exit(f"pin-table: {message}")


# DEF
def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    scale = die = None
    section = None
    expected = None
    for index, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                fail(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
            die = numbers
        elif line.startswith("PINS "):
            expected = int(line.split()[1])
            section = []
            for inner in lines[index + 1:]:
                if inner.startswith("END PINS"):
                    break
                section.append(inner)
            else:
                fail(f"{path}: PINS has no END PINS")
            break
    if scale is None or die is None or section is None:
        fail(f"{path}: no UNITS, DIEAREA or PINS section")
    if die[0] != 0 or die[1] != 0:
        fail(f"{path}: the die does not start at the origin")

    pins = []
    for statement in "".join(section).split(";"):
        text = " ".join(statement.split())
        if not text:
            continue
        name = re.match(r"- (\S+) ", text)
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        use = re.search(r"\+ USE (\w+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        rects = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not (name and direction and use and place and rects):
            fail(f"{path}: cannot read pin statement '{text[:80]}'")
        if place.group(3) != "N":
            fail(f"{path}: pin {name.group(1)} has orientation {place.group(3)}, only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = [(layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)) for layer, x0, y0, x1, y1 in rects]
        pins.append({"name": name.group(1), "direction": direction.group(1), "use": use.group(1), "shapes": shapes})
    if len(pins) != expected:
        fail(f"{path}: PINS says {expected} pins, {len(pins)} read")
    return scale, die, pins


# SDC
def read_sdc(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    clock_ports = {}
    timed = {}
    unclocked = set()
    held = {}
    for command in text.replace("\\\n", " ").splitlines():
        command = command.strip()
        if command.startswith("create_clock"):
            name = re.search(r"-name (\S+)", command)
            for port in ports_in(command):
                clock_ports[port] = name.group(1) if name else port
        elif command.startswith(("set_input_delay", "set_output_delay")):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", command)
            if not clock:
                fail(f"{path}: a port delay without a clock: {command[:80]}")
            edge = "fall" if "-clock_fall" in command else "rise"
            for port in ports_in(command):
                timed.setdefault(port, set()).add((clock.group(1), edge))
        elif command.startswith("set_max_delay") and "-from" in command:
            start = command.split("-from", 1)[1].split("-to", 1)[0]
            unclocked.update(ports_in(start))
        elif command.startswith("set_case_analysis"):
            value = command.split()[1]
            for port in ports_in(command):
                held[port] = value
    if not clock_ports or not timed:
        fail(f"{path}: no clocks or no port delays")
    return clock_ports, timed, unclocked, held


def ports_in(text):
    names = []
    for group in re.findall(r"\[get_ports \{([^}]*)\}\]", text):
        names.extend(group.split())
    return names


# TABLES
def side_of(shape, die):
    _, x0, y0, x1, y1 = shape
    sides = []
    if min(y0, y1) <= die[1]:
        sides.append("south")
    if max(y0, y1) >= die[3]:
        sides.append("north")
    if min(x0, x1) <= die[0]:
        sides.append("west")
    if max(x0, x1) >= die[2]:
        sides.append("east")
    return sides


def timing_of(name, sdc, path):
    clock_ports, timed, unclocked, held = sdc
    if name in clock_ports:
        return clock_ports[name], "clock"
    if name in held:
        return f"held {held[name]}", ""
    if name in timed:
        clocks = sorted({clock for clock, _ in timed[name]})
        edges = sorted({edge for _, edge in timed[name]})
        return ", ".join(clocks), ", ".join(edges)
    if name in unclocked:
        return "async", ""
    fail(f"{path}: port {name} has no clock, delay, bound or case analysis")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def um(value, scale):
    return f"{value / scale:.3f}"


def signal_rows(pins, die, scale, sdc, sdc_path):
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pin {pin['name']} has {len(pin['shapes'])} shapes, one is read")
        shape = pin["shapes"][0]
        sides = side_of(shape, die)
        if len(sides) != 1:
            fail(f"pin {pin['name']} touches {len(sides)} edges of the die, not one")
        clock, edge = timing_of(pin["name"], sdc, sdc_path)
        layer, x0, y0, x1, y1 = shape
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        along = x if sides[0] in ("north", "south") else y
        rows.append((SIDE_ORDER.index(sides[0]), along, pin["name"], pin["direction"].lower(), clock, edge,
                     sides[0], layer, um(x, scale), um(y, scale)))
    rows.sort(key=lambda row: (row[0], row[1], row[2]))
    return [row[2:] for row in rows]


def supply_rows(pins, scale):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        widths = {shape[3] - shape[1] for shape in pin["shapes"]}
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        steps = {round(b - a) for a, b in zip(centres, centres[1:])}
        low = min(min(shape[2], shape[4]) for shape in pin["shapes"])
        high = max(max(shape[2], shape[4]) for shape in pin["shapes"])
        if any(shape[3] - shape[1] >= abs(shape[4] - shape[2]) for shape in pin["shapes"]):
            fail(f"supply pin {pin['name']} has a shape that is not an upright strap")
        pitch = " to ".join(um(value, scale) for value in sorted({min(steps), max(steps)})) if steps else "n/a"
        rows.append((pin["name"], pin["use"].lower(), ", ".join(sorted(layers)), str(len(centres)),
                     " to ".join(um(value, scale) for value in sorted({min(widths), max(widths)})), pitch,
                     um(centres[0], scale), um(centres[-1], scale), f"{um(low, scale)} to {um(high, scale)}"))
    if not rows:
        fail("no supply pins")
    return rows


def markers(name):
    suffix = f" {name}" if name else ""
    return f"{START}{suffix}:", f"{END}{suffix}"


def generate(def_path, sdc_path, name):
    start, end = markers(name)
    scale, die, pins = read_def(def_path)
    sdc = read_sdc(sdc_path)
    signals = signal_rows(pins, die, scale, sdc, sdc_path)
    supplies = supply_rows(pins, scale)
    sizes = sorted({(shape[0], abs(shape[3] - shape[1]), abs(shape[4] - shape[2]))
                    for pin in pins if pin["use"] not in ("POWER", "GROUND") for shape in pin["shapes"]})
    shapes = ", ".join(f"{layer} {um(width, scale)} x {um(height, scale)}" for layer, width, height in sizes)
    lines = [
        f"{start} written by flow/pin_table.py, do not edit by hand",
        "",
        "The two tables below are generated by ``flow/pin_table.py`` (``make pin-table``) from the final DEF and",
        "the constraints of mode func as the sign-off read them. Positions are pin centres in um from the",
        f"block's southwest corner, on a die of {um(die[2], scale)} x {um(die[3], scale)} um. Signal pin shapes",
        f"(width x height, um): {shapes}.",
        "",
    ]
    lines += table(("pin", "dir", "clock", "edge", "side", "layer", "x", "y"), signals)
    lines.append("")
    lines += table(("supply", "use", "layer", "straps", "width", "pitch", "first x", "last x", "y span"), supplies)
    lines += ["", end]
    return "\n".join(lines) + "\n", len(signals), len(supplies)


# DOCUMENT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("sdc_path")
    parser.add_argument("document")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--name", default="", help="names the tables of one outline where a document holds several")
    args = parser.parse_args()

    block, signals, supplies = generate(args.def_path, args.sdc_path, args.name)
    start, end_line = markers(args.name)
    try:
        with open(args.document) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.document}: {error}")
    lines = text.splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if line.startswith(start)]
    ends = [index for index, line in enumerate(lines) if line.rstrip("\n") == end_line]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{args.document} needs exactly one '{start}' line and one '{end_line}' line after it")
    begin = sum(len(line) for line in lines[:starts[0]])
    end = sum(len(line) for line in lines[:ends[0] + 1])
    current = text[begin:end]

    if args.check:
        if current != block:
            fail(f"the pin tables in {args.document} differ from {args.def_path}: run make pin-table")
        print(f"pin-table: {args.document} matches {args.def_path} ({signals} signal pins, {supplies} supply nets)")
        return
    with open(args.document, "w") as handle:
        handle.write(text[:begin] + block + text[end:])
    print(f"pin-table: {signals} signal pins and {supplies} supply nets written to {args.document}")


if __name__ == "__main__":
    main()
