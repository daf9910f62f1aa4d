#!/usr/bin/env python3
"""Largest difference between two Liberty files of the same block, number by number or table by table."""
import re
import sys
from bisect import bisect_right

NUMBER = re.compile(r"(?<![\w.])-?\d+\.?\d*(?:[eE]-?\d+)?")
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;")
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "when")


def read(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'(date|revision|comment)\s*:\s*"[^"]*"\s*;', "", text)
    text = re.sub(r"\\\n\s*", " ", text)
    text = re.sub(r"[ \t]+", " ", text)
    return text, NUMBER.sub("#", text), [float(value) for value in NUMBER.findall(text)]


def numbers(argument):
    return [[float(value) for value in NUMBER.findall(row)] for row in re.findall(r'"([^"]*)"', argument)]


def tables(text):
    """{key: (index_1, index_2, rows)} for every table, and {key: value} for every numeric attribute."""
    found = {}
    scalars = {}
    stack = []
    for line in text.split("\n"):
        group = GROUP.match(line)
        if group:
            stack.append({"name": group.group(1), "args": group.group(2).strip().strip('"'), "attrs": {}, "complex": {}})
            continue
        if line.strip() == "}":
            if not stack:
                continue
            closed = stack.pop()
            if "values" in closed["complex"]:
                key = describe(stack) + (closed["name"],)
                index_1 = numbers(closed["complex"].get("index_1", '""'))
                index_2 = numbers(closed["complex"].get("index_2", '""'))
                rows = numbers(closed["complex"]["values"])
                found[key] = (index_1[0] if index_1 else [], index_2[0] if index_2 else [], rows)
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and stack:
            stack[-1]["attrs"][attribute.group(1)] = attribute.group(2).strip('"')
            value = NUMBER.fullmatch(attribute.group(2).strip())
            if value and stack[-1]["name"] in ("pin", "bus", "cell"):
                scalars[describe(stack) + (attribute.group(1),)] = float(value.group(0))
            continue
        complex_attribute = COMPLEX.match(line)
        if complex_attribute and stack:
            stack[-1]["complex"][complex_attribute.group(1)] = complex_attribute.group(2)
    return found, scalars


def describe(stack):
    key = []
    for group in stack:
        if group["name"] == "timing":
            key.append("timing(" + ",".join(f"{name}={group['attrs'].get(name, '')}" for name in ARC_KEYS) + ")")
        elif group["name"] != "library":
            key.append(f"{group['name']}({group['args']})")
    return tuple(key)


def interpolate(axis, values, point):
    """Linear interpolation on one axis, extrapolating past its ends."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - x0) / (x1 - x0)


def evaluate(table, x, y):
    index_1, index_2, rows = table
    if not index_1:
        return rows[0][0]
    if not index_2 or len(rows[0]) == 1:
        return interpolate(index_1, [row[0] for row in rows] if len(rows) > 1 else rows[0], x)
    column = [interpolate(index_2, row, y) for row in rows]
    return interpolate(index_1, column, x)


def compare_tables(old_text, new_text):
    old_tables, old_scalars = tables(old_text)
    new_tables, new_scalars = tables(new_text)
    worst = (0.0, "")
    by_type = {}
    missing = sorted(set(old_tables) ^ set(new_tables))
    for key in sorted(set(old_tables) & set(new_tables)):
        old_table, new_table = old_tables[key], new_tables[key]
        arc = next((part for part in key if part.startswith("timing(")), "")
        kind = re.search(r"timing_type=([^,]*)", arc).group(1) if arc else "none"
        xs = old_table[0] or [0.0]
        ys = old_table[1] or [0.0]
        for x in xs:
            for y in ys:
                before = evaluate(old_table, x, y)
                after = evaluate(new_table, x, y)
                change = abs(after - before)
                if change > worst[0]:
                    worst = (change, f"{' '.join(key)} at ({x:g}, {y:g}): {before:.4f} to {after:.4f}")
                if change >= by_type.get(kind or "combinational", (0.0, ""))[0]:
                    pin = next((part for part in key if part.startswith("pin(")), "")
                    by_type[kind or "combinational"] = (change, pin)
    scalar_worst = (0.0, "")
    for key in sorted(set(old_scalars) & set(new_scalars)):
        change = abs(new_scalars[key] - old_scalars[key])
        if change > scalar_worst[0]:
            scalar_worst = (change, f"{' '.join(key)}: {old_scalars[key]:g} to {new_scalars[key]:g}")
    return len(set(old_tables) & set(new_tables)), missing, worst, scalar_worst, by_type


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lib_diff.py OLD.lib NEW.lib")
    old_text, old_form, old_values = read(sys.argv[1])
    new_text, new_form, new_values = read(sys.argv[2])
    if old_form == new_form:
        changed = [abs(after - before) for before, after in zip(old_values, new_values) if before != after]
        print(f"lib-diff: {sys.argv[2]}: {len(changed)} of {len(old_values)} numbers differ, by at most "
              f"{max(changed, default=0.0):.5f} (ns, or pF for capacitance)")
        return

    # Layouts that differ give tables of other sizes. Each table of the new file is then read at the old
    # file's index points, by linear interpolation, so that both are compared at the same slews and loads.
    compared, missing, worst, scalar_worst, by_type = compare_tables(old_text, new_text)
    if not compared:
        sys.exit(f"lib-diff: {sys.argv[2]}: no table in common with {sys.argv[1]}")
    print(f"lib-diff: {sys.argv[2]}: {compared} tables compared at the old index points, largest change "
          f"{worst[0]:.5f} ns ({worst[1]}); largest attribute change {scalar_worst[0]:.5f} ({scalar_worst[1]})")
    for kind, (change, pin) in sorted(by_type.items()):
        print(f"lib-diff:   {kind:22s} largest change {change:.4f} ns at {pin}")
    for key in missing[:10]:
        print(f"lib-diff: only in one file: {' '.join(key)}")
    if missing:
        sys.exit(f"lib-diff: {len(missing)} tables are in one file only")


if __name__ == "__main__":
    main()
