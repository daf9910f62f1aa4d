#!/usr/bin/env python3
"""LEF abstract of the block with antenna figures and obstructions of its own."""
import argparse
import re
import sys

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
        "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1")}
SIGNAL_METALS = METALS[:5]


def fail(message):
    sys.exit(f"handoff_lef: {message}")


# TECHNOLOGY
def read_tech(path):
    """Thickness and the largest spacing of each routing layer, in um."""
    layers = {}
    name = None
    in_table = False
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers[name] = {"thickness": None, "spacing": 0.0}
                in_table = False
                continue
            if name is None:
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
                continue
            if words[0] == "THICKNESS":
                layers[name]["thickness"] = float(words[1])
            elif words[0] == "SPACING" and len(words) >= 2 and re.match(r"^[0-9.]+$", words[1]):
                layers[name]["spacing"] = max(layers[name]["spacing"], float(words[1]))
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH":
                values = [float(word) for word in words[2:] if re.match(r"^[0-9.]+$", word)]
                layers[name]["spacing"] = max([layers[name]["spacing"]] + values)
            if raw.rstrip().endswith(";"):
                in_table = False
    for metal in METALS:
        if metal not in layers or layers[metal]["thickness"] is None or layers[metal]["spacing"] <= 0:
            fail(f"{path} gives no thickness or spacing for {metal}")
    return layers


# CELL ANTENNA DATA
def read_antenna(paths):
    """Gate and diffusion area of every pin of every cell and memory, in um2."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for raw in handle:
                words = raw.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    pins.setdefault((macro, pin), {"gate": 0.0, "diff": 0.0, "partial": False})
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif pin and words[0] == "ANTENNAGATEAREA":
                    entry = pins[(macro, pin)]
                    entry["gate"] = max(entry["gate"], float(words[1]))
                elif pin and words[0] == "ANTENNADIFFAREA":
                    entry = pins[(macro, pin)]
                    entry["diff"] = max(entry["diff"], float(words[1]))
                elif pin and words[0].startswith("ANTENNAPARTIAL"):
                    pins[(macro, pin)]["partial"] = True
    return pins


# PIN NETS
def transform(orient, origin, box):
    x0, y0, x1, y1 = box
    maps = {
        "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
        "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MYR90": lambda x, y: (-y, -x),
        "MX": lambda x, y: (x, -y), "MXR90": lambda x, y: (y, x),
    }
    if orient not in maps:
        fail(f"unknown orientation {orient}")
    corners = [maps[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = [corner[0] + origin[0] for corner in corners]
    ys = [corner[1] + origin[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_pin_nets(path):
    ports = []
    units = None
    die = None
    port = iterm = None
    with open(path) as handle:
        for raw in handle:
            fields = raw.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "units":
                units = float(fields[1])
            elif kind == "die":
                die = tuple(int(value) for value in fields[2:6])
            elif kind == "port":
                port = {"name": fields[1], "direction": fields[2], "net": fields[3],
                        "pins": [], "wires": [], "iterms": []}
                ports.append(port)
                iterm = None
            elif kind in ("pin", "wire"):
                port[kind + "s"].append((fields[1], tuple(int(value) for value in fields[2:6])))
            elif kind == "iterm":
                iterm = {"inst": fields[1], "master": fields[2], "pin": fields[3], "direction": fields[4],
                         "orient": fields[5], "origin": (int(fields[6]), int(fields[7])), "shapes": []}
                port["iterms"].append(iterm)
            elif kind == "term":
                iterm["shapes"].append((fields[1], transform(iterm["orient"], iterm["origin"],
                                                             tuple(int(value) for value in fields[2:6]))))
            else:
                fail(f"{path}: unread line {raw.strip()}")
    if units is None or die is None or not ports:
        fail(f"{path} holds no units, die or port")
    return units, die, ports


# GEOMETRY
def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def union_area_perimeter(boxes):
    """Area and perimeter of the union of boxes, on the grid of their own edges."""
    if not boxes:
        return 0.0, 0.0
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    xi = {value: index for index, value in enumerate(xs)}
    yi = {value: index for index, value in enumerate(ys)}
    filled = [[False] * (len(ys) - 1) for _ in range(len(xs) - 1)]
    for box in boxes:
        for i in range(xi[box[0]], xi[box[2]]):
            for j in range(yi[box[1]], yi[box[3]]):
                filled[i][j] = True
    area = perimeter = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            if not filled[i][j]:
                continue
            width, height = xs[i + 1] - xs[i], ys[j + 1] - ys[j]
            area += width * height
            if i == 0 or not filled[i - 1][j]:
                perimeter += height
            if i == len(xs) - 2 or not filled[i + 1][j]:
                perimeter += height
            if j == 0 or not filled[i][j - 1]:
                perimeter += width
            if j == len(ys) - 2 or not filled[i][j + 1]:
                perimeter += width
    return area, perimeter


def layer_order(layer):
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
    return order.index(layer) if layer in order else None


def components(shapes, top):
    """Groups of shapes joined through metal and cuts at or below layer top."""
    limit = layer_order(top)
    chosen = [index for index, shape in enumerate(shapes)
              if layer_order(shape[0]) is not None and layer_order(shape[0]) <= limit]
    parent = {index: index for index in chosen}

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for position, a in enumerate(chosen):
        for b in chosen[position + 1:]:
            layer_a, box_a = shapes[a][0], shapes[a][1]
            layer_b, box_b = shapes[b][0], shapes[b][1]
            joined = False
            if layer_a == layer_b:
                joined = touch(box_a, box_b)
            elif layer_a in CUTS and layer_b in CUTS[layer_a]:
                joined = touch(box_a, box_b)
            elif layer_b in CUTS and layer_a in CUTS[layer_b]:
                joined = touch(box_a, box_b)
            if joined:
                parent[find(a)] = find(b)
    groups = {}
    for index in chosen:
        groups.setdefault(find(index), set()).add(index)
    return list(groups.values())


# ANTENNA FIGURES
def pin_figures(port, antenna, tech, units):
    """Per-layer metal, side and cut areas, gate and diffusion areas and the largest cumulative ratios."""
    # Shapes carry a tag: None for wire metal, "pin" for the port's own shape, or an iterm index.
    shapes = [(layer, box, "pin") for layer, box in port["pins"]]
    shapes += [(layer, box, None) for layer, box in port["wires"]]
    for index, iterm in enumerate(port["iterms"]):
        key = (iterm["master"], iterm["pin"])
        if key not in antenna:
            fail(f"{port['name']}: no LEF pin {iterm['master']}/{iterm['pin']}")
        if antenna[key]["partial"]:
            fail(f"{port['name']} reaches {iterm['master']}/{iterm['pin']}, whose inner metal is not counted")
        shapes += [(layer, box, index) for layer, box in iterm["shapes"]]
    pin_layers = {layer for layer, _ in port["pins"]}
    if len(pin_layers) != 1:
        fail(f"{port['name']} has pin shapes on {sorted(pin_layers)}")
    pin_layer = pin_layers.pop()
    scale = 1.0 / units

    def group_of_pin(top):
        for group in components(shapes, top):
            if any(shapes[index][2] == "pin" for index in group):
                return group
        fail(f"{port['name']}: pin shape lost at {top}")

    figures = {"pin_layer": pin_layer, "metal": {}, "side": {}, "cut": {}, "gate": {}, "diff": {}}
    start = SIGNAL_METALS.index(pin_layer)
    for metal in SIGNAL_METALS[start:]:
        group = group_of_pin(metal)
        boxes = [shapes[index][1] for index in group if shapes[index][0] == metal and shapes[index][2] in (None, "pin")]
        area, perimeter = union_area_perimeter(boxes)
        if area > 0:
            figures["metal"][metal] = area * scale * scale
            figures["side"][metal] = perimeter * scale * tech[metal]["thickness"]
        reached = {shapes[index][2] for index in group if isinstance(shapes[index][2], int)}
        gate = sum(antenna[(port["iterms"][i]["master"], port["iterms"][i]["pin"])]["gate"] for i in reached)
        diff = sum(antenna[(port["iterms"][i]["master"], port["iterms"][i]["pin"])]["diff"] for i in reached)
        if gate > 0:
            figures["gate"][metal] = gate
        if diff > 0:
            figures["diff"][metal] = diff
    whole = group_of_pin(SIGNAL_METALS[-1])
    for cut in CUTS:
        boxes = [shapes[index][1] for index in whole if shapes[index][0] == cut]
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        if area > 0:
            figures["cut"][cut] = area * scale * scale

    # Cumulative ratios at the pin layer, from metal at or below it without the pin's own shape,
    # taken at each gate over the gate area joined to it at each layer's etch.
    car = {"area": 0.0, "side": 0.0, "cut": 0.0}
    for index, iterm in enumerate(port["iterms"]):
        if antenna[(iterm["master"], iterm["pin"])]["gate"] <= 0:
            continue
        totals = {"area": 0.0, "side": 0.0, "cut": 0.0}
        for metal in SIGNAL_METALS[:start + 1]:
            for group in components(shapes, metal):
                if not any(shapes[member][2] == index for member in group):
                    continue
                gates = {shapes[member][2] for member in group if isinstance(shapes[member][2], int)}
                gate = sum(antenna[(port["iterms"][i]["master"], port["iterms"][i]["pin"])]["gate"] for i in gates)
                boxes = [shapes[member][1] for member in group if shapes[member][0] == metal and shapes[member][2] is None]
                area, perimeter = union_area_perimeter(boxes)
                totals["area"] += area * scale * scale / gate
                totals["side"] += perimeter * scale * tech[metal]["thickness"] / gate
                below = [cut for cut, (low, high) in CUTS.items() if high == metal]
                for cut in below:
                    cut_area = sum((shapes[m][1][2] - shapes[m][1][0]) * (shapes[m][1][3] - shapes[m][1][1])
                                   for m in group if shapes[m][0] == cut)
                    totals["cut"] += cut_area * scale * scale / gate
        for key in car:
            car[key] = max(car[key], totals[key])
    figures["car"] = car
    return figures


# ABSTRACT
def read_abstract(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    header, pins, tail = [], {}, []
    order = []
    macro_lines = []
    state = "header"
    current = None
    for line in lines:
        words = line.split()
        if state == "header":
            if line.startswith("#"):
                continue
            if words[:1] == ["MACRO"]:
                state = "macro"
                macro_lines.append(line)
                continue
            header.append(line)
        elif state == "macro":
            if words[:1] == ["PIN"]:
                current = words[1]
                order.append(current)
                pins[current] = [line]
                state = "pin"
            elif words[:1] == ["OBS"]:
                state = "obs"
            else:
                macro_lines.append(line)
        elif state == "pin":
            if not words[0].startswith("ANTENNA"):
                pins[current].append(line)
            if words == ["END", current]:
                state = "macro"
        elif state == "obs":
            if words[:1] == ["END"] and len(words) == 1:
                state = "after"
        else:
            tail.append(line)
    if state != "after" or not order:
        fail(f"{path}: no pins or no obstruction section")
    return header, macro_lines, order, pins, tail


def pin_rects(lines):
    rects = []
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, tuple(float(value) for value in words[1:5])))
    return rects


def subtract(boxes, hole):
    """Boxes less one hole, as boxes."""
    result = []
    for box in boxes:
        if hole[0] >= box[2] or hole[2] <= box[0] or hole[1] >= box[3] or hole[3] <= box[1]:
            result.append(box)
            continue
        x0, y0, x1, y1 = box
        if hole[1] > y0:
            result.append((x0, y0, x1, hole[1]))
        if hole[3] < y1:
            result.append((x0, hole[3], x1, y1))
        low, high = max(y0, hole[1]), min(y1, hole[3])
        if hole[0] > x0:
            result.append((x0, low, hole[0], high))
        if hole[2] < x1:
            result.append((hole[2], low, x1, high))
    return result


def number(value):
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return text if text else "0"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--pin-nets", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--compare", required=True)
    args = parser.parse_args()

    tech = read_tech(args.tech_lef)
    antenna = read_antenna(args.cell_lefs)
    units, die, ports = read_pin_nets(args.pin_nets)
    header, macro_lines, order, pins, tail = read_abstract(args.abstract)
    router_antenna = read_router_antenna(args.abstract)

    by_name = {port["name"]: port for port in ports}
    supplies = [name for name in order if name not in by_name]
    missing = sorted(set(by_name) - set(order))
    if missing:
        fail(f"the abstract lacks the pins {missing}")

    # PIN SECTIONS
    body = []
    rows = []
    for name in order:
        lines = pins[name]
        if name in supplies:
            if not any("USE POWER" in line or "USE GROUND" in line for line in lines):
                fail(f"{name} is neither a signal port nor a supply pin")
            if {layer for layer, _ in pin_rects(lines)} != {"TopMetal1"}:
                fail(f"supply pin {name} is not on TopMetal1 alone")
            body += lines
            continue
        port = by_name[name]
        figures = pin_figures(port, antenna, tech, units)
        extra = []
        for metal, value in figures["metal"].items():
            extra.append(f"    ANTENNAPARTIALMETALAREA {number(value)} LAYER {metal} ;")
        for metal, value in figures["side"].items():
            extra.append(f"    ANTENNAPARTIALMETALSIDEAREA {number(value)} LAYER {metal} ;")
        for cut, value in figures["cut"].items():
            extra.append(f"    ANTENNAPARTIALCUTAREA {number(value)} LAYER {cut} ;")
        for metal, value in figures["diff"].items():
            extra.append(f"    ANTENNADIFFAREA {number(value)} LAYER {metal} ;")
        if figures["gate"]:
            extra.append("    ANTENNAMODEL OXIDE1 ;")
            for metal, value in figures["gate"].items():
                extra.append(f"      ANTENNAGATEAREA {number(value)} LAYER {metal} ;")
            pin_layer = figures["pin_layer"]
            cut_below = [cut for cut, (low, high) in CUTS.items() if high == pin_layer][0]
            extra.append(f"      ANTENNAMAXAREACAR {number(figures['car']['area'])} LAYER {pin_layer} ;")
            extra.append(f"      ANTENNAMAXSIDEAREACAR {number(figures['car']['side'])} LAYER {pin_layer} ;")
            extra.append(f"      ANTENNAMAXCUTCAR {number(figures['car']['cut'])} LAYER {cut_below} ;")
        if port["direction"] == "INPUT" and not figures["gate"]:
            fail(f"input {name} reaches no gate")
        if port["direction"] == "OUTPUT" and not figures["diff"]:
            fail(f"output {name} has no driver diffusion")
        use_line = next(index for index, line in enumerate(lines) if line.split()[:1] == ["USE"])
        body += lines[:use_line + 1] + extra + lines[use_line + 1:]
        rows.append((name, port["direction"], figures, router_antenna.get(name, {})))

    # OBSTRUCTIONS
    # Metal1 to Metal5 are closed but for a notch round each signal pin, TopMetal1 but for the
    # supply straps. Each gap is the layer's widest spacing, so that a wire that lands on a pin
    # keeps its spacing to the obstruction.
    scale = 1.0 / units
    outline = (die[0] * scale, die[1] * scale, die[2] * scale, die[3] * scale)
    obstruction = ["  OBS"]
    for metal in METALS:
        gap = tech[metal]["spacing"]
        boxes = [outline]
        for name in order:
            for layer, rect in pin_rects(pins[name]):
                if layer != metal:
                    continue
                if metal != "TopMetal1" and name in supplies:
                    continue
                hole = (rect[0] - gap, rect[1] - gap, rect[2] + gap, rect[3] + gap)
                boxes = subtract(boxes, hole)
        obstruction.append(f"    LAYER {metal} ;")
        for box in sorted(boxes):
            obstruction.append("      RECT " + " ".join(number(value) for value in box) + " ;")
    obstruction.append("  END")

    with open(args.out, "w") as handle:
        handle.write("# Abstract of the final layout, generated by make handoff (flow/handoff_lef.py). Do not edit.\n")
        handle.write("\n".join(header).rstrip() + "\n\n")
        handle.write("\n".join(macro_lines + body + obstruction + tail) + "\n")

    write_compare(args.compare, rows)
    print(f"handoff_lef: {len(rows)} signal pins and {len(supplies)} supply pins, written to {args.out}")


# COMPARISON WITH THE ROUTER'S FIGURES
def read_router_antenna(path):
    figures = {}
    pin = None
    with open(path) as handle:
        for raw in handle:
            words = raw.replace(";", " ").split()
            if words[:1] == ["PIN"]:
                pin = words[1]
                figures[pin] = {}
            elif pin and words and words[0].startswith("ANTENNA") and len(words) >= 2 and words[0] != "ANTENNAMODEL":
                key = words[0] + (("/" + words[3]) if len(words) >= 4 else "")
                figures[pin][key] = float(words[1])
            elif words[:2] == ["END", pin]:
                pin = None
    return figures


def write_compare(path, rows):
    worst = {}
    with open(path, "w") as handle:
        handle.write("pin\tfigure\tlayer\tours\trouter\n")
        for name, direction, figures, router in rows:
            pairs = []
            for metal, value in figures["metal"].items():
                pairs.append(("ANTENNAPARTIALMETALAREA", metal, value))
            for metal, value in figures["side"].items():
                pairs.append(("ANTENNAPARTIALMETALSIDEAREA", metal, value))
            for cut, value in figures["cut"].items():
                pairs.append(("ANTENNAPARTIALCUTAREA", cut, value))
            if figures["gate"]:
                pairs.append(("ANTENNAGATEAREA", "top", max(figures["gate"].values())))
            if figures["diff"]:
                pairs.append(("ANTENNADIFFAREA", "top", max(figures["diff"].values())))
            for figure, layer, value in pairs:
                if layer == "top":
                    candidates = [v for key, v in router.items() if key.split("/")[0] == figure]
                    theirs = max(candidates) if candidates else None
                else:
                    theirs = router.get(f"{figure}/{layer}")
                handle.write(f"{name}\t{figure}\t{layer}\t{value:.6f}\t{'' if theirs is None else f'{theirs:.6f}'}\n")
                if theirs is None:
                    worst.setdefault(figure, [0, 0.0, 0])[2] += 1
                    continue
                entry = worst.setdefault(figure, [0, 0.0, 0])
                entry[0] += 1
                entry[1] = max(entry[1], abs(value - theirs) / max(abs(value), abs(theirs), 1e-9))
    for figure, (count, largest, absent) in sorted(worst.items()):
        print(f"handoff_lef: {figure}: {count} pairs, largest difference to the router's {largest:.1%}, "
              f"{absent} not given by the router")


if __name__ == "__main__":
    main()
