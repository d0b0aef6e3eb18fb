# Clock repeaters on a routed database (ECO_IN to ECO_OUT), on the extracted parasitics of
# flow/eco_extract.tcl. The ECO rounds upsize a clock driver whose loads see over 140 ps of slew, but
# an sg13g2_buf_16 has no larger size, and on a long H-tree net the far loads then stay slow: in run
# clock_eco revision B's u_geometry_unit_elevation_clk_level7_buffer_1 drove 965 um of wire to two
# loads, and the far one read 152.5 ps. Such a net gets an sg13g2_buf_8 halfway to its slowest load,
# which then drives that load and every load within 30 um of it. A database without such a net is
# written unchanged. The next ECO round repairs the timing that the moved arrivals change.
# The repeater delays its loads' registers, so only nets within 5 ps of the 150 ps limit get one: at
# 140 ps, revision A's same net (142.3 ps) got one too, and its latest register moved from 3.414 to
# 3.505 ns, the skew from 0.390 to 0.481 ns. A clock port's own net is treated alike, since the
# top's driver (sg13g2_buf_8 in the specification's port limits) cannot be sized either: in run
# eco_ready clk_core's first trunk buffer, about 650 um from the pin, read 150.8 ps.
source [file join [file dirname [info script]] stage.tcl]
set slew_limit 0.145
set reach [expr {30 * $micron}]

proc pin_slew {iterm} {
  get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max
}

# Clock nets over the limit behind the largest buffer or a clock port: {net {driver x y} slowest load}
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set worst 0.0
  set slowest NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_16"} { set driver [[$iterm getInst] getLocation] }
      continue
    }
    set slew [pin_slew $iterm]
    if {$slew > $worst} {
      set worst $slew
      set slowest $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] ni {clk_core clk_ring}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$driver eq "" || $worst <= $slew_limit} continue
  puts [format "eco repeaters: %s, %.1f ps at %s/%s" [$net getName] [expr {$worst * 1000}] \
    [[$slowest getInst] getName] [[$slowest getMTerm] getName]]
  lappend slow_nets [list $net $driver $slowest]
}
if {[llength $slow_nets] == 0} {
  write_input_unchanged "eco repeaters: no clock net over [expr {$slew_limit * 1000}] ps behind sg13g2_buf_16 or a clock port"
}

source [file join [file dirname [info script]] bank_routing.tcl]
source [file join [file dirname [info script]] route_tail.tcl]
take_fill
global_route -start_incremental

# A repeater halfway to the slowest load, for it and the loads near it. Halfway is taken along an L
# from the driver to the load whose corner is not in the notch, since such a net runs round it.
proc halfway {x0 y0 x1 y1} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set corner_x [expr {$x0}]
  set corner_y [expr {$y1}]
  if {$corner_x > $::corner_x * $micron && $corner_y > $::corner_y * $micron} {
    set corner_x $x1
    set corner_y $y0
  }
  set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2}]
  set first [expr {abs($corner_x - $x0) + abs($corner_y - $y0)}]
  if {$half <= $first} {
    set fraction [expr {$first ? double($half) / $first : 0.0}]
    return [list [expr {round($x0 + ($corner_x - $x0) * $fraction)}] [expr {round($y0 + ($corner_y - $y0) * $fraction)}]]
  }
  set rest [expr {abs($x1 - $corner_x) + abs($y1 - $corner_y)}]
  set fraction [expr {double($half - $first) / $rest}]
  return [list [expr {round($corner_x + ($x1 - $corner_x) * $fraction)}] [expr {round($corner_y + ($y1 - $corner_y) * $fraction)}]]
}
set touched {}
set new_cells {}
foreach item $slow_nets {
  lassign $item net driver slowest
  lassign $driver driver_x driver_y
  lassign [[$slowest getInst] getLocation] load_x load_y
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $load_x) + abs($y - $load_y) <= $reach} { lappend moved $iterm }
  }
  set name "[$net getName]_repeater"
  set repeated [odb::dbNet_create $block $name]
  $repeated setSigType CLOCK
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $repeated
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "${name}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $repeated
  $buffer setLocation {*}[halfway $driver_x $driver_y $load_x $load_y]
  $buffer setPlacementStatus PLACED
  dict set touched [$net getName] $net
  dict set touched $name $repeated
  lappend new_cells [$buffer getName]
  puts "eco repeaters: [$net getName] split, [llength $moved] loads behind ${name}_buffer"
}

# Legalization of the repeaters only, and the touched nets routed again
legalize_and_route $new_cells $touched $reports $stage_out

write_db $out/$stage_out.odb
