#!/usr/bin/env python3
"""Compare two LEF abstracts of one block pin by pin: antenna figures apart from everything else."""
import sys
from collections import Counter

old_path, new_path = sys.argv[1:3]


def sections(path):
    """{pin or '': ([other lines], [antenna lines])} in file order."""
    result = {}
    pin = ""
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "PIN":
            pin = words[1]
        other, antenna = result.setdefault(pin, ([], []))
        (antenna if words[0].startswith("ANTENNA") else other).append(" ".join(words))
        if words[:2] == ["END", pin] and pin:
            pin = ""
    return result


old, new = sections(old_path), sections(new_path)
kinds = Counter()
antenna_pins = []
other_pins = []
for pin in sorted(set(old) | set(new)):
    old_other, old_antenna = old.get(pin, (None, []))
    new_other, new_antenna = new.get(pin, (None, []))
    if old_other != new_other:
        other_pins.append(pin or "(outside the pins)")
    if old_antenna != new_antenna:
        antenna_pins.append(pin)
        for line in set(old_antenna) ^ set(new_antenna):
            kinds[line.split()[0]] += 1
print("lef-diff: antenna lines that differ, by kind: "
      + (", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"))
print(f"lef-diff: {len(antenna_pins)} pins with other antenna figures")
print(f"lef-diff: {len(other_pins)} pins whose other lines differ" + (": " + " ".join(other_pins[:20]) if other_pins else ""))
sys.exit(1 if other_pins else 0)
