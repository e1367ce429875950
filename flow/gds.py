# Streams the routed DEF to GDS, with the layouts of the kit's cells and SRAM merged in
#
# Run by KLayout with -rd for: design (the DEF), out, top, tech (.lyt), layer_map (.map), lefs
# and cells (both comma-separated lists of files).

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# Every LEF by its full path, since the .lyt would look for them beside the DEF and lose the vias.
lefdef.lef_files = lefs.split(",")
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False

# The cells come from their own GDS, never from their LEF abstracts.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = cells.split(",")

layout = pya.Layout()
layout.read(design, options)

# Layers that the map gives no GDS number (outlines, regions, blockages) are left out.
for index in list(layout.layer_indexes()):
    if layout.get_info(index).layer < 0:
        layout.delete_layer(index)

top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError("the DEF holds no cell named " + top)
empty = set()
for index in top_cell.each_child_cell():
    child = layout.cell(index)
    if child.is_empty():
        empty.add(child.name)
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)))

layout.write(out)
print("gds: wrote %s, top %s, %d cells" % (out, top, layout.cells()))
