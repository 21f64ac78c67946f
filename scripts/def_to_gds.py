# Stream a routed DEF to GDS with the cells' own layouts.
# klayout -zz -r scripts/def_to_gds.py -rd def_file=IN.def -rd gds_file=OUT.gds
#   -rd lyt=TECH.lyt -rd lefs="TECH.lef CELLS.lef ..." -rd cell_gds="CELLS.gds ..."
#   [-rd allow_empty="MACRO ..."]
import os
import sys

import pya


# KLayout ends a script that calls sys.exit with status 0, so a failure
# leaves the process by hand
def fail(message):
    print(message, file=sys.stderr, flush=True)
    os._exit(1)


for name in ("def_file", "gds_file", "lyt", "lefs", "cell_gds"):
    if name not in globals():
        fail(f"def_to_gds: -rd {name}=... is missing")

lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = [os.path.abspath(path) for path in cell_gds.split()]
for path in [def_file] + lef_files + gds_files:
    if not os.path.isfile(path):
        fail(f"def_to_gds: no file {path}")

# Layer map and reader settings from the kit's technology; the LEF files are
# given with full paths, since the technology's own count from the DEF's folder
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Every cell has a FOREIGN name in its LEF, so it is taken from the GDS files
# in place of its LEF outline
options.lefdef_config.macro_resolution_mode = 0
options.lefdef_config.macro_layout_files = gds_files

layout = pya.Layout()
layout.read(def_file, options)

tops = layout.top_cells()
if len(tops) != 1:
    fail(f"def_to_gds: {len(tops)} top cells after reading the DEF")
top = tops[0]

# Every cell below the top must have a layout, but for macros that the kit
# ships as an abstract only
allowed = set(globals().get("allow_empty", "").split())
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA") and cell.name not in allowed:
        empty.append(cell.name)
if empty:
    fail(f"def_to_gds: {len(empty)} cells without a layout, such as {sorted(empty)[:5]}")

layout.write(gds_file)
print(f"def_to_gds: {top.name} with {len(top.called_cells())} cells below it, written to {gds_file}")
