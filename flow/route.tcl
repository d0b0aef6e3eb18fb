# Filler cells and detailed route on Metal1 to Metal5
source [file join [file dirname [info script]] load.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/6_1_groute.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Filler cells, detailed route and antenna repair
source [file join [file dirname [info script]] bank_routing.tcl]
source [file join [file dirname [info script]] route_tail.tcl]
fill_and_route route $reports/route_drc.rpt

write_db $out/6_route.odb
