# Clock trees, then setup and hold repair at both corners on the built trees
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] buffer_chains.tcl]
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
# The SRAMs get a tree of their own from the clock port, which clocks them at least 0.9 ns ahead of
# the registers that drive them at the slow corner (the specification's clock-tree targets). Their
# input hold (about 1.1 ns at the slow corner) is then met without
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
# (3.4 ns at the slow corner) from the west edge to the far end of the die. Trunk buffers are
# sg13g2_buf_8 and leaf buffers sg13g2_buf_4: with the builder's default of sg13g2_buf_16 throughout,
# 2,611 clock buffers took 118,000 um2, 8% of the cell area, and sg13g2_buf_8 leaves took 12,000 um2
# more than sg13g2_buf_4 ones for at most 8 registers within 60 um. Each tree's root is an
# sg13g2_buf_8, since an sg13g2_buf_16 behind a clock gate's sg13g2_slgcp_1 saw 137 ps of slew at the
# slow corner. The builder's dummy loads (778 cells, 9,000 um2 in a trial) are left out: the stage
# below repairs slew, and the registers' skew is measured on the final database.
# The SRAMs' clock pins join below.
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets -dont_use_dummy_load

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
# beside each SRAM's clock pins, branch buffers for up to four SRAMs, and a root at the clock port.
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
# Branches: leaves in order along x, a new branch after four leaves or where a leaf lies over 500 um
# from the branch's first one. Four leaves a branch in order along x alone had put the easternmost
# bank with the two table SRAMs 1,200 um away, and its clock went east and back (0.55 ns more).
set leaf_nets [lsort -real -index 0 $leaf_nets]
set branches {}
set members {}
foreach leaf $leaf_nets {
  if {[llength $members]} {
    lassign [lindex $members 0] first_x first_y
    lassign $leaf leaf_x leaf_y
    if {[llength $members] == 4 || abs($leaf_x - $first_x) + abs($leaf_y - $first_y) > 500 * $micron} {
      lappend branches $members
      set members {}
    }
  }
  lappend members $leaf
}
lappend branches $members
# Each branch buffer is fed from the root at the port by a chain of sg13g2_buf_16, one every 450 um
# at most, the branch buffer being the last. On placement's estimate a stage of 335 um gave 70 ps of
# slew at the next input at the slow corner and one of 670 um over 130 ps, so 450 um keeps the chain
# clear of the slew repair below, which would add a repeater halfway. The chain runs east through
# the north band above the banks, down the channel between the banks and the notch's inner corner,
# and then to its branch, so that no repeater falls into a macro or the notch. Repeaters that the slew
# repair placed halfway to the loads, pass after pass, had taken 2.36 ns to the table SRAMs at the
# east end, 0.5 ns ahead of their registers at the slow corner, and a chain every 335 um 2.17 ns.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {[$port_box xMax] + 2000}]
set root_y [$port_box yMin]
set sram_clock [new_clock_net sram_clock]
clock_buffer sram_clock_root sg13g2_buf_16 $core_clock $sram_clock $root_x $root_y
set spacing [expr {450.0 * $micron}]
set descent_x [expr {($corner_x - $channel / 2.0) * $micron}]
proc point_along {path along} {
  foreach {x0 y0} [lrange $path 0 1] break
  foreach {x1 y1} [lrange $path 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$along <= $length} {
      if {$length == 0} { return [list $x0 $y0] }
      return [list [expr {$x0 + ($x1 - $x0) * $along / $length}] [expr {$y0 + ($y1 - $y0) * $along / $length}]]
    }
    set along [expr {$along - $length}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}
set branch 0
foreach members $branches {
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
  set turn_x [expr {min($x, $descent_x)}]
  set path [list $root_x $root_y $turn_x $root_y $turn_x $y $x $y]
  set length [expr {abs($turn_x - $root_x) + abs($y - $root_y) + abs($x - $turn_x)}]
  set stages [expr {max(1, int(ceil($length / $spacing)))}]
  set input $sram_clock
  for {set stage 1} {$stage < $stages} {incr stage} {
    lassign [point_along $path [expr {$stage * $length / $stages}]] stage_x stage_y
    set stage_net [new_clock_net "sram_clock_branch_${branch}_stage_$stage"]
    clock_buffer "sram_clock_branch_${branch}_repeater_$stage" sg13g2_buf_16 $input $stage_net $stage_x $stage_y
    set input $stage_net
  }
  clock_buffer "sram_clock_branch_buffer_$branch" sg13g2_buf_16 $input $branch_net $x $y
  puts [format "SRAM clock branch %d: %d SRAM leaves, %.0f um from the root, %d repeaters" \
    $branch [llength $members] [expr {$length / $micron}] [expr {$stages - 1}]]
  incr branch
}

# The register trees' root follows five sg13g2_buf_16 beside the port, so every register of clk_core
# is clocked about 0.38 ns (slow) and 0.17 ns (fast) later while the SRAM tree starts at the port.
# Without them the table SRAMs at the east end, 3.3 mm from the port, led the registers that drive
# them by 0.81 ns at the slow corner and 0.22 ns at the fast one, on placement's estimate: the
# chain's wires do not speed up with the corner as the registers' tree of cells does. The delay is
# common to every register path, and the port budgets count from the registers' mean arrival.
set register_root [new_clock_net clk_core_register_root]
foreach iterm [$core_clock getITerms] {
  if {[[$iterm getInst] getName] eq "sram_clock_root"} continue
  $iterm disconnect
  $iterm connect $register_root
}
set input $core_clock
for {set stage 1} {$stage <= 5} {incr stage} {
  set stage_net [expr {$stage == 5 ? $register_root : [new_clock_net "clk_core_register_delay_$stage"]}]
  clock_buffer "clk_core_register_delay_buffer_$stage" sg13g2_buf_16 $input $stage_net \
    [expr {$root_x + $stage * 6000}] $root_y
  set input $stage_net
}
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
      # a buffer counts only if it drives something
      set output [[[$iterm getInst] findITerm X] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} { incr buffers }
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
  clock_buffer "[$net getName]_sink_buffer" sg13g2_buf_4 $net $leaf_net \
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
    if {$driver_master in {sg13g2_buf_4 sg13g2_buf_8}} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster [dict get {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16} $driver_master]]
      incr repaired
      continue
    }
    if {$driver_master ni {port sg13g2_buf_16}} continue
    if {$driver eq "NULL"} {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set repeater_net [new_clock_net "[$net getName]_repeated_$pass"]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $repeater_net
      }
      clock_buffer "[$net getName]_repeater_$pass" sg13g2_buf_16 $net $repeater_net \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      incr repaired
      continue
    }
    # The loads that are over go in groups by their quadrant around the driver, each behind a repeater
    # halfway to the group's centre. One repeater for loads on both sides of the driver had landed on
    # the driver itself, and six passes stacked six repeaters there (0.6 ns on the SRAMs' east branch).
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set groups {}
    foreach iterm $over {
      lassign [[$iterm getInst] getLocation] load_x load_y
      dict lappend groups "[expr {$load_x >= $driver_x}][expr {$load_y >= $driver_y}]" $iterm
    }
    set group_index 0
    foreach key [lsort [dict keys $groups]] {
      set members [dict get $groups $key]
      set x 0
      set y 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set x [expr {($x / [llength $members] + $driver_x) / 2}]
      set y [expr {($y / [llength $members] + $driver_y) / 2}]
      set repeater_net [new_clock_net "[$net getName]_repeated_${pass}_$group_index"]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $repeater_net
      }
      clock_buffer "[$net getName]_repeater_${pass}_$group_index" sg13g2_buf_16 $net $repeater_net $x $y
      incr group_index
    }
    incr repaired
  }
  puts "clock slew, pass $pass: $repaired nets repaired"
  if {$repaired == 0} break
  legalize_above_strip
}
legalize_above_strip

# Skew balance of clk_core at the slow corner
# The builder balances each gated subtree from its own gate, but not the subtrees against each other.
# On a trial placement with the strip held to 25% (four threads), clk_core's registers spread over
# 0.85 ns at the slow corner on placement's estimate: the subtrees of the trilinear interpolator and
# the gate walker about 0.3 ns later than the register tree, lanes 1 and 2 of the line interpolator
# and the lateral CORDIC about 0.1 ns earlier, and each subtree itself within 0.10 to 0.48 ns. Run
# handoff's final database read 0.62 ns against the specification's 0.60. First each subtree behind a
# clock gate gets sg13g2_buf_2 delay stages in front of its gate, one a pass, until its latest register
# is within a stage of the clock's latest; one stage there delays the whole subtree. Then each leaf
# buffer whose registers all arrive more than 0.50 ns ahead of the latest gets stages in front of it in
# the same way. In the trial that took 28 stages before gates and 634 before leaf buffers (5,750 um2)
# for 0.50 ns; a target of 0.45 ns took 914. The 0.10 ns left below the limit is for the routed wires
# and the ECO rounds: in run handoff the clock-tree stage's database read 0.66 ns on placement's
# estimate and the final one 0.62 ns extracted. clk_ring, at 0.42 ns before balance in the trial
# against the same 0.60, is left as built.
set skew_target 0.50
set stage_delay 0.08
# {min max driver net gate}: each leaf net of the clock with its registers' earliest and latest arrival,
# its driver, and the first instance above it that is no buffer ("" for the clock port)
proc leaf_arrivals {clock} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      set inst [$iterm getInst]
      if {[$inst isBlock] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![get_property $pin is_register_clock]} continue
      if {$clock ni [lmap clk [get_property $pin clocks] {get_property $clk name}]} continue
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0 || $driver eq "NULL"} continue
    set gate $driver
    while {$gate ne "" && [string match sg13g2_buf_* [[$gate getMaster] getName]]} {
      set above NULL
      set input_net [[$gate findITerm A] getNet]
      foreach iterm [$input_net getITerms] { if {[$iterm isOutputSignal]} { set above [$iterm getInst] } }
      set gate [expr {$above eq "NULL" ? "" : $above}]
    }
    lappend leaves [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $driver $net $gate]
  }
  return $leaves
}
# A delay stage in front of an instance's clock input
set delay_stages 0
proc delay_stage {inst name} {
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set input $iterm }
  }
  if {$input eq "NULL"} { error "no clock input on [$inst getName]" }
  set input_net [$input getNet]
  set stage_net [new_clock_net $name]
  $input disconnect
  $input connect $stage_net
  lassign [$inst getLocation] x y
  clock_buffer "${name}_buffer" sg13g2_buf_2 $input_net $stage_net $x $y
  incr ::delay_stages
}
foreach clock {clk_core} {
  estimate_parasitics -placement
  set leaves [leaf_arrivals $clock]
  set latest [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 1 }]]
  set earliest [tcl::mathfunc::min {*}[lmap leaf $leaves { lindex $leaf 0 }]]
  puts [format "clock skew %s before balance: %.3f to %.3f ns" $clock $earliest $latest]
  set ::delay_stages 0
  # Subtrees
  for {set pass 1} {$pass <= 12} {incr pass} {
    set subtree_latest {}
    foreach leaf $leaves {
      lassign $leaf early late driver net gate
      if {$gate eq ""} continue
      if {![dict exists $subtree_latest $gate] || [dict get $subtree_latest $gate] < $late} { dict set subtree_latest $gate $late }
    }
    set delayed 0
    dict for {gate late} $subtree_latest {
      if {$late >= $latest - $stage_delay} continue
      delay_stage $gate "[$gate getName]_clock_delay_$pass"
      incr delayed
    }
    if {$delayed == 0} break
    estimate_parasitics -placement
    set leaves [leaf_arrivals $clock]
    set latest [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 1 }]]
  }
  set subtree_stages $::delay_stages
  # Leaves
  for {set pass 1} {$pass <= 8} {incr pass} {
    set delayed 0
    foreach leaf $leaves {
      lassign $leaf early late driver net gate
      if {$early >= $latest - $skew_target || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
      delay_stage $driver "[$net getName]_delay_$pass"
      incr delayed
    }
    if {$delayed == 0} break
    estimate_parasitics -placement
    set leaves [leaf_arrivals $clock]
    set latest [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 1 }]]
  }
  set earliest [tcl::mathfunc::min {*}[lmap leaf $leaves { lindex $leaf 0 }]]
  puts [format "clock skew %s after balance: %.3f to %.3f ns, %d delay stages before clock gates, %d before leaf buffers" \
    $clock $earliest $latest $subtree_stages [expr {$::delay_stages - $subtree_stages}]]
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
puts "buffer chains: [remove_buffer_chains 10] followers removed"
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.05
legalize_above_strip

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3
puts "buffer chains: [remove_buffer_chains 10] followers removed"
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
