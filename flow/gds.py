"""Stream the final DEF to GDS, with the kit's cell and macro layouts."""

import sys

import klayout.db as db

kit, def_path, gds_path = sys.argv[1:4]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [f"{kit}/lef/sg13g2_tech.lef", f"{kit}/lef/sg13g2_stdcell.lef",
                    f"{kit}/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"]
lefdef.map_file = f"{kit}/sg13g2.map"
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Each cell that the DEF holds as an abstract takes its drawn layout.
replaced = set()
for source_path in (f"{kit}/gds/sg13g2_stdcell.gds", f"{kit}/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"):
    source = db.Layout()
    source.read(source_path)
    for cell in source.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

missing = [layout.cell(index).name for index in top.called_cells()
           if layout.cell(index).name not in replaced and layout.cell(index).is_ghost_cell()]
if missing:
    sys.exit(f"no layout for {', '.join(sorted(missing))}")

# No write time in the library and cell records, so that equal inputs give
# equal files.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_path, options)
print(f"wrote {gds_path}: {len(replaced)} cells from the kit")
