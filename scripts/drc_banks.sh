#!/usr/bin/env bash
# The kit's main and maximal DRC decks on the gaps between neighbouring banks of a GDS, which the
# block's sign-off DRC may run without the maximal deck. The cut leaves pieces of shapes along its
# edges, whose markers are left out (scripts/drc_count.py).
# $1: GDS, $2: top cell, $3: output folder
set -euo pipefail
gds=${1:?GDS}
top=${2:?top cell}
out=${3:?output folder}
drc=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
mkdir -p "$out"
# The decks take relative paths from the input's folder
out=$(realpath "$out")
gds=$(realpath "$gds")
rm -f "$out"/*.lyrdb
"${PYTHON_EXE:-python3}" "$(dirname "$0")/bank_gaps.py" "$gds" "$top" "$out/bank_gaps.gds"

klayout -b -r "$drc/ihp-sg13g2.drc" -rd input="$out/bank_gaps.gds" -rd topcell=bank_gaps -rd report="$out/main.lyrdb" \
  -rd threads=2 > "$out/main.log" 2>&1 &
main=$!
klayout -b -r "$drc/rule_decks/sg13g2_maximal.drc" -rd input="$out/bank_gaps.gds" -rd topcell=bank_gaps \
  -rd report="$out/maximal.lyrdb" -rd threads=2 > "$out/maximal.log" 2>&1 &
maximal=$!
status=0
wait $main || { echo "FAIL main deck stopped (see $out/main.log)"; status=1; }
wait $maximal || { echo "FAIL maximal deck stopped (see $out/maximal.log)"; status=1; }
"${PYTHON_EXE:-python3}" "$(dirname "$0")/drc_count.py" "$out/main.lyrdb" "main deck, bank gaps" "$out/bank_gaps.gds.windows" || status=1
"${PYTHON_EXE:-python3}" "$(dirname "$0")/drc_count.py" "$out/maximal.lyrdb" "maximal deck, bank gaps" "$out/bank_gaps.gds.windows" || status=1
exit $status
