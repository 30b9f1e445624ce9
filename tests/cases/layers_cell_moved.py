# A copy of a level's GDS with one logic cell of the top cell moved east by one placement site (0.054 um).
# Usage: layers_cell_moved.py SOURCE COPY
import re
import sys

import klayout.db as db

source, copy = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
site = round(0.054 / layout.dbu)

for inst in top.each_inst():
    if re.match(r"(NAND2|NOR2|INV|AOI22|OAI22)x\d", inst.cell.name):
        break
else:
    sys.exit(f"case: {source} has no logic cell in {top.name}")

print(f"case: moved {inst.cell.name} at {inst.trans} by {site} database units east")
inst.transform(db.Trans(db.Vector(site, 0)))
layout.write(copy)
