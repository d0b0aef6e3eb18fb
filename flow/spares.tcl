# Spare-cell islands and the revision cells, for the placement stage
#
# An island is two rows of 18 kit cells: gates, two scan flops and two antenna diodes for a metal-only
# change, with tie cells of its own. Islands stand on a grid of about 200 x 200 um over the rows, and
# two stand in each bank channel at a third and two thirds of its height, since a channel cell is
# otherwise 350 um from the nearest island. Gate outputs stay open. The flops are clocked from
# clk_core and stitched into the scan chains like every other flop, so an ECO register is already
# clocked and on a chain.

namespace eval spares {}

proc spares::um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Island rows, west to east, each cell {kind index master}
set spares::lower_row {
  {flop 0 sg13g2_sdfrbpq_1} {tielo 0 sg13g2_tielo} {tiehi 0 sg13g2_tiehi} {flop 1 sg13g2_sdfrbpq_1}
}
set spares::upper_row {
  {nand2 0 sg13g2_nand2_1} {nand2 1 sg13g2_nand2_1} {tielo 1 sg13g2_tielo} {nor2 0 sg13g2_nor2_1}
  {nor2 1 sg13g2_nor2_1} {inv 0 sg13g2_inv_1} {inv 1 sg13g2_inv_1} {a21oi 0 sg13g2_a21oi_1}
  {tielo 2 sg13g2_tielo} {mux2 0 sg13g2_mux2_1} {xor2 0 sg13g2_xor2_1} {buf4 0 sg13g2_buf_4}
  {antenna 0 sg13g2_antennanp} {antenna 1 sg13g2_antennanp}
}

# Tie nets and their loads, each tie beside its loads and none with more than 8
set spares::ties {
  low_0  {tielo_0 L_LO} {flop_0 D flop_1 D nand2_0 A nand2_0 B nand2_1 A nand2_1 B}
  low_1  {tielo_1 L_LO} {nor2_0 A nor2_0 B nor2_1 A nor2_1 B inv_0 A inv_1 A a21oi_0 A1 a21oi_0 A2}
  low_2  {tielo_2 L_LO} {a21oi_0 B1 mux2_0 A0 mux2_0 A1 mux2_0 S xor2_0 A xor2_0 B buf4_0 A}
  high_0 {tiehi_0 L_HI} {flop_0 RESET_B flop_1 RESET_B}
}

proc spares::width {row} {
  set db [ord::get_db]
  set total 0
  foreach cell $row { incr total [[$db findMaster [lindex $cell 2]] getWidth] }
  return $total
}

# Rows by their lower edge: {y {orient {x0 x1} ...}}
proc spares::row_spans {block} {
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax]]
  }
  return $spans
}

proc spares::row_orient {spans y x0 x1} {
  if {![dict exists $spans $y]} { return "" }
  foreach span [dict get $spans $y] {
    lassign $span orient start end
    if {$start <= $x0 && $x1 <= $end} { return $orient }
  }
  return ""
}

# A box {x0 y0 x1 y1} is free if it overlaps no taken box
proc spares::free {box taken} {
  lassign $box x0 y0 x1 y1
  foreach other $taken {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 0 }
  }
  return 1
}

# Lower-left corner of the legal spot of a number of rows nearest to a point within a search box, or {}
proc spares::find_spot {block spans taken point search width rows} {
  set micron [$block getDbUnitsPerMicron]
  set row [expr {round($::row_height * $micron)}]
  set site [expr {round($::site_width * $micron)}]
  set floor [expr {round($::keepout_top * $micron)}]
  lassign $point px py
  lassign $search sx0 sy0 sx1 sy1
  set candidates {}
  for {set y [expr {(max($sy0, $floor) + $row - 1) / $row * $row}]} {$y + $rows * $row <= $sy1} {incr y $row} {
    for {set x [expr {($sx0 + $site - 1) / $site * $site}]} {$x + $width <= $sx1} {incr x [expr {4 * $site}]} {
      lappend candidates [list [expr {abs($x + $width / 2 - $px) + abs($y + $row - $py)}] $x $y]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y
    set box [list $x $y [expr {$x + $width}] [expr {$y + $rows * $row}]]
    set rows_there 1
    for {set count 0} {$count < $rows} {incr count} {
      if {[spares::row_orient $spans [expr {$y + $count * $row}] $x [expr {$x + $width}]] eq ""} { set rows_there 0 }
    }
    if {!$rows_there || ![spares::free $box $taken]} continue
    return [list $x $y]
  }
  return {}
}

# Boxes closed to spares: macros with their halo, full placement blockages (the notch, the rows under
# the plane table) and fixed cells
proc spares::taken_boxes {block} {
  set taken {}
  set halo [spares::um $::macro_halo]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isBlock]} {
      lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} continue
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $taken
}

# One island with its lower-left corner at x, y
proc spares::build {block spans index x y} {
  set db [ord::get_db]
  set micron [$block getDbUnitsPerMicron]
  set row [expr {round($::row_height * $micron)}]
  set prefix [format "spare_%02d" $index]
  set cells {}
  foreach cells_of_row [list $spares::lower_row $spares::upper_row] row_y [list $y [expr {$y + $row}]] {
    set orient [spares::row_orient $spans $row_y $x [expr {$x + [spares::width $cells_of_row]}]]
    set cell_x $x
    foreach cell $cells_of_row {
      lassign $cell kind number master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$number"]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      dict set cells "${kind}_$number" $inst
      incr cell_x [$master getWidth]
    }
  }

  foreach {net_name driver loads} $spares::ties {
    set net [odb::dbNet_create $block "${prefix}_$net_name"]
    [[dict get $cells [lindex $driver 0]] findITerm [lindex $driver 1]] connect $net
    foreach {cell pin} $loads { [[dict get $cells $cell] findITerm $pin] connect $net }
    $net setDoNotTouch 1
  }

  # Flops on clk_core and scan_en; the scan stitching gives them SCD and takes Q
  set clock [[$block findBTerm clk_core] getNet]
  set scan_enable [$block findNet scan_en]
  foreach number {0 1} {
    set flop [dict get $cells flop_$number]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm Q] connect [odb::dbNet_create $block "${prefix}_flop_${number}_q"]
  }

  return [llength [dict keys $cells]]
}

# Islands of the whole block; returns their count
proc spares::insert {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set spans [spares::row_spans $block]
  set width [expr {max([spares::width $spares::lower_row], [spares::width $spares::upper_row])}]

  # The bank block is closed to the grid, since its channels get islands of their own
  set taken [spares::taken_boxes $block]
  set bank_block [list [spares::um $::bank_x] [spares::um [expr {$::bank_y - $::macro_halo}]] \
    [spares::um [expr {$::corner_x - $::channel}]] [spares::um [expr {$::bank_top + $::macro_halo}]]]

  set index 0
  set cells 0

  # Bank channels: centred across, at a third and two thirds of the height
  for {set pair 0} {$pair < 4} {incr pair} {
    set x0 [expr {$::bank_x + $pair * $::pair_pitch + $::bank_width}]
    set search [list [um $x0] [spares::um $::bank_y] [spares::um [expr {$x0 + $::channel}]] [spares::um $::bank_top]]
    foreach fraction {1 2} {
      set point [list [spares::um [expr {$x0 + $::channel / 2}]] [spares::um [expr {$::bank_y + $fraction * $::bank_height / 3}]]]
      set spot [spares::find_spot $block $spans $taken $point $search $width 2]
      if {$spot eq {}} { error "spares: no room for an island in the channel of pair $pair" }
      lassign $spot x y
      incr cells [spares::build $block $spans $index $x $y]
      lappend taken [list $x $y [expr {$x + $width}] [expr {$y + 2 * [spares::um $::row_height]}]]
      puts [format "spares: island %02d in the channel of pair %d at (%.2f, %.2f) um" $index $pair [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
      incr index
    }
  }
  lappend taken $bank_block

  # Grid: one island per tile with rows, at the legal spot nearest to the tile's centre
  set columns [expr {round($::width / 200.0)}]
  set rows [expr {round($::height / 200.0)}]
  set tile_width [expr {$::width / $columns}]
  set tile_height [expr {$::height / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x0 [expr {$column * $tile_width}]
      set y0 [expr {$row * $tile_height}]
      set search [list [um $x0] [um $y0] [spares::um [expr {$x0 + $tile_width}]] [spares::um [expr {$y0 + $tile_height}]]]
      set point [list [spares::um [expr {$x0 + $tile_width / 2}]] [spares::um [expr {$y0 + $tile_height / 2}]]]
      set spot [spares::find_spot $block $spans $taken $point $search $width 2]
      if {$spot eq {}} continue
      lassign $spot x y
      incr cells [spares::build $block $spans $index $x $y]
      lappend taken [list $x $y [expr {$x + $width}] [expr {$y + 2 * [spares::um $::row_height]}]]
      incr index
    }
  }
  puts "spares: $index islands, $cells cells"

  # Gates, ties and diodes stay as built from here on, once their supply pins are connected (dont_touch
  # also keeps global_connect off them). The flops stay free, since the clock-tree stage and hold
  # repair reconnect their clock and scan pins.
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} { $inst setDoNotTouch 1 }
  }
  return $index
}

# The revision cells: the eight pairs side by side in one row at the legal spot nearest to the ring
# node's cells, each pair's two cells abutting, all fixed and with their nets out of every repair.
# The tie repair would otherwise put a new tie beside each bit's load and merge the bits onto shared
# tie nets, so that a metal change of one bit would move them all.
proc spares::place_revision_cells {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set pairs {}
  foreach inst [$block getInsts] {
    if {![regexp {g_stepping\\?\[(\d)\\?\]\.u_revision_cell\.u_(high|low)$} [$inst getName] -> bit kind]} continue
    dict set pairs $bit $kind $inst
  }
  if {[dict size $pairs] != 8} { error "spares: [dict size $pairs] revision cell pairs, 8 expected" }

  # Centre of the ring node's placed cells
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match u_register_ring.* [$inst getName]] || [string match *u_revision_cell* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set point [list [expr {round($x / $count)}] [expr {round($y / $count)}]]

  set taken [spares::taken_boxes $block]
  set width 0
  dict for {bit cells} $pairs {
    foreach kind {high low} { incr width [[[dict get $cells $kind] getMaster] getWidth] }
  }
  set span [expr {400 * $micron}]
  lassign $point px py
  set search [list [expr {$px - $span}] [expr {$py - $span}] [expr {$px + $span}] [expr {$py + $span}]]
  set spot [spares::find_spot $block [spares::row_spans $block] $taken $point $search $width 1]
  if {$spot eq {}} { error "spares: no room for the revision cells near the ring node" }
  lassign $spot cell_x cell_y
  set orient [spares::row_orient [spares::row_spans $block] $cell_y $cell_x [expr {$cell_x + $width}]]
  foreach bit [lsort -integer [dict keys $pairs]] {
    foreach kind {high low} {
      set inst [dict get $pairs $bit $kind]
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
      }
      incr cell_x [[$inst getMaster] getWidth]
    }
  }
  puts [format "spares: revision cells at (%.2f, %.2f) um, ring node centre (%.2f, %.2f) um" \
    [expr {[lindex $spot 0] / double($micron)}] [expr {$cell_y / double($micron)}] \
    [expr {$px / double($micron)}] [expr {$py / double($micron)}]]
}
