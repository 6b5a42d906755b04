# ----------------------------------------------------------------
# move_gds_cell.py    Copy of a GDS with one cell moved by a site
# ----------------------------------------------------------------

# Usage: $PYTHON_EXE tests/cases/move_gds_cell.py IN.gds OUT.gds
# The first instance of a logic cell in the top cell moves one site east.
# compare_masks.py must fail the copy against the original.

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
site = int(round(0.054 / layout.dbu))
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("NAND", "NOR", "INV", "BUF", "AOI", "OAI")):
        instance.transform(db.Trans(site, 0))
        print(f"{name} moved {site * layout.dbu:.3f} um east")
        break
else:
    sys.exit("no logic cell in the top cell")
layout.write(sys.argv[2])
