# Revision B: the south strip given up, as a change on revision A's routed database (STRIP_FROM)
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] outline.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $::env(STRIP_FROM)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Strip depth
# Measured again on revision A's rows: the smallest number of rows from the south edge whose sites
# hold at least 7.0% of all row sites. Rows stop at the macros' halos, so this is the area for
# standard cells.
set row_step [expr {round($row_height * $micron)}]
set row_area {}
set total_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  set index [expr {[$box yMin] / $row_step}]
  if {![dict exists $row_area $index]} { dict set row_area $index 0.0 }
  dict set row_area $index [expr {[dict get $row_area $index] + $area}]
  set total_area [expr {$total_area + $area}]
}
set removed 0.0
set strip_rows 0
while {$removed < 0.07 * $total_area} {
  set removed [expr {$removed + [dict get $row_area $strip_rows]}]
  incr strip_rows
}
set strip_top [expr {$strip_rows * $row_step}]
puts [format "strip: %d rows, %.2f um, %.3f%% of the area for standard cells" \
  $strip_rows [expr {$strip_top / double($micron)}] [expr {100 * $removed / $total_area}]]
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [[$inst getBBox] yMin] < $strip_top} { error "macro [$inst getName] stands in the strip" }
}

# Strap ends on revision A's edge, for the new one
set old_edge [[$block getDieArea] yMin]
set edge_band [expr {round(1.0 * $micron)}]
set strap_start {}
foreach net_name {VDD VSS} {
  set lowest {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} { lappend lowest [$box yMin] }
    }
  }
  dict set strap_start $net_name [expr {$strip_top + [tcl::mathfunc::min {*}$lowest] - $old_edge}]
}

# Fill goes and comes back at the end, where no moved cell took its sites; the strip's own fill goes
# with the strip
source [file join [file dirname [info script]] route_tail.tcl]
take_fill

# Outline, rows and tracks
# The south die and core edges rise by the strip, and every other coordinate stays, so macros, pins
# and the grid above the strip keep their places. The rows are laid again from the new edge, which
# is a row edge of revision A, and cut at the macros as before.
set top [expr {$strip_top / double($micron)}]
set outline [list 0 $top $width $top $width $corner_y $corner_x $corner_y $corner_x $height 0 $height]
initialize_floorplan -site CoreSite -die_area $outline -core_area $outline
# cut_rows leaves whole every row that holds a fixed standard cell (ODB-0386), and the spare islands
# and revision cells are fixed: in run port_fixes_2 15 rows then ran through the banks and tables,
# fill went into the slivers east of the tables, and the final stage found their rails unconnected
# (PSM-0069). The fixed cells are placed for the cut and fixed again after it.
set fixed_cells {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    lappend fixed_cells $inst
    $inst setPlacementStatus PLACED
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10
foreach inst $fixed_cells { $inst setPlacementStatus FIRM }
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Power grid
# Rails, straps and via stacks of the strip go. The rail on the new edge and its via stacks stay whole,
# reaching below the edge as the rail on revision A's edge does, and each strap starts as far from
# the new edge as that net's straps started from revision A's edge.
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box yMax] > $strip_top && [$box yMin] >= $strip_top - $edge_band} continue
      if {![$box isVia] && [$box yMax] > $strip_top} {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [dict get $strap_start $net_name] [$box xMax] [$box yMax] [$box getWireShapeType]
      }
      odb::dbSBox_destroy $box
    }
  }
}

# Supply pins: every TopMetal1 strap, as in revision A
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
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

# South pins
# Each moves up by the strip with its layer, size and x, so order and spacing stay.
set south_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] >= $strip_top} continue
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    set size [list [expr {[$box dx] / double($micron)}] [expr {[$box dy] / double($micron)}]]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax] + 2 * $strip_top) / 2.0 / $micron}]
    lappend south_pins [list [$term getName] [$layer getName] $x $y $size]
  }
}
foreach pin $south_pins {
  lassign $pin name layer x y size
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}
puts "strip: [llength $south_pins] south pins moved up by [expr {$strip_top / double($micron)}] um"

# Sites beside the south pins
# A cell that the legalizer puts on a south pin's track in the new bottom row can have its own pin
# reached on Metal2 there, against the end of the pin (run handoff: net _29449_ on scan_in[0], a short
# that the detailed router kept through 64 iterations). Three sites either side of each moved pin
# stay free in that row, and a cell of the row that stood there moves with the strip's cells.
set pin_keepouts {}
foreach pin $south_pins {
  lassign $pin name layer x y size
  set box [list [expr {round(($x - 3 * 0.48) * $micron)}] $strip_top \
    [expr {round(($x + 3 * 0.48) * $micron)}] [expr {$strip_top + round($row_height * $micron)}]]
  odb::dbBlockage_create $block {*}$box
  lappend pin_keepouts $box
}
proc on_keepout {inst} {
  set bbox [$inst getBBox]
  foreach box $::pin_keepouts {
    lassign $box x0 y0 x1 y1
    if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} { return 1 }
  }
  return 0
}

# Cells of the strip
# They move up by the strip's depth, keeping their order, and the legalizer finds each the nearest free
# sites while every other cell stays locked. Under the banks the free sites can lie over 100 rows
# away, beyond the legalizer's default reach. Clock gates and macros stand above the strip and stay.
set moved {}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED}} continue
  lassign [$inst getLocation] x y
  if {$y >= $strip_top && [on_keepout $inst]} {
    $inst setPlacementStatus PLACED
    lappend moved $inst
  } elseif {$y < $strip_top} {
    $inst setLocation $x [expr {$y + $strip_top}]
    $inst setPlacementStatus PLACED
    lappend moved $inst
  } else {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1000 200}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set cells [llength [lmap inst [$block getInsts] { if {[$inst isBlock]} continue; set inst }]]
puts [format "strip: %d of %d standard cells moved out of the strip (%.2f%%)" \
  [llength $moved] $cells [expr {100.0 * [llength $moved] / $cells}]]

# Routing
# Every signal net is routed again from a new global route. Rerouting only the nets of the moved cells
# and pins was tried first (run strip_trial): the moved cells land on the wires of nets that pass over
# their new sites, and the detailed router's first pass had done 30% in 20 minutes with 14,567
# violations, against under 5 minutes for the whole block from new guides. The settings are revision A's.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
source [file join [file dirname [info script]] bank_routing.tcl]
open_banks_for_global_route
# Under the banks the strip takes 16 of the ring node's 42 rows, and its cells crowd the 26 rows that
# are left. The global route keeps overflows there, one track each on Metal3 to Metal5 in the first
# trial (99), which the detailed router absorbed. Fifty extra iterations still left 99 of them and
# took 20 minutes each time the router started them again, so it stops after 15.
global_route -congestion_report_file $reports/strip_congestion.rpt -verbose -allow_congestion -congestion_iterations 15
close_banks

# Fill, detailed route and antenna rounds, as in revision A. Diodes come only after the detailed
# route here: on the global routes each diode's incremental route ran the overflow iterations again.
fill_and_route strip $reports/strip_drc.rpt

write_db $out/7_1_strip.odb
