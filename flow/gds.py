# ============================================================================
# gds.py
# Routed DEF to GDS with the cells' own layouts
# ============================================================================
# Run in KLayout (klayout -zz -r) with -rd for def_file, top, tech_file,
# lef_files, gds_files, allow_empty and out_file. Cells stay instances.

import os
import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# LEF paths count from the DEF's folder, and a macro whose LEF is not found
# becomes an empty stand-in, placed wrongly when mirrored, so every LEF is
# named here by its full path.
config = options.lefdef_config
config.lef_files = [os.path.abspath(name) for name in lef_files.split()]
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# The LEF abstracts give way to the cells' layouts, read over them by name.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():
    layout.read(name)

# Pins sit on the pin datatype alone. Their metal is drawn too, so that a
# wire of the next level that ends on a pin meets metal.
top_cell = layout.cell(top_index)
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    pins = layout.layer(info.layer, info.datatype)
    region = pya.Region(top_cell.begin_shapes_rec(pins)).merged()
    top_cell.shapes(drawn).insert(region)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top)
final_top.copy_tree(layout.cell(top_index))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in final.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty, as allowed")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is an orphan")
        errors += 1

# A DEF whose LEFs were not found loses its vias with a warning only.
for number in (21, 25, 35, 45, 55, 65):
    index = final.find_layer(number, 0)
    count = 0
    if index is not None:
        shapes = final_top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print(f"gds: {count} shapes on {number}/0")
    if number == 21 and count == 0:
        errors += 1

if errors:
    sys.exit(1)
# Without timestamps, the same layout streams to the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(out_file, save_options)
