# Fill, detailed route and antenna repair, shared by the route, ECO and strip stages
source [file join [file dirname [info script]] macro_diodes.tcl]

# Fill stays where it stands. A stage takes the fill out before its edits and fills every gap again
# afterwards. Where a gap is unchanged, the new fill lies exactly as the old did, and once the
# stage's last detailed route is done each such cell takes the old cell's name back, so a change
# moves only the fill of the gaps that its own cells changed (in release 1.0 every stage placed all
# fill again under new names, and revision B counted 61.5% of its instances as moved). The placer of
# fill ignores fill already placed, so the old cells cannot simply be put back before it runs, and
# the detailed router keeps the names it has seen, so the names change only after its last run.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
proc take_fill {} {
  set ::taken_fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::fill_masters} continue
    lappend ::taken_fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
}

proc restore_fill_names {} {
  if {![info exists ::taken_fill]} return
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::fill_masters} { dict set placed "[$inst getLocation] $master [$inst getOrient]" $inst }
  }
  set kept 0
  foreach fill $::taken_fill {
    lassign $fill name master x y orient
    set key "$x $y $master $orient"
    if {![dict exists $placed $key]} continue
    [dict get $placed $key] rename $name
    incr kept
  }
  puts "fill: $kept of [llength $::taken_fill] fill cells back at their places"
  unset ::taken_fill
}

# Filler cells are plain ones only: decap cells break M1.b beside some cells. Antennas that the
# detailed routes still break get diodes in place of fillers, and the router connects them, up to
# three rounds. The diodes' incremental global route allows congestion, or it marks the guides
# congested and the detailed router refuses them (DRT-0352, strip trial). The repair keeps every ratio
# 15% under the limit, since the check does not count the SRAMs' own wire behind their pins, up to 12%
# of the limit at the data, clock and enable pins (the address pins have diodes, flow/macro_diodes.tcl).
# The antenna repair sets each gate that it protects to PLACED once its diodes are placed, fixed
# cells too: in run port_fixes_2's route stage a spare flop on a clock leaf lost its FIRM status so.
# Every cell that was fixed before the repair is fixed again after it.
proc fill_and_route {stage drc_report} {
  filler_placement -prefix "FILL_${stage}_" $::fill_masters
  global_connect
  check_placement -verbose
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] || [[$inst getMaster] getName] in $::fill_masters} continue
    if {[$inst getPlacementStatus] eq "FIRM"} { lappend fixed [$inst getName] }
  }
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 15 -allow_congestion
    filler_placement -prefix "FILL_${stage}_${round}_" $::fill_masters
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
  set unfixed 0
  foreach name $fixed {
    set inst [[ord::get_db_block] findInst $name]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus FIRM
      incr unfixed
    }
  }
  puts "antennas: $unfixed fixed cells fixed again"
  check_placement -verbose
  route_unrouted $drc_report
  restore_fill_names
}

# Nets with pins but no wire after the detailed route get guides from a full global route and a
# detailed route of their own; any that are still unrouted stop the stage. The incremental global
# route gave no guide to two 2-pin nets of repair buffers in the strip in round 6_8 of run eco_ready,
# the detailed router passed them over without a violation, every later round left them so, and
# sign-off found them open. A full global route on a copy of that final database gave them guides and
# the detailed router routed both, with no violation.
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend nets [$net getName] }
  }
  return $nets
}
proc route_unrouted {drc_report} {
  set nets [unrouted_nets]
  if {[llength $nets] == 0} return
  puts "route: [llength $nets] nets with no wire ([join [lrange $nets 0 9] {, }]), full global route"
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.0
  open_banks_for_global_route
  global_route -allow_congestion
  close_banks
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set nets [unrouted_nets]
  if {[llength $nets]} { error "route: [llength $nets] nets still have no wire: [join [lrange $nets 0 9] {, }]" }
}

# The nets that an ECO round touched (a dict of name and net), and those that the SRAM pins' diodes
# changed, are routed again: their wires go, the round's incremental global route lays their guides
# with the banks open to it, and the fill, detailed route and antenna repair above finish them.
proc eco_route {touched reports stage_out} {
  set touched [dict merge $touched [macro_diodes::reconnect]]
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $touched] nets to route again"
  open_banks_for_global_route
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage_out}_congestion.rpt
  close_banks
  fill_and_route $stage_out $reports/${stage_out}_drc.rpt
}

# An ECO stage's new cells (a list of names) are legalized with every other cell locked, and the nets
# that it touched are routed again
proc legalize_and_route {new_cells touched reports stage_out} {
  set new {}
  foreach name $new_cells { dict set new $name 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED" || [dict exists $new [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  eco_route $touched $reports $stage_out
}
