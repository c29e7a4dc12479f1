# a GDS of another top cell, far smaller than the die
import pathlib
import sys

import klayout.db as db

folder = pathlib.Path(sys.argv[1])
gds = next(folder.glob("*.gds"))
layout = db.Layout()
top = layout.create_cell("hsb_chip_core")
top.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 100000, 100000))
gds.unlink()
layout.write(str(gds))
