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
# LEF paths are made whole, because the reader counts a relative path from
# the DEF's folder, and a LEF it does not find only costs a warning: the
# partition then had no size, and its rotated and mirrored instances were
# placed by their origin alone, over u_part0 and the spine.
import os
lef_paths = [os.path.abspath(path) for path in lefs.split()]
missing = [path for path in lef_paths if not os.path.isfile(path)]
if missing:
    print(f"ERROR: LEF files not found: {' '.join(missing)}")
    sys.exit(1)
config.lef_files = lef_paths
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
# Every macro whose layout starts at its origin must stand where the DEF puts
# it: the lower left corner of its placed box is the DEF's location, in every
# orientation.
units = 1000
placements = {}
with open(def_file) as text:
    for line in text:
        fields = line.split()
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(fields[3])
        if len(fields) >= 9 and fields[0] == "-" and fields[3] == "+" and fields[4] in ("FIXED", "PLACED"):
            placements.setdefault(fields[2], []).append((int(fields[6]) / units, int(fields[7]) / units))
checked = 0
for inst in result.cell(top).each_inst():
    name = inst.cell.name
    if name.startswith("sg13g2_") or name.startswith("VIA_") or name not in placements:
        continue
    cell_box = inst.cell.dbbox()
    if abs(cell_box.left) > 0.001 or abs(cell_box.bottom) > 0.001:
        continue
    box = inst.dbbox()
    if not any(abs(box.left - x) < 0.001 and abs(box.bottom - y) < 0.001 for x, y in placements[name]):
        print(f"ERROR: an instance of {name} lies at ({box.left:.3f}, {box.bottom:.3f}), where the DEF places none")
        errors += 1
    checked += 1
print(f"{checked} macro instances checked against the DEF's locations")
if errors:
    sys.exit(1)
result.write(out)
print(f"wrote {out}: {sum(1 for _ in result.each_cell())} cells")
