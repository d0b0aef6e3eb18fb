# Buffers for long wires on failing setup paths, on a routed database (ECO_IN to ECO_OUT), on the
# extracted parasitics of flow/eco_extract.tcl. The ECO rounds' setup repair cannot buffer a net on
# extracted parasitics (RSZ-0075, makeBufferedNet failed) and goes on with placement's estimate,
# which takes a net that routes round a bank for a short one. In run eco_ready an sg13g2_xnor2_1 in
# bank pair 3's channel drove 67 fF over about 300 um to u_geometry_unit.u_cordic_elevation.x_q[2][25]
# at 879 ps of slew, and the path stayed near -0.155 ns through five rounds. On each failing path
# the net with the largest slew over 300 ps gets an sg13g2_buf_8 beside its driver, which then drives
# only that buffer. The buffer delays the net's other loads too, which costs them no hold. A
# database without such a net is written unchanged.
source [file join [file dirname [info script]] stage.tcl]
set slew_floor 0.300

report_worst_slack -max
set drivers {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1 -corner slow] {
  set worst 0.0
  set worst_driver ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_driver $pin
    }
  }
  if {$worst_driver eq "" || $worst <= $slew_floor} continue
  dict set drivers [get_full_name $worst_driver] $worst
  puts [format "eco long wires: %s, %.0f ps on the path to %s (slack %.3f ns)" [get_full_name $worst_driver] \
    [expr {$worst * 1000}] [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
if {[dict size $drivers] == 0} {
  write_input_unchanged "eco long wires: no failing path with a net over [expr {$slew_floor * 1000}] ps"
}

source [file join [file dirname [info script]] bank_routing.tcl]
source [file join [file dirname [info script]] route_tail.tcl]
take_fill
global_route -start_incremental

set touched {}
set new_cells {}
dict for {name slew} $drivers {
  set pin [sta::find_pin $name]
  set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set output [$driver findITerm [get_property $pin lib_pin_name]]
  set net [$output getNet]
  set driven "[$net getName]_driven"
  set far [odb::dbNet_create $block $driven]
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    $iterm disconnect
    $iterm connect $far
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "${driven}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  dict set touched [$net getName] $net
  dict set touched $driven $far
  lappend new_cells [$buffer getName]
  puts "eco long wires: [$net getName] behind ${driven}_buffer"
}
global_connect

legalize_and_route $new_cells $touched $reports $stage_out

write_db $out/$stage_out.odb
