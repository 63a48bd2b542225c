import os
import sys

import pya

env = os.environ
design = env["DESIGN"]

# TECHNOLOGY
# The platform's layer map is used as it stands. Its LEF paths are relative
# to the DEF, so the LEF list is given here with full paths instead.
tech = pya.Technology()
tech.load(os.path.join(env["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
options = tech.load_layout_options
# The reader takes a relative path from the DEF's folder, so every LEF is
# made absolute; the slice's view in build/ was otherwise replaced by a dummy
# macro, and its mirrored copies landed on top of their neighbours.
lefs = [os.path.abspath(path) for path in [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split()]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# READ
layout = pya.Layout()
layout.read(env["DEF"], options)
for gds in env["CELL_GDS"].split():
    layout.read(gds)

# CHECK
# Every cell needs a layout, except the SRAMs, which the platform ships as
# abstracts only.
top = layout.cell(design)
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        empty.append(cell.name)
if empty:
    print("stream_gds: cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# WRITE
# Without time stamps the GDS is the same from run to run.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(env["OUT"], save)
print("stream_gds: wrote %s with %d child cells" % (env["OUT"], top.child_cells()))
