# ----------------------------------------------------------------
# top_stream.py : imw_top DEF, kit cells and slice GDS to GDS
# ----------------------------------------------------------------
# Run in KLayout: klayout -zz -r top_stream.py -rd tech_file=.. -rd def_file=.. -rd lef_files=.. -rd gds_files=..
#                 -rd block_gds=.. -rd block_cell=.. -rd top_cell=.. -rd out_file=..
import os
import sys

import pya


# KLayout's Python takes SystemExit as a normal end with status 0, so a failure leaves the process directly.
def fail(message):
    sys.stderr.write(message + "\n")
    sys.stderr.flush()
    os._exit(1)

# ----------------------------------------------------------------
# Technology
# ----------------------------------------------------------------
# KLayout resolves the LEF paths of a .lyt from the DEF's folder, so they are written relative to it;
# a LEF that is not found only costs a warning and the vias vanish from the stream. Real paths are used,
# since the build folder may be a link.
def_folder = os.path.dirname(os.path.realpath(def_file))
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.relpath(os.path.realpath(path), def_folder) for path in lef_files.split()]
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), "sg13g2.map")
for path in lefdef.lef_files:
    if not os.path.isfile(os.path.join(def_folder, path)):
        fail(f"LEF {path} not found from {def_folder}")

# ----------------------------------------------------------------
# Placed and routed top
# ----------------------------------------------------------------
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_cell)
if top is None:
    fail(f"{def_file} holds no cell {top_cell}")
block = layout.cell(block_cell)
if block is None:
    fail(f"{def_file} places no {block_cell}")
block_box = block.bbox()

# The cells keep only their LEF abstracts; the kit's layouts and the block's GDS replace them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# ----------------------------------------------------------------
# Hardened block
# ----------------------------------------------------------------
# The block's GDS holds the same kit cells, and its own vias. Its cells overwrite the empty abstracts; a via
# or cell that both streams name must be the same, or the merge would change the top's wiring.
block_layout = pya.Layout()
block_layout.read(block_gds)
block_top = block_layout.cell(block_cell)
if block_top is None:
    fail(f"{block_gds} holds no cell {block_cell}")
for cell in block_layout.each_cell():
    own = layout.cell(cell.name)
    if own is None or own.cell_index() == block.cell_index() or own.is_empty():
        continue
    if own.bbox() != cell.bbox():
        fail(f"cell {cell.name} differs between the top and {block_gds}")
if block_top.bbox().width() != block_box.width() or block_top.bbox().height() != block_box.height():
    print(f"note: {block_cell} GDS extent {block_top.bbox()} against the abstract {block_box}")
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
layout.read(block_gds, block_options)

# ----------------------------------------------------------------
# Stream
# ----------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_cell).copy_tree(top)

# Every cell that the design places needs a layout. Cells inside the SRAM layouts may be empty by design.
new_top = result.cell(top_cell)
missing = [result.cell(index).name for index in new_top.each_child_cell() if result.cell(index).is_empty()]
if missing:
    fail(f"cells without layout: {' '.join(sorted(missing))}")

result.write(out_file)
print(f"wrote {out_file}: {sum(1 for _ in result.each_cell())} cells")
