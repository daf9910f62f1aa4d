#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# KLayout's DEF reader keeps each component's name in this instance property.
NAME_PROPERTY = 1
# The kit's interconnect layers. A cell with shapes on no other layer is wiring, not a placed cell.
WIRING_LAYER = re.compile(r"(Top)?(Metal|Via)\d+")
SCREEN_LINES = 40


class CheckError(Exception):
    pass


# LAYER NAMES
def read_layer_names(path):
    """{(layer, datatype): "Metal2.drawing"} from the kit's layer properties."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)", source)
        if not match or not re.fullmatch(r"\w+\.\w+", name):
            raise CheckError(f"{path}: entry {name!r} with source {source!r} is not a named layer/datatype")
        key = (int(match[1]), int(match[2]))
        if names.get(key, name) != name:
            raise CheckError(f"{path}: {key[0]}/{key[1]} is named both {names[key]} and {name}")
        names[key] = name
    if not names:
        raise CheckError(f"{path} names no layers")
    return names


def is_allowed(name, allowed):
    return name in allowed or name.split(".")[0] in allowed


# LAYOUTS
def read_layout(path, top):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise CheckError(f"{path} has no cell {top}")
    tops = sorted(other.name for other in layout.top_cells())
    if tops != [top]:
        raise CheckError(f"{path} has the top cells {' '.join(tops)}, where only {top} is compared")
    ghosts = [layout.cell(index).name for index in cell.called_cells() if layout.cell(index).is_ghost_cell()]
    if ghosts:
        raise CheckError(f"{path} places cells that it does not define: {' '.join(sorted(ghosts)[:10])}")
    return layout, cell


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes())}


# GEOMETRY
def compare_geometry(before, after, keys, threads):
    """{key: (polygons, area in um2, extent)} for every layer whose merged shapes differ."""
    store = db.DeepShapeStore()
    store.threads = threads
    differences = {}
    for key in keys:
        shapes_before = db.Region(before[1].begin_shapes_rec(before[0].find_layer(*key)), store)
        shapes_after = db.Region(after[1].begin_shapes_rec(after[0].find_layer(*key)), store)
        xor = shapes_before ^ shapes_after
        if not xor.is_empty():
            unit = before[0].dbu
            differences[key] = (xor.count(), xor.area() * unit * unit, xor.bbox().to_dtype(unit))
    return differences


# LABELS
# Labels are compared cell by cell, because a region holds no text. A cell that only one file has counts
# every label in it as a difference.
def compare_labels(before, after):
    counts = Counter()
    current = {}

    def own_labels(layout, cell):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] += sum(1 for shape in cell.shapes(index).each(db.Shapes.STexts))

    def begin_layer(info, index_before, index_after):
        current["key"] = (info.layer, info.datatype)

    def one_label(text, properties):
        counts[current["key"]] += 1

    comparison = db.LayoutDiff()
    comparison.on_begin_layer = begin_layer
    comparison.on_text_in_a_only = one_label
    comparison.on_text_in_b_only = one_label
    comparison.on_cell_in_a_only = lambda cell: own_labels(before[0], cell)
    comparison.on_cell_in_b_only = lambda cell: own_labels(after[0], cell)
    # The comparison reports single shapes only in its verbose mode.
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
    comparison.compare(before[1], after[1], flags)
    return counts


# PLACEMENTS
def placement(instance):
    text = str(instance.dcplx_trans)
    if instance.is_regular_array():
        text += f" array {instance.na} x {instance.da}, {instance.nb} x {instance.db}"
    return text


def top_placements(layout, top):
    named = defaultdict(list)
    unnamed = Counter()
    for instance in top.each_inst():
        entry = (instance.cell.name, placement(instance))
        name = instance.property(NAME_PROPERTY)
        if name is None:
            unnamed[entry] += 1
        else:
            named[str(name)].append(entry)
    return named, unnamed


def is_wiring(layout, master, names):
    """True for a cell with shapes on metal and via layers alone, such as a via of the router."""
    cell = layout.cell(master)
    for index in layout.layer_indexes():
        if not cell.bbox(index).empty():
            info = layout.get_info(index)
            if not WIRING_LAYER.fullmatch(names[(info.layer, info.datatype)].split(".")[0]):
                return False
    return True


def describe(entries):
    return "; ".join(f"{master} at {where}" for master, where in entries)


def compare_placements(before, after, names):
    """[(cell or wiring, line)] for every top-level instance that differs."""
    named_before, unnamed_before = top_placements(*before)
    named_after, unnamed_after = top_placements(*after)
    wiring_cells = {}

    def wiring(side, master):
        if (side, master) not in wiring_cells:
            wiring_cells[(side, master)] = is_wiring((before, after)[side][0], master, names)
        return wiring_cells[(side, master)]

    lines = []
    for name in sorted(set(named_before) | set(named_after)):
        old, new = named_before.get(name, []), named_after.get(name, [])
        if old == new:
            continue
        cell = not all(wiring(0, master) for master, _ in old) or not all(wiring(1, master) for master, _ in new)
        if not new:
            lines.append((cell, f"removed {name} ({describe(old)})"))
        elif not old:
            lines.append((cell, f"added {name} ({describe(new)})"))
        elif len(old) == 1 and len(new) == 1 and old[0][0] == new[0][0]:
            lines.append((cell, f"moved {name} ({old[0][0]}) from {old[0][1]} to {new[0][1]}"))
        else:
            lines.append((cell, f"changed {name} from {describe(old)} to {describe(new)}"))

    # Unnamed instances are matched by master and placement. The router's vias are counted by master,
    # because the layers' comparison judges their shapes.
    vias = defaultdict(lambda: [0, 0])
    for side, changed in ((0, unnamed_before - unnamed_after), (1, unnamed_after - unnamed_before)):
        for (master, where), number in sorted(changed.items()):
            if wiring(side, master):
                vias[master][side] += number
            else:
                lines.append((True, f"{('removed', 'added')[side]} {number} unnamed {master} at {where}"))
    for master, (removed, added) in sorted(vias.items()):
        lines.append((False, f"unnamed {master}: {removed} removed, {added} added"))
    return lines


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of a block layer by layer.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--allow", nargs="*", default=[], help="layer names, or name.purpose, that may differ")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    start = time.monotonic()

    names = read_layer_names(options.layer_properties)
    known = set(names.values()) | {name.split(".")[0] for name in names.values()}
    unknown = [name for name in options.allow if name not in known]
    if unknown:
        raise CheckError(f"the allowed list names layers that the layer properties do not: {' '.join(unknown)}")

    before = read_layout(options.before, options.top)
    after = read_layout(options.after, options.top)
    if abs(before[0].dbu - after[0].dbu) > 1e-12:
        raise CheckError(f"database units differ: {before[0].dbu} and {after[0].dbu} um")
    keys = sorted(layer_keys(before[0]) | layer_keys(after[0]))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        raise CheckError(f"the layer properties do not name {' '.join(unnamed)}")

    # An empty layer stands in for one that the other file alone has.
    for key in keys:
        before[0].layer(*key)
        after[0].layer(*key)

    geometry = compare_geometry(before, after, keys, options.threads)
    labels = compare_labels(before, after)
    placements = compare_placements(before, after, names)

    lines = [
        f"before    {options.before}",
        f"after     {options.after}",
        f"top cell  {options.top}, {len(keys)} layers, database unit {before[0].dbu} um",
        f"allowed   {' '.join(options.allow) or '(none)'}",
        "",
        f"{'Layer':<22} {'GDS':<8} {'Polygons':>9} {'Area (um2)':>14} {'Labels':>8}  {'Allowed':<8} Extent (um)",
    ]
    failures = []
    differing = sorted(set(geometry) | {key for key, number in labels.items() if number})
    for key in differing:
        name = names[key]
        polygons, area, extent = geometry.get(key, (0, 0.0, None))
        allowed = is_allowed(name, options.allow)
        lines.append(f"{name:<22} {'%d/%d' % key:<8} {polygons:>9} {area:>14.4f} {labels[key]:>8}  "
                     f"{'yes' if allowed else 'no':<8} {extent if extent else '-'}")
        if not allowed:
            failures.append(f"{name} {key[0]}/{key[1]} differs ({polygons} polygons, {area:.4f} um2, {labels[key]} labels)")
    if not differing:
        lines.append("(no layer differs)")

    lines += ["", f"Top-level instances that differ: {len(placements)}"]
    for cell, line in placements:
        lines.append(("cell   " if cell else "wiring ") + line)
        if cell:
            failures.append(line)

    elapsed = time.monotonic() - start
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    if failures:
        lines.append(f"verdict FAIL ({len(failures)} not allowed)")
    else:
        lines.append(f"verdict PASS ({len(differing)} layers differ, every one allowed)")
    lines.append(f"run time {elapsed:.0f} s")

    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    # The screen shows at most SCREEN_LINES instances and as many failures.
    shown = Counter()
    for line in lines:
        kind = line.split(" ")[0] if line.startswith(("cell ", "wiring ", "FAIL ")) else ""
        shown[kind] += 1
        if kind and shown[kind] == SCREEN_LINES + 1:
            print(f"gds-layers: more {kind} lines in {options.report}")
        if not kind or shown[kind] <= SCREEN_LINES:
            print(f"gds-layers: {line}" if line else "")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"gds-layers: ERROR {error}")
        sys.exit(2)
    # Exit status 1 means differences, so a crash must not end with it.
    except Exception as error:
        print(f"gds-layers: ERROR {type(error).__name__}: {error}")
        sys.exit(2)
