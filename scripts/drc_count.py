# Items of a KLayout report database by rule, with the worst antenna ratios; fails on any item.
# With a windows file (x0 y0 x1 y1 in um per line), items within 2 um of a window's edge are shapes cut
# by the window and are counted apart, without failing.
# argv: report database, label, [windows file]
import sys

import klayout.db as db
import klayout.rdb as rdb

path, label = sys.argv[1], sys.argv[2]
windows = []
if len(sys.argv) > 3:
    with open(sys.argv[3]) as lines:
        for line in lines:
            x0, y0, x1, y1 = (float(field) for field in line.split())
            windows.append(db.DBox(x0, y0, x1, y1))
    if not windows:
        print(f"FAIL {label}: no window in {sys.argv[3]}")
        sys.exit(1)
cut_margin = 2.0


def item_box(item):
    box = db.DBox()
    for value in item.each_value():
        for test, shape in ((value.is_box, value.box), (value.is_polygon, value.polygon),
                            (value.is_edge_pair, value.edge_pair), (value.is_edge, value.edge),
                            (value.is_path, value.path)):
            if test():
                box += shape().bbox()
    return box


def at_cut(box):
    if box.empty():
        return False
    for window in windows:
        if window.enlarged(cut_margin, cut_margin).contains(box.p1) and window.enlarged(cut_margin, cut_margin).contains(box.p2):
            return (box.left - window.left < cut_margin or window.right - box.right < cut_margin or
                    box.bottom - window.bottom < cut_margin or window.top - box.top < cut_margin)
    return False

report = rdb.ReportDatabase("")
try:
    report.load(path)
except Exception as error:
    print(f"FAIL {label}: cannot read {path}: {error}")
    sys.exit(1)

counts = {}
first = {}
cut = 0
for item in report.each_item():
    rule = report.category_by_id(item.category_id()).name()
    if windows and at_cut(item_box(item)):
        cut += 1
        continue
    counts[rule] = counts.get(rule, 0) + 1
    if rule not in first:
        shapes = [value.to_s()[:120] for value in item.each_value() if not value.to_s().startswith("float")]
        ratios = [float(value.to_s().split(":")[1]) for value in item.each_value() if value.to_s().startswith("float")]
        first[rule] = "; ".join(shapes[:2]) + (f" (largest ratio {max(ratios):.1f})" if ratios else "")

if windows:
    print(f"{label}: {cut} items within {cut_margin} um of a window's edge, left out")
if not counts:
    print(f"{label}: no violation ({report.num_items() - cut} items)")
    sys.exit(0)
for rule in sorted(counts):
    print(f"FAIL {label}: {rule}: {counts[rule]}, first at {first[rule]}")
sys.exit(1)
