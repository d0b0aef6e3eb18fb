# Holds a placed or routed database to the floorplan and scan targets
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc fail {message} { puts "FAIL $message"; incr ::failures }
proc um {value} { expr {$value / $::micron} }

# The flow's outline settings, held to the targets first
source [file join [file dirname [info script]] .. flow outline.tcl]
# Revision A's limit: placement is this revision's alone, since revision B is made from A's routed
# database and its own utilization check reads B's final database at 56%.
set utilization_limit 0.52
if {abs($width - 2 * $height) > 0.01} { fail "bounding box $width x $height um is not 2:1" }
if {abs(($width - $corner_x) / $width - 0.4) > $site_width / $width} { fail "notch is not 40% of the width" }
if {abs($corner_y - $height / 2) > 0.01} { fail "notch is not half the height" }
if {$strip_rows * $row_share < $strip_share} { fail "strip of $strip_rows rows removes less than 7%" }
if {($strip_rows - 1) * $row_share >= $strip_share} { fail "strip of $strip_rows rows is not the smallest" }
if {abs($keepout_top - $strip_top - $row_height) > 0.01} { fail "clock gate keep-out is not the strip and one row" }
set halo $macro_halo

# Outline: the L's bounding box, with the notch closed to placement
set die [$block getDieArea]
if {abs([um [$die xMax]] - $width) > 0.005 || abs([um [$die yMax]] - $height) > 0.005 || [$die xMin] != 0 || [$die yMin] != 0} {
  fail "die is not the $width x $height um box"
}
set notch_closed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[um [$box xMin]] <= $corner_x + 0.001 && [um [$box yMin]] <= $corner_y + 0.001 && [um [$box xMax]] >= $width - 0.001 && [um [$box yMax]] >= $height - 0.001} {
    set notch_closed 1
  }
}
if {!$notch_closed} { fail "no placement blockage covers the notch" }
proc in_notch {box} {
  expr {[um [$box xMax]] > $::corner_x + 0.001 && [um [$box yMax]] > $::corner_y + 0.001}
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_notch $box]} { fail "row [$row getName] reaches into the notch" }
}

# Cells, macros and utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set clock_gates 0
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    fail "[$inst getName] is not placed"
    continue
  }
  if {[in_notch $box]} { fail "[$inst getName] lies in the notch" }
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {$name eq "sg13g2_slgcp_1"} {
    incr clock_gates
    if {[um [$box yMin]] < $keepout_top} { fail "clock gate [$inst getName] at y = [um [$box yMin]] um is in the south strip" }
  }
  if {[$master isSequential] && ![string match sg13g2_slgcp* $name]} {
    incr flops
    if {![string match sg13g2_sdf* $name]} { lappend plain_flops [$inst getName] }
  }
}
set core_area [expr {$width * $height - ($width - $corner_x) * ($height - $corner_y)}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $core_area $macro_area]
if {$utilization > $utilization_limit} { fail [format "utilization above %.0f%%" [expr {100 * $utilization_limit}]] }
puts "clock gates $clock_gates, flops $flops"

# Macros: count, orientation, south floor with halo
set banks {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orient [$macro getOrient]
  if {[um [$box yMin]] - $halo < $keepout_top} { fail "macro $name with its halo reaches below y = $keepout_top um" }
  switch -glob [[$macro getMaster] getName] {
    RM_IHPSG13_2P_256x32* {
      regexp {g_pair\\?\[(\d)\\?\].*u_bank_(even|odd)} $name -> pair parity
      set want [expr {$parity eq "even" ? "R90" : "R270"}]
      if {$orient ne $want} { fail "bank $name is $orient, not $want" }
      dict set banks $pair $parity $box
    }
    RM_IHPSG13_1P_64x64* {
      if {$orient ne "R0" || [um [$box yMin]] < $corner_y} { fail "neighbour store $name is not upright along the north band" }
    }
    RM_IHPSG13_1P_256x32* {
      set want [expr {[string match *u_table_beam* $name] ? "R0" : "MX"}]
      if {$orient ne $want || [um [$box xMin]] < $corner_x || [um [$box yMax]] > $corner_y} {
        fail "angle table $name is not $want in the east arm"
      }
    }
  }
}
if {[llength $macros] != 11} { fail "[llength $macros] macros instead of 11" }
dict for {pair sides} $banks {
  set gap [expr {[um [[dict get $sides odd] xMin]] - [um [[dict get $sides even] xMax]]}]
  if {abs($gap - $channel) > 0.5} { fail "channel of bank pair $pair is $gap um" }
  set next [expr {$pair + 1}]
  if {[dict exists $banks $next]} {
    set gap [expr {[um [[dict get $banks $next even] xMin]] - [um [[dict get $sides odd] xMax]]}]
    if {$gap < $pair_gap - 0.001} { fail [format "banks of pairs %d and %d stand %.2f um apart, under %.2f um" $pair $next $gap $pair_gap] }
  }
}

# Antenna diodes: each SRAM input of flow/macro_diodes.tcl has a diode on its net within 40 um
source [file join [file dirname [info script]] .. flow macro_diodes.tcl]
set diode_pins [macro_diodes::pins $block]
set bare_pins {}
foreach pin $diode_pins {
  lassign $pin inst term net
  set box [$term getBBox]
  set covered 0
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] ne $macro_diodes::master} continue
    set diode [[$other getInst] getBBox]
    set distance [expr {abs(([$diode xMin] + [$diode xMax] - [$box xMin] - [$box xMax]) / 2) + abs(([$diode yMin] + [$diode yMax] - [$box yMin] - [$box yMax]) / 2)}]
    if {[um $distance] <= 40.0} { set covered 1 }
  }
  if {!$covered} { lappend bare_pins "[$inst getName]/[[$term getMTerm] getName]" }
}
puts "SRAM inputs that take diodes: [llength $diode_pins]"
if {[llength $diode_pins] == 0} { fail "no SRAM input takes a diode" }
if {[llength $bare_pins]} { fail "SRAM inputs without a diode within 40 um: [llength $bare_pins], such as [lindex $bare_pins 0]" }

# Pins: side and layer
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} { fail "supply pin $name on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  set boxes [concat {*}[lmap pin [$term getBPins] { $pin getBoxes }]]
  if {![llength $boxes]} { fail "pin $name is not placed"; continue }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fail "pin $name on $layer" }
  if {[in_notch $box] || [$box xMin] < 0 || [$box yMin] < 0 || [um [$box xMax]] > $width || [um [$box yMax]] > $height} {
    fail "pin $name lies outside the die"
  }
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set west [expr {$x < 1.0}]
  set south [expr {$y < 1.0}]
  set notch [expr {(abs($x - $corner_x) < 1.0 && $y > $corner_y && $y < $corner_y + 200) || \
                   (abs($y - $corner_y) < 1.0 && $x > $corner_x && $x < $corner_x + 200)}]
  switch -glob $name {
    beam_* - clk_core - rst_core_n { if {!$west} { fail "pin $name is not on the west edge" } }
    voxel_* { if {!$notch} { fail "pin $name is not on a notch edge beside the inner corner" } }
    ring_* - clk_ring - rst_ring_n - scan_* - test_mode { if {!$south} { fail "pin $name is not on the south edge" } }
    default { fail "pin $name has no side" }
  }
}

# Power grid layers: TopMetal1 straps and Metal1 rails, via stacks and their fill patches between them,
# nothing on TopMetal2
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal1 TopMetal1}} { fail "$net_name has a [$box getWireShapeType] on $layer" }
      if {[in_notch $box]} { fail "$net_name has a shape in the notch" }
    }
  }
}
foreach via [$block getVias] {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} { fail "via [$via getName] reaches TopMetal2" }
  }
}

# Scan: every flop a scan flop; once stitched, eight chains from scan_in to scan_out through buffers and
# hold delay cells only,
# chain 0 on clk_ring and chains 1 to 7 on clk_core, each flop on one chain, none ending on a
# synchronizer's first stage
if {[llength $plain_flops]} { fail "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]" }
set stitched 0
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data ne "NULL" && [$data getNet] ne "NULL"} { incr stitched }
}
# Scan inputs and port outputs that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] } }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} { lappend found [list flop $inst] }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set gate [$iterm getInst]
      switch -glob [[$gate getMaster] getName] {
        sg13g2_slgcp_* { set next [[$gate findITerm CLK] getNet] }
        sg13g2_buf_* { set next [[$gate findITerm A] getNet] }
      }
    }
    set net $next
  }
  return unknown
}
if {$stitched == 0} {
  fail "scan chains are not stitched"
} elseif {$stitched != $flops} {
  fail "$stitched of $flops scan inputs are connected"
} else {
  set on_chain 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set expected [expr {$chain == 0 ? "clk_ring" : "clk_core"}]
    set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    set last ""
    while {1} {
      if {[llength $loads] != 1} { fail "chain $chain: after [expr {$last eq {} ? {scan_in} : [$last getName]}] the chain reaches [llength $loads] scan inputs or ports"; break }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} { fail "chain $chain ends on port $object" }
        break
      }
      incr length
      if {[incr seen([$object getName])] > 1} { fail "chain $chain: [$object getName] is reached twice"; break }
      set clock [clock_of $object]
      if {$clock ne $expected} { fail "chain $chain: [$object getName] is clocked by $clock, not $expected" }
      set last $object
      set loads [scan_loads [[$object findITerm Q] getNet]]
    }
    if {$last ne "" && [string match *stage_first* [$last getName]]} { fail "chain $chain ends on the synchronizer stage [$last getName]" }
    puts "scan chain $chain: $length flops on $expected"
    incr on_chain $length
  }
  if {$on_chain != $flops} { fail "$on_chain of $flops flops lie on the eight chains" }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
