import os
import sys

import klayout.db as db

# CELL LAYOUTS
# The kit's cells and the tile's own GDS go into one library. The tile's GDS
# brings copies of the kit cells it uses, so a cell that is already there
# keeps its first layout.
library = db.Layout()
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in os.environ["GDS_FILES"].split():
    library.read(path, options)

# ROUTED TOP
# The DEF is read with the platform's layer map and LEF files, which are given
# by absolute path because the reader looks for them from the DEF's folder.
# Every cell that the DEF places is taken from the library above by its LEF
# FOREIGN name, and the run stops if one is missing.
technology = db.Technology()
technology.load(os.environ["TECH_FILE"])
reader = technology.load_layout_options
config = reader.lefdef_config
config.lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
config.macro_layouts = [library]
config.macro_resolution_mode = 2
reader.lefdef_config = config

top = db.Layout()
top.read(os.environ["INPUT_DEF"], reader)
top_cell = top.top_cell()

missing = []
for cell in top.each_cell():
    if cell.cell_index() != top_cell.cell_index() and cell.is_empty() and cell.child_cells() == 0:
        missing.append(cell.name)
if missing:
    sys.exit("no layout for cells: " + " ".join(sorted(missing)))

# OUTPUT
top.write(os.environ["OUTPUT_GDS"])
print("top cell", top_cell.name)
print("cells", top.cells())
print("wrote", os.environ["OUTPUT_GDS"])
