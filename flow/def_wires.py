#!/usr/bin/env python3
"""Compare the nets of two DEFs of one block, wire by wire, and fail on a moved clock wire."""
import argparse
import re
import sys


def read_nets(path):
    """Each regular net's full text (connections, attributes and routing) and whether it is a clock net."""
    nets = {}
    inside = False
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(r"NETS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            found = re.match(r"\s*- (\S+)", line)
            if found:
                current = found.group(1)
                lines = [line.strip()]
                nets[current] = lines
            elif current is not None:
                lines.append(line.strip())
    if not inside:
        sys.exit(f"def-wires: {path} has no NETS section")
    return {name: (" ".join(text), "+ USE CLOCK" in " ".join(text)) for name, text in nets.items()}


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--limit", type=int, required=True, help="most nets that may differ")
parser.add_argument("--report", required=True)
args = parser.parse_args()

before = read_nets(args.before)
after = read_nets(args.after)
clocks = sorted(name for name, (_, clock) in before.items() if clock)
if not clocks:
    sys.exit(f"def-wires: {args.before} marks no net as a clock net")
changed = sorted(name for name in set(before) | set(after) if before.get(name, ("", False))[0] != after.get(name, ("", False))[0])
moved_clocks = [name for name in changed if name in clocks or after.get(name, ("", False))[1]]
lines = [f"nets {len(before)} before, {len(after)} after, {len(clocks)} clock nets",
         f"differ {len(changed)} (limit {args.limit}), clock nets {len(moved_clocks)}"]
lines += [f"differs {name}{' (clock)' if name in moved_clocks else ''}" for name in changed]
failures = []
if moved_clocks:
    failures.append(f"clock nets differ: {' '.join(moved_clocks[:10])}")
if len(changed) > args.limit:
    failures.append(f"{len(changed)} nets differ, over {args.limit}")
lines += [f"def-wires: {failure}" for failure in failures]
lines.append(f"def-wires: {'FAIL' if failures else 'PASS'}")
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:2] + lines[-1 - len(failures):]))
sys.exit(1 if failures else 0)
