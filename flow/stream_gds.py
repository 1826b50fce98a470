# ============================================================================
# stream_gds.py : tm_part GDS from the final DEF
# ============================================================================

import pya

# ----------------------------------------------------------------------------
# DEF on the kit's layer map
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(in_def, technology.load_layout_options)
top = layout.cell(design)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Cells read from the DEF hold only their LEF shapes, so they are cleared and
# filled from the kit's GDS. Vias stay. The SRAM has no layout and is kept
# as an empty cell.
empty = set(empty_cells.split())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds.split():
    layout.read(gds)

# Only the design's own tree is written
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

missing = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.name not in empty]
if missing:
    raise RuntimeError("cells without layout: " + " ".join(missing))
for cell in output.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        raise RuntimeError("orphan cell " + cell.name)

output.write(out_gds)
print("gds: %d cells, %s empty" % (output.cells(), ", ".join(sorted(empty))))
