# Power grid: Metal1 rails and TopMetal1 straps, which are also the block's supply pins
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] outline.tcl]
set out $::env(OUT_DIR)
read_db $out/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# Straps come in VDD and VSS pairs 5.62 um apart, the spacing of the SRAMs' supply bars, and repeat every
# 78.68 um (seven bar periods), so they lie on the bars of the upright macros. The offset puts a pair in
# every bank channel, in the gap at the notch edge and in the strip west of the banks. TopMetal2 belongs to the top and Metal5 stays
# free for signals over the SRAMs.
define_pdn_grid -name core -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 3.42 -pitch 78.68 -offset 34.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
# Their VDD!, VDDARRAY! and VSS! bars on Metal4 take via stacks up to the straps wherever the two meet:
# across the bars of the rotated banks, along them on the tables and the neighbour store.
# In the banks the bars lie east-west under the straps' columns. A stack as tall as the bar (4.42 um)
# closes Metal5, the only signal layer over a bank, wherever a bar meets a strap, so a route crossing a
# strap pair found half of its tracks shut (run rework: 489 of 497 detailed-route violations on
# Metal5 over the banks, shorts against these stacks). One row of cuts (5 Via4 and 2 TopVia1 cuts a
# stack) leaves 0.62 um of each bar to the stack.
set bank_master [lsearch -inline -glob $srams RM_IHPSG13_2P_*]
define_pdn_grid -name banks -macro -cells $bank_master -starts_with POWER -grid_over_pg_pins
add_pdn_connect -grid banks -layers {Metal4 TopMetal1} -max_rows 1
define_pdn_grid -name srams -macro -cells [lsearch -inline -all -not -glob $srams RM_IHPSG13_2P_*] \
  -starts_with POWER -grid_over_pg_pins
add_pdn_connect -grid srams -layers {Metal4 TopMetal1}

pdngen

# L outline
# The grid was built on the bounding rectangle. Rails, straps and vias in the notch go, and a rail or
# strap that crosses a notch edge keeps its parts in the west arm and under the notch. Via stacks and
# their patches that cross an edge go whole. The inner corner lies on a row edge, so the VSS rail there
# keeps its full width west of the corner only. East of it, the top row of the arm under the notch is
# removed below: with the stacks gone, that row's VSS rail was fed from one stack at its west end, and
# its clock buffers read a static drop of 0.47% at the far end (run signoff_1_1) against 0.21% once
# stacks were added there in a trial. Stacks cannot stand on that edge without reaching into the notch.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set notch_x [expr {round($corner_x * $micron)}]
set notch_y [expr {round($corner_y * $micron)}]
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y} continue
      if {![$box isVia] && [[$box getTechLayer] getName] in {Metal1 TopMetal1}} {
        set layer [$box getTechLayer]
        set type [$box getWireShapeType]
        if {[$box xMin] < $notch_x} {
          odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] $notch_x [$box yMax] $type
        }
        if {[$box yMin] < $notch_y && [[$box getTechLayer] getName] ne "Metal1"} {
          odb::dbSBox_create $wire $layer [expr {max([$box xMin], $notch_x)}] [$box yMin] [$box xMax] $notch_y $type
        }
      }
      odb::dbSBox_destroy $box
    }
  }
}
set outline [list 0 0 $width 0 $width $corner_y $corner_x $corner_y $corner_x $height 0 $height]
initialize_floorplan -site CoreSite -die_area $outline -core_area $outline
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != $notch_y || [$box xMax] <= $notch_x} continue
  set site [$row getSite]
  set sites [expr {($notch_x - [$box xMin]) / [$site getWidth]}]
  if {$sites > 0} {
    odb::dbRow_create $block "[$row getName]_west" $site [$box xMin] [$box yMin] [$row getOrient] HORIZONTAL $sites [$site getWidth]
  }
  odb::dbRow_destroy $row
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
odb::dbBlockage_create $block $notch_x $notch_y [expr {round($width * $micron)}] [expr {round($height * $micron)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $notch_x $notch_y \
    [expr {round($width * $micron)}] [expr {round($height * $micron)}]
}

# Supply pins: every TopMetal1 strap of the block
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} { set term [odb::dbBTerm_create $net $net_name] }
  foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  $term setSpecial
  set pin [odb::dbBPin_create $term]
  $pin setPlacementStatus FIRM
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

write_db $out/3_pdn.odb
