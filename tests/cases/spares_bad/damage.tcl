# The lower spare island of bank pair 1's channel taken out, and stepping bit 1's loads moved onto bit 0's net
set block [ord::get_db_block]

# Island
foreach inst [$block getInsts] {
  if {[regexp {g_pair\\?\[1\\?\].*u_bank_(even|odd)} [$inst getName] -> parity]} { set bank($parity) [$inst getBBox] }
}
set number ""
set lowest inf
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d\d)_} [$inst getName] -> candidate]} continue
  set box [$inst getBBox]
  if {[$box xMin] >= [$bank(even) xMax] && [$box xMax] <= [$bank(odd) xMin] && [$box yMin] < $lowest} {
    set lowest [$box yMin]
    set number $candidate
  }
}
if {$number eq ""} { error "no spare island in the channel of bank pair 1" }
# The island's cells and tie nets are dont_touch, which OpenDB holds against destroy and disconnect
foreach inst [$block getInsts] {
  if {![string match spare_${number}_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 } }
  odb::dbInst_destroy $inst
}
puts "damage: island $number removed"

# Stepping bits 0 and 1 on one net
set nets {}
foreach inst [$block getInsts] {
  if {![regexp {\[(\d+)\\?\][./]u_revision_cell} [$inst getName] -> bit]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} { dict set nets $bit $net }
  }
}
if {![dict exists $nets 0] || ![dict exists $nets 1]} { error "stepping bits 0 and 1 not found" }
set target [dict get $nets 0]
set origin [dict get $nets 1]
$target setDoNotTouch 0
$origin setDoNotTouch 0
foreach iterm [$origin getITerms] {
  if {![$iterm isInputSignal]} continue
  $iterm disconnect
  $iterm connect $target
}
$target setDoNotTouch 1
$origin setDoNotTouch 1
puts "damage: loads of [$origin getName] moved to [$target getName]"
