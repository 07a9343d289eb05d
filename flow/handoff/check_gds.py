import os
import re
import sys

import pya


def report(text):
    print(f"handoff_check: {text}", flush=True)


def fail(text):
    report(f"FAIL {text}")
    sys.exit(1)


def contents(layout, cell):
    """Shape count by layer of the cell itself, its child instances and its outline."""
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[f"{info.layer}/{info.datatype}"] = count
    return counts, cell.child_instances(), cell.dbbox()


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} does not read: {error}")
    return layout


design = os.environ["HANDOFF_DESIGN"]
gds = os.environ["HANDOFF_GDS"]
layout = read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {' '.join(tops) or 'none'}, expected {design}")
top = layout.cell(design)
box = top.dbbox()
report(f"top cell {design} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}, "
       f"{layout.cells()} cells, {len(layout.layer_indexes())} layers")

# The kit's memory macros have no layout, and the flow lets them stand empty (GDS_ALLOW_EMPTY).
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
allowed = [name for name in empty if re.fullmatch(r"fake.*", name)]
report(f"empty cells: {' '.join(allowed) or 'none'}")
if len(allowed) != len(empty):
    fail(f"empty cells without layout: {' '.join(sorted(set(empty) - set(allowed)))}")

# a block inside the level must be the block's own hand-off layout
for block_gds in os.environ.get("HANDOFF_BLOCK_GDS", "").split():
    block_layout = read(block_gds)
    name = block_layout.top_cells()[0].name
    inner = layout.cell(name)
    if inner is None:
        fail(f"no cell {name} in {gds}")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    own = contents(layout, inner)
    given = contents(block_layout, block_layout.cell(name))
    if own != given:
        fail(f"{name} in {gds} differs from {block_gds}: {sum(own[0].values())} shapes, {own[1]} instances, "
             f"outline {own[2]} against {sum(given[0].values())}, {given[1]} and {given[2]}")
    report(f"block {name} placed {placed} times, {sum(own[0].values())} shapes and {own[1]} instances on "
           f"{len(own[0])} layers as in {os.path.basename(block_gds)}")
report("done")
