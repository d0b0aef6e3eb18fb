# Spare-cell islands and the metal stepping field of a placed or routed database
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc fail {message} { puts "FAIL $message"; incr ::failures }
proc um {value} { expr {$value / $::micron} }
source [file join [file dirname [info script]] .. flow outline.tcl]

# Content of one island: kind, master, count
set island_cells {
  nand2   sg13g2_nand2_1   2
  nor2    sg13g2_nor2_1    2
  inv     sg13g2_inv_1     2
  a21oi   sg13g2_a21oi_1   1
  mux2    sg13g2_mux2_1    1
  xor2    sg13g2_xor2_1    1
  buf4    sg13g2_buf_4     1
  flop    sg13g2_sdfrbpq_1 2
  antenna sg13g2_antennanp 2
  tielo   sg13g2_tielo     3
  tiehi   sg13g2_tiehi     1
}
set island_size 0
foreach {kind master count} $island_cells {
  dict set island_master $kind $master
  dict set island_count $kind $count
  incr island_size $count
}

# Spare cells by island
set islands {}
set spare_area 0.0
set spare_cells 0
set kind_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  incr spare_cells
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![regexp {^spare_(\d\d)_([a-z0-9]+)_(\d+)$} $name -> number kind index] || ![dict exists $island_master $kind]} {
    fail "$name is not a cell of any island"
    continue
  }
  dict incr kind_cells $kind
  if {$index >= [dict get $island_count $kind]} {
    fail "$name is beyond the island's [dict get $island_count $kind] cells of kind $kind"
    continue
  }
  dict set islands [scan $number %d] $kind $index $inst
}

# Full islands: every cell present with its master, fixed and dont_touch
set full {}
set numbers [lsort -integer [dict keys $islands]]
set last [expr {[llength $numbers] ? [lindex $numbers end] : -1}]
for {set number 0} {$number <= $last} {incr number} {
  set label [format %02d $number]
  if {![dict exists $islands $number]} {
    fail "island $label is missing"
    continue
  }
  set complete 1
  foreach {kind master count} $island_cells {
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${label}_${kind}_$index
      if {![dict exists $islands $number $kind $index]} {
        fail "island $label: $name is missing"
        set complete 0
        continue
      }
      set inst [dict get $islands $number $kind $index]
      if {[[$inst getMaster] getName] ne $master} {
        fail "island $label: $name is [[$inst getMaster] getName], not $master"
        set complete 0
      }
      # OpenDB keeps DEF's FIXED as FIRM
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "island $label: $name is [$inst getPlacementStatus], not FIXED"
        set complete 0
      }
      # The flops stay free of dont_touch, since OpenDB refuses to reconnect a dont_touch cell's pins and
      # the clock-tree stage and hold repair reconnect their clock and scan pins. Their master and
      # fixed place are held above.
      if {$kind ne "flop" && ![$inst isDoNotTouch]} {
        fail "island $label: $name is not dont_touch"
        set complete 0
      }
    }
  }
  if {$complete} { lappend full $number }
}
set kinds_text [join [lmap {kind master count} $island_cells { format "%s %d" $kind [expr {[dict exists $kind_cells $kind] ? [dict get $kind_cells $kind] : 0}] }] ", "]
puts "spares: [llength $full] full islands of [llength $numbers], $spare_cells cells ($kinds_text)"
if {[llength $full] == 0} { fail "no full spare island" }

# Area and utilization cost, over core minus macros as the utilization script measures it
set core [die_area_um2 $block]
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  lappend macros $inst
  set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set cost [expr {100 * $spare_area / ($core - $macro_area)}]
puts [format "spares: %.0f um2, %.2f points of utilization (core %.0f um2, macros %.0f um2)" $spare_area $cost $core $macro_area]

# Ties and pins
# Gate inputs and flop D sit on the island's low nets, flop RESET_B on its high net, gate outputs and
# the antenna pins are open
proc loads {net} {
  if {$net eq "NULL"} { return 0 }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}
proc is_open {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}
}
set worst_tie 0
dict for {number cells} $islands {
  if {$number ni $full} continue
  set label [format %02d $number]
  set low_nets {}
  set high_net NULL
  set text {}
  foreach {kind pin tie} {tielo L_LO low tiehi L_HI high} {
    foreach index [lsort -integer [dict keys [dict get $cells $kind]]] {
      set inst [dict get $cells $kind $index]
      set net [[$inst findITerm $pin] getNet]
      set want spare_${label}_${tie}_$index
      if {$net eq "NULL" || [$net getName] ne $want} {
        fail "island $label: [$inst getName] does not drive $want"
        continue
      }
      if {![$net isDoNotTouch]} { fail "island $label: tie net $want is not dont_touch" }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match spare_${label}_* [[$iterm getInst] getName]]} {
          fail "island $label: tie net $want reaches [[$iterm getInst] getName], outside its island"
        }
      }
      set count [loads $net]
      set worst_tie [expr {max($worst_tie, $count)}]
      if {$count > 8} { fail "island $label: tie net $want drives $count pins, above 8" }
      lappend text "${tie}_$index $count"
      if {$tie eq "low"} { lappend low_nets $net } else { set high_net $net }
    }
  }
  puts "island $label ties: [join $text {, }]"
  foreach kind {nand2 nor2 inv a21oi mux2 xor2 buf4 flop antenna} {
    dict for {index inst} [dict get $cells $kind] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$kind eq "antenna"} {
          if {![is_open $iterm]} { fail "island $label: [$inst getName]/$pin is connected" }
        } elseif {$kind eq "flop"} {
          if {$pin eq "D" && $net ni $low_nets} { fail "island $label: [$inst getName]/D is not on a low tie net of its island" }
          if {$pin eq "RESET_B" && $net ne $high_net} { fail "island $label: [$inst getName]/RESET_B is not on the high tie net of its island" }
        } elseif {[$iterm isOutputSignal]} {
          if {![is_open $iterm]} { fail "island $label: output [$inst getName]/$pin is connected" }
        } elseif {$net ni $low_nets} {
          fail "island $label: input [$inst getName]/$pin is not on a low tie net of its island"
        }
      }
    }
  }
}

# Placement: outside the strip and the row above it (absolute y, which the strip change keeps), the
# macro halos and the notch
set keepout [expr {round($keepout_top * $micron)}]
set halo [expr {round($macro_halo * $micron)}]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $keepout} { fail "[$inst getName] at y = [um [$box yMin]] um is in the strip or the row above it" }
  if {[um [$box xMax]] > $corner_x + 0.001 && [um [$box yMax]] > $corner_y + 0.001} { fail "[$inst getName] lies in the notch" }
  foreach macro $macros {
    set other [$macro getBBox]
    if {[$box xMax] > [$other xMin] - $halo && [$box xMin] < [$other xMax] + $halo && \
        [$box yMax] > [$other yMin] - $halo && [$box yMin] < [$other yMax] + $halo} {
      fail "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}

# Island centres
set centres {}
foreach number $full {
  set x 0
  set y 0
  dict for {kind members} [dict get $islands $number] {
    dict for {index inst} $members {
      set box [$inst getBBox]
      incr x [expr {[$box xMin] + [$box xMax]}]
      incr y [expr {[$box yMin] + [$box yMax]}]
    }
  }
  dict set centres $number [list [expr {$x / (2 * $island_size)}] [expr {$y / (2 * $island_size)}]]
}

# Bank channels: a full island in either half of each channel's height
set banks {}
foreach macro $macros {
  if {[regexp {g_pair\\?\[(\d)\\?\].*u_bank_(even|odd)} [$macro getName] -> pair parity]} { dict set banks $pair $parity [$macro getBBox] }
}
if {[dict size $banks] != 4} { fail "[dict size $banks] bank pairs found instead of 4" }
dict for {pair sides} $banks {
  set x0 [[dict get $sides even] xMax]
  set x1 [[dict get $sides odd] xMin]
  set y0 [[dict get $sides even] yMin]
  set y1 [[dict get $sides even] yMax]
  set heights {}
  dict for {number centre} $centres {
    lassign $centre x y
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { lappend heights [expr {double($y - $y0) / ($y1 - $y0)}] }
  }
  set heights [lsort -real $heights]
  if {[llength $heights]} {
    puts "bank channel $pair: islands at [join [lmap height $heights { format %.2f $height }] {, }] of its height"
  }
  if {![llength $heights] || [lindex $heights 0] >= 0.5 || [lindex $heights end] <= 0.5} {
    fail "bank channel $pair lacks a full island in one half of its height"
  }
}

# Spare flops
# Before the clock-tree stage the flops hang on the clk_core port net, after it on an ungated clk_core
# leaf. A walk up a net passes buffers and hold delay cells only.
proc source_of {net} {
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] } }
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "NULL"} { return [list undriven [$net getName]] }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_buf_* - sg13g2_dlygate* { set net [[$driver findITerm A] getNet] }
      default { return [list cell $driver] }
    }
  }
  return [list unknown ""]
}
# Scan inputs and scan ports that a net reaches through buffers
proc scan_reach {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { return 1 } }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} { lappend nets [[[$iterm getInst] findITerm X] getNet] }
    }
  }
  return 0
}
set leaves 0
foreach inst [$block getInsts] { if {[string match *_leaf_buffer_* [$inst getName]]} { incr leaves } }
set port_net [[$block findBTerm clk_core] getNet]
set flops_checked 0
foreach number $full {
  dict for {index flop} [dict get $islands $number flop] {
    set name [$flop getName]
    incr flops_checked
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
      fail "spare flop $name has no clock"
    } elseif {$leaves == 0} {
      if {$net ne $port_net} { fail "spare flop $name is clocked by [$net getName], not the clk_core port net" }
    } else {
      set driver NULL
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq "NULL" || ![string match *_leaf_buffer_* [$driver getName]]} {
        fail "spare flop $name is clocked by [$net getName], not by a leaf buffer"
      } else {
        lassign [source_of [[$driver findITerm A] getNet]] kind root
        if {$kind eq "cell" && [[$root getMaster] getName] eq "sg13g2_slgcp_1"} {
          fail "spare flop $name is on leaf [$driver getName] behind clock gate [$root getName]"
        } elseif {$kind ne "port" || $root ne "clk_core"} {
          fail "spare flop $name is on leaf [$driver getName], which does not lead to the clk_core port ($kind [expr {$kind eq {cell} ? [$root getName] : $root}])"
        }
        set sinks [loads $net]
        if {$sinks > 8} { fail "spare flop $name is on leaf [$driver getName] with $sinks sinks, above 8" }
        foreach iterm [$net getITerms] {
          if {[[$iterm getInst] isBlock]} { fail "spare flop $name is on leaf [$driver getName], which clocks an SRAM" }
        }
      }
    }
    if {[source_of [[$flop findITerm SCE] getNet]] ne {port scan_en}} { fail "spare flop $name/SCE is not on scan_en" }
    set scan_net [[$flop findITerm SCD] getNet]
    lassign [source_of $scan_net] kind root
    if {$kind eq "undriven" || $kind eq "unknown" || ($kind eq "cell" && [string match sg13g2_tie* [[$root getMaster] getName]])} {
      fail "spare flop $name/SCD is tied or undriven"
    }
    if {![scan_reach [[$flop findITerm Q] getNet]]} { fail "spare flop $name/Q reaches no scan input" }
  }
}
puts "spares: $flops_checked spare flops checked, [expr {$leaves ? "on clock-tree leaves" : "before the clock tree, on the clk_core port net"}]"

# Worst reach: Manhattan distance from every standard cell to the nearest full island's centre
set reach_limit [expr {[info exists ::env(REACH_LIMIT)] ? $::env(REACH_LIMIT) : 250.0}]
set centre_list [dict values $centres]
set worst -1
set worst_cell ""
if {[llength $centre_list]} {
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    set name [$inst getName]
    if {[string match spare_* $name] || [string match *u_revision_cell* $name]} continue
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest inf
    foreach centre $centre_list {
      lassign $centre island_x island_y
      set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
    }
  }
}
if {$worst < 0} {
  fail "reach not measured"
  set reach_text "reach not measured"
} else {
  set reach_text [format "worst reach %.0f um at %s" [um $worst] $worst_cell]
  puts "spares: $reach_text"
  if {[um $worst] > $reach_limit} { fail [format "worst reach %.1f um at %s is above %s um" [um $worst] $worst_cell $reach_limit] }
}

# Stepping field: eight pairs of a tie-high and a tie-low cell, each bit on a net of its own
set pairs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *u_revision_cell* $name]} continue
  if {![regexp {\[(\d+)\\?\][./]u_revision_cell[./]u_(high|low)$} $name -> bit side]} {
    fail "stepping cell $name has a name that the check cannot read"
    continue
  }
  dict set pairs $bit $side $inst
}
set value 0
set bit_nets {}
for {set bit 0} {$bit < 8} {incr bit} {
  if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} {
    fail "stepping bit $bit: tie-high or tie-low cell missing"
    set value ""
    continue
  }
  set high [dict get $pairs $bit high]
  set low [dict get $pairs $bit low]
  if {[[$high getMaster] getName] ne "sg13g2_tiehi" || [[$low getMaster] getName] ne "sg13g2_tielo"} {
    fail "stepping bit $bit: cells are [[$high getMaster] getName] and [[$low getMaster] getName]"
    set value ""
    continue
  }
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  if {[$high_box yMin] != [$low_box yMin] || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
    fail "stepping bit $bit: [$high getName] and [$low getName] do not abut in one row"
  }
  if {[$high_box yMin] < $keepout} { fail "stepping bit $bit lies in the strip or the row above it" }
  foreach inst [list $high $low] { if {![$inst isDoNotTouch]} { fail "stepping cell [$inst getName] is not dont_touch" } }
  set high_net [[$high findITerm L_HI] getNet]
  set low_net [[$low findITerm L_LO] getNet]
  set high_loads [loads $high_net]
  set low_loads [loads $low_net]
  if {$high_loads && $low_loads} {
    fail "stepping bit $bit: both cells of its pair drive loads"
    set value ""
    continue
  } elseif {!$high_loads && !$low_loads} {
    fail "stepping bit $bit: no load on either cell of its pair"
    set value ""
    continue
  }
  set net [expr {$high_loads ? $high_net : $low_net}]
  set drivers [llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]]
  if {$drivers != 1} { fail "stepping bit $bit: net [$net getName] has $drivers drivers" }
  if {![$net isDoNotTouch]} { fail "stepping bit $bit: net [$net getName] is not dont_touch" }
  if {[dict exists $bit_nets $net]} { fail "stepping bits [dict get $bit_nets $net] and $bit share net [$net getName]" }
  dict set bit_nets $net $bit
  puts "stepping bit $bit: [$net getName], [expr {$high_loads ? {tie-high} : {tie-low}}], [expr {max($high_loads, $low_loads)}] loads"
  if {$value ne "" && $high_loads} { set value [expr {$value | (1 << $bit)}] }
}
if {[llength [dict keys $pairs]] != 8} { fail "[llength [dict keys $pairs]] stepping bits found instead of 8" }
set stepping unread
if {$value ne ""} { set stepping [format 0x%02X $value] }
puts "stepping: $stepping"
if {[info exists ::env(STEPPING_EXPECT)]} {
  set expect $::env(STEPPING_EXPECT)
  if {![string is integer -strict $expect]} {
    fail "STEPPING_EXPECT $expect is not a number"
  } elseif {$value eq "" || $value != $expect} {
    fail "stepping reads $stepping, not $expect"
  }
}

puts [format "spares: %d islands, %d cells, %.0f um2, %.2f points, %s, ties at most %d loads, stepping %s" \
  [llength $full] $spare_cells $spare_area $cost $reach_text $worst_tie $stepping]
if {$failures} {
  puts "spare check: $failures failures"
  exit 1
}
puts "spare check: passed"
