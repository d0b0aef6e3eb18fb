# One ECO round on a routed database (ECO_IN to ECO_OUT), on the extracted parasitics of
# flow/eco_extract.tcl: clock buffers upsized where the slew is high, electrical, setup and hold repair
# with the round's margins and without the weakest buffer, the new cells sized again on placement's
# wire estimate, and the touched nets routed again. A round with nothing to repair copies its input.
source [file join [file dirname [info script]] stage.tcl]

report_worst_slack -max
report_worst_slack -min
report_tns

# Nothing to repair: no setup or hold miss in func with the scan paths freed (the view that the repair
# below takes), no electrical miss and no clock-tree pin over 140 ps at the slow corner. The round
# then writes its input unchanged, since a detailed route over an unchanged database takes about
# 12 minutes for nothing.
proc worst_clock_pin_slew {} {
  set worst 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}
set test_inputs [get_ports {scan_en scan_in[*]}]
unset_case_analysis $test_inputs
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set clock_slew [worst_clock_pin_slew]
set_case_analysis 0 $test_inputs
puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses, clock pins up to %.1f ps" \
  $setup_slack $hold_slack $slew_misses $cap_misses [expr {$clock_slew * 1000}]]
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && $cap_misses == 0 && $clock_slew <= 0.14} {
  write_input_unchanged "eco: nothing to repair"
}

# Places, masters and nets before the edits. The nets count since a removed buffer leaves its loads on
# the net before it, whose wire does not reach them.
proc inst_state {inst} {
  list [$inst getLocation] [[$inst getMaster] getName] [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
}
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [inst_state $inst] }

# Clock buffers whose loads see over 140 ps of slew at the slow corner get the next size up, to
# sg13g2_buf_16 at most, so the trees stay under the 150 ps limit at every corner
set next_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set upsize {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > 0.14 && $driver ne "NULL" && [dict exists $next_size [[$driver getMaster] getName]]} {
    dict set upsize [$driver getName] $driver
  }
}
dict for {name inst} $upsize {
  $inst swapMaster [[ord::get_db] findMaster [dict get $next_size [[$inst getMaster] getName]]]
}
puts "eco: [dict size $upsize] clock buffers upsized"

# Repair: electrical limits and setup in func with the round's margins (ECO_MARGIN_PCT, ECO_SETUP_MARGIN),
# hold in func with the scan paths freed, then hold in shift for the scan ports
set_dont_use sg13g2_buf_1
source [file join [file dirname [info script]] bank_routing.tcl]
source [file join [file dirname [info script]] route_tail.tcl]
take_fill
# Buffers that the setup repair stacks in series go again (flow/buffer_chains.tcl): in run release's
# third round 45 sg13g2_buf_2 in series in the beam table's index logic took setup from +0.089 to
# -0.447 ns once routed.
source [file join [file dirname [info script]] buffer_chains.tcl]
global_route -start_incremental
unset_case_analysis $test_inputs
# The resizer builds the nets that this repair changes from the incremental global route. In run
# release's fourth round that route held net18318 as routed to one of its two loads (RSZ-0074; its
# extracted wire reaches both), and the error stopped the round. Such a round goes on with the
# repair on placement's estimate below, keeping what this one had done. (Estimating from placement
# before reading the SPEF instead left the timer's parasitics inconsistent, EST-0104.)
set repair_stopped 0
if {[catch {
  repair_design -slew_margin $::env(ECO_MARGIN_PCT) -cap_margin $::env(ECO_MARGIN_PCT)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  puts "buffer chains: [remove_buffer_chains 10] followers removed"
  repair_timing -hold -hold_margin 0.05
} message]} {
  if {![string match "*RSZ-0074*" $message]} { error $message }
  puts "eco: repair on the extracted parasitics stopped ($message), placement's estimate goes on"
  set repair_stopped 1
}

# The nets that the repair makes have no extracted parasitics, and the resizer takes them for
# wire-load nets: in run closure an sg13g2_buf_1 added by the second round drove 677 fF once routed,
# and the setup slack fell from -0.58 to -3.69 ns. A round adds no sg13g2_buf_1, and its new cells
# are sized again on placement's estimate of their wires. (Global-route estimates here stopped at
# an incomplete route of the congested incremental global route, RSZ-0074.)
# Buffer chains that this repair stacks go again below, but only followers whose two nets are both
# new, since removing a buffer joins the global routes of its nets. In run layout_fixes' second round
# the repair stacked seven buffers at one spot ahead of one that drove a routed net. With all eight
# taken out, the last removal stopped the round on GRT-0703 (no route segment at the pin position).
# With the routed net's buffer kept, the seven went and the round ran on.
set settled {}
foreach net [$block getNets] { dict set settled [$net getName] 1 }
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_MARGIN_PCT) -cap_margin $::env(ECO_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
# After a stopped repair, the incremental route does not hold the nets that this repair makes, and
# in run port_fixes_2's fourth round removing a buffer on one stopped the round (GRT-0013). The
# incremental route is then closed, which routes them, and opened again.
if {$repair_stopped} {
  global_route -end_incremental
  global_route -start_incremental
}
puts "buffer chains: [remove_buffer_chains 10 $settled] followers removed"
repair_timing -hold -hold_margin 0.05
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports {scan_in[*]}]
repair_timing -hold -hold_margin 0.05

# Legalization of the new and resized cells only, clock gates and all others locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of every net whose pins changed or moved are removed, and the router lays them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [inst_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { dict set touched [$net getName] $net }
}
eco_route $touched $reports $stage_out

write_db $out/$stage_out.odb
