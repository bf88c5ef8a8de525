import sys

import klayout.db as db

# A cell layout file that also draws one M4 shape into an SRAM macro cell.
layout = db.Layout()
layout.dbu = 0.00025
cell = layout.create_cell("fakeram_256x64")
cell.shapes(layout.layer(40, 0)).insert(db.DBox(0.0, 0.0, 1.0, 0.1))
layout.write(sys.argv[1])
