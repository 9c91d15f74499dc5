# Draws the block cell in the top's GDS exactly as in the block's own GDS.
#
# The flow's merge reads the standard cells' GDS and then the block's GDS into one layout, and
# KLayout adds the shapes of a cell that both files hold to the first copy (its default cell
# conflict mode). Each standard cell that the block uses was then drawn twice, and a via cell
# that both levels' DEFs define under one name with other shapes (VIA45_1_2_58_58: the top's has
# a 480 x 384 nm M4 enclosure, the bank's a 416 x 96 nm one) drew the union of both, in the
# block as well as in the top. So the top's GDS is merged without the block (its cell left
# empty), and this step then reads the block's GDS into it: a cell of the same name that draws
# the same shapes and instances in both is shared, one that differs is renamed in the block's
# copy, and the block's cells overwrite the top's empty one.
#
# Run by a Python with the klayout module ($PYTHON_EXE):
#   merge_block_gds.py TOP_GDS BLOCK_GDS OUT_GDS
import os
import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: merge_block_gds.py TOP_GDS BLOCK_GDS OUT_GDS")
top_gds, block_gds, out_gds = sys.argv[1:]

top = db.Layout()
top.read(top_gds)
block = db.Layout()
block.read(block_gds)
if top.dbu != block.dbu:
    sys.exit(f"merge_block_gds: database units differ ({top.dbu} and {block.dbu})")
block_top = block.top_cell()
target = top.cell(block_top.name)
if target is None:
    sys.exit(f"merge_block_gds: {top_gds} has no cell {block_top.name}")
if not target.is_empty():
    sys.exit(f"merge_block_gds: {block_top.name} in {top_gds} is not empty; merge the top without the block")


def drawing(layout, cell):
    """The cell's own shapes by layer, merged, and its instances by child name and placement."""
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.shapes(index)).merged()
        if not region.is_empty():
            shapes[str(layout.get_info(index))] = sorted(str(polygon) for polygon in region.each())
    instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.dcplx_trans} {inst.size}"
                       for inst in cell.each_inst())
    return shapes, instances


shared = 0
renamed = []
for cell in list(block.each_cell()):
    if cell.cell_index() == block_top.cell_index():
        continue
    other = top.cell(cell.name)
    if other is None:
        continue
    if drawing(block, cell) == drawing(top, other):
        shared += 1
        continue
    name = f"{block_top.name}_{cell.name}"
    while top.cell(name) is not None or block.cell(name) is not None:
        name += "_"
    renamed.append(f"{cell.name} as {name}")
    cell.name = name

# The block's cells overwrite the top's of the same name, which now draw alike, and the empty
# block cell.
staged = out_gds + ".block.gds"
block.write(staged)
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
top.read(staged, options)
os.remove(staged)

tops = [cell.name for cell in top.top_cells()]
if len(tops) != 1:
    sys.exit(f"merge_block_gds: the merged layout has {len(tops)} top cells: {', '.join(tops)}")
if top.cell(block_top.name).is_empty():
    sys.exit(f"merge_block_gds: {block_top.name} is still empty after the merge")
# The flow writes to a temporary name (6_final.gds.partial), from which KLayout cannot tell the
# format, so it is given.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
top.write(out_gds, save_options)
print(f"merge_block_gds: {block_top.name} from {block_gds}; {shared} cells shared with the top, "
      f"{len(renamed)} renamed in the block's copy: {', '.join(renamed) if renamed else 'none'}")
