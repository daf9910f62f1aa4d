#!/usr/bin/env python3
"""Check the spare-cell clusters of a final layout: kinds, ties, loads, places and reach."""
import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy

from spare_def import SPARE, centre, is_logic, plain, read_def, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", required=True)
parser.add_argument("--mix", nargs="+", required=True)
parser.add_argument("--hold-tie", required=True)
parser.add_argument("--fanout", type=int, required=True)
parser.add_argument("--rows", type=int, required=True)
parser.add_argument("--reach", type=float, required=True)
parser.add_argument("--netlist", required=True, help="the synthesized netlist, whose cells the reach counts")
parser.add_argument("--plan", required=True, help="the placement stage's plan of every spare")
parser.add_argument("--used", default="", help="file with a line for each spare that a change has taken into use: "
                    "the spare, then what it serves")
parser.add_argument("--reach-used", type=float, help="reach of a kind that a change has taken from a cluster")
parser.add_argument("--report")
args = parser.parse_args()

mix = Counter({args.mix[i]: int(args.mix[i + 1]) for i in range(0, len(args.mix), 2)})
used = {}
if args.used:
    for line in open(args.used):
        words = line.split("#", 1)[0].split()
        if words:
            used[words[0]] = " ".join(words[1:]) or "-"
reach_used = args.reach_used if args.reach_used is not None else args.reach
sizes, pins = read_lef(args.lef)
units, components, nets = read_def(args.def_file)
failures = []
lines = []

# SYNTHESIZED CELLS
# The reach and the share count the logic cells that synthesis made, buffers and ties aside, as the
# specification does.
synthesized = {}
for line in open(args.netlist):
    words = line.split()
    if len(words) >= 2 and words[0].startswith("sg13g2_"):
        if not re.match(r"sg13g2_buf_\d+$", words[0]) and words[0] not in ("sg13g2_tielo", "sg13g2_tiehi"):
            synthesized[words[1].lstrip("\\")] = words[0]
engine = len(synthesized)
plan = {}
for line in open(args.plan):
    words = line.split()
    if words and not words[0].startswith("#"):
        plan[words[1]] = (words[2], int(words[3]), int(words[4]), words[5])

# SPARES AND THEIR NETS
clusters = defaultdict(list)
for name, component in components.items():
    found = SPARE.match(name)
    if found:
        clusters[int(found.group(1))].append(name)
if not clusters:
    sys.exit("spare-check: FAIL: no spare cells in the layout")
for name in used:
    if name not in components:
        failures.append(f"{name} is named as used but is not in the layout")

pin_net = {}
for net, connections in nets.items():
    for inst, pin in connections:
        pin_net[(inst, pin)] = net


def direction(inst, pin):
    return pins.get(components[inst][0], {}).get(pin) if inst in components else None


def others(net, inst, pin):
    return [(i, p) for i, p in nets.get(net, []) if (i, p) != (inst, pin)]


for name in plan:
    if name not in components:
        failures.append(f"{name} of the plan is not in the layout")

# CLUSTERS
complete = []
in_use_clusters = []
in_use = []
kinds_total = Counter()
free_total = 0
lines.append("cluster  x_um      y_um      spares  free  used  ties  status")
for number in sorted(clusters):
    members = clusters[number]
    spares = [m for m in members if "_k" in m]
    holds = [m for m in members if "_hold" in m]
    status_words = []

    # Kinds
    kinds = Counter(components[m][0] for m in spares)
    kinds_total.update(kinds)
    for master, count in mix.items():
        if kinds[master] < count:
            failures.append(f"cluster {number} is short of {master} ({kinds[master]} of {count})")
            status_words.append("short")
    for master in kinds:
        if master not in mix:
            failures.append(f"cluster {number} holds {master}, which the mix does not name")
    for tie in holds:
        if components[tie][0] != args.hold_tie:
            failures.append(f"{tie} is a {components[tie][0]}, not a {args.hold_tie}")

    # Places
    # Every member stands exactly where the plan put it, FIXED, with the master the plan gave it.
    points = numpy.array([centre(components[m], sizes, units) for m in members])
    for member in members:
        master, x, y, orient, status = components[member]
        planned = plan.get(member)
        if planned is None:
            failures.append(f"{member} is not in the plan")
            status_words.append("unplanned")
            continue
        if status != "FIXED":
            failures.append(f"{member} is {status}, not FIXED")
        if (master, x, y) != planned[:3]:
            failures.append(f"{member} stands at ({x / units:.2f}, {y / units:.2f}) as {master}, not at its planned "
                            f"({planned[1] / units:.2f}, {planned[2] / units:.2f}) as {planned[0]}")
            status_words.append("moved")

    # Ties and loads
    free = 0
    for spare in spares:
        if spare in used:
            continue
        spare_ok = True
        diode = "antenna" in components[spare][0]
        for pin, kind in pins.get(components[spare][0], {}).items():
            net = pin_net.get((spare, pin))
            if diode:
                if net is not None:
                    failures.append(f"{spare}/{pin} is on net {plain(net)}, though the diode is free")
                    spare_ok = False
            elif kind == "INPUT":
                drivers = [(i, p) for i, p in nets.get(net, []) if direction(i, p) == "OUTPUT"]
                if net is None or len(drivers) != 1 or drivers[0][0] not in holds:
                    failures.append(f"{spare}/{pin} is not held by a tie cell of its cluster")
                    spare_ok = False
            elif kind == "OUTPUT" and net is not None and others(net, spare, pin):
                failures.append(f"{spare}/{pin} drives {len(others(net, spare, pin))} pins on net {plain(net)}")
                spare_ok = False
        free += spare_ok
    for tie in holds:
        for pin, kind in pins.get(components[tie][0], {}).items():
            if kind != "OUTPUT":
                continue
            loads = others(pin_net.get((tie, pin)), tie, pin)
            if len(loads) > args.fanout:
                failures.append(f"{tie} holds {len(loads)} inputs, over {args.fanout}")
            for inst, _ in loads:
                if inst not in spares:
                    failures.append(f"{tie} also drives {plain(inst)}, which is no spare of cluster {number}")
    # Spares in use
    # Each input is on a net with a driver: a signal, or a hold tie of its own cluster where the change
    # leaves that input unused.
    for spare in spares:
        if spare not in used:
            continue
        for pin, kind in pins.get(components[spare][0], {}).items():
            if kind != "INPUT":
                continue
            net = pin_net.get((spare, pin))
            drivers = [(i, p) for i, p in nets.get(net, []) if direction(i, p) == "OUTPUT"]
            if net is None or len(drivers) != 1:
                failures.append(f"{spare}/{pin} is in use but has no single driver")
            elif SPARE.match(drivers[0][0]) and "_hold" in drivers[0][0] and drivers[0][0] not in holds:
                failures.append(f"{spare}/{pin} is held by a tie of another cluster")
        in_use.append(f"used {spare} {components[spare][0]} cluster {number}: {used[spare]}")
    used_here = sum(1 for spare in spares if spare in used)
    free_total += free
    if not status_words and free + used_here == len(spares) and used_here == 0:
        complete.append(number)
    if not status_words and free + used_here == len(spares) and used_here > 0:
        in_use_clusters.append(number)
    box_centre = (points.min(axis=0) + points.max(axis=0)) / 2
    lines.append(f"{number:7d}  {box_centre[0]:8.2f}  {box_centre[1]:8.2f}  {len(spares):6d}  {free:4d}  {used_here:4d}  "
                 f"{len(holds):4d}  {' '.join(sorted(set(status_words))) or 'complete' if used_here == 0 else 'in use'}")

# REACH
# Every logic cell, measured from its centre to the centre of the nearest complete cluster, or cluster in
# use once a change has taken spares.
centres = []
for number in complete + in_use_clusters:
    points = numpy.array([centre(components[m], sizes, units) for m in clusters[number]])
    centres.append((points.min(axis=0) + points.max(axis=0)) / 2)
logic = [(name, centre(c, sizes, units)) for name, c in components.items()
         if plain(name) in synthesized and c[1] is not None and is_logic(c[0])]
# Repair takes out some inverters and restructures a few gates, so a netlist that is not this layout's
# shows as most of its cells missing.
if len(logic) < 0.9 * len(synthesized):
    failures.append(f"only {len(logic)} of the {len(synthesized)} synthesized logic cells are in the layout")
if not centres:
    failures.append("no cluster is complete")
    reach, farthest = float("inf"), "-"
else:
    positions = numpy.array([position for _, position in logic])
    distance = numpy.min([numpy.abs(positions - c).sum(axis=1) for c in centres], axis=0)
    reach = float(distance.max())
    farthest = plain(logic[int(distance.argmax())][0])
    if reach > args.reach:
        failures.append(f"{farthest} lies {reach:.1f} um from the nearest complete cluster, over {args.reach:.0f}")

# REACH BY KIND
# With spares in use, every logic cell must still find a free spare of each kind: within the reach for
# a kind that no change has taken, and within the longer reach for a kind that one has.
kind_lines = []
taken_kinds = {components[name][0] for name in used if name in components}
if used and len(logic):
    positions = numpy.array([position for _, position in logic])
    for master in sorted(mix):
        if master in (args.hold_tie, "sg13g2_tiehi"):
            continue
        free_points = [centre(components[name], sizes, units) for name, c in components.items()
                       if c[0] == master and SPARE.match(name) and "_k" in name and name not in used]
        if not free_points:
            failures.append(f"no free {master} is left")
            continue
        distance = numpy.min([numpy.abs(positions - numpy.array(p)).sum(axis=1) for p in free_points], axis=0)
        limit = reach_used if master in taken_kinds else args.reach
        worst = float(distance.max())
        kind_lines.append(f"reach {master} {worst:.1f} um (limit {limit:.0f} um), {int((distance > args.reach).sum())} "
                          f"cells over {args.reach:.0f} um")
        if worst > limit:
            failures.append(f"{plain(logic[int(distance.argmax())][0])} lies {worst:.1f} um from the nearest free "
                            f"{master}, over {limit:.0f}")

# REPORT
spare_count = sum(kinds_total.values())
lines.insert(0, f"clusters {len(clusters)}, complete {len(complete)}")
gates = sum(count for master, count in kinds_total.items()
            if "antenna" not in master and master not in ("sg13g2_tielo", "sg13g2_tiehi"))
lines.insert(1, f"spares {spare_count}, free {free_total}, used {len(used)}; gates and flops {gates}, "
                f"{100.0 * gates / engine:.2f}% of the {engine} synthesized logic cells")
lines.insert(2, f"reach {reach:.1f} um at {farthest} (limit {args.reach:.0f} um), over {len(logic)} synthesized "
                f"logic cells in the layout")
lines.insert(3, "kinds " + " ".join(f"{master}={kinds_total[master]}" for master in sorted(mix)))
lines.insert(4, "")
for index, line in enumerate(in_use + kind_lines):
    lines.insert(5 + index, line)
if in_use or kind_lines:
    lines.insert(5 + len(in_use) + len(kind_lines), "")
text = "\n".join(lines) + "\n"
if args.report:
    open(args.report, "w").write(text)
print("\n".join(lines[:4] + in_use + kind_lines))
for failure in failures[:40]:
    print(f"spare-check: {failure}")
if len(failures) > 40:
    print(f"spare-check: and {len(failures) - 40} more")
print(f"spare-check: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
