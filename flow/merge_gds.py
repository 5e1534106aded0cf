# Merge the routed DEF with the cells' and memories' layouts

import pya

# Read the DEF over the LEF views, taking every cell's drawn layout in place of its LEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.map_file = layer_map
config.lef_files = lefs.split()
config.macro_layout_files = layouts.split()
config.macro_resolution_mode = 2
config.read_lef_with_def = False
options.lefdef_config = config

print(f"Reading {routed}")
layout = pya.Layout()
layout.read(routed, options)

# Fail on a cell placed in the DEF that came without a drawn layout
# Some of the memories' own leaf cells are empty in the kit's layout, so only the placed cells are checked.
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"no cell {top} in {routed}")
placed = list(top_cell.each_child_cell())
missing = [layout.cell(index).name for index in placed if layout.cell(index).is_empty()]
print(f"Cells {len(placed)} placed in {top}")
if missing:
    print(f"Missing layouts: {' '.join(sorted(missing))}")
    raise SystemExit(1)

# Write the top cell and what it uses
layout.write(output, pya.SaveLayoutOptions())
print(f"Wrote {output}")
