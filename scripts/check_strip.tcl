# Strip change targets: revision B (CHECK_DB) against revision A (REFERENCE_DB)
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(REFERENCE_DB)
set before [[$reference getChip] getBlock]
read_db $::env(CHECK_DB)
set after [ord::get_db_block]
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }
set micron [expr {double([$after getDbUnitsPerMicron])}]

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}
proc box_text {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Strip: the south edge rises by the smallest number of rows that holds at least 7.0% of revision A's
# row area, and nothing else of the outline moves
set row_step [expr {round(3.78 * $micron)}]
set total 0.0
set row_area {}
foreach row [$before getRows] {
  set box [$row getBBox]
  set index [expr {[$box yMin] / $row_step}]
  if {![dict exists $row_area $index]} { dict set row_area $index 0.0 }
  dict set row_area $index [expr {[dict get $row_area $index] + double([$box dx]) * [$box dy]}]
  set total [expr {$total + double([$box dx]) * [$box dy]}]
}
set old_die [$before getDieArea]
set new_die [$after getDieArea]
set rise [expr {[$new_die yMin] - [$old_die yMin]}]
if {$rise % $row_step} { fail "the south edge rose by [expr {$rise / $micron}] um, not a whole number of rows" }
set rows [expr {$rise / $row_step}]
set removed 0.0
for {set index 0} {$index < $rows} {incr index} { set removed [expr {$removed + [dict get $row_area $index]}] }
set share [expr {100 * $removed / $total}]
puts [format "strip: %d rows, %.2f um, %.3f%% of revision A's area for standard cells" $rows [expr {$rise / $micron}] $share]
if {$share < 7.0} { fail [format "strip share %.3f%% is under 7.0%%" $share] }
if {$rows > 0 && 100 * ($removed - [dict get $row_area [expr {$rows - 1}]]) / $total >= 7.0} {
  fail "strip of $rows rows is deeper than needed"
}
foreach edge {xMin xMax yMax} {
  if {[$new_die $edge] != [$old_die $edge]} { fail "die edge $edge moved" }
}
foreach row [$after getRows] {
  if {[[$row getBBox] yMin] < [$new_die yMin]} { fail "row [$row getName] lies below the new edge" }
}

# Macros and clock gates: same masters, places and orientations
set gates 0
set macros 0
foreach inst [$before getInsts] {
  set master [[$inst getMaster] getName]
  if {![$inst isBlock] && $master ne "sg13g2_slgcp_1"} continue
  if {[$inst isBlock]} { incr macros } else { incr gates }
  set other [$after findInst [$inst getName]]
  if {$other eq "NULL"} {
    fail "[$inst getName] is missing"
  } elseif {[[$other getMaster] getName] ne $master || [$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]} {
    fail "[$inst getName] changed its master, place or orientation"
  }
}
puts "strip: $macros macros and $gates clock gates compared"
if {$macros != 11 || $gates == 0} { fail "expected 11 macros and the clock gates" }

# Spare and stepping cells: revision A's base layers hold them, so revision B keeps every one of them
# with its master, place and orientation, and adds none
set spares 0
set stepping 0
foreach inst [$before getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    incr spares
  } elseif {[string match *u_revision_cell* $name]} {
    incr stepping
  } else continue
  set other [$after findInst $name]
  if {$other eq "NULL"} {
    fail "spare or stepping cell $name is missing"
    continue
  }
  set was [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set now [list [[$other getMaster] getName] {*}[$other getLocation] [$other getOrient]]
  if {$now ne $was} { fail "spare or stepping cell $name differs from revision A: $was, now $now" }
}
foreach inst [$after getInsts] {
  set name [$inst getName]
  if {([string match spare_* $name] || [string match *u_revision_cell* $name]) && [$before findInst $name] eq "NULL"} {
    fail "spare or stepping cell $name was added"
  }
}
puts "strip: $spares spare cells and $stepping stepping cells compared"
if {$spares == 0 || $stepping != 16} { fail "expected the spare islands and 16 stepping cells in revision A" }

# Pins: west, north, east and notch pins keep their shapes; south pins keep layer, x and size and
# rise with the edge, so order and spacing stay
set same 0
set south {}
foreach term [$before getBTerms] {
  set other [$after findBTerm [$term getName]]
  if {$other eq "NULL"} {
    fail "pin [$term getName] is missing"
    continue
  }
  if {[$term getSigType] in {POWER GROUND}} continue
  set old_boxes [lmap pin [$term getBPins] { lmap box [$pin getBoxes] { list [[$box getTechLayer] getName] {*}[box_text $box] } }]
  set new_boxes [lmap pin [$other getBPins] { lmap box [$pin getBoxes] { list [[$box getTechLayer] getName] {*}[box_text $box] } }]
  if {[[$term getBBox] yMin] == [$old_die yMin]} {
    set moved [lmap pin $old_boxes { lmap box $pin { lassign $box layer x0 y0 x1 y1; list $layer $x0 [expr {$y0 + $rise}] $x1 [expr {$y1 + $rise}] } }]
    if {$moved ne $new_boxes} { fail "south pin [$term getName] did not rise with the edge: $old_boxes to $new_boxes" }
    lappend south [list [[$other getBBox] xMin] [$term getName]]
  } else {
    if {$old_boxes ne $new_boxes} { fail "pin [$term getName] changed: $old_boxes to $new_boxes" }
    incr same
  }
}
puts "strip: $same west, north, east and notch pins unchanged, [llength $south] south pins"
if {[llength $south] == 0} { fail "no south pins found" }

# Moved standard cells, counted against revision A's cells with and without fill (the kit has no tap cells)
set fill 0
set fill_moved 0
set cells 0
set cells_moved 0
foreach inst [$before getInsts] {
  if {[$inst isBlock]} continue
  set other [$after findInst [$inst getName]]
  set is_fill [string match sg13g2_fill_* [[$inst getMaster] getName]]
  set moved [expr {$other eq "NULL" || [$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]}]
  if {$is_fill} {
    incr fill
    incr fill_moved $moved
  } else {
    incr cells
    incr cells_moved $moved
  }
}
set share [expr {100.0 * $cells_moved / $cells}]
set share_with_fill [expr {100.0 * ($cells_moved + $fill_moved) / ($cells + $fill)}]
puts [format "strip: %d of %d standard cells moved (%.2f%%), fill excluded" $cells_moved $cells $share]
puts [format "strip: %d of %d instances moved with fill (%.2f%%)" \
  [expr {$cells_moved + $fill_moved}] [expr {$cells + $fill}] $share_with_fill]
if {$share > 20.0} { fail [format "moved share %.2f%% is over 20%%" $share] }
if {$share_with_fill > 20.0} { fail [format "moved share with fill %.2f%% is over 20%%" $share_with_fill] }

if {$failures} {
  puts "strip check: $failures failures"
  exit 1
}
puts "strip check: pass"
