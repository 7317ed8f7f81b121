# ----------------------------------------------------------------
# stream.py : imw_slice DEF and kit cell layouts to GDS
# ----------------------------------------------------------------
# Run in KLayout: klayout -zz -r stream.py -rd tech_file=.. -rd def_file=.. -rd lef_files=.. -rd gds_files=..
#                 -rd top_cell=.. -rd out_file=..
import os

import pya

# ----------------------------------------------------------------
# Technology
# ----------------------------------------------------------------
# KLayout resolves the LEF paths of a .lyt from the DEF's folder, so they are written relative to it;
# a LEF that is not found only costs a warning and the vias vanish from the stream. The build folder is a link,
# so both ends are resolved first.
def_folder = os.path.dirname(os.path.realpath(def_file))
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.relpath(os.path.realpath(path), def_folder) for path in lef_files.split()]
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), "sg13g2.map")
for path in lefdef.lef_files:
    if not os.path.isfile(os.path.join(def_folder, path)):
        raise RuntimeError(f"LEF {path} not found from {def_folder}")

# ----------------------------------------------------------------
# Placed and routed design
# ----------------------------------------------------------------
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_cell)
if top is None:
    raise RuntimeError(f"{def_file} holds no cell {top_cell}")

# The cells keep only their LEF abstracts; the kit's layouts replace them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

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
    raise RuntimeError(f"cells without layout: {' '.join(sorted(missing))}")

result.write(out_file)
print(f"wrote {out_file}: {sum(1 for _ in result.each_cell())} cells")
