# A clock gate one site east and the first west pin one track up, both frozen in the strip change
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 480}] $y
  break
}
set pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {$y0 + 420}] $x1 [expr {$y1 + 420}]
