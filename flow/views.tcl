# Hand-off views of a final database at one corner (VIEW_CORNER) and mode (VIEW_MODE): the Liberty
# timing model in func mode, and at the slow corner the mode's resolved SDC and, in func mode, the pin
# file. VIEW_NAME names the revision's files.
source [file join [file dirname [info script]] outline.tcl]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set name $::env(VIEW_NAME)
set out $::env(OUT_DIR)
set views $out/views
file mkdir $views
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# One corner a session: with several loaded, the fast model got the slow corner's clock-to-output
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams { read_lef $kit/sg13g2_sram/lef/$sram.lef }
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_suffix.lib }
read_db $out/final.odb
read_spef $out/final_$corner.spef
set block [ord::get_db_block]

# Constraints of the mode, with the port budgets resolved against the routed trees
# The clock ports get no driving cell here, since the model would count it into every arc and the top
# then read hold about 25 ps better than flat timing does.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/$mode.sdc
if {$corner eq "slow"} { write_sdc -digits 4 $views/${name}_$mode.sdc }

# Timing model, functional mode
if {$mode ne "func"} { exit }
write_timing_model -library_name ${name}_$corner -cell_name scan_converter $views/${name}_$corner.lib
if {$corner ne "slow"} { exit }

# Pin file: name, direction, edge, layer and box of every pin shape, in um
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [format "%.3f %.3f" [expr {[$point getX] / $micron}] [expr {[$point getY] / $micron}]]
}
set pins [open $views/$name.pins w]
puts $pins "# outline [join $outline {, }]"
puts $pins "name,direction,use,edge,layer,x_min,y_min,x_max,y_max"
proc edge_of {box die} {
  if {[[$box getTechLayer] getName] eq "TopMetal1"} { return top }
  set notch_x [expr {round($::corner_x * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set notch_y [expr {round($::corner_y * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} { return notch_east }
  if {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} { return notch_north }
  return top
}
foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set direction [string tolower [$term getIoType]]
  set use [string tolower [$term getSigType]]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $pins [format "%s,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" [$term getName] $direction $use \
        [edge_of $box $die] [[$box getTechLayer] getName] [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
    }
  }
}
close $pins
