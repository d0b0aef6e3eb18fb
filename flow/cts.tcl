# Clock trees, then setup and hold repair at both corners on the built trees
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] outline.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/4_place.odb
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set clock_gates [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { set inst } else continue
}]

# Legalization that keeps the clock gates out of the strip and the row above it. The tree builder
# moves each gate towards its registers, so a gate that ends up below the keep-out goes up to its
# first row and stays fixed there.
proc legalize_above_strip {} {
  set keepout [expr {round($::keepout_top * [[ord::get_db_block] getDbUnitsPerMicron])}]
  detailed_placement
  set moved 0
  foreach gate $::clock_gates {
    lassign [$gate getLocation] x y
    if {$y < $keepout} {
      $gate setLocation $x $keepout
      $gate setPlacementStatus FIRM
      incr moved
    }
  }
  if {$moved} {
    puts "clock gates: $moved moved above the strip's keep-out"
    detailed_placement
  }
}

# SRAM clock pins
# The SRAMs get a tree of their own from the clock port, which clocks them about 2 ns ahead of the
# registers at the slow corner. Their input hold (about 1.1 ns at the slow corner) is then met without
# delay cells, which had taken 1,420 cells in the bank channels and overflowed their vertical routing,
# and the read paths gain the same time. The write and address paths have the slack to give.
set core_clock [[$block findBTerm clk_core] getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $core_clock} continue
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}

# Clock trees
# The kit's fanout limit of 8 binds clock nets too: leaf clusters of at most 8 sinks. A buffer every
# 200 um on the trunks keeps the insertion delay down, since buffers every 100 um made 18 levels
# (3.4 ns at the slow corner) from the west edge to the far end of the die. Trunk and leaf buffers are
# sg13g2_buf_8: with the builder's default of sg13g2_buf_16 throughout, 2,611 clock buffers took
# 118,000 um2, 8% of the cell area. The SRAMs are sinks of
# the register tree, balanced with it, and their input hold is met with delay cells by the hold repair below.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8} -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets

# Registers that the clusters left far from their leaf buffer hang on long clock wires, which broke
# the 150 ps clock slew at the typical corner. The buffer that drives such a wire becomes an
# sg13g2_buf_16. Repeaters on those wires instead (repair_clock_nets -max_wire_length 250, 170 of
# them) spread the registers' clock arrivals by 1.2 ns.
set micron [$block getDbUnitsPerMicron]
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$driver eq "NULL" || [[$driver getMaster] getName] ne "sg13g2_buf_8"} continue
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$span > 250 * $micron} {
    $driver swapMaster $strong_buffer
    incr upsized
  }
}
puts "clock buffers: $upsized driving over 250 um become sg13g2_buf_16"

# SRAM clock tree, built here since the tree builder fails on a second run in one session: a buffer
# beside each SRAM's clock pins, branch buffers for four SRAMs each in order along x, and a root at
# the clock port. Long branches get repeaters.
proc clock_buffer {name master input_net output_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
set leaves {}
foreach iterm $sram_clock_pins { dict lappend leaves [[$iterm getInst] getName] $iterm }
set leaf_nets {}
set index 0
foreach name [dict keys $leaves] {
  set pins [dict get $leaves $name]
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  set net [new_clock_net "sram_clock_leaf_$index"]
  foreach iterm $pins { $iterm connect $net }
  lappend leaf_nets [list $x $y $net]
  incr index
}
set leaf_nets [lsort -real -index 0 $leaf_nets]
set sram_clock [new_clock_net sram_clock]
set branch_count [expr {([llength $leaf_nets] + 3) / 4}]
for {set branch 0} {$branch < $branch_count} {incr branch} {
  set members [lrange $leaf_nets [expr {$branch * 4}] [expr {$branch * 4 + 3}]]
  set branch_net [new_clock_net "sram_clock_branch_$branch"]
  set x 0.0
  set y 0.0
  foreach member $members {
    lassign $member leaf_x leaf_y leaf_net
    set index [string range [$leaf_net getName] [string length sram_clock_leaf_] end]
    clock_buffer "sram_clock_leaf_buffer_$index" sg13g2_buf_8 $branch_net $leaf_net $leaf_x $leaf_y
    set x [expr {$x + $leaf_x / [llength $members]}]
    set y [expr {$y + $leaf_y / [llength $members]}]
  }
  clock_buffer "sram_clock_branch_buffer_$branch" sg13g2_buf_16 $sram_clock $branch_net $x $y
}
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
clock_buffer sram_clock_root sg13g2_buf_16 $core_clock $sram_clock [expr {[$port_box xMax] + 2000}] [$port_box yMin]
repair_clock_nets


# The tree builder leaves the root of a small tree driving all its clusters (16 on clk_ring's
# register tree). Such a buffer gets siblings on the same input net, each taking at most 8 of its
# loads by position, so the level and the tree's balance stay as built.
set max_clock_fanout 8
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {$driver eq "NULL" || [llength $loads] <= $max_clock_fanout} continue
  set buffer [$driver getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "clock net [$net getName] has [llength $loads] loads behind [[$buffer getMaster] getName]"
  }
  set input_net [[$buffer findITerm A] getNet]
  set ordered [lsort -integer -index 0 [lmap iterm $loads { list [lindex [[$iterm getInst] getLocation] 0] $iterm }]]
  set groups [expr {([llength $ordered] + $max_clock_fanout - 1) / $max_clock_fanout}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * [llength $ordered] / $groups}] [expr {($group + 1) * [llength $ordered] / $groups - 1}]]
    set sibling [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split_$group"]
    set sibling_net [odb::dbNet_create $block "[$net getName]_split_$group"]
    $sibling_net setSigType CLOCK
    [$sibling findITerm A] connect $input_net
    [$sibling findITerm X] connect $sibling_net
    set x 0
    set y 0
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $sibling_net
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $sibling setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $sibling setPlacementStatus PLACED
  }
  puts "clock net [$net getName]: [llength $loads] loads split over $groups buffers"
}

# Sinks on trunk nets
# The builder can hang registers directly on a trunk net beside the next level's buffers. Such a
# sink sees the trunk's long wire and broke the 150 ps clock slew at the typical corner, so the
# registers get a buffer of their own at their centre, which also brings their arrival closer to the
# leaves'. Clock gates stay where they are, since their subtrees were balanced from there.
set isolated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || $buffers == 0 || [llength $sinks] == 0} continue
  set leaf_net [new_clock_net "[$net getName]_sinks"]
  set x 0
  set y 0
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf_net
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  clock_buffer "[$net getName]_sink_buffer" sg13g2_buf_8 $net $leaf_net \
    [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  incr isolated [llength $sinks]
}
puts "clock sinks on trunk nets: $isolated moved behind buffers of their own"

# Clock slew at the slow corner
# The limit of 150 ps holds at every corner. A net whose loads see more than 130 ps at the slow corner
# on placement's estimate (the extracted wires read up to 15 ps more) first gets an sg13g2_buf_16 as
# its driver, then a repeater halfway to the loads that are over. A port gets its repeater beside the
# pin, so the port's own wire stays short for the top's driver.
set slew_target 0.130
for {set pass 1} {$pass <= 6} {incr pass} {
  estimate_parasitics -placement
  set repaired 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set over {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slew_max] > $slew_target} { lappend over $iterm }
    }
    if {[llength $over] == 0} continue
    set driver_master [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    if {$driver_master eq "sg13g2_buf_8"} {
      [$driver getInst] swapMaster $strong_buffer
      incr repaired
      continue
    }
    if {$driver_master ni {port sg13g2_buf_16}} continue
    set x 0
    set y 0
    foreach iterm $over {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $over]}]
    set y [expr {$y / [llength $over]}]
    if {$driver eq "NULL"} {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set over [lmap iterm [$net getITerms] { set iterm }]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    set repeater_net [new_clock_net "[$net getName]_repeated_$pass"]
    foreach iterm $over {
      $iterm disconnect
      $iterm connect $repeater_net
    }
    clock_buffer "[$net getName]_repeater_$pass" sg13g2_buf_16 $net $repeater_net $x $y
    incr repaired
  }
  puts "clock slew, pass $pass: $repaired nets repaired"
  if {$repaired == 0} break
  legalize_above_strip
}
legalize_above_strip
write_db $out/5_1_tree.odb

# Constraints on the trees
# The port budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again with the trees marked as built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_clock_properties

# Setup and hold repair at the slow and fast corners
# Scan enable and the scan inputs are freed for the repair, so the shift paths along the chains get
# their hold repair too. Sign-off holds them by case analysis in each mode. test_mode stays 0, since
# the reset bypass would otherwise time the reset ports through the whole reset tree in this mode.
# The setup margin covers part of the routed wires, which read up to 0.9 ns slower than placement's
# estimate on long cross-unit paths in the first full pass; repair on the global routes does the rest.
estimate_parasitics -placement
set test_inputs [get_ports {scan_en scan_in[*]}]
unset_case_analysis $test_inputs
repair_timing -setup -setup_margin 0.3 -skip_last_gasp
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.05
legalize_above_strip

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.05
legalize_above_strip
set_case_analysis 0 $test_inputs
foreach gate $clock_gates { $gate setPlacementStatus PLACED }
check_placement -verbose
global_connect

write_db $out/5_cts.odb

# Reports
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_min_period > $reports/cts_min_period.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 -corner slow > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $reports/cts_hold.rpt
report_design_area
