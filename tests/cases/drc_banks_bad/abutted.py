# Eight beam buffer banks in four pairs as the floorplan stands them, but with neighbouring pairs
# abutted. The kit's SRAM layout is read at run time.
# argv: output GDS
import os
import sys

import klayout.db as db

name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], f"ihp-sg13g2/libs.ref/sg13g2_sram/gds/{name}.gds"))
bank = layout.cell(name)
top = layout.create_cell("banks_abutted")
width, height, channel = 702.83, 136.97, 96.0
for pair in range(4):
    x = 178.64 + pair * (2 * height + channel)
    top.insert(db.DCellInstArray(bank.cell_index(), db.DTrans(db.DTrans.R90, db.DVector(x + height, 158.76))))
    x_odd = x + height + channel
    top.insert(db.DCellInstArray(bank.cell_index(), db.DTrans(db.DTrans.R270, db.DVector(x_odd, 158.76 + width))))
options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(sys.argv[1], options)
