# Fill, detailed route and antenna repair, shared by the route, ECO and strip stages

# Filler cells are plain ones only: decap cells break M1.b beside some cells. Antennas that the
# detailed routes still break get diodes in place of fillers, and the router connects them, up to
# three rounds. The diodes' incremental global route allows congestion, or it marks the guides
# congested and the detailed router refuses them (DRT-0352, strip trial).
proc fill_and_route {drc_report} {
  set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fillers
  global_connect
  check_placement -verbose
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10 -allow_congestion
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
  check_placement -verbose
}

# The nets that an ECO round touched (a dict of name and net) are routed again: their wires go, the
# round's incremental global route lays their guides with the banks open to it, and the fill, detailed
# route and antenna repair above finish them.
proc eco_route {touched reports stage_out} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $touched] nets to route again"
  open_banks_for_global_route
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage_out}_congestion.rpt
  close_banks
  fill_and_route $reports/${stage_out}_drc.rpt
}
