# GDS of the routed block, run by KLayout with -rd for each path below
import os
import sys

import pya

# The technology file gives the LEF and DEF layer map. Its LEF list is
# relative to the DEF's folder, so the LEFs are named here in full, or the
# vias would be lost with only a warning.
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in (tech_lef, cell_lef, sram_lef)]
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts from the kit
sources = []
for path in (cell_gds, sram_gds):
    source = pya.Layout()
    source.read(path)
    sources.append(source)

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    for source in sources:
        if source.has_cell(cell.name):
            cell.clear()
            cell.copy_tree(source.cell(cell.name))
            break
    else:
        missing.append(cell.name)
if missing:
    print("gds: no layout for " + ", ".join(sorted(missing)[:10]))
    sys.exit(1)

# Pin shapes are copied from the pin datatype to the drawing one, or wires
# that end on a pin would end short of metal.
pin_datatype = 16
drawing_datatype = 20
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype or not 67 <= info.layer <= 72:
        continue
    target = layout.layer(pya.LayerInfo(info.layer, drawing_datatype))
    shapes = top.shapes(index)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(target).insert(shape)
            copied += 1

layout.write(out)
print("gds: %d cells, %d pin shapes copied to drawing, written to %s"
      % (layout.cells(), copied, out))
