# Streams a DEF to GDS with the kit's layer map and merges the cells' and
# macros' layouts. Run as: klayout -b -r flow/gds.py -rd def_file=... -rd top=...
#   -rd lefs="..." -rd gds_files="..." -rd out=...
import sys
import pya

KLAYOUT_TECH = pdk_root + "/ihp-sg13g2/libs.tech/klayout/tech"

technology = pya.Technology()
technology.load(KLAYOUT_TECH + "/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = KLAYOUT_TECH + "/sg13g2.map"
# LEF paths are given whole, because the technology's own list counts from
# the DEF's folder and a miss there only drops the vias with a warning.
config.lef_files = lefs.split()
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells from the LEFs are outlines only: empty them, keep the vias, and read
# the real layouts over them.
outlines = []
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
        outlines.append(cell.name)
# A cell met again in a later file (a partition's copy of a standard cell)
# keeps its first layout instead of doubling its shapes.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for name in gds_files.split():
    layout.read(name, merge)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
# Some of the kit's SRAM leaf cells are empty by design, so only cells that
# came as LEF outlines must have found a layout.
for name in outlines:
    cell = result.cell(name)
    if cell is not None and cell.is_empty():
        print(f"ERROR: cell {name} has no layout")
        errors += 1
for cell in result.top_cells():
    if cell.name != top:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
result.write(out)
print(f"wrote {out}: {sum(1 for _ in result.each_cell())} cells")
