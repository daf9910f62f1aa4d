import sys

import pya

# ARGUMENTS
# KLayout hands each -rd NAME=VALUE over as a global variable.
lef_files = lefs.split()
expected_origin = (float(origin_x), float(origin_y))
expected_size = tuple(float(value) for value in size.split())

# BLOCK STREAM
blocks = pya.Layout()
blocks.read(block_gds)
source = blocks.cell(block)
if source is None:
    print(f"handoff_gds: {block_gds} has no cell {block}")
    sys.exit(1)
source_box = source.dbbox()
source_children = sum(1 for _ in source.each_inst())
source_shapes = sum(source.shapes(layer).size() for layer in blocks.layer_indexes())

# TOP DEF WITH THE BLOCK'S STREAM
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layouts = [blocks]
lefdef.produce_cell_outlines = False
layout = pya.Layout()
layout.read(def_file, options)

# CHECKS
problems = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    problems.append(f"top cells {tops}, expected {top}")
merged = layout.cell(block)
if merged is None or merged.is_ghost_cell() or merged.is_empty():
    problems.append(f"the top holds no layout of {block}")
else:
    children = sum(1 for _ in merged.each_inst())
    shapes = sum(merged.shapes(layer).size() for layer in layout.layer_indexes())
    box = merged.dbbox()
    if children != source_children or shapes != source_shapes:
        problems.append(f"{block} has {children} instances and {shapes} shapes, its stream {source_children} and {source_shapes}")
    if abs(box.width() - source_box.width()) > 1e-3 or abs(box.height() - source_box.height()) > 1e-3:
        problems.append(f"{block} measures {box.width()} x {box.height()}, its stream {source_box.width()} x {source_box.height()}")
    if abs(box.width() - expected_size[0]) > 1e-3 or abs(box.height() - expected_size[1]) > 1e-3:
        problems.append(f"{block} measures {box.width()} x {box.height()}, its LEF {expected_size[0]} x {expected_size[1]}")
    placements = [inst.dcplx_trans for inst in layout.cell(top).each_inst() if inst.cell.name == block]
    if len(placements) != 1:
        problems.append(f"{block} is placed {len(placements)} times")
    else:
        shift = placements[0].disp
        if abs(shift.x - expected_origin[0]) > 1e-3 or abs(shift.y - expected_origin[1]) > 1e-3:
            problems.append(f"{block} is placed at ({shift.x}, {shift.y})")
    print(f"handoff_gds: {block} found in the top with {children} instances and {shapes} shapes, "
          f"{box.width():.2f} x {box.height():.2f} um")

# The top's own wires stand on the routing layers beside the macro.
wires = 0
for layer in layout.layer_indexes():
    wires += layout.cell(top).shapes(layer).size()
if wires == 0:
    problems.append("the top has no shapes of its own")

if problems:
    for problem in problems:
        print(f"handoff_gds: {problem}")
    sys.exit(1)

layout.write(out)
print(f"handoff_gds: wrote {out}, top {top} with {wires} shapes of its own")
