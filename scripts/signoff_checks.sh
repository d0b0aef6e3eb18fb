#!/usr/bin/env bash
# Sign-off of one revision and the project's own checks on its final database.
# $1: scan_converter (revision A) or scan_converter_strip (revision B). SIGNOFF_ARGS is passed to
# the sign-off run (for example --record).
set -u
cd "$(dirname "$0")/.."
revision=${1:?revision: scan_converter or scan_converter_strip}

source scripts/steps.sh

# The sign-off run takes longest, so it goes first, beside the own checks
mkdir -p build
signoff run signoff/$revision.toml ${SIGNOFF_ARGS:-} > build/signoff_$revision.log 2>&1 &
signoff_run=$!

# The antenna deck on the whole GDS takes about as long, so it runs beside it too
antenna_target=antenna-gds
[ "$revision" = scan_converter_strip ] && antenna_target=antenna-gds-strip
make $antenna_target > build/antenna_gds_$revision.log 2>&1 &
antenna_run=$!

case $revision in
  scan_converter)
    step scan_shift make scan-shift
    step scan_shift_bad make scan-shift-bad
    step four_state make four-state
    step four_state_bad make four-state-bad
    step utilization make utilization
    step utilization_bad make utilization-bad
    step floorplan env CHECK_DB=build/scan_converter/final.odb openroad -no_init -exit scripts/check_floorplan.tcl
    step clock_tree make clock-tree
    step clock_tree_bad make clock-tree-bad
    step spares make spares
    step spares_bad make spares-bad
    step direction make direction
    step direction_bad make direction-bad
    step drc_banks make drc-banks
    step drc_banks_bad make drc-banks-bad
    step antenna_gds_bad make antenna-gds-bad
    ;;
  scan_converter_strip)
    step strip make check-strip
    step strip_bad make check-strip-bad
    step utilization_strip make utilization-strip
    step scan_shift_strip make scan-shift-strip
    step clock_tree_strip make clock-tree-strip
    step spares_strip make spares-strip
    step direction_strip make direction-strip
    step drc_banks_strip make drc-banks-strip
    ;;
  *)
    echo "unknown revision $revision"
    exit 2
    ;;
esac

# A background run's status, with the end of its log: $1 process, $2 log, $3 lines
finish() {
  wait "$1"
  local status=$?
  tail -n "$3" "$2"
  return $status
}
step antenna_gds finish "$antenna_run" build/antenna_gds_$revision.log 20
step signoff finish "$signoff_run" build/signoff_$revision.log 40

echo "$revision: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
