#!/usr/bin/env python3
"""List the nearest free spares for a change: cell kinds, counts and the pins each must reach."""
import argparse
import re
import sys
from collections import defaultdict

from spare_def import SPARE, centre, plain, read_def, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("request", help="lines of: count cell pin... (instance/pin in the layout)")
parser.add_argument("--lef", required=True)
parser.add_argument("--used", default="", help="file naming the spares already in use")
parser.add_argument("--reach", type=float, default=200.0, help="longest wire from a spare to a pin, um")
parser.add_argument("--delay", type=float, default=0.15, help="delay that an x1 gate adds per 100 um, ns")
parser.add_argument("--assign", help="file for the chosen spares, one line each: request line, cell, spare")
parser.add_argument("--one-cluster", action="store_true",
                    help="take every spare from the one cluster whose longest leg is shortest")
args = parser.parse_args()

sizes, pins = read_lef(args.lef)
units, components, nets = read_def(args.def_file)
used = set(open(args.used).read().split()) if args.used else set()
by_plain = {plain(name): name for name in components}

# FREE SPARES
free = defaultdict(list)
for name, component in components.items():
    found = SPARE.match(name)
    if found and found.group(2).startswith("k") and name not in used:
        free[component[0]].append((name, int(found.group(1)), centre(component, sizes, units)))

# CHAINS
# A pin given as chain:INSTANCE/PIN stands for the head of the buffer and inverter chain that drives it,
# where a change to the logic behind it would connect, since repair names the chain's cells afresh. A pin
# given as near:INSTANCE/PIN stands for the nearest pin of its net, where a new wire can join it.
pin_net = {}
for net, connections in nets.items():
    for inst, pin in connections:
        pin_net[(inst, pin)] = net


def chain_head(instance, terminal):
    head = components[instance]
    for _ in range(16):
        net = pin_net.get((instance, terminal))
        drivers = [(i, p) for i, p in nets.get(net, []) if i in components and pins.get(components[i][0], {}).get(p) == "OUTPUT"]
        if len(drivers) != 1 or not re.match(r"sg13g2_(buf|inv)_\d+$", components[drivers[0][0]][0]):
            return head
        instance, terminal = drivers[0][0], "A"
        head = components[instance]
    return head


# REQUEST
requests = []
for number, line in enumerate(open(args.request), 1):
    words = line.split("#", 1)[0].split()
    if not words:
        continue
    if len(words) < 3 or not words[0].isdigit():
        sys.exit(f"spare-find: {args.request}:{number}: expected a count, a cell and pins")
    places = []
    for pin in words[2:]:
        chain = pin.startswith("chain:")
        near = pin.startswith("near:")
        instance, _, terminal = pin.removeprefix("chain:").removeprefix("near:").rpartition("/")
        if instance not in by_plain:
            sys.exit(f"spare-find: {args.request}:{number}: no instance {instance} in the layout")
        component = components[by_plain[instance]]
        if terminal not in pins.get(component[0], {}):
            sys.exit(f"spare-find: {args.request}:{number}: {component[0]} has no pin {terminal}")
        if chain:
            component = chain_head(by_plain[instance], terminal)
        points = [centre(component, sizes, units)]
        if near:
            net = pin_net.get((by_plain[instance], terminal))
            points = [centre(components[other], sizes, units) for other, _ in nets.get(net, []) if other in components]
        places.append((pin, points))
    requests.append((int(words[0]), words[1], places, number))

# ASSIGNMENT
# Each request takes the free spares of its kind with the shortest wire to its pins, counted as the sum
# of the Manhattan distances from the spare to each pin, in the order of the request file. The longest
# leg is turned into the delay that an x1 gate adds at the slow corner, and a leg over the reach is
# flagged.
# With --one-cluster the whole change comes from one cluster, so that the wires between its own cells
# stay inside the cluster. The cluster with the shortest longest leg that holds every kind asked for is
# taken, and the spares within it are chosen as above.
allowed = None
if args.one_cluster:
    asked = defaultdict(int)
    for count, kind, _, _ in requests:
        asked[kind] += count
    best = None
    for cluster in sorted({cluster for spares in free.values() for _, cluster, _ in spares}):
        members = {kind: [xy for _, c, xy in free.get(kind, []) if c == cluster] for kind in asked}
        if any(len(members[kind]) < asked[kind] for kind in asked):
            continue
        legs = [min(abs(x - px) + abs(y - py) for px, py in points)
                for _, kind, places, _ in requests for x, y in members[kind][:1] for _, points in places]
        key = (max(legs), sum(legs), cluster)
        if best is None or key < best:
            best = key
    if best is None:
        sys.exit("spare-find: no cluster holds every kind that the change asks for")
    allowed = best[2]
    print(f"spare-find: cluster {allowed} holds the whole change, longest leg {best[0]:.0f} um")

taken = set()
total = 0.0
longest = 0.0
clusters = set()
print(f"{'cell':18s} {'spare':16s} {'cluster':>7s} {'wire_um':>8s} {'leg_um':>7s} {'delay_ns':>8s}  pins (um)")
over = 0
chosen = []
for count, kind, places, number in requests:
    candidates = []
    for name, cluster, (x, y) in free.get(kind, []):
        if name in taken or (allowed is not None and cluster != allowed):
            continue
        reaches = [min(abs(x - px) + abs(y - py) for px, py in points) for _, points in places]
        candidates.append((sum(reaches), name, cluster, reaches))
    candidates.sort()
    if len(candidates) < count:
        sys.exit(f"spare-find: only {len(candidates)} free {kind} for {count} asked")
    for wire, name, cluster, reaches in candidates[:count]:
        taken.add(name)
        chosen.append(f"{number} {kind} {name} {cluster} {max(reaches):.1f}")
        clusters.add(cluster)
        total += wire
        longest = max(longest, max(reaches))
        detail = " ".join(f"{pin}={reach:.0f}" for (pin, _), reach in zip(places, reaches))
        leg = max(reaches)
        flag = "  OVER REACH" if leg > args.reach else ""
        over += leg > args.reach
        print(f"{kind:18s} {name:16s} {cluster:7d} {wire:8.1f} {leg:7.0f} {leg * args.delay / 100:8.2f}  {detail}{flag}")
print(f"spare-find: {len(taken)} spares from {len(clusters)} clusters, wire {total:.0f} um in all (the sum of "
      f"each spare's distances to its pins), longest leg {longest:.0f} um, {over} spares with a leg over "
      f"{args.reach:.0f} um")
if args.assign:
    with open(args.assign, "w") as handle:
        handle.write("\n".join(chosen) + "\n")
