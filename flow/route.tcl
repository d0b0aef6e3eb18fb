# Filler cells and detailed route on Metal1 to Metal5
source [file join [file dirname [info script]] load.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/6_1_groute.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Filler cells, plain ones only: decap cells break M1.b beside some cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas that the detailed routes still break get diodes in place of fillers, and the router
# connects them, up to three rounds. The diodes' incremental global route allows congestion, or it
# marks the guides congested and the detailed router refuses them (DRT-0352, strip trial).
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10 -allow_congestion
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_placement -verbose

write_db $out/6_route.odb
