import csv
import re
import sys
from collections import defaultdict

# Standard-cell power of one operating point split by what the cells do: the clock tree's buffers, the
# clock gates (the first-level ones beside the clock pins apart), flops, other logic, and leakage.
# Reads the per-instance table that sign-off's power check writes, and the first-level gate patterns.


def kind(name, cell, root_patterns):
    if cell == "sg13g2_slgcp_1":
        plain = name.replace("\\", "")
        if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), plain) for pattern in root_patterns):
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


def drivers(netlist):
    """Each buffer's and gate's input net, and the driving instance of every net, from the final netlist."""
    driver, source, text = {}, {}, open(netlist).read()
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        name = name.replace("\\", "")
        pins = {pin: net.replace("\\", "").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        for output in ("X", "GCLK", "Y", "Q"):
            if output in pins:
                driver[pins[output].strip()] = name
        for data in ("A", "CLK"):
            if data in pins and (cell.startswith("sg13g2_buf") or cell == "sg13g2_slgcp_1" or cell.startswith("sg13g2_inv")):
                source[name] = (cell, pins[data].strip())
                break
    return driver, source


def tree_part(name, driver, source, kinds):
    """Where a clock buffer hangs: under the clock pins alone, or under a gate of a given kind."""
    for _ in range(64):
        if name not in source:
            return "root"
        cell, net = source[name]
        upper = driver.get(net)
        if upper is None:
            return "root"
        if kinds.get(upper) in ("first-level clock gates", "lower clock gates"):
            return kinds[upper]
        name = upper
    return "root"


def main():
    table, netlist = sys.argv[1], sys.argv[2]
    root_patterns = sys.argv[3:]
    dynamic, leakage, count = defaultdict(float), defaultdict(float), defaultdict(int)
    by_unit = defaultdict(float)
    with open(table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or list(rows[0]) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"power-share: {table} has no per-instance table")
    for row in rows:
        row["instance"] = row["instance"].replace("\\", "")
    kinds = {row["instance"]: kind(row["instance"], row["cell"], root_patterns) for row in rows}
    if not any(group == "first-level clock gates" for group in kinds.values()):
        sys.exit("power-share: no instance matches the first-level gate patterns")
    driver, source = drivers(netlist)
    for row in rows:
        group = kinds[row["instance"]]
        if group == "clock tree buffers":
            part = tree_part(row["instance"], driver, source, kinds)
            group = {"root": "clock tree, root to first gates", "first-level clock gates": "clock tree below first gates",
                     "lower clock gates": "clock tree below lower gates"}[part]
        dynamic[group] += float(row["internal_w"]) + float(row["switching_w"])
        leakage[group] += float(row["leakage_w"])
        count[group] += 1
        if group in ("flops", "other logic"):
            unit = row["instance"].split(".")[0] if "." in row["instance"] else "top level"
            by_unit[group, unit] += float(row["total_w"])
    cells = [group for group in dynamic if group != "memories"]
    total = sum(dynamic[group] + leakage[group] for group in cells)
    if total <= 0:
        sys.exit(f"power-share: {table} holds no standard-cell power")
    print(f"{'group':32s} {'cells':>7s} {'dynamic mW':>11s} {'leakage mW':>11s} {'share':>7s}")
    for group in sorted(cells, key=lambda group: -(dynamic[group] + leakage[group])):
        share = 100 * (dynamic[group] + leakage[group]) / total
        print(f"{group:32s} {count[group]:7d} {1e3 * dynamic[group]:11.3f} {1e3 * leakage[group]:11.3f} {share:6.1f}%")
    print(f"{'standard cells':32s} {sum(count[group] for group in cells):7d} {1e3 * sum(dynamic[g] for g in cells):11.3f} "
          f"{1e3 * sum(leakage[g] for g in cells):11.3f} {100.0:6.1f}%")
    for group in ("flops", "other logic"):
        units = sorted(((power, unit) for (kind_of, unit), power in by_unit.items() if kind_of == group), reverse=True)
        print(f"{group} by unit: " + ", ".join(f"{unit} {1e3 * power:.3f}" for power, unit in units[:6]) + " mW")


if __name__ == "__main__":
    main()
