#!/usr/bin/env bash
# Sign-off of both revisions and the project's own checks on their final databases.
# SIGNOFF_ARGS is passed to both sign-off runs (for example --record).
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

# The two sign-off runs take longest, so they go first and side by side
mkdir -p build
signoff run signoff/scan_converter.toml ${SIGNOFF_ARGS:-} > build/signoff_scan_converter.log 2>&1 &
revision_a=$!
signoff run signoff/scan_converter_strip.toml ${SIGNOFF_ARGS:-} > build/signoff_scan_converter_strip.log 2>&1 &
revision_b=$!

# Revision A
step scan_shift make scan-shift
step scan_shift_bad make scan-shift-bad
step four_state make four-state
step four_state_bad make four-state-bad
step utilization make utilization
step utilization_bad make utilization-bad
step floorplan env CHECK_DB=build/scan_converter/final.odb openroad -no_init -exit scripts/check_floorplan.tcl
step clock_tree make clock-tree
step clock_tree_bad make clock-tree-bad

# Revision B
step strip make check-strip
step strip_bad make check-strip-bad
step utilization_strip make utilization-strip
step scan_shift_strip make scan-shift-strip
step clock_tree_strip make clock-tree-strip

finish() {
  wait "$1"
  local status=$?
  tail -n 40 "$2"
  return $status
}
step signoff finish $revision_a build/signoff_scan_converter.log
step signoff_strip finish $revision_b build/signoff_scan_converter_strip.log

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
