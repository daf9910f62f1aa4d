#!/usr/bin/env python3
"""A small chip top around the block, and the block's pins as the top sees them."""
import argparse
import re
import sys

# The block sits this far inside the top's die, on a multiple of the 0.48 um and 0.42 um track pitches.
MARGIN = 40.32
# One or two pins on each edge get a net to a pin of the top.
ROUTED = ["clk", "tm_frame", "fab_clk", "fab_data[0]", "smp_valid", "smp_i[0]", "scan_in[0]", "scan_out[0]"]


def fail(message):
    sys.exit(f"handoff_top: {message}")


# BLOCK VIEWS
def read_lef(path):
    size = None
    pins = {}
    directions = {}
    pin = layer = None
    with open(path) as handle:
        for raw in handle:
            words = raw.replace(";", " ").split()
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                pins[pin] = []
            elif pin and words[:1] == ["DIRECTION"]:
                directions[pin] = words[1]
            elif pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin and words[:1] == ["RECT"]:
                pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[:2] == ["END", pin]:
                pin = None
    if size is None or not pins:
        fail(f"{path} gives no size or no pin")
    return size, pins, directions


def read_def_pins(path):
    """Every pin shape of the DEF's PINS section, in um and placed."""
    text = []
    with open(path) as handle:
        inside = False
        units = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("PINS "):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if inside:
                text.append(line)
    if units is None or not text:
        fail(f"{path} has no units or no PINS section")
    pins = {}
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"unread DEF pin entry {entry[:60]}")
        name = words[1]
        shapes, pending = [], []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                numbers = [float(value) for value in words[index + 2:index + 10] if re.match(r"^-?\d+$", value)]
                pending.append((layer, numbers[:4]))
                index += 10
            elif word in ("PLACED", "FIXED"):
                x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
                if orient != "N":
                    fail(f"pin {name} has orientation {orient}")
                for layer, (x0, y0, x1, y1) in pending:
                    shapes.append((layer, ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)))
                pending = []
                index += 6
            else:
                index += 1
        if pending:
            fail(f"pin {name} has shapes without a placement")
        pins[name] = shapes
    return pins


# TOP
def write_top(args):
    size, pins, directions = read_lef(args.lef)
    width, height = size[0] + 2 * MARGIN, size[1] + 2 * MARGIN
    dbu = 1000

    def d(value):
        return int(round(value * dbu))

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN chip ;",
             f"UNITS DISTANCE MICRONS {dbu} ;", f"DIEAREA ( 0 0 ) ( {d(width)} {d(height)} ) ;",
             "COMPONENTS 1 ;", f"- u_block {args.macro} + FIXED ( {d(MARGIN)} {d(MARGIN)} ) N ;", "END COMPONENTS"]
    pin_lines, net_lines = [], []
    for name in ROUTED:
        if name not in pins:
            fail(f"the LEF has no pin {name}")
        layer, (x0, y0, x1, y1) = pins[name][0]
        # The top's pin faces the block's, on the die edge beyond the same block edge.
        if y0 <= 0.0:
            top_box = (x0 + MARGIN, 0.0, x1 + MARGIN, y1 - y0)
        elif y1 >= size[1]:
            top_box = (x0 + MARGIN, height - (y1 - y0), x1 + MARGIN, height)
        elif x0 <= 0.0:
            top_box = (0.0, y0 + MARGIN, x1 - x0, y1 + MARGIN)
        elif x1 >= size[0]:
            top_box = (width - (x1 - x0), y0 + MARGIN, width, y1 + MARGIN)
        else:
            fail(f"pin {name} is not on the block's edge")
        direction = directions.get(name, "INPUT")
        pin_lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + LAYER {layer} "
                         f"( 0 0 ) ( {d(top_box[2] - top_box[0])} {d(top_box[3] - top_box[1])} ) "
                         f"+ FIXED ( {d(top_box[0])} {d(top_box[1])} ) N ;")
        net_lines.append(f"- {name} ( PIN {name} ) ( u_block {name} ) + USE SIGNAL ;")
    lines += [f"PINS {len(pin_lines)} ;"] + pin_lines + ["END PINS", f"NETS {len(net_lines)} ;"] + net_lines
    lines += ["END NETS", "END DESIGN"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_top: top of {width:.2f} x {height:.2f} um with {args.macro} at ({MARGIN}, {MARGIN}) "
          f"and {len(net_lines)} nets")


# PIN COMPARISON
def compare_pins(args):
    block = read_def_pins(args.block_def)
    seen = {}
    with open(args.placed) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{args.placed}: unread line {line.strip()}")
            name, layer = fields[0], fields[1]
            box = tuple(float(value) - MARGIN for value in fields[2:6])
            seen.setdefault(name, []).append((layer, box))
    problems = []
    for name in sorted(set(block) | set(seen)):
        if name not in seen:
            problems.append(f"{name} is in the DEF but not on the placed macro")
            continue
        if name not in block:
            problems.append(f"{name} is on the placed macro but not in the DEF")
            continue
        expected = sorted((layer, tuple(round(v, 3) for v in box)) for layer, box in block[name])
        found = sorted((layer, tuple(round(v, 3) for v in box)) for layer, box in seen[name])
        if expected != found:
            problems.append(f"{name}: DEF {expected[:2]} against macro {found[:2]}")
    shapes = sum(len(shapes) for shapes in block.values())
    for problem in problems:
        print(f"handoff_top: {problem}")
    print(f"handoff_top: {len(block)} pins and {shapes} pin shapes of the DEF, {len(problems)} differ on the placed macro")
    sys.exit(1 if problems else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top")
    top.add_argument("--lef", required=True)
    top.add_argument("--macro", required=True)
    top.add_argument("--out", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--block-def", required=True)
    pins.add_argument("--placed", required=True)
    args = parser.parse_args()
    if args.command == "top":
        write_top(args)
    else:
        compare_pins(args)


if __name__ == "__main__":
    main()
