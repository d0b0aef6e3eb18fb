# An sg13g2_inv_1 whose input pin carries a Metal1 wire 2000 um long: about 1650 times its gate area,
# against the limit of 200. The kit's cell layout is read at run time.
# argv: output GDS
import os
import sys

import klayout.db as db

layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_bad")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans()))
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.DBox(-2000.0, 1.6, 0.5, 1.8))
options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(sys.argv[1], options)
