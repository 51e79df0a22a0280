import re

import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
# LEF paths are given whole: the technology file counts them from the DEF's
# folder, and a DEF read from elsewhere would lose its vias.
config.lef_files = lefs.split()
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(design_def, options)
design = layout.top_cell()

# Each file fills the empty cells that the components made and brings cells
# of its own, but leaves a cell that an earlier file filled as it is, so that
# a block's GDS takes the kit's cells from the kit's files.
for path in cells_gds.split():
    reading = db.LoadLayoutOptions()
    reading.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, reading)

for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

used = [layout.cell(index) for index in design.called_cells()]
missing = sorted(cell.name for cell in used if cell.is_empty() and not re.fullmatch(allow_empty, cell.name))
if missing:
    raise RuntimeError(f"cells without a layout: {' '.join(missing[:20])}")

# No timestamps, so that the same layout gives the same file.
saving = db.SaveLayoutOptions()
saving.gds2_write_timestamps = False
layout.write(out, saving)
print(f"wrote {out}: {len(used)} cells under {design.name}")
