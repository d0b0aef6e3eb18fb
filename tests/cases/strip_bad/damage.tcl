# A clock gate and a spare cell one site east and the first west pin one track up, all frozen in the strip change
set block [ord::get_db_block]

# OpenDB moves no FIRM instance, so each cell is released for the move and fixed again
proc move_east {inst} {
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 480}] $y
  $inst setPlacementStatus $status
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  move_east $inst
  break
}
set spare [$block findInst spare_00_inv_0]
if {$spare eq "NULL"} { error "no spare cell spare_00_inv_0 to move" }
move_east $spare

set pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {$y0 + 420}] $x1 [expr {$y1 + 420}]
