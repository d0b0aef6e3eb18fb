# Placement: timing-driven global placement, electrical and setup repair, detailed placement
set stage_input 3_pdn
source [file join [file dirname [info script]] stage.tcl]

# Supplies of every cell, the scan flops included
global_connect

proc um {value} { expr {round($value * $::micron)} }

# Bank channels
# Metal5, the only signal layer over a bank, runs east-west, so a net whose pins lie along a channel
# has only the channel's Metal2 and Metal4. Packed to 60% by the placer (the trilinear interpolator's
# read selects in the channel of pair 3 and beside the inner corner), the channels sent 61 nets more
# than 200 um round the banks at the global route (run rework's scripts). Partial blockages hold the
# four pair channels and the one beside the inner corner to 40% during global placement; the
# detailed placer would take them for full blockages, so they go before legalization.
set channel_blockages {}
set channel_x {}
for {set pair 0} {$pair < 4} {incr pair} { lappend channel_x [expr {$bank_x + $pair * $pair_pitch + $bank_width}] }
lappend channel_x [expr {$corner_x - $channel}]
foreach x $channel_x {
  set blockage [odb::dbBlockage_create $block [um $x] [um $bank_y] [um [expr {$x + $channel}]] [um $bank_top]]
  $blockage setMaxDensity 40.0
  lappend channel_blockages $blockage
}

# South strip
# Revision B removes the strip's rows and moves their cells into the rows above it. With the strip
# used freely, run handoff's placement put 60,565 um2 of cells there (34% of the strip), among them a
# tight group of the trilinear interpolator under bank pair 3, which revision B then scattered into the
# crowded rows under the banks (setup -5.6 ns before its repair). A partial blockage holds the strip to
# 25% during global placement, so that the cells placed there are few and not in groups: 15,842 um2 in
# a trial at four threads on the same power grid, at the same timing after placement (+0.031 ns against +0.034 ns).
# A trial at 15% put 10,315 um2 there and ended placement at -0.878 ns. It goes with the channels'
# blockages before legalization.
set strip_blockage [odb::dbBlockage_create $block 0 0 [um $width] [um $strip_top]]
$strip_blockage setMaxDensity 25.0
lappend channel_blockages $strip_blockage

# Under the plane table
# The plane table stands above the strip with its pins on its north edge. Cells that the placer put in
# the rows under it reached those pins only round the table's west end, 600 to 900 um of wire for
# 140 to 240 um of span (trial). Those rows take no cells.
set plane_table {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
  if {$plane_table eq {} || [[$inst getBBox] yMin] < [[$plane_table getBBox] yMin]} { set plane_table $inst }
}
set box [$plane_table getBBox]
odb::dbBlockage_create $block [expr {[$box xMin] - [um $macro_halo]}] 0 [um $width] [expr {[$box yMin] - [um $macro_halo]}]

# Spare-cell islands, fixed before global placement (flow/spares.tcl)
source [file join [file dirname [info script]] spares.tcl]
spares::insert

# Antenna diodes beside the SRAMs' address inputs, fixed before global placement (flow/macro_diodes.tcl)
source [file join [file dirname [info script]] macro_diodes.tcl]
macro_diodes::insert

# Global placement
# The target density sits a little above the core's 52%, so the placer spreads cells evenly between
# the macros instead of packing them at the channel mouths.
global_placement -density 0.60 -timing_driven -routability_driven -skip_io
foreach blockage $channel_blockages { odb::dbBlockage_destroy $blockage }

# Revision cells beside the ring node, fixed and out of the tie repair below
spares::place_revision_cells

# Clock gate keep-out
# No clock gate may stand in the south strip that the second revision removes, nor in the row above
# it, because the gates are frozen then. Gates that the placer put there move up to the first row
# above the keep-out and stay fixed while the other cells are repaired and legalized.
set keepout [expr {round($keepout_top * $micron)}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set clock_gates [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { set inst } else continue
}]
foreach gate $clock_gates {
  lassign [$gate getLocation] x y
  if {$y < $keepout} {
    $gate setLocation [expr {$x / $site * $site}] $keepout
    $gate setPlacementStatus FIRM
  }
}

# Scan chains, by location on the global placement, so that repair sizes and buffers the scan nets
source [file join [file dirname [info script]] scan_chains.tcl]
scan::stitch 8 $reports $out

# Tie cells
# Synthesis leaves one tie cell of each kind, whose nets reach every SRAM byte mask and delay pin and
# the reset pin of every flop without a reset. The resizer does not buffer constant nets, so each of
# those pins first gets its own tie cell beside it. One tie cell per pin would then take 5% of the
# cell area (about 11,800 of them), so the ties within each 40 um square are merged in groups of up
# to 8 pins, the kit's fanout limit, into the tie nearest the group's middle. The spares' ties and the
# revision cells are dont_touch and stay as they are.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
set tie_bin [expr {40 * $micron}]
set tie_bins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo} || [$inst isDoNotTouch]} continue
  lassign [$inst getLocation] x y
  dict lappend tie_bins [list $master [expr {$x / $tie_bin}] [expr {$y / $tie_bin}]] [list $x $y $inst]
}
set ties_before 0
set ties_after 0
foreach bin [lsort [dict keys $tie_bins]] {
  set ties [lsort -integer -index 0 [lsort -integer -index 1 [dict get $tie_bins $bin]]]
  set groups [expr {([llength $ties] + 7) / 8}]
  incr ties_before [llength $ties]
  incr ties_after $groups
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ties [expr {$group * [llength $ties] / $groups}] [expr {($group + 1) * [llength $ties] / $groups - 1}]]
    set keep [lindex $members [expr {[llength $members] / 2}] 2]
    set keep_net [[lindex [$keep getITerms] 0] getNet]
    foreach term [$keep getITerms] { if {[$term isOutputSignal]} { set keep_net [$term getNet] } }
    foreach member $members {
      set tie [lindex $member 2]
      if {$tie eq $keep} continue
      foreach term [$tie getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        foreach load [$net getITerms] {
          if {$load eq $term} continue
          $load disconnect
          $load connect $keep_net
        }
        $term disconnect
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $tie
    }
  }
}
puts "tie cells: $ties_before merged into $ties_after"

# Electrical repair
# The kit's limits: slew 2.5 ns, capacitance per cell, fanout 8. Case analysis holds scan_en,
# test_mode and scan_in constant in func, and the resizer skips constant nets, which would leave
# scan_en driving every scan flop unbuffered. It is lifted for this repair only.
# Every switching port meets a buffer of its own, placed at the pin. The margins leave room for the
# longer routed wires, which sign-off found up to 50% over placement's estimate at SRAM outputs.
estimate_parasitics -placement
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $test_inputs
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_inputs

# Setup repair at the slow corner
# The margin covers the clock tree's skew, which placement with ideal clocks does not see.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2 -skip_last_gasp
puts "buffer chains: [remove_buffer_chains 10] followers removed"

# Cells in the notch
# The notch has no rows, but the global placer can leave loosely tied cells in it, such as the
# CORDIC tag delay lines, and repair can put buffers there on nets that pass the inner corner. One
# run had 33 cells there, a flop 576 um from the edge, out of the detailed placer's reach (DPL-0036).
# Each such cell moves to the nearer of the two inner edges before legalization.
proc leave_notch {} {
  set notch_x [um $::corner_x]
  set notch_y [um $::corner_y]
  set moved 0
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set west [expr {[$box xMax] - $notch_x}]
    set south [expr {[$box yMax] - $notch_y}]
    if {$west <= 0 || $south <= 0} continue
    lassign [$inst getLocation] x y
    if {$west < $south} {
      $inst setLocation [expr {$x - $west}] $y
    } else {
      $inst setLocation $x [expr {$y - $south}]
    }
    incr moved
  }
  puts "notch: $moved cells moved out"
}

# Detailed placement, then setup repair again on the legal placement, which moves cells by a few
# microns but long nets by more, and the slew and capacitance that the resizing changed
leave_notch
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2
puts "buffer chains: [remove_buffer_chains 10] followers removed"
repair_design -slew_margin 20 -cap_margin 20
leave_notch
detailed_placement
optimize_mirroring
macro_diodes::reconnect
foreach gate $clock_gates { $gate setPlacementStatus PLACED }
check_placement -verbose
global_connect

# Macros: fixed, inside the die and clear of the notch's blockage, on the manufacturing grid, apart
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {[$inst isBlock]} { set inst } else continue }]
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} { error "macro $name is not fixed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro $name lies outside the die"
  }
  foreach blockage [$block getBlockages] {
    if {[overlap $box [$blockage getBBox]]} { error "macro $name lies in a placement blockage" }
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
  foreach other $macros {
    if {$other ne $macro && [overlap $box [$other getBBox]]} { error "macros $name and [$other getName] overlap" }
  }
}

# Supplies: every power and ground pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    if {[$term getNet] eq "NULL"} { error "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected" }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/4_place.odb

# Timing at the slow corner, func mode
# Unconstrained endpoints, unclocked registers, loops and missing port delays stop the stage before any
# figure is reported.
estimate_parasitics -placement
set faults 0
foreach fault [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  puts [lindex $fault 0]
  foreach object [lrange $fault 1 end] { puts "  $object" }
  incr faults
}
if {$faults} { error "timing setup is incomplete" }
source [file join [file dirname [info script]] report_timing.tcl]
