# ==============================================================
# stream_gds.py : GDS of the routed block from its DEF
# ==============================================================

# Run as: klayout -zz -rd design_name=... -rd in_def=... -rd out_file=...
#         -rd tech_file=... -rd lef_files="..." -rd gds_files="..." -r stream_gds.py
# GDS_ALLOW_EMPTY in the environment names the masters that have no GDS.

import os
import re
import sys

import pya

pin_datatype = 251

# ==============================================================
# DEF with the platform's layer map
# ==============================================================

# The LEF files are given with absolute paths, so that the vias and
# cell views do not depend on the folder that holds the DEF.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)
if top is None:
    print(f"[ERROR] {in_def} has no cell {design_name}")
    sys.exit(1)

# Cell views from LEF are cleared and then filled from the kit's GDS;
# the vias that the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for file_name in gds_files.split():
    layout.read(file_name)

# The DEF reader puts the block's pins on the pin datatype only, so
# each pin shape of the top cell is copied to the metal datatype too,
# as a cell's pins are drawn.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        metal = layout.layer(info.layer, 0)
        top.shapes(metal).insert(top.shapes(index))

# ==============================================================
# Checks and output
# ==============================================================

allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
errors = 0
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design_name)
output_top.copy_tree(top)
for cell in output.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"[WARNING] {cell.name} has no GDS and stays empty")
        else:
            print(f"[ERROR] {cell.name} has no GDS")
            errors += 1
    elif cell.name != design_name and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
output.write(out_file)
print(f"[INFO] wrote {out_file}")
