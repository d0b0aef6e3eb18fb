# Floorplan: L-shaped outline, scan flops, macros, pins and the clock gate keep-out
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] outline.tcl]
set out $::env(OUT_DIR)

read_verilog $out/1_synth.v
link_design scan_converter
read_sdc constraints/func.sdc

# Outline
# The renderer takes the north-east corner, 40% of the width by half the height. pdngen's channel repair
# never ends on an L with these macros, so the floorplan starts on the bounding rectangle and the power
# grid step cuts die, core, rows and grid back to the L.
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Tracks on the cells' grid, 0.48 um across and 0.42 um up, on every signal layer
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Netlist clean-up and scan flops
# ABC's buffers go now, and placement repair sizes the nets again. The scan flops must replace the
# plain ones before the power grid exists, since scan_replace fails on a database with a grid.
remove_buffers
scan_replace
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set enable_pin [$inst findITerm SCE]
  if {$enable_pin ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $enable_pin connect $scan_enable
  }
}

# Macros, found by master and instance path
set banks {}
set neighbour_store {}
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob $master {
    RM_IHPSG13_2P_256x32* {
      if {![regexp {g_pair\\?\[(\d)\\?\].*u_bank_(even|odd)} $name -> pair parity]} {
        error "bank $name is not inside a g_pair bank_pair"
      }
      dict set banks $pair $parity $inst
    }
    RM_IHPSG13_1P_64x64* { lappend neighbour_store $inst }
    RM_IHPSG13_1P_256x32* {
      if {[string match *u_table_beam* $name]} { dict set tables beam $inst }
      if {[string match *u_table_plane* $name]} { dict set tables plane $inst }
    }
  }
}
if {[dict size $banks] != 4 || [llength $neighbour_store] != 1 || [dict size $tables] != 2} {
  error "expected 4 bank pairs, 1 neighbour store and 2 angle tables"
}

proc place_at {inst x y orient} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-60s %-5s (%8.2f %8.2f) (%8.2f %8.2f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}

# Beam buffer banks
# Each bank stands on its side with its pin edge facing the channel of its pair: the even bank R90
# (pins east), the odd bank R270 (pins west). Pairs stand back to back, pair_gap apart. The block stands
# above the south strip and the ring node and leaves the north band to the line interpolator.
foreach pair [lsort -integer [dict keys $banks]] {
  set x [expr {$bank_x + $pair * $pair_pitch}]
  place_at [dict get $banks $pair even] $x $bank_y R90
  place_at [dict get $banks $pair odd] [expr {$x + $bank_width + $channel}] $bank_y R270
}

# Neighbour store along the north edge, pins down towards the lanes
place_at $neighbour_store $store_x $store_y R0

# Angle tables at the east end of the lower arm, pins facing the geometry unit between them, with
# their halo reaching the east edge
place_at [dict get $tables beam] $table_x $table_beam_y R0
place_at [dict get $tables plane] $table_x $table_plane_y MX

# Rows stop 5 um short of every macro edge, which keeps the pin edges clear for the capture flops'
# access. Slivers under 10 um, such as the one east of the tables, are dropped since no strap reaches them.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# Pins
# Vertical edges take Metal3 pins and horizontal edges Metal2 pins, each on a track of its layer.
proc pin_on_edge {name edge position} {
  switch $edge {
    west   { place_pin -pin_name $name -layer Metal3 -location [list 0.5 $position] -pin_size {1.0 0.2} }
    notch_east { place_pin -pin_name $name -layer Metal3 -location [list [expr {$::corner_x - 0.5}] $position] -pin_size {1.0 0.2} }
    south  { place_pin -pin_name $name -layer Metal2 -location [list $position 0.5] -pin_size {0.2 1.0} }
    notch_north { place_pin -pin_name $name -layer Metal2 -location [list $position [expr {$::corner_y - 0.5}]] -pin_size {0.2 1.0} }
  }
}

# West edge: clock, reset and beam port in the middle of the north band, on Metal3 tracks
set west_pins {clk_core rst_core_n beam_tvalid beam_tuser beam_tlast beam_tready}
for {set bit 0} {$bit < 32} {incr bit} { lappend west_pins "beam_tdata\[$bit\]" }
set y [expr {round((($bank_top + $height) / 2 - [llength $west_pins] * 3.36) / 0.42) * 0.42}]
foreach name $west_pins {
  pin_on_edge $name west $y
  set y [expr {$y + 6.72}]
}

# Notch edges: voxel data on the south-facing edge, handshake on the west-facing one, both from the inner corner
set x [expr {$corner_x + 20.16}]
for {set bit 0} {$bit < 8} {incr bit} {
  pin_on_edge "voxel_tdata\[$bit\]" notch_north $x
  set x [expr {$x + 6.72}]
}
set y [expr {$corner_y + 20.16}]
foreach name {voxel_tvalid voxel_tlast voxel_tuser voxel_tready} {
  pin_on_edge $name notch_east $y
  set y [expr {$y + 6.72}]
}

# South edge: ring and its clock and reset in the west, then test control and the eight chains
set south_pins {clk_ring rst_ring_n ring_in_valid}
for {set bit 0} {$bit < 8} {incr bit} { lappend south_pins "ring_in_data\[$bit\]" }
lappend south_pins ring_out_valid
for {set bit 0} {$bit < 8} {incr bit} { lappend south_pins "ring_out_data\[$bit\]" }
lappend south_pins scan_en test_mode
set x 200.16
foreach name $south_pins {
  pin_on_edge $name south $x
  set x [expr {$x + 6.72}]
}
set x 480.0
for {set chain 0} {$chain < 8} {incr chain} {
  pin_on_edge "scan_in\[$chain\]" south $x
  pin_on_edge "scan_out\[$chain\]" south [expr {$x + 6.72}]
  set x [expr {$x + 120.0}]
}

write_db $out/2_floorplan.odb
