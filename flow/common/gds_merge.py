# Streams a routed DEF to GDS and puts in the layouts of its cells
#
# Run by KLayout: klayout -zz -r gds_merge.py -rd def_file=... -rd lefs="A B"
#   -rd gds_files="C D" -rd map_file=... -rd top=... -rd out=...
# A partition's GDS may stand among the gds_files, for the top.

import pya

lef_files = lefs.split()
cell_gds = gds_files.split()

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"gds merge: no cell {top} in {def_file}")

# Cell layouts
# Each placed master is a LEF abstract after the DEF is read (the reader's
# via cells, VIA_*, are not masters). Its contents are replaced by a copy of
# the cell's own tree from its GDS file. The memories' files share cell
# names whose contents differ, so each tree is copied from its own file and
# never merged by name.
placed = {layout.cell(index).name for index in top_cell.each_child_cell()}
placed = {name for name in placed if not name.startswith("VIA_")}
replaced = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    for name in sorted(placed - replaced):
        source = library.cell(name)
        if source is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
        replaced.add(name)

missing = sorted(placed - replaced)
if missing:
    raise RuntimeError("gds merge: no layout for " + ", ".join(missing))

# Pin shapes
# The top cell's pins land on each metal's pin datatype (2). Any part of them
# without drawn metal (datatype 0) under it gets that metal too, so that the
# pins are there for the checks and for the wires of the level above.
added = 0
for info in list(layout.layer_infos()):
    if info.datatype != 2:
        continue
    pins = pya.Region(top_cell.shapes(layout.layer(info)))
    if pins.is_empty():
        continue
    drawing_layer = layout.layer(pya.LayerInfo(info.layer, 0))
    bare = pins - pya.Region(top_cell.shapes(drawing_layer))
    top_cell.shapes(drawing_layer).insert(bare)
    added += bare.count()

# Abstract cells that the merge left behind
for index in list(layout.each_top_cell()):
    if index != top_cell.cell_index():
        layout.delete_cell_rec(index)

layout.write(out)
print(f"gds merge: {len(replaced)} cell layouts, {added} pin shapes drawn, into {out}")
