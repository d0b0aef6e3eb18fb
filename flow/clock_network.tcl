# Procedures of the clock-tree stage (flow/cts.tcl). Points and items are {x y payload} in database
# units; a payload is an input pin (dbITerm) that a new clock net drives.

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A clock buffer centred on a point; input_net may be NULL and connected later
proc clock_buffer {name master input_net output_net x y} {
  set cell [[ord::get_db] findMaster $master]
  set buffer [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$input_net ne "NULL"} { [$buffer findITerm A] connect $input_net }
  [$buffer findITerm X] connect $output_net
  $buffer setLocation [expr {round($x - [$cell getWidth] / 2)}] [expr {round($y - [$cell getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bbox_of {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc bbox_centre {items} {
  lassign [bbox_of $items] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc mean_point {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]
}

# Items cut into parts groups of nearly equal count, each cut across the longer side of its set
proc partition {items parts} {
  set parts [expr {min($parts, [llength $items])}]
  if {$parts <= 1} { return [list $items] }
  lassign [bbox_of $items] x0 y0 x1 y1
  set sorted [lsort -integer -index [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}] $items]
  set first [expr {$parts / 2}]
  set count [expr {max(1, min([llength $items] - 1, round([llength $items] * double($first) / $parts)))}]
  concat [partition [lrange $sorted 0 [expr {$count - 1}]] $first] \
    [partition [lrange $sorted $count end] [expr {$parts - $first}]]
}

# Leaf clusters: at most capacity sinks, at most diameter (half perimeter) across
proc leaf_clusters {items capacity diameter} {
  set result {}
  foreach group [partition $items [expr {([llength $items] + $capacity - 1) / $capacity}]] {
    lassign [bbox_of $group] x0 y0 x1 y1
    if {[llength $group] > 1 && $x1 - $x0 + $y1 - $y0 > $diameter} {
      foreach half [partition $group 2] { lappend result {*}[leaf_clusters $half $capacity $diameter] }
    } else {
      lappend result $group
    }
  }
  return $result
}

# Leaf buffers of one domain over its sink clusters; returns their inputs as items
proc leaf_buffers {name sinks capacity diameter} {
  set items {}
  set index 0
  foreach group [leaf_clusters $sinks $capacity $diameter] {
    set net [clock_net "${name}_leaf_$index"]
    foreach item $group {
      set pin [lindex $item 2]
      $pin disconnect
      $pin connect $net
    }
    set buffer [clock_buffer "${name}_leaf_buffer_$index" sg13g2_buf_1 NULL $net {*}[bbox_centre $group]]
    lappend items [list {*}[inst_centre $buffer] [$buffer findITerm A]]
    incr index
  }
  return $items
}

set level_count {}
# The cuts of one level of a domain's H-tree, for cells of width by height: across both sides where
# the four quarters' wires (about width + height) are short enough for one buffer, else across the
# longer side
proc level_cuts {width height} {
  if {$width + $height <= $::quarter_span} { return {x y} }
  expr {$width >= $height ? "x" : "y"}
}

# Levels of a domain's H-tree until no cell holds more than 8 leaf buffers
proc tree_levels {items} {
  lassign [bbox_of $items] x0 y0 x1 y1
  set width [expr {max(1.0, $x1 - $x0)}]
  set height [expr {max(1.0, $y1 - $y0)}]
  for {set count 0} {$count < 16} {incr count} {
    set cells {}
    foreach item $items {
      lassign $item x y
      set column [expr {min(int(($x - $x0) / $width), max(0, int(round(($x1 - $x0) / $width)) - 1))}]
      set row [expr {min(int(($y - $y0) / $height), max(0, int(round(($y1 - $y0) / $height)) - 1))}]
      dict incr cells "$column $row"
    }
    if {[tcl::mathfunc::max {*}[dict values $cells]] <= 8} break
    foreach cut [level_cuts $width $height] {
      if {$cut eq "x"} { set width [expr {$width / 2}] } else { set height [expr {$height / 2}] }
    }
  }
  return $count
}

# A domain's tree above its leaf buffers, an H-tree over the domain's box: each level's buffer stands
# at the centre of its box and drives the buffers of the box's non-empty parts (quarters, or halves
# across the longer side of a wide box), so every buffer of a level sees the same wire to its parent.
# The level above the leaves drives the leaf buffers of its cell. Every leaf has levels + 1 buffers
# above it. Returns the item of the top buffer, whose input is left open.
proc domain_tree {name items box levels} {
  lassign $box x0 y0 x1 y1
  set middle_x [expr {($x0 + $x1) / 2}]
  set middle_y [expr {($y0 + $y1) / 2}]
  if {$levels == 0} {
    set children $items
    if {[llength $children] > 8} {
      # a crowded cell, one level deeper
      set children [lmap part [partition $items [expr {([llength $items] + 7) / 8}]] { domain_tree $name $part [bbox_of $part] 0 }]
    }
  } else {
    set cuts [level_cuts [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    set parts {}
    foreach item $items {
      lassign $item x y
      set east [expr {"x" in $cuts && $x >= $middle_x}]
      set north [expr {"y" in $cuts && $y >= $middle_y}]
      dict lappend parts "$east $north" $item
    }
    set children {}
    foreach key [lsort [dict keys $parts]] {
      lassign $key east north
      set part_box [list $x0 $y0 $x1 $y1]
      if {"x" in $cuts} { lset part_box [expr {$east ? 0 : 2}] $middle_x }
      if {"y" in $cuts} { lset part_box [expr {$north ? 1 : 3}] $middle_y }
      lappend children [domain_tree $name [dict get $parts $key] $part_box [expr {$levels - 1}]]
    }
  }
  set level [expr {$levels + 2}]
  dict incr ::level_count "$name $level"
  set index [expr {[dict get $::level_count "$name $level"] - 1}]
  set net [clock_net "${name}_level${level}_$index"]
  foreach child $children { [lindex $child 2] connect $net }
  set buffer [clock_buffer "${name}_level${level}_buffer_$index" sg13g2_buf_2 NULL $net $middle_x $middle_y]
  list {*}[inst_centre $buffer] [$buffer findITerm A]
}

# The point at distance along a path of corners {x0 y0 x1 y1 ...}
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
  list $x0 $y0
}

proc path_length {path} {
  set length 0
  foreach {x0 y0} [lrange $path 0 1] break
  foreach {x1 y1} [lrange $path 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    set x0 $x1
    set y0 $y1
  }
  return $length
}

# A chain of stages buffers of master evenly along path, the last one at its end, fed from input_net.
# Returns the last buffer's output net.
proc buffer_chain {name master input_net path stages} {
  set length [path_length $path]
  set net $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set output [clock_net "${name}_$stage"]
    clock_buffer "${name}_buffer_$stage" $master $net $output {*}[point_along $path [expr {$stage * $length / $stages}]]
    set net $output
  }
  return $net
}

# A stage in front of an instance's clock input, beside the instance
proc delay_stage {inst name master} {
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set input $iterm }
  }
  if {$input eq "NULL"} { error "no clock input on [$inst getName]" }
  set input_net [$input getNet]
  set stage_net [clock_net $name]
  $input disconnect
  $input connect $stage_net
  clock_buffer "${name}_buffer" $master $input_net $stage_net {*}[inst_centre $inst]
}

proc pin_of {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Timing of the trees as a new session reads it. After the stage's thousands of edits, the timer's
# incremental update kept stale slews on placement's estimate: in run eco_ready the sizing below took
# an sg13g2_buf_2 that drives 154 fF (504 ps in a new session) for one under 130 ps, and a clk_ring
# sg13g2_buf_16 for one at 200 ps, and the tree was balanced to the slow net (skew 0.83 ns). Each
# reading therefore rebuilds the timing graph and reads the constraints again before the estimate.
proc fresh_timing {} {
  sta::network_changed
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Clock buffers driving a net whose load pins see more than target ns of slew are upsized one size a
# pass, until none is over. Returns the nets still over, with their drivers and slews.
proc size_clock_buffers {target} {
  set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  for {set pass 1} {$pass <= 12} {incr pass} {
    fresh_timing
    set upsized 0
    set over {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver NULL
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}]
      }
      if {$worst <= $target || $driver eq "NULL"} continue
      set master [[$driver getMaster] getName]
      lappend over [list [$net getName] $master $worst]
      if {[dict exists $larger $master]} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
        incr upsized
      }
    }
    puts "clock buffer sizing, pass $pass: [llength $over] nets over, $upsized upsized"
    if {$upsized == 0} break
  }
  return $over
}

# {domain {earliest latest}} of the register clock pins of one clock, where the domain of a register
# is the root buffer above it (a dict of root instance name and domain name)
proc domain_arrivals {clock roots {field arrival_max_rise}} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst isBlock] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
      set pin [pin_of $iterm]
      if {![get_property $pin is_register_clock]} continue
      if {$clock ni [lmap clk [get_property $pin clocks] {get_property $clk name}]} continue
      lappend arrivals [get_property $pin $field]
    }
    if {[llength $arrivals] == 0} continue
    # walk up to the domain's root
    set inst NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set inst [$iterm getInst] } }
    while {$inst ne "NULL" && ![dict exists $roots [$inst getName]]} {
      set above NULL
      foreach iterm [[[$inst findITerm A] getNet] getITerms] { if {[$iterm isOutputSignal]} { set above [$iterm getInst] } }
      set inst $above
    }
    if {$inst eq "NULL"} { error "clock net [$net getName] has no domain root above it" }
    set domain [dict get $roots [$inst getName]]
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    if {[dict exists $result $domain]} {
      lassign [dict get $result $domain] e l
      set early [expr {min($e, $early)}]
      set late [expr {max($l, $late)}]
    }
    dict set result $domain [list $early $late]
  }
  return $result
}
