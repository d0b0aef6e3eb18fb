# Clock trees, then setup and hold repair at both corners on the built trees
set stage_input 4_place
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] clock_network.tcl]
proc um {value} { expr {round($value * $::micron)} }

# Clock wires are estimated on Metal4, where the nets above the leaves are routed. The leaf nets
# are short, so their lower layers change the estimate little.
set_wire_rc -clock -layer Metal4

set clock_gates [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { set inst } else continue
}]

# Legalization that keeps the clock gates out of the strip and the row above it. A gate that ends up
# below the keep-out goes up to its first row and stays fixed there.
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
# input hold (about 1.1 ns at the slow corner) is then met without delay cells, which had taken 1,420
# cells in the bank channels and overflowed their vertical routing, and the read paths gain the same
# time. The write and address paths have the slack to give.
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

# SRAM clock tree: a buffer beside each SRAM's clock pins, branch buffers for up to four SRAMs, and a
# root at the clock port, ahead of the register trunk.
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
  set net [clock_net "sram_clock_leaf_$index"]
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
# Each branch buffer is fed from the root at the port by a chain of sg13g2_buf_16, one every 600 um
# at most, the branch buffer being the last, as on the register trunk. The chain runs east through
# the north band above the banks, down the channel between the banks and the notch's inner corner,
# and then to its branch, so that no repeater falls into a macro or the notch.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {[$port_box xMax] + 2000}]
set root_y [$port_box yMin]
set sram_clock [clock_net sram_clock]
clock_buffer sram_clock_root sg13g2_buf_16 $core_clock $sram_clock $root_x $root_y
set spacing [expr {600.0 * $micron}]
set descent_x [expr {($corner_x - $channel / 2.0) * $micron}]
set branch 0
foreach members $branches {
  set branch_net [clock_net "sram_clock_branch_$branch"]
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
    set stage_net [clock_net "sram_clock_branch_${branch}_stage_$stage"]
    clock_buffer "sram_clock_branch_${branch}_repeater_$stage" sg13g2_buf_16 $input $stage_net $stage_x $stage_y
    set input $stage_net
  }
  clock_buffer "sram_clock_branch_buffer_$branch" sg13g2_buf_16 $input $branch_net $x $y
  puts [format "SRAM clock branch %d: %d SRAM leaves, %.0f um from the root, %d repeaters" \
    $branch [llength $members] [expr {$length / $micron}] [expr {$stages - 1}]]
  incr branch
}


# Clock networks
# Each clock runs on a buffered trunk from its port to a distribution point near the centroid of its
# registers, then on branches with the same number of stages to its tap points. Every clock gate
# stands at its registers' centroid and is fed from the nearest tap. The registers on the clock itself
# are split among the taps by distance. Each of these domains gets leaf buffers for at most 8
# registers within leaf_diameter (half perimeter), and above them an H-tree over the domain's box
# with the same number of levels in every domain of the clock. A gate drives a small buffer beside
# it, which drives the tree's top buffer. Each domain's gate or top buffer is driven from its tap by a
# feed buffer of its own. The domains on the clock itself lack the gate and its buffer, which the
# balance below makes up with delay stages.
set leaf_diameter 120
set quarter_span [um 1000]
proc register_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || [$inst isBlock] || $master eq "sg13g2_slgcp_1" || [string match sg13g2_buf_* $master]} continue
    lappend items [list {*}[inst_centre $inst] $iterm]
  }
  return $items
}

# A gate's point: outside the notch, and a row clear of the strip's keep-out
proc gate_point {point} {
  lassign $point x y
  set y [expr {max($y, [um [expr {$::keepout_top + $::row_height}]])}]
  set notch_x [um $::corner_x]
  set notch_y [um $::corner_y]
  if {$x > $notch_x && $y > $notch_y} {
    if {$x - $notch_x < $y - $notch_y} { set x [expr {$notch_x - [um 5]}] } else { set y [expr {$notch_y - [um 5]}] }
  }
  list $x $y
}

proc nearest {point taps} {
  lassign $point x y
  set best ""
  foreach {name tap} $taps {
    lassign $tap tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# taps: {name {x y path}}, each path from the distribution point to the tap. Returns a dict of each
# domain's root buffer and domain name.
proc build_clock {clock trunk_path trunk_stages taps branch_stages} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  $port_net setSigType CLOCK
  set registers [register_items $port_net]
  set gates [lmap iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} continue
    $iterm getInst
  }]

  # Trunk and branches
  set distribution_net [buffer_chain "${clock}_trunk" sg13g2_buf_16 $port_net $trunk_path $trunk_stages]
  set tap_nets {}
  set tap_points {}
  foreach {name tap} $taps {
    lassign $tap x y path
    if {$branch_stages > 0} {
      dict set tap_nets $name [buffer_chain "${clock}_branch_$name" sg13g2_buf_16 $distribution_net $path $branch_stages]
    } else {
      dict set tap_nets $name $distribution_net
    }
    dict set tap_points $name [list $x $y]
  }

  # Domains: {name tap entry leaves}, the entry being the gate or ""
  set domains {}
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    set items [register_items $gated_net]
    set domain [regsub -all {[^A-Za-z0-9]+} [$gated_net getName] _]
    lassign [gate_point [mean_point $items]] x y
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    set tap [nearest [list $x $y] $tap_points]
    lappend domains [list $domain $tap $gate [leaf_buffers $domain $items 8 [um $::leaf_diameter]]]
    puts [format "clock gate %s: %d registers, at (%.1f, %.1f) um, fed from tap %s" [$gate getName] \
      [llength $items] [expr {$x / $::micron}] [expr {$y / $::micron}] $tap]
  }
  set regions {}
  foreach item $registers { dict lappend regions [nearest $item $tap_points] $item }
  dict for {tap items} $regions {
    lappend domains [list "${clock}_$tap" $tap "" [leaf_buffers "${clock}_$tap" $items 8 [um $::leaf_diameter]]]
  }

  # Where a tap would feed more than 8 domains, each tap of the clock drives fan buffers for up to 8
  # feeds each, so the level stands at every tap alike
  set members {}
  foreach domain $domains { dict lappend members [lindex $domain 1] [lindex $domain 0] }
  set fans [expr {[tcl::mathfunc::max {*}[lmap {tap names} $members { llength $names }]] > 8}]
  set feed_nets {}
  dict for {tap names} $members {
    set groups [expr {$fans ? ([llength $names] + 7) / 8 : 0}]
    for {set group 0} {$group < $groups} {incr group} {
      set fan_net [clock_net "${clock}_fan_${tap}_$group"]
      clock_buffer "${clock}_fan_${tap}_${group}_buffer" sg13g2_buf_8 [dict get $tap_nets $tap] $fan_net {*}[dict get $tap_points $tap]
      foreach name [lrange $names [expr {$group * 8}] [expr {$group * 8 + 7}]] { dict set feed_nets $name $fan_net }
    }
    if {!$fans} { foreach name $names { dict set feed_nets $name [dict get $tap_nets $tap] } }
  }

  set roots {}
  foreach domain $domains {
    lassign $domain name tap gate leaves
    set levels [tree_levels $leaves]
    set root [[lindex [domain_tree $name $leaves [bbox_of $leaves] $levels] 2] getInst]
    if {$gate ne ""} {
      # The gate drives a small buffer beside it, which drives the tree's top buffer
      lassign [inst_centre $gate] gate_x gate_y
      set gate_net [clock_net "${name}_gate"]
      [$root findITerm A] connect $gate_net
      clock_buffer "${name}_gate_buffer" sg13g2_buf_4 [[$gate findITerm GCLK] getNet] $gate_net $gate_x $gate_y
      set entry [$gate findITerm CLK]
      $entry disconnect
    } else {
      set entry [$root findITerm A]
    }
    set feed_net [clock_net "${name}_feed"]
    $entry connect $feed_net
    clock_buffer "${name}_feed_buffer" sg13g2_buf_8 [dict get $feed_nets $name] $feed_net {*}[dict get $tap_points $tap]
    dict set roots [$root getName] $name
    puts [format "clock domain %s: %d leaf buffers, %d levels, tap %s" $name [llength $leaves] $levels $tap]
  }
  return $roots
}

# clk_core
# The distribution point lies in the channel of bank pair 3, at the height of the registers' centroid,
# and the trunk comes to it along the pin's height through the north band. Branches leave it upright
# first, through the channel, so that none crosses the notch: one to the north band, one to each half
# of the bank block (a bank channel each), one to the east arm. A trunk stage drives at most 800 um.
set all_core [register_items $core_clock]
foreach gate $clock_gates {
  if {[[$gate findITerm CLK] getNet] eq $core_clock} { lappend all_core {*}[register_items [[$gate findITerm GCLK] getNet]] }
}
lassign [mean_point $all_core] centroid_x centroid_y
set channel_centres {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend channel_centres [um [expr {$bank_x + $pair * $pair_pitch + $bank_width + $channel / 2}]]
}
set distribution_x [lindex [lsort -integer -index 1 [lmap x $channel_centres { list $x [expr {abs($x - $centroid_x)}] }]] 0 0]
set distribution [list $distribution_x $centroid_y]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk_path [list [$port_box xMax] $port_y $distribution_x $port_y {*}$distribution]
set reach [um 800]
set trunk_stages [expr {int(ceil([path_length $trunk_path] / double($reach)))}]
set taps {}
foreach {name x y} [list \
  north [um [expr {$corner_x / 2}]] [um [expr {($bank_top + $height) / 2}]] \
  banks_west [lindex $channel_centres 1] [um [expr {($bank_y + $bank_top) / 2}]] \
  banks_east [lindex $channel_centres 3] [um [expr {($bank_y + $bank_top) / 2}]] \
  east [um [expr {($corner_x + $width) / 2}]] [um [expr {($strip_top + $corner_y) / 2}]]] {
  dict set taps $name [list $x $y [list {*}$distribution $distribution_x $y $x $y]]
}
# The buffer at the distribution point drives the first segment of all four branches, so a branch
# stage drives at most 600 um. At 800 um, the spare flops moved the registers' centroid down by 6 um,
# the longest branch (to the east tap, 1,594 um) fell to two stages, and that buffer's loads read
# 145 ps at the slow corner against the 130 ps that the sizes below allow (run eco_ready).
set branch_reach [um 600]
set branch_stages [expr {int(ceil([tcl::mathfunc::max {*}[lmap {name tap} $taps { path_length [lindex $tap 2] }]] / double($branch_reach)))}]
puts [format "clk_core: distribution point (%.1f, %.1f) um, trunk %d stages, branches %d stages" \
  [expr {$distribution_x / $micron}] [expr {$centroid_y / $micron}] $trunk_stages $branch_stages]
set core_roots [build_clock clk_core $trunk_path $trunk_stages $taps $branch_stages]

# clk_ring
# The ring node and the bridge sit together in the east arm. The trunk climbs from the south pin to
# the band under the banks, above the strip, runs east and ends at the ring registers' centroid,
# which is the only tap.
set ring_clock [[$block findBTerm clk_ring] getNet]
set all_ring [register_items $ring_clock]
foreach gate $clock_gates {
  if {[[$gate findITerm CLK] getNet] eq $ring_clock} { lappend all_ring {*}[register_items [[$gate findITerm GCLK] getNet]] }
}
set ring_point [mean_point $all_ring]
set port_box [[lindex [[$block findBTerm clk_ring] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set band_y [um [expr {$keepout_top + 4 * $row_height}]]
set ring_path [list $port_x [$port_box yMax] $port_x $band_y [lindex $ring_point 0] $band_y {*}$ring_point]
set ring_stages [expr {int(ceil([path_length $ring_path] / double($reach)))}]
set ring_roots [build_clock clk_ring $ring_path $ring_stages [list node [list {*}$ring_point {}]] 0]

legalize_above_strip
# The clocks are propagated from here on, so that the sizes, balance and lead below see real slews
set_propagated_clock [all_clocks]

# The trunks and branches are routed with the default rule on Metal4 and Metal5. A rule of twice the
# width and spacing routed clean at first, but the detailed router of the first ECO round that ripped
# up wires near them broke the connectivity of every such net (DRT-0206 on clk_core_branch_*,
# sram_clock_* and clk_ring_trunk_*, first start of run release_1_1).

# Sizes
# Each tree buffer is the smallest that gives at most 130 ps of slew at its loads at the slow corner on
# placement's estimate, since extracted wires read up to 15 ps more against the 150 ps limit.
set over [size_clock_buffers 0.130]
foreach item $over { puts [format "clock net %s: behind %s, %.0f ps" {*}[lrange $item 0 1] [expr {[lindex $item 2] * 1000}]] }
if {[llength $over]} { error "[llength $over] clock nets over 130 ps behind their largest buffer" }

# Balance
# The domains' trees differ in span and load, and the domains on the clock itself lack a gate and its
# buffer, so each domain whose latest register arrives ahead of the clock's latest gets as many
# sg13g2_buf_2 stages in front of its top buffer as fit in the difference without passing it. A
# stage is about 0.10 ns at the slow corner; the passes after the first correct the estimate.
proc balance {clock roots tolerance} {
  set stages 0
  set stage_delay 0.10
  for {set pass 1} {$pass <= 4} {incr pass} {
    fresh_timing
    set arrivals [domain_arrivals $clock $roots]
    set latest [tcl::mathfunc::max {*}[lmap {domain span} $arrivals { lindex $span 1 }]]
    set delayed 0
    dict for {root domain} $roots {
      lassign [dict get $arrivals $domain] early late
      if {$late >= $latest - $tolerance} continue
      set count [expr {int(($latest + 0.01 - $late) / $stage_delay)}]
      if {$count < 1} continue
      set entry [[ord::get_db_block] findInst $root]
      for {set stage 1} {$stage <= $count} {incr stage} {
        delay_stage $entry "${domain}_balance_${pass}_$stage" sg13g2_buf_2
      }
      incr delayed $count
    }
    incr stages $delayed
    if {$delayed == 0} break
  }
  fresh_timing
  dict for {domain span} [domain_arrivals $clock $roots] {
    puts [format "clock domain %s: %.3f to %.3f ns" $domain {*}$span]
  }
  return $stages
}

set core_balance [balance clk_core $core_roots 0.0]
set ring_balance [balance clk_ring $ring_roots 0.3]

# Leaves
# Within a domain the leaves differ by their loads and by the wires of the cells above them. Each leaf
# buffer of clk_core whose registers all arrive more than 0.38 ns ahead of the clock's latest gets a
# stage of its own, which brings the skew on placement's estimate under 0.40 ns.
set leaf_stages 0
fresh_timing
set latest [tcl::mathfunc::max {*}[lmap {domain span} [domain_arrivals clk_core $core_roots] { lindex $span 1 }]]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    set pin [pin_of $iterm]
    if {"clk_core" ni [lmap clk [get_property $pin clocks] {get_property $clk name}]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {$driver eq "NULL" || ![string match *_leaf_buffer_* [$driver getName]] || [llength $arrivals] == 0} continue
  if {[tcl::mathfunc::min {*}$arrivals] >= $latest - 0.38} continue
  delay_stage $driver "[$driver getName]_balance" sg13g2_buf_2
  incr leaf_stages
}

# SRAM clock lead
# The SRAMs' own tree leaves the port ahead of the register trunk. Where it leads the registers that
# drive an SRAM by less than 1.0 ns at the slow corner or 0.42 ns at the fast one on placement's
# estimate (0.9 and 0.35 ns once extracted), the register trunk gets an sg13g2_buf_16 stage after
# the port, which delays every clk_core register alike.
set sram_drivers {}
foreach iterm $sram_clock_pins {
  set cell [get_cells -of_objects [pin_of $iterm]]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set clock_pins {}
  foreach driver [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
    set clock_pin [[sta::sta_to_db_inst $driver] findITerm CLK]
    if {$clock_pin ne "NULL"} { lappend clock_pins [pin_of $clock_pin] }
  }
  if {[llength $clock_pins] == 0} { error "no registers found that drive [[$iterm getInst] getName]" }
  lappend sram_drivers [pin_of $iterm] $clock_pins
}
# {slow fast}: the smallest lead, late arrivals at the slow corner and early ones at the fast corner
proc sram_lead {} {
  set slow ""
  set fast ""
  foreach {sram_pin clock_pins} $::sram_drivers {
    set lead [expr {[tcl::mathfunc::min {*}[lmap pin $clock_pins { get_property $pin arrival_max_rise }]] - [get_property $sram_pin arrival_max_rise]}]
    set slow [expr {$slow eq "" ? $lead : min($slow, $lead)}]
    set lead [expr {[tcl::mathfunc::min {*}[lmap pin $clock_pins { get_property $pin arrival_min_rise }]] - [get_property $sram_pin arrival_min_rise]}]
    set fast [expr {$fast eq "" ? $lead : min($fast, $lead)}]
  }
  list $slow $fast
}
set lead_stages 0
while 1 {
  fresh_timing
  lassign [sram_lead] slow_lead fast_lead
  puts [format "SRAM clock lead: %.3f ns slow, %.3f ns fast, %d register trunk stages" $slow_lead $fast_lead $lead_stages]
  if {($slow_lead >= 1.0 && $fast_lead >= 0.42) || $lead_stages == 8} break
  delay_stage [$block findInst clk_core_trunk_buffer_1] "clk_core_register_lead_[incr lead_stages]" sg13g2_buf_16
}
legalize_above_strip

# Clock buffers per clock and kind, and the registers' arrivals on placement's estimate
fresh_timing
set kinds {
  *_register_lead_*   lead
  *_balance_*         balance
  sram_clock_*        sram
  *_trunk_buffer_*    trunk
  *_branch_*_buffer_* branch
  *_leaf_buffer_*     leaf
  *_feed_buffer       feed
  *_gate_buffer       gate
  *_fan_*_buffer      fan
  *_level*_buffer_*   level
}
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master]} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
  set kind other
  foreach {pattern name} $kinds { if {[string match $pattern [$inst getName]]} { set kind $name; break } }
  set clock [lindex [lmap clk [get_property [pin_of [$inst findITerm A]] clocks] {get_property $clk name}] 0]
  dict incr counts "$clock $kind $master"
}
foreach key [lsort [dict keys $counts]] { puts "clock buffers: $key [dict get $counts $key]" }
foreach {clock roots} [list clk_core $core_roots clk_ring $ring_roots] {
  set spans [dict values [domain_arrivals $clock $roots]]
  set early [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 0 }]]
  set late [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 1 }]]
  puts [format "clock %s on placement's estimate, slow: insertion %.3f to %.3f ns, skew %.3f ns" $clock $early $late [expr {$late - $early}]]
}
puts "delay stages: clk_core $core_balance for domain balance, $leaf_stages for leaf balance and $lead_stages for the SRAM lead, clk_ring $ring_balance for domain balance"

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
source [file join [file dirname [info script]] macro_diodes.tcl]
macro_diodes::reconnect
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
