import argparse
import bisect
import csv
import sys
from pathlib import Path

# Usage is in percent of each gcell's capacity, as the viewer's routing heat maps give it. A side is
# measured over the gcell rows or columns within REACH of it, along the stretches that have rows just
# outside the fence.
REACH = 7.5
PROBE = 0.1
FULL = 100.0
FACINGS = ("south", "east", "north", "west")


def fail(message):
    sys.exit(f"edge-usage: {message}")


def numbers(fields, count, where):
    if len(fields) != count:
        fail(f"{where}: {len(fields)} fields where {count} were expected")
    try:
        return tuple(float(field) for field in fields)
    except ValueError:
        fail(f"{where}: cannot read {' '.join(fields)}")


# VIEWER LOG
def read_log(folder):
    path = folder / "edge.log"
    if not path.exists():
        fail(f"{path} is missing")
    layers, band_edge = [], None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("edge: "):
            continue
        fields = line.split() + [""]
        where = f"{path}:{number}"
        if fields[1] == "failed:":
            fail(f"{where}: {line}")
        elif fields[1] == "layer":
            if len(fields) != 5:
                fail(f"{where}: cannot read {line}")
            layers.append(fields[2])
        elif fields[1] == "y":
            if len(fields) != 8 or fields[3] != "x0" or fields[5] != "x1":
                fail(f"{where}: cannot read {line}")
            band_edge = numbers(fields[2:7:2], 3, where)
    if not layers:
        fail(f"{path} names no heat map")
    return layers, band_edge


# FENCE, ROWS AND GCELLS
def read_geometry(folder):
    path = folder / "geometry.txt"
    if not path.exists():
        fail(f"{path} is missing")
    die, boxes, rows, grid = None, [], [], {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        where = f"{path}:{number}"
        if fields[:1] == ["grid"] and len(fields) > 2 and fields[1] in ("x", "y"):
            grid[fields[1]] = numbers(fields[2:], len(fields) - 2, where)
            continue
        if not fields or fields[0] not in ("die", "fence", "row"):
            fail(f"{where}: cannot read {line!r}")
        box = numbers(fields[1:], 4, where)
        if box[0] >= box[2] or box[1] >= box[3]:
            fail(f"{where}: empty box {line}")
        if fields[0] == "die":
            die = box
        else:
            (boxes if fields[0] == "fence" else rows).append(box)
    if die is None or set(grid) != {"x", "y"}:
        fail(f"{path} gives no die or no gcell grid")
    if not boxes:
        fail(f"{path} has no fence box")
    if not rows:
        fail(f"{path} has no row")
    # The grid lists where each gcell starts, and the last one ends at the die's edge.
    ends = die[2], die[3]
    lines = tuple(grid[axis] + ((end,) if end > grid[axis][-1] else ()) for axis, end in zip("xy", ends))
    return boxes, rows, lines


# HEAT MAPS
# The viewer writes gcell corners to four significant digits, half a micron off at most on this die. Each
# corner is taken back to its grid line, and the gcells must fill the grid exactly, because a line lost
# from the file would leave a hole that reads as an empty gcell.
def grid_index(lines, value, where):
    index = bisect.bisect_left(lines, value)
    nearest = min((candidate for candidate in (index - 1, index) if 0 <= candidate < len(lines)),
                  key=lambda candidate: abs(lines[candidate] - value))
    if abs(lines[nearest] - value) > 0.5:
        fail(f"{where}: {value} lies on no gcell line")
    return nearest


def read_heat_map(path, grid):
    lines_x, lines_y = grid
    if not path.exists():
        fail(f"{path} is missing")
    with path.open() as handle:
        lines = list(csv.reader(handle))
    if not lines or not lines[0] or not lines[0][0].startswith("x0"):
        fail(f"{path} has no heat map header")
    cells = {}
    for number, fields in enumerate(lines[1:], 2):
        where = f"{path}:{number}"
        x0, y0, x1, y1, value = numbers(fields, 5, where)
        column, row = grid_index(lines_x, x0, where), grid_index(lines_y, y0, where)
        if grid_index(lines_x, x1, where) != column + 1 or grid_index(lines_y, y1, where) != row + 1:
            fail(f"{where}: not one gcell of the grid")
        if (column, row) in cells:
            fail(f"{where}: the gcell at {x0}, {y0} comes twice")
        cells[column, row] = (lines_x[column], lines_y[row], lines_x[column + 1], lines_y[row + 1], value)
    expected = (len(lines_x) - 1) * (len(lines_y) - 1)
    if len(cells) != expected:
        fail(f"{path}: {len(cells)} gcells where the grid has {expected}")
    return [cells[key] for key in sorted(cells)]


# OUTLINE
# Sides are named by the way they face. A side runs along its line from start to end.
def outline_sides(boxes):
    xs = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    ys = sorted({box[1] for box in boxes} | {box[3] for box in boxes})

    def inside(column, row):
        if not (0 <= column < len(xs) - 1 and 0 <= row < len(ys) - 1):
            return False
        x = (xs[column] + xs[column + 1]) / 2
        y = (ys[row] + ys[row + 1]) / 2
        return any(box[0] < x < box[2] and box[1] < y < box[3] for box in boxes)

    pieces = []
    for column in range(len(xs) - 1):
        for row in range(len(ys) - 1):
            if not inside(column, row):
                continue
            x0, x1, y0, y1 = xs[column], xs[column + 1], ys[row], ys[row + 1]
            if not inside(column, row - 1):
                pieces.append(("south", y0, x0, x1))
            if not inside(column, row + 1):
                pieces.append(("north", y1, x0, x1))
            if not inside(column - 1, row):
                pieces.append(("west", x0, y0, y1))
            if not inside(column + 1, row):
                pieces.append(("east", x1, y0, y1))

    sides = []
    for piece in sorted(pieces):
        last = sides[-1] if sides else None
        if last and last[:2] == piece[:2] and last[3] == piece[2]:
            sides[-1] = (last[0], last[1], last[2], piece[3])
        else:
            sides.append(piece)
    return sides


def merge(spans):
    merged = []
    for start, end in sorted(spans):
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        else:
            merged.append((start, end))
    return merged


# The stretches of a side with a row in the thin strip just outside it, where cells outside the fence
# can stand.
def bordered_spans(side, rows):
    facing, line, start, end = side
    low, high = (line - PROBE, line) if facing in ("south", "west") else (line, line + PROBE)
    spans = []
    for x0, y0, x1, y1 in rows:
        across, along = ((y0, y1), (x0, x1)) if facing in ("south", "north") else ((x0, x1), (y0, y1))
        if across[0] < high and across[1] > low and along[0] < end and along[1] > start:
            spans.append((max(start, along[0]), min(end, along[1])))
    return merge(spans)


# USAGE ALONG A SIDE
def measure(cells, side, spans):
    facing, line, _, _ = side
    picked = []
    for x0, y0, x1, y1, value in cells:
        across, along = ((y0, y1), (x0, x1)) if facing in ("south", "north") else ((x0, x1), (y0, y1))
        if across[1] <= line - REACH or across[0] >= line + REACH:
            continue
        if not any(along[1] > start and along[0] < end for start, end in spans):
            continue
        picked.append((along[0], across[0], value))
    if not picked:
        fail(f"no gcell lies along the {facing} side at {line:.2f} um")
    worst = max(value for _, _, value in picked)
    where = min(along for along, _, value in picked if value == worst)
    full = sum(1 for _, _, value in picked if value >= FULL)
    return worst, where, full


def axes(facing):
    return ("y", "x") if facing in ("south", "north") else ("x", "y")


def outline_table(layers, heat_maps, sides, rows, limit):
    print(f"{'side':6s} {'line (um)':>11s}  {'bordering cells (um)':28s} {'layer':7s} {'worst':>7s} "
          f"{'at (um)':>9s} {'gcells at 100%':>15s}")
    misses = []
    for side in sorted(sides, key=lambda side: (FACINGS.index(side[0]), side[1], side[2])):
        facing, line, start, end = side
        across_axis, along_axis = axes(facing)
        spans = bordered_spans(side, rows)
        place = f"{across_axis} {line:.2f}"
        if not spans:
            print(f"{facing:6s} {place:>11s}  {along_axis} {start:.2f}-{end:.2f}: no rows outside, not measured")
            continue
        stretch = f"{along_axis} " + ", ".join(f"{span_start:.2f}-{span_end:.2f}" for span_start, span_end in spans)
        for layer in layers:
            worst, where, full = measure(heat_maps[layer], side, spans)
            print(f"{facing:6s} {place:>11s}  {stretch:28s} {layer:7s} {worst:6.1f}% "
                  f"{along_axis + ' ' + format(where, '.1f'):>9s} {full:15d}")
            if limit is not None and worst >= limit:
                count = f"{full} gcell" + ("" if full == 1 else "s")
                misses.append(f"{layer} at {worst:.1f}% on the {facing} side at {place} um, {count} at 100% or more")
    return misses


# BY DIRECTION
# Layers two routing levels apart run the same way (Metal2 and Metal4 upright, Metal3 and Metal5 across).
# A router may fill the lower layer of a direction before the upper one, so that a gcell reads 100% on
# one layer while the other still has room. For each side and direction the table gives the worst mean of
# the two layers' usage in one gcell, reported only. The mean weighs both layers alike, though their track
# counts in a gcell differ by one or two.
def direction_table(layers, heat_maps, sides, rows):
    pairs = [(layers[index], layers[index + 2]) for index in range(len(layers) - 2)]
    if not pairs:
        return
    print(f"{'side':6s} {'line (um)':>11s}  {'layers':16s} {'worst mean':>10s} {'at (um)':>9s}")
    for side in sorted(sides, key=lambda side: (FACINGS.index(side[0]), side[1], side[2])):
        facing, line, _, _ = side
        across_axis, along_axis = axes(facing)
        spans = bordered_spans(side, rows)
        if not spans:
            continue
        for lower, upper in pairs:
            means = [(low[0], low[1], low[2], low[3], (low[4] + high[4]) / 2)
                     for low, high in zip(heat_maps[lower], heat_maps[upper])]
            worst, where, _ = measure(means, side, spans)
            print(f"{facing:6s} {across_axis + ' ' + format(line, '.2f'):>11s}  {lower + ' and ' + upper:16s} "
                  f"{worst:9.1f}% {along_axis + ' ' + format(where, '.1f'):>9s}")


# RELEASE TABLE
# The south edge of the band box alone and the span of run 12's hot spot, as release 1.0 reported them.
def band_table(layers, heat_maps, band_edge, hot_x0, hot_x1):
    edge_y, edge_x0, edge_x1 = band_edge
    print(f"{'layer':8s} {'edge worst':>11s} {'at x (um)':>16s} {'gcells at 100%':>15s} {'hot span worst':>15s}")
    for layer in layers:
        worst, worst_x, full, hot = 0.0, None, 0, 0.0
        for x0, y0, x1, y1, value in heat_maps[layer]:
            if y1 <= edge_y - REACH or y0 >= edge_y + REACH:
                continue
            if x1 > hot_x0 and x0 < hot_x1:
                hot = max(hot, value)
            if x1 <= edge_x0 or x0 >= edge_x1:
                continue
            if value > worst:
                worst, worst_x = value, x0
            if value >= FULL:
                full += 1
        where = "-" if worst_x is None else f"{worst_x:.1f}"
        print(f"{layer:8s} {worst:10.1f}% {where:>16s} {full:15d} {hot:14.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--hot-span", nargs=2, type=float, metavar=("X0", "X1"))
    parser.add_argument("--limit", type=float)
    arguments = parser.parse_args()

    layers, band_edge = read_log(arguments.folder)
    boxes, rows, grid = read_geometry(arguments.folder)
    heat_maps = {layer: read_heat_map(arguments.folder / f"{layer}.csv", grid) for layer in layers}
    sides = outline_sides(boxes)

    if arguments.hot_span:
        if band_edge is None:
            fail("the viewer's log gives no fence edge")
        band_table(layers, heat_maps, band_edge, *arguments.hot_span)
        print()

    print(f"fabric fence outline: {len(boxes)} boxes, {len(sides)} sides")
    misses = outline_table(layers, heat_maps, sides, rows, arguments.limit)
    print("by direction, reported only:")
    direction_table(layers, heat_maps, sides, rows)
    if arguments.limit is None:
        print("edge-usage: no limit given, usage reported only")
        return
    for miss in misses:
        print(f"edge-usage: {miss}, at or above the limit of {arguments.limit:g}%")
    if misses:
        sys.exit(1)
    print(f"edge-usage: every side under {arguments.limit:g}% on every layer")


if __name__ == "__main__":
    main()
