import argparse
import csv
import fnmatch
import json
import re
import sys
from collections import defaultdict

FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SHARE_FIELDS = ["point", "view", "name", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                "full_load_pct"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

CATEGORIES = ["clock tree, root to first gates", "first-level clock gates", "clock tree below first gates",
              "lower clock gates", "clock tree below lower gates", "flops", "other logic", "spare cells",
              "fill, diodes and ties"]
UNITS = ["u_in", "u_sel", "u_cmb", "u_col", "u_rd", "u_seq"]
MEMORY_PARTS = re.compile(r"u_(tti\d+|stg|win|cg_tti_\w+|cg_staging|cg_window)")
UNIT_ROWS = UNITS + ["memory wrappers", "top level", "shared", "spare cells", "fill and diodes"]

# The comparison lists a category's share of a unit only where it moved by this much, in mW.
CROSS_SHOWN_MW = 0.002

# A power figure may differ from the report's by this much, in mW, from the rounding of the table.
TOTAL_TOLERANCE_MW = 0.002


def fail(message):
    sys.exit(f"power-share: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# NETLIST
def read_netlist(path):
    text = read_text(path)
    instances, loads = {}, defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        name = name.replace("\\", "")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(\s*(\{.*?\}|[^(){}]*?)\s*\)", body, re.S):
            pins[pin] = [net.replace("\\", "").strip() for net in nets.strip("{}").split(",") if net.strip()]
        instances[name] = (cell, pins)
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append(name)
    if not instances:
        fail(f"{path} holds no cell instance")
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    driver[net] = name
    return instances, loads, driver


def output_loads(name, instances, loads):
    cell, pins = instances[name]
    found = []
    for pin, nets in pins.items():
        if pin in OUTPUT_PINS:
            for net in nets:
                found.extend(loads.get(net, []) or ["(port)"])
    return found


# CATEGORIES
def kind(name, cell, root_patterns):
    if cell == "sg13g2_slgcp_1":
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in root_patterns):
            return "first-level clock gates"
        return "lower clock gates"
    if name.startswith(("clkbuf", "clkload", "clknet")) or re.match(r"sg13g2_buf_\d+", cell) and name.startswith("clk"):
        return "clock tree buffers"
    if re.match(r"sg13g2_(s?df|dll)", cell):
        return "flops"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")):
        return "fill, diodes and ties"
    if cell.startswith("RM_IHPSG13"):
        return "memories"
    return "other logic"


def tree_part(name, instances, driver, kinds):
    for _ in range(64):
        cell, pins = instances.get(name, ("", {}))
        if not cell.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_slgcp")):
            return "root"
        nets = pins.get("A") or pins.get("CLK")
        upper = driver.get(nets[0]) if nets else None
        if upper is None:
            return "root"
        if kinds.get(upper) in ("first-level clock gates", "lower clock gates"):
            return kinds[upper]
        name = upper
    return "root"


# A spare that a change has wired in keeps its name, so it counts as a spare only while its outputs reach
# nothing but other unused spares.
def unused_spares(spare_patterns, instances, loads):
    spares = {name for name in instances if any(fnmatch.fnmatchcase(name, pattern) for pattern in spare_patterns)}
    used = set()
    changed = True
    while changed:
        changed = False
        for name in spares - used:
            if any(load not in spares or load in used for load in output_loads(name, instances, loads)):
                used.add(name)
                changed = True
    return spares - used


# UNITS
def named_unit(name):
    top = name.split(".")[0]
    if MEMORY_PARTS.fullmatch(top):
        return "memory wrappers"
    return top if top in UNITS else "top level"


def load_units(name, instances, loads, memo):
    if name in memo:
        return memo[name]
    memo[name] = set()
    reached = set()
    stack, seen = [name], {name}
    while stack:
        current = stack.pop()
        for load in output_loads(current, instances, loads):
            if load == "(port)":
                reached.add("top level")
            elif "." in load:
                reached.add(named_unit(load))
            elif load in memo and load != name and memo[load]:
                reached |= memo[load]
            elif load not in seen and load in instances:
                seen.add(load)
                stack.append(load)
    memo[name] = reached
    return reached


# The flow's own cells (buffers, clock tree, ties) stand at the top level by name, so each takes the unit
# that it drives through other such cells, or counts as shared where it drives several. The top level's
# synthesized gates (_N_) stay there.
def unit_of(name, instances, loads, memo):
    if "." in name:
        return named_unit(name)
    if re.fullmatch(r"_\d+_", name) or name not in instances:
        return "top level"
    reached = load_units(name, instances, loads, memo)
    if not reached:
        return "top level"
    return next(iter(reached)) if len(reached) == 1 else "shared"


# ONE OPERATING POINT
def read_point(folder):
    table = f"{folder}/power/instances.tsv"
    text = read_text(table)
    rows = list(csv.reader(text.splitlines(), delimiter="\t"))
    if not rows or rows[0] != FIELDS:
        fail(f"{table} has no per-instance table")
    parsed = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(FIELDS):
            fail(f"{table} line {number} has {len(row)} fields")
        try:
            figures = [float(value) for value in row[2:]]
        except ValueError:
            fail(f"{table} line {number} has a figure that is not a number")
        parsed.append((row[0].replace("\\", ""), row[1], *figures))
    if not parsed:
        fail(f"{table} lists no instance")
    report_path = f"{folder}/report.json"
    try:
        figures = json.loads(read_text(report_path))["figures"]
        cell_mw = figures["power_mw"] - figures["macro_power_mw"]
    except (ValueError, KeyError, TypeError):
        fail(f"{report_path} has no power_mw and macro_power_mw figures")
    return parsed, cell_mw


def split_point(folder, instances, loads, driver, root_patterns, spares, memo):
    rows, report_mw = read_point(folder)
    listed = {row[0] for row in rows}
    missing = [instance for instance in listed if instance not in instances]
    if missing:
        fail(f"{len(missing)} instances of {folder} are not in the netlist, {sorted(missing)[0]} first")
    unlisted = [instance for instance in instances if instance not in listed]
    if unlisted:
        fail(f"{len(unlisted)} instances of the netlist are not in {folder}'s table, {sorted(unlisted)[0]} first")
    table_mw = 1e3 * sum(row[5] for row in rows if not row[1].startswith("RM_IHPSG13"))
    if abs(table_mw - report_mw) > TOTAL_TOLERANCE_MW:
        fail(f"{folder}: the table's standard cells add up to {table_mw:.4f} mW, the report gives {report_mw:.4f} mW")
    kinds = {row[0]: kind(row[0], row[1], root_patterns) for row in rows}
    if not any(group == "first-level clock gates" for group in kinds.values()):
        fail("no instance matches the first-level gate patterns")
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    memories = [0, 0.0, 0.0, 0.0]
    for instance, cell, internal, switching, leakage, _ in rows:
        group = kinds[instance]
        if instance in spares:
            group = unit = "spare cells"
        elif cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            unit = "fill and diodes"
        else:
            unit = unit_of(instance, instances, loads, memo)
        if group == "memories":
            targets = [memories]
        else:
            if group == "clock tree buffers":
                part = tree_part(instance, instances, driver, kinds)
                group = {"root": "clock tree, root to first gates",
                         "first-level clock gates": "clock tree below first gates",
                         "lower clock gates": "clock tree below lower gates"}[part]
            targets = [sums["category", group], sums["unit", unit], sums["cross", f"{group} | {unit}"],
                       sums["total", "standard cells"]]
        for target in targets:
            target[0] += 1
            target[1] += 1e3 * internal
            target[2] += 1e3 * switching
            target[3] += 1e3 * leakage
    cells_mw = sum(sums["total", "standard cells"][1:])
    if abs(cells_mw - table_mw) > TOTAL_TOLERANCE_MW:
        fail(f"{folder}: the split adds up to {cells_mw:.4f} mW of the table's {table_mw:.4f} mW")
    for view, names in (("category", CATEGORIES), ("unit", UNIT_ROWS)):
        unknown = [key[1] for key in sums if key[0] == view and key[1] not in names]
        if unknown:
            fail(f"no {view} row for {unknown[0]}")
    return sums, memories


# TABLES
def print_point(name, folder, sums, memories, full_mw):
    total = sum(sums["total", "standard cells"][1:])
    print(f"power-share: {name} ({folder}), {total:.3f} mW of standard cells, "
          f"{100 * total / full_mw:.1f}% of full load")
    for view, names in (("category", CATEGORIES), ("unit", UNIT_ROWS)):
        print(f"  {view:31s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}"
              f" {'of full':>8s}")
        for row in names + ["standard cells"]:
            count, internal, switching, leakage = sums["total" if row == "standard cells" else view, row]
            power = internal + switching + leakage
            print(f"  {row:31s} {count:7d} {internal:9.4f} {switching:9.4f} {leakage:9.4f} {power:9.4f}"
                  f" {100 * power / full_mw:7.2f}%")
    print(f"  memories, apart from the above {memories[0]:7d} {memories[1]:9.4f} {memories[2]:9.4f} "
          f"{memories[3]:9.4f} {sum(memories[1:]):9.4f}")


def share_rows(name, sums, full_mw):
    rows = []
    cross = [f"{group} | {unit}" for group in CATEGORIES for unit in UNIT_ROWS]
    for view, names in (("category", CATEGORIES), ("unit", UNIT_ROWS), ("cross", cross), ("total", ["standard cells"])):
        for row in names:
            count, internal, switching, leakage = sums[view, row]
            power = internal + switching + leakage
            rows.append([name, view, row, str(count), f"{internal:.6f}", f"{switching:.6f}", f"{leakage:.6f}",
                         f"{power:.6f}", f"{100 * power / full_mw:.4f}"])
    return rows


def split(arguments):
    points = []
    for argument in arguments.point:
        name, _, folder = argument.partition("=")
        if not name or not folder:
            fail(f"a point is NAME=FOLDER, not {argument}")
        points.append((name, folder.rstrip("/")))
    instances, loads, driver = read_netlist(arguments.netlist)
    spares = unused_spares(arguments.spares, instances, loads)
    named_spares = sum(1 for name in instances if any(fnmatch.fnmatchcase(name, p) for p in arguments.spares))
    memo, results = {}, []
    for name, folder in points:
        results.append((name, folder, *split_point(folder, instances, loads, driver, arguments.roots,
                                                   spares, memo)))
    # The first point is full load.
    full_mw = sum(results[0][2]["total", "standard cells"][1:])
    if full_mw <= 0:
        fail(f"{points[0][1]} holds no standard-cell power")
    print(f"power-share: netlist {arguments.netlist}, full load is {points[0][0]} ({full_mw:.3f} mW)")
    if arguments.spares:
        print(f"power-share: {len(spares)} unused spare cells of {named_spares} named "
              f"{' '.join(arguments.spares)}; the rest are counted with the logic")
    table = []
    for name, folder, sums, memories in results:
        print_point(name, folder, sums, memories, full_mw)
        table.extend(share_rows(name, sums, full_mw))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\t".join(SHARE_FIELDS) + "\n")
            handle.writelines("\t".join(row) + "\n" for row in table)
        print(f"power-share: wrote {arguments.out}")


# COMPARISON
def read_shares(path):
    rows = list(csv.reader(read_text(path).splitlines(), delimiter="\t"))
    if not rows or rows[0] != SHARE_FIELDS:
        fail(f"{path} is not a power-share table")
    shares = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(SHARE_FIELDS):
            fail(f"{path} line {number} has {len(row)} fields")
        try:
            shares[row[0], row[1], row[2]] = (int(row[3]), float(row[7]), float(row[8]))
        except ValueError:
            fail(f"{path} line {number} has a figure that is not a number")
    if not shares:
        fail(f"{path} holds no rows")
    return shares


def compare(base_path, other_path):
    base, other = read_shares(base_path), read_shares(other_path)
    if set(base) != set(other):
        fail(f"{base_path} and {other_path} hold different points or rows")
    points = list(dict.fromkeys(key[0] for key in base))
    print(f"power-share: {other_path} against {base_path}, mW and share of each one's own full load")
    for point in points:
        for view in ("category", "unit", "cross", "total"):
            keys = [key for key in base if key[:2] == (point, view)]
            if view == "cross":
                keys = [key for key in keys if abs(other[key][1] - base[key][1]) >= CROSS_SHOWN_MW]
                print(f"  {point}, categories by unit that moved by {CROSS_SHOWN_MW} mW or more")
            elif view != "total":
                title = f"{point}, by {view}"
                print(f"  {title:48s} {'base':>16s} {'new':>16s} {'diff mW':>9s} {'points':>7s}")
            for key in keys:
                power, share = base[key][1:]
                new_power, new_share = other[key][1:]
                print(f"    {key[2]:46s} {power:8.4f} {share:6.2f}% {new_power:8.4f} {new_share:6.2f}% "
                      f"{new_power - power:+9.4f} {new_share - share:+7.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--roots", nargs="*", default=[])
    parser.add_argument("--spares", nargs="*", default=[])
    parser.add_argument("--out")
    parser.add_argument("--point", action="append", default=[], metavar="NAME=FOLDER")
    parser.add_argument("--compare", nargs=2, metavar=("BASE", "NEW"))
    arguments = parser.parse_args()
    if arguments.compare:
        compare(*arguments.compare)
    elif arguments.netlist and arguments.roots and arguments.point:
        split(arguments)
    else:
        parser.error("give --compare BASE NEW, or --netlist, --roots and the points")


if __name__ == "__main__":
    main()
