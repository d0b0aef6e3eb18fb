# The gaps between neighbouring beam buffer banks, cut out of a GDS with 10 um on every side, as one
# flat GDS for the kit's DRC decks, and the cut windows in um, one per line, beside it (.windows)
# argv: GDS, top cell, output GDS
import sys

import klayout.db as db

source, top_name, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"FAIL bank gaps: no cell {top_name} in {source}")

banks = sorted((inst.bbox() for inst in top.each_inst() if inst.cell.name.startswith("RM_IHPSG13_2P_256x32")),
               key=lambda box: box.left)
if len(banks) != 8:
    sys.exit(f"FAIL bank gaps: {len(banks)} banks in {source}, not 8")

margin = int(round(10.0 / layout.dbu))
clips = []
for left, right in zip(banks, banks[1:]):
    if right.left - left.right > margin:
        continue
    box = db.Box(left.right - margin, min(left.bottom, right.bottom) - margin,
                 right.left + margin, max(left.top, right.top) + margin)
    clips.append(box)
    print(f"bank gap: {(right.left - left.right) * layout.dbu:.3f} um at x = {left.right * layout.dbu:.3f} um")
if not clips:
    sys.exit("FAIL bank gaps: no two banks stand within 10 um of each other")

gaps = layout.create_cell("bank_gaps")
for box in clips:
    gaps.insert(db.CellInstArray(layout.clip(top.cell_index(), box), db.Trans()))
layout.flatten(gaps.cell_index(), -1, True)
with open(target + ".windows", "w") as windows:
    for box in clips:
        window = box.to_dtype(layout.dbu)
        windows.write(f"{window.left:.3f} {window.bottom:.3f} {window.right:.3f} {window.top:.3f}\n")
options = db.SaveLayoutOptions()
options.select_cell(gaps.cell_index())
layout.write(target, options)
