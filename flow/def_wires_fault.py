#!/usr/bin/env python3
"""Write a copy of a DEF in which the first routed clock net's first wire point lies one track east."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.index("\nNETS ")
found = re.compile(r"\n\s*- (\S+)[^;]*?\+ USE CLOCK[^;]*?ROUTED \S+ \( (\d+) (\d+)").search(text, start)
if not found:
    sys.exit("def-wires-fault: no routed clock net found")
moved = found.group(0)[: found.start(2) - found.start(0)] + str(int(found.group(2)) + 480) + found.group(0)[found.end(2) - found.start(0):]
open(target, "w").write(text[: found.start(0)] + moved + text[found.end(0):])
print(f"def-wires-fault: {found.group(1)} moved by one track at its first point")
