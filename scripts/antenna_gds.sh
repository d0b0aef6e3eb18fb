#!/usr/bin/env bash
# Antenna ratios of a GDS with the SRAMs' own metal and gates, by the kit's antenna deck changed to
# count a driver or diode only from the metal layer that joins it. The kit's deck counts a diode on a
# net from Metal1 up, even where only a higher metal joins it, and the flow's check does not see the
# wire inside the SRAMs.
# $1: GDS, $2: top cell, $3: folder for the deck, log and report
set -euo pipefail
gds=${1:?GDS}
top=${2:?top cell}
out=${3:?output folder}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
# The decks take relative paths from the input's folder
out=$(realpath "$out")
gds=$(realpath "$gds")
rm -f "$out/antenna.lyrdb"

# Each change must find its line, or the kit's deck has changed under the script
for pattern in "area(d) > 0.16 ? 1 : 0" "{ var =>" "area(#{var})" "script_dir = "; do
  if ! grep -qF "$pattern" "$decks/antenna.drc"; then
    echo "FAIL antenna deck: \"$pattern\" not found in $decks/antenna.drc"
    exit 1
  fi
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="${ANTENNA_THREADS:-4}" > "$out/antenna.log" 2>&1 || { tail -n 20 "$out/antenna.log"; echo "FAIL antenna deck stopped"; exit 1; }
"${PYTHON_EXE:-python3}" "$(dirname "$0")/drc_count.py" "$out/antenna.lyrdb" "antenna ($gds)"
