#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# KLayout's DEF reader keeps each component's name in this instance property.
NAME_PROPERTY = 1


def read_lef(path, site):
    """The site's width in um, and the macros of plain class CORE (no spacer or antenna cell)."""
    width = None
    logic = set()
    macro = None
    current_site = None
    in_definitions = False
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if words[:1] == ["PROPERTYDEFINITIONS"] or in_definitions:
            in_definitions = words != ["END", "PROPERTYDEFINITIONS"]
        elif words[:1] == ["SITE"] and macro is None:
            current_site = words[1]
        elif words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and current_site == site and width is None:
            width = float(words[1])
        elif words[:1] == ["CLASS"] and macro and words[1:] == ["CORE", ";"]:
            logic.add(macro)
        elif words[:1] == ["END"] and words[1:2] in ([macro], [current_site]):
            macro = current_site = None
    if width is None:
        sys.exit(f"gds-move-cell: {path} has no site {site}")
    return width, logic


parser = argparse.ArgumentParser(description="Copy a block's GDS with one logic cell moved by one site.")
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True, help="the cell LEF with the site and the cells' classes")
parser.add_argument("--site", default="CoreSite")
parser.add_argument("--instance", help="the instance to move; the first logic cell by name if not given")
parser.add_argument("--name-file", required=True, help="written with the line that the comparison must print")
options = parser.parse_args()

site_width, logic_cells = read_lef(options.lef, options.site)
layout = db.Layout()
layout.read(options.source)
top = layout.cell(options.top)
if top is None:
    sys.exit(f"gds-move-cell: {options.source} has no cell {options.top}")

# CHOICE OF INSTANCE
candidates = {}
for instance in top.each_inst():
    name = instance.property(NAME_PROPERTY)
    if name is not None and instance.cell.name in logic_cells:
        candidates[str(name)] = instance
if not candidates:
    sys.exit(f"gds-move-cell: no named logic cell in {options.top}")
chosen = options.instance or min(candidates)
if chosen not in candidates:
    sys.exit(f"gds-move-cell: {chosen} is no named logic cell in {options.top}")

# MOVE
# The cell goes one site east, whatever stands there, so that only its own placement changes.
instance = candidates[chosen]
old = str(instance.dcplx_trans)
instance.transform(db.DTrans(db.DVector(site_width, 0)))
new = str(instance.dcplx_trans)
layout.write(options.out)
with open(options.name_file, "w") as handle:
    handle.write(f"moved {chosen} ({instance.cell.name}) from {old} to {new}\n")
print(f"gds-move-cell: moved {chosen} ({instance.cell.name}) by one {options.site} ({site_width} um) "
      f"from {old} to {new} in {options.out}")
