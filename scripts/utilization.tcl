# Utilization of a database: standard-cell area, fill excluded, over core area minus macro area.
# Fails above UTILIZATION_LIMIT (percent).
read_db $::env(CHECK_DB)
set limit $::env(UTILIZATION_LIMIT)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Core: the die outline, which the rows fill from edge to edge
source [file join [file dirname [info script]] .. flow outline.tcl]
set core_area [die_area_um2 $block]

set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.2f%%: cells %.0f um2, core %.0f um2, macros %.0f um2, fill %.0f um2 (%s)" \
  $utilization $cell_area $core_area $macro_area $fill_area $::env(CHECK_DB)]
if {$utilization > $limit} {
  puts [format "FAIL utilization %.2f%% is above %s%%" $utilization $limit]
  exit 1
}
