# Routed top to GDS
#
# Run as: klayout -zz -r merge_gds.py -rd def_file=DEF -rd tech_file=LYT
#   -rd lef_files="TECH.lef CELLS.lef ..." -rd gds_files="CELLS.gds BLOCK.gds ..."
#   -rd black_boxes="MACRO ..." -rd out_file=GDS

import sys

import pya

# Read the routed DEF with the technology's layer map. The LEF files are
# given by absolute path, because the .lyt names them relative to the
# folder of the DEF and the vias are lost without them.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
layout = pya.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()
placed = {layout.cell(index).name for index in top.called_cells()}

# Empty the macros without layout. They stay black boxes, as in the kit's
# own flow, so no abstract shape is taken for metal.
boxes = set(black_boxes.split())
for name in sorted(placed & boxes):
    layout.cell(name).clear()
    print(f"gds: {name} kept as an empty black box")

# Move each abstract that a GDS file replaces out of the way, so that the
# file's own cell of that name is read whole. The DEF's own vias are kept. Kit cells that come again in
# a later file, inside the partition, are skipped, because the kit's GDS is
# read first and the copies are the same.
skip_options = pya.LoadLayoutOptions()
skip_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
replaced = set()
for path in gds_files.split():
    source = pya.Layout()
    source.read(path)
    names = {name for name in ({cell.name for cell in source.each_cell()} & placed) - replaced
             if not name.upper().startswith("VIA")}
    for name in names:
        layout.cell(name).name = f"{name}__abstract"
    print(f"gds: merging {path}, {len(names)} placed cells from it: {' '.join(sorted(names)[:8])}")
    layout.read(path, skip_options)
    for name in names:
        abstract = layout.cell(f"{name}__abstract")
        replacement = layout.cell(name).cell_index()
        for parent_index in list(abstract.each_parent_cell()):
            parent = layout.cell(parent_index)
            for instance in list(parent.each_inst()):
                if instance.cell_index == abstract.cell_index():
                    instance.cell_index = replacement
        abstract.delete()
    replaced |= names

# Stop on a placed cell that has no layout, the black boxes aside
placed = {layout.cell(index).name for index in top.called_cells()}
empty = sorted(name for name in placed - boxes if layout.cell(name).is_empty())
if empty:
    print(f"gds: {len(empty)} placed cells without layout: {' '.join(empty[:20])}")
    sys.exit(1)

# Keep only the block and the cells below it
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Write no time stamps, so that the same layout gives the same bytes and
# the hand-off checksum repeats on a rebuild
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print(f"gds: wrote {out_file}, top cell {top.name}, {len(placed)} cells below it")
