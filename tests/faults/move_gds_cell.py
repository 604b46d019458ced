#!/usr/bin/env python3
import sys

import klayout.db as db

path, cell = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(path)
top = layout.cell("orxeq")

# The first instance of the cell in the top moves one placement site (0.054 um) east.
chosen = next((instance for instance in top.each_inst() if instance.cell.name == cell), None)
if chosen is None:
    sys.exit(f"{path}: no instance of {cell} in orxeq")
before = chosen.trans
chosen.transform(db.Trans(db.Vector(round(0.054 / layout.dbu), 0)))
layout.write(path)
print(f"{cell} at {before} moved one site to {chosen.trans}")
