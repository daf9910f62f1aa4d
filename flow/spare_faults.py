#!/usr/bin/env python3
"""Plant one fault of each kind in copies of a final DEF and require the spare check to fail on each."""
import re
import subprocess
import sys

import numpy

from spare_def import SPARE, read_def

def_file, out_dir = sys.argv[1:3]
check = sys.argv[sys.argv.index("--") + 1:]
reach = float(check[check.index("--reach") + 1])
used_file = check[check.index("--used") + 1] if "--used" in check else None
text = open(def_file).read()
units, components, nets = read_def(def_file)
# Cells that repair inserted carry a SOURCE attribute ahead of their placement.
PLACEMENT = r"(?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)"

# A spare flop of the first cluster, its hold tie, another tie of the same cluster, and a logic cell.
flop = next(name for name, c in sorted(components.items()) if SPARE.match(name) and c[0] == "sg13g2_sdfrbpq_1")
cluster = SPARE.match(flop).group(1)
hold_nets = {net: pins for net, pins in nets.items() if any(SPARE.match(i) and "_hold" in i for i, _ in pins)}
flop_net = next(net for net, pins in hold_nets.items() if (flop, "D") in pins)
other_net = next(net for net, pins in hold_nets.items() if net != flop_net and f"spare_{cluster}_hold" in net)
# The logic cell is one of synthesis, since the reach is judged on those and repair's buffers are not.
inserted = set(re.findall(r"\n\s*- (\S+) \S+ \+ SOURCE ", text[:text.index("\nNETS")]))
logic_net = next((found for found in re.finditer(r"\n\s*- (\S+) \( (?!spare_)(\S+) \S+ \) \( (?!spare_)(\S+) (\S+) \)",
                                                 text[text.index("\nNETS"):])
                  if found.group(3) not in inserted), None)
if not logic_net:
    sys.exit("spare-check-trial: no logic net found")
logic_load, logic_pin = logic_net.group(3), logic_net.group(4)


def replace_once(source, old, new):
    if old not in source:
        raise ValueError(f"'{old[:60]}' not found")
    return source.replace(old, new, 1)


def net_head(source, net):
    found = re.search(r"\n\s*- " + re.escape(net) + r" \(", source)
    if not found:
        raise ValueError(f"net {net} not found")
    return found.group(0)


def untie(source):
    # The flop's data input leaves its hold net.
    return replace_once(source, f"( {flop} D )", "")


def load(source):
    # The flop's output joins a logic net.
    head = net_head(source, logic_net.group(1))
    return replace_once(source, head, head[:-1] + f"( {flop} Q ) (")


def scatter(source):
    # The flop stands 300 um east of its cluster.
    found = re.search(r"- " + re.escape(flop) + r" \S+ " + PLACEMENT, source)
    if not found:
        raise ValueError(f"placement of {flop} not found")
    x, y = int(found.group(1)), int(found.group(2))
    moved = found.group(0).replace(f"( {x} {y} )", f"( {x + 300 * units} {y} )")
    return replace_once(source, found.group(0), moved)


def short(source):
    # The flop is taken out, with its connections.
    source = re.sub(r"\n\s*- " + re.escape(flop) + r" [^;]*;", "", source, count=1)
    return re.sub(r"\( " + re.escape(flop) + r" \S+ \)", "", source)


def overload(source):
    # One hold tie takes the inputs of another tie of its cluster as well.
    moved = " ".join(f"( {inst} {pin} )" for inst, pin in nets[other_net] if "_hold" not in inst)
    for inst, pin in nets[other_net]:
        if "_hold" not in inst:
            source = replace_once(source, f"( {inst} {pin} )", "")
    head = net_head(source, flop_net)
    return replace_once(source, head, head[:-1] + moved + " (")


def leak(source):
    # A hold tie also drives a logic pin.
    source = replace_once(source, f"( {logic_load} {logic_pin} )", "")
    head = net_head(source, flop_net)
    return replace_once(source, head, head[:-1] + f"( {logic_load} {logic_pin} ) (")


def stray(source):
    # A logic cell stands at the spot of the die farthest from every cluster.
    centres = numpy.array([(c[1], c[2]) for n, c in components.items() if SPARE.match(n) and c[1] is not None])
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", source)
    xs = numpy.linspace(int(die.group(1)), int(die.group(3)), 60)
    ys = numpy.linspace(int(die.group(2)), int(die.group(4)), 40)
    spots = numpy.array([(x, y) for x in xs for y in ys])
    distance = numpy.min([numpy.abs(spots - c).sum(axis=1) for c in centres], axis=0)
    x, y = spots[int(distance.argmax())]
    if distance.max() <= reach * units:
        raise ValueError("no spot of the die lies beyond the reach")
    found = re.search(r"- " + re.escape(logic_load) + r" \S+ " + PLACEMENT, source)
    if not found:
        raise ValueError(f"placement of {logic_load} not found")
    moved = found.group(0).replace(f"( {found.group(1)} {found.group(2)} )", f"( {int(x)} {int(y)} )")
    return replace_once(source, found.group(0), moved)


def used_up(source):
    # Every nor3 spare within 400 um of a logic cell is named as used, so that the cell's nearest free nor3
    # lies beyond the reach of a taken kind. The DEF stays as it is; the check reads the planted list.
    spare_nor3 = [(n, c) for n, c in components.items() if SPARE.match(n) and c[0] == "sg13g2_nor3_1" and c[1] is not None]
    found = re.search(r"- " + re.escape(logic_load) + r" \S+ " + PLACEMENT, source)
    if not found or not spare_nor3:
        raise ValueError("no logic cell or no nor3 spare found")
    x, y = int(found.group(1)), int(found.group(2))
    near = [n for n, c in spare_nor3 if abs(c[1] - x) + abs(c[2] - y) <= 400 * units]
    kept = open(used_file).read() if used_file else ""
    with open(f"{out_dir}/used_up.txt", "w") as handle:
        handle.write(kept + "".join(f"{name} planted fault\n" for name in near))
    return source


faults = {
    "untied": (untie, "is not held by a tie cell"),
    "loaded": (load, "drives"),
    "scattered": (scatter, "stands at"),
    "short": (short, "is short of"),
    "overloaded": (overload, "inputs, over"),
    "leaking": (leak, "which is no spare"),
    "beyond reach": (stray, "from the nearest complete cluster"),
    "used up": (used_up, "from the nearest free sg13g2_nor3_1"),
}
failed = 0
for label, (plant, message) in faults.items():
    path = f"{out_dir}/{label.replace(' ', '_')}.def"
    try:
        open(path, "w").write(plant(text))
    except ValueError as error:
        print(f"spare-check-trial: {label}: MISSED, the fault could not be planted: {error}")
        failed += 1
        continue
    arguments = check[2:]
    if label == "used up":
        arguments = [a for i, a in enumerate(arguments) if a != "--used" and (i == 0 or arguments[i - 1] != "--used")]
        arguments += ["--used", f"{out_dir}/used_up.txt"]
    result = subprocess.run(check[:2] + [path] + arguments, capture_output=True, text=True)
    caught = result.returncode == 1 and message in result.stdout
    lines = [line for line in result.stdout.splitlines() if message in line]
    print(f"spare-check-trial: {label}: {'caught' if caught else 'MISSED'}: {lines[0] if lines else (result.stdout + result.stderr)[-300:]}")
    failed += not caught
print(f"spare-check-trial: {'PASS' if not failed else 'FAIL'}, {len(faults) - failed} of {len(faults)} faults caught")
sys.exit(1 if failed else 0)
