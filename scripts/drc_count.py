# Items of a KLayout report database by rule, with the worst antenna ratios; fails on any item
# argv: report database, label
import sys

import klayout.rdb as rdb

path, label = sys.argv[1], sys.argv[2]
report = rdb.ReportDatabase("")
try:
    report.load(path)
except Exception as error:
    print(f"FAIL {label}: cannot read {path}: {error}")
    sys.exit(1)

counts = {}
first = {}
for item in report.each_item():
    rule = report.category_by_id(item.category_id()).name()
    counts[rule] = counts.get(rule, 0) + 1
    if rule not in first:
        shapes = [value.to_s()[:120] for value in item.each_value() if not value.to_s().startswith("float")]
        ratios = [float(value.to_s().split(":")[1]) for value in item.each_value() if value.to_s().startswith("float")]
        first[rule] = "; ".join(shapes[:2]) + (f" (largest ratio {max(ratios):.1f})" if ratios else "")

if not counts:
    print(f"{label}: no violation ({report.num_items()} items)")
    sys.exit(0)
for rule in sorted(counts):
    print(f"FAIL {label}: {rule}: {counts[rule]}, first at {first[rule]}")
sys.exit(1)
