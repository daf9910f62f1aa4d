#!/usr/bin/env python3
"""Plan the spare-cell clusters on a globally placed layout: where each cluster stands and its cells."""
import math
import os
import sys
from collections import Counter, defaultdict

import numpy


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"spares: {name} is not set")
    return value


geometry_file, plan_file, report_file = sys.argv[1:4]
mix = setting("SPARE_MIX").split()
mix = [(mix[i], int(mix[i + 1])) for i in range(0, len(mix), 2)]
hold_tie = setting("SPARE_HOLD_TIE")
fanout = int(setting("SPARE_TIE_FANOUT"))
units = setting("SPARE_UNITS").split()
cluster_count = int(setting("SPARE_CLUSTERS"))
reach = float(setting("SPARE_REACH"))
margin = float(setting("SPARE_PLACE_MARGIN"))
stack = int(setting("SPARE_ROWS"))
keepout = float(setting("SPARE_PIN_KEEPOUT"))
gap = float(setting("SPARE_GAP"))
edge_keepout = float(setting("SPARE_EDGE_KEEPOUT"))
edge_fence = os.environ.get("FENCE_KEEP", "")

# GEOMETRY
rows = []
obstacles = []
macros = []
regions = defaultdict(list)
cells = []
masters = {}
dbu = None
for line in open(geometry_file):
    words = line.split()
    if not words:
        continue
    kind = words[0]
    if kind == "dbu":
        dbu = int(words[1])
    elif kind == "row":
        rows.append((*map(int, words[1:6]), words[6]))
    elif kind in ("blockage", "fixed"):
        obstacles.append(tuple(map(int, words[1:5])))
        if kind == "fixed":
            macros.append(tuple(map(int, words[1:5])))
    elif kind == "pin":
        obstacles.append(tuple(map(int, words[1:5])))
    elif kind == "region":
        regions[words[5]].append(tuple(map(int, words[1:5])))
    elif kind == "cell":
        cells.append((int(words[1]), int(words[2]), words[3], words[4]))
    elif kind == "master":
        masters[words[1]] = (int(words[2]), int(words[3]), int(words[4]), words[5])
if dbu is None or not rows or not cells:
    sys.exit("spares: the geometry file is incomplete")
for name, _ in mix + [(hold_tie, 0)]:
    if name not in masters:
        sys.exit(f"spares: no size for {name}")

# Pins keep a margin of their own: the port buffers and diodes stand there, and the wires leave the edge.
pad = round(keepout * dbu)
pins = [line.split() for line in open(geometry_file) if line.startswith("pin ")]
obstacles += [(int(w[1]) - pad, int(w[2]) - pad, int(w[3]) + pad, int(w[4]) + pad) for w in pins]

# The wires that cross the south and east sides of the kept fence's lowest box, the sides that face the
# band's other cells, need the rows along them, so no cluster stands within SPARE_EDGE_KEEPOUT um of
# either side, inside or out.
band = round(edge_keepout * dbu)
if regions.get(edge_fence):
    x0, y0, x1, y1 = min(regions[edge_fence], key=lambda box: box[1])
    obstacles += [(x0 - band, y0 - band, x1 + band, y0 + band), (x1 - band, y0 - band, x1 + band, y1 + band)]

# SYNTHESIZED CELLS
# The reach counts the cells that synthesis made, which a change can land on, and the units are found by
# the module path in their names. Repair, hold and port buffers and antenna diodes are left out, and so
# are the clock gates from the units, since the first-level gates stand beside the clock pins.
synthesized = set()
for line in open(setting("NETLIST")):
    words = line.split()
    if len(words) >= 2 and words[0].startswith("sg13g2_") and words[0] not in ("sg13g2_tielo", "sg13g2_tiehi"):
        synthesized.add(words[1].lstrip("\\"))
clock_gate = setting("CLOCK_GATE_CELL")
cells = [cell for cell in cells if cell[2] in synthesized]
if not cells:
    sys.exit("spares: no placed cell carries a name from the synthesized netlist")

# CLUSTER SHAPE
# The mix and its hold ties fill SPARE_ROWS rows, widest cells first into the shorter row. Antenna diodes
# have no input to hold.
inputs = sum(masters[name][2] * count for name, count in mix if masters[name][3] != "CORE_ANTENNACELL")
ties = math.ceil(inputs / fanout)
items = []
slot = 0
for name, count in mix:
    for _ in range(count):
        items.append((f"k{slot:02d}", name))
        slot += 1
items += [(f"hold{index}", hold_tie) for index in range(ties)]
row_items = [[] for _ in range(stack)]
row_width = [0] * stack
for label, name in sorted(items, key=lambda item: -masters[item[1]][0]):
    row = row_width.index(min(row_width))
    row_items[row].append((label, name))
    row_width[row] += masters[name][0]
width = max(row_width)
height = stack * masters[items[0][1]][1]

# ROW LEVELS
levels = defaultdict(list)
for x0, y0, x1, y1, site, orient in rows:
    levels[(y0, y1)].append((x0, x1, site, orient))
level_keys = sorted(levels)


def subtract(segments, cut0, cut1):
    result = []
    for a, b in segments:
        if cut1 <= a or cut0 >= b:
            result.append((a, b))
            continue
        if a < cut0:
            result.append((a, cut0))
        if cut1 < b:
            result.append((cut1, b))
    return result


def intersect(first, second):
    result = []
    for a, b in first:
        for c, d in second:
            low, high = max(a, c), min(b, d)
            if low < high:
                result.append((low, high))
    return result


def region_at(x, y):
    for name, boxes in regions.items():
        for x0, y0, x1, y1 in boxes:
            if x0 <= x < x1 and y0 <= y < y1:
                return name
    return None


placed = []


def free_segments(key, tag):
    y0, y1 = key
    segments = [(x0, x1) for x0, x1, _, _ in levels[key]]
    spacing = round(gap * dbu)
    for x0, by0, x1, by1 in obstacles:
        if by0 < y1 and by1 > y0:
            segments = subtract(segments, x0, x1)
    for x0, by0, x1, by1 in placed:
        if by0 - spacing < y1 and by1 + spacing > y0:
            segments = subtract(segments, x0 - spacing, x1 + spacing)
    if tag is None:
        for boxes in regions.values():
            for x0, by0, x1, by1 in boxes:
                if by0 < y1 and by1 > y0:
                    segments = subtract(segments, x0, x1)
    else:
        inside = [(x0, x1) for x0, by0, x1, by1 in regions[tag] if by0 <= y0 and by1 >= y1]
        segments = intersect(segments, inside)
    return segments


def snap(target_x, target_y, tag):
    """The free spot nearest the target for a cluster, as (distance, x, bottom level index)."""
    best = None
    order = sorted(range(len(level_keys) - stack + 1),
                   key=lambda index: abs((level_keys[index][0] + level_keys[index + stack - 1][1]) / 2 - target_y))
    for index in order:
        keys = level_keys[index:index + stack]
        if any(keys[i][1] != keys[i + 1][0] for i in range(stack - 1)):
            continue
        middle = (keys[0][0] + keys[-1][1]) / 2
        if best is not None and abs(middle - target_y) >= best[0]:
            break
        segments = free_segments(keys[0], tag)
        for key in keys[1:]:
            segments = intersect(segments, free_segments(key, tag))
        origin, site = levels[keys[0]][0][0], levels[keys[0]][0][2]
        for a, b in segments:
            low = origin + math.ceil((a - origin) / site) * site
            high = b - width
            if high < low:
                continue
            x = min(max(target_x - width / 2, low), high)
            x = origin + math.ceil((x - origin) / site) * site
            if x > high:
                x -= site
            if x < low:
                continue
            distance = abs(x + width / 2 - target_x) + abs(middle - target_y)
            if best is None or distance < best[0]:
                best = (distance, x, index)
    return best


clusters = []


def add_cluster(unit, target_x, target_y):
    # A fence whose rows all lie within the pin keep-out (the sequencer's column) takes no cluster, which
    # then stands at the nearest spot outside the fences.
    tag = region_at(target_x, target_y)
    spot = snap(target_x, target_y, tag)
    if spot is None and tag is not None:
        tag = None
        spot = snap(target_x, target_y, tag)
    if spot is None:
        sys.exit(f"spares: no room for a cluster of {unit} near ({target_x / dbu:.1f}, {target_y / dbu:.1f})")
    _, x, index = spot
    y0 = level_keys[index][0]
    placed.append((x, y0, x + width, y0 + height))
    clusters.append((unit, x, index, tag, (target_x, target_y)))


# UNITS
# Each unit gets clusters in proportion to its cells, one at least, placed at the centres of a k-means
# split of its cells.
# Global placement leaves some cells over a macro, and legalization will move them into the rows, so
# they count from the nearest point of a row.
halo = round(float(setting("MACRO_HALO")) * dbu)


def outside_macros(x, y):
    for x0, y0, x1, y1 in macros:
        x0, y0, x1, y1 = x0 - halo, y0 - halo, x1 + halo, y1 + halo
        if x0 < x < x1 and y0 < y < y1:
            spots = []
            for rx0, ry0, rx1, ry1, _, _ in rows:
                px, py = min(max(x, rx0), rx1), min(max(y, ry0), ry1)
                spots.append((abs(px - x) + abs(py - y), px, py))
            return min(spots)[1:]
    return x, y


positions = numpy.array([outside_macros(x, y) for x, y, _, _ in cells], dtype=float)
names = [name for _, _, name, _ in cells]
owner = []
for _, _, name, master in cells:
    unit = next((unit for unit in units if name.startswith(unit + ".") or name.startswith(unit + "/")), None)
    owner.append(unit if master != clock_gate else None)
counts = Counter(unit for unit in owner if unit)
total = sum(counts[unit] for unit in units)
share = {unit: cluster_count * counts[unit] / total for unit in units}
allocation = {unit: max(1, int(share[unit])) for unit in units}
for unit in sorted(units, key=lambda unit: share[unit] - int(share[unit]), reverse=True):
    if sum(allocation.values()) >= cluster_count:
        break
    if share[unit] >= 1:
        allocation[unit] += 1

for unit in units:
    points = positions[[index for index, name in enumerate(owner) if name == unit]]
    if not len(points):
        sys.exit(f"spares: no cells of {unit}")
    count = allocation[unit]
    centre = points.mean(axis=0)
    chosen = [points[numpy.abs(points - centre).sum(axis=1).argmin()]]
    while len(chosen) < count:
        distance = numpy.min([numpy.abs(points - c).sum(axis=1) for c in chosen], axis=0)
        chosen.append(points[distance.argmax()])
    centres = numpy.array(chosen)
    for _ in range(30):
        nearest = numpy.argmin([numpy.abs(points - c).sum(axis=1) for c in centres], axis=0)
        centres = numpy.array([points[nearest == k].mean(axis=0) if (nearest == k).any() else centres[k]
                               for k in range(count)])
    for target_x, target_y in centres:
        add_cluster(unit, target_x, target_y)


# COVERAGE
# Clusters are added where a cell stands farther than the reach less the margin from every cluster's
# centre, since repair and the tree builder still add and move cells.
def cluster_centres():
    return numpy.array([(x + width / 2, level_keys[index][0] + height / 2) for _, x, index, _, _ in clusters])


limit = (reach - margin) * dbu
added = 0
while True:
    distance = numpy.min([numpy.abs(positions - c).sum(axis=1) for c in cluster_centres()], axis=0)
    worst = int(distance.argmax())
    if distance[worst] <= limit:
        break
    if added >= 60:
        sys.exit(f"spares: {names[worst]} is still {distance[worst] / dbu:.0f} um from every cluster")
    add_cluster(owner[worst] or "top", *positions[worst])
    added += 1

# PLAN
with open(plan_file, "w") as plan:
    plan.write("# cluster name master x y orient region\n")
    for number, (unit, x, index, tag, _) in enumerate(clusters, 1):
        for row in range(stack):
            key = level_keys[index + row]
            orient = levels[key][0][3]
            offset = 0
            for label, name in row_items[row]:
                plan.write(f"{number} spare_{number:02d}_{label} {name} {x + offset} {key[0]} {orient} {tag or '-'}\n")
                offset += masters[name][0]

# REPORT
distance = numpy.min([numpy.abs(positions - c).sum(axis=1) for c in cluster_centres()], axis=0)
nearest = numpy.argmin([numpy.abs(positions - c).sum(axis=1) for c in cluster_centres()], axis=0)
spares = sum(count for _, count in mix)
with open(report_file, "w") as report:
    report.write(f"clusters {len(clusters)} ({added} added for reach)\n")
    report.write(f"cluster_size {width / dbu:.2f} x {height / dbu:.2f} um, {spares} spares, {ties} hold ties, {inputs} inputs\n")
    report.write(f"spare_cells {spares * len(clusters)}\n")
    report.write(f"hold_ties {ties * len(clusters)}\n")
    report.write(f"reach_um {distance.max() / dbu:.1f} at {names[int(distance.argmax())]}\n")
    report.write("\nunit     cells  clusters\n")
    counts["top"] = sum(1 for unit in owner if unit is None)
    for unit in units + ["top"]:
        report.write(f"{unit:8s} {counts.get(unit, 0):6d} {sum(1 for c in clusters if c[0] == unit):9d}\n")
    report.write("\ncluster unit     x_um     y_um  region           cells  target_x  target_y\n")
    for number, (unit, x, index, tag, target) in enumerate(clusters, 1):
        report.write(f"{number:7d} {unit:8s} {x / dbu:8.2f} {level_keys[index][0] / dbu:8.2f}  {tag or '-':15s} "
                     f"{int((nearest == number - 1).sum()):6d} {target[0] / dbu:9.1f} {target[1] / dbu:9.1f}\n")
print(open(report_file).read().split("\nunit")[0])
