# Clock trees of a routed database at one corner (CLOCK_CORNER: slow, typ or fast), both modes:
# slew at every clock-tree pin, insertion delay and skew of the flops, and the SRAM clock pins' lead
# over the flops. Fails where a figure is beyond the specification's clock-tree targets.
set corner $::env(CLOCK_CORNER)
# The SRAMs' lead is specified at the slow and fast corners only, and reported at the typical one.
set limits [dict create \
  slow {rc 1.12 slew 0.150 skew 0.60 lead 0.90} \
  typ  {rc 1.00 slew 0.150 skew 0.45 lead {}} \
  fast {rc 0.88 slew 0.150 skew 0.35 lead 0.35}]
if {![dict exists $limits $corner]} { error "unknown corner $corner" }
set target [dict get $limits $corner]
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} { dict set target slew $::env(CLOCK_SLEW_LIMIT) }

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source [file join [file dirname [info script]] .. flow corner.tcl]
read_corner_views $corner
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Parasitics: the kit's nominal rules, capacitance scaled for the corner as sign-off scales it.
# CLOCK_SPEF names a SPEF already written by this script for the same database.
set spef [file join [file dirname $::env(CHECK_DB)] clock_tree_$corner.spef]
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef $::env(CLOCK_SPEF)
} else {
  set rc [dict get $target rc]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  adjust_rc -cc_factor $rc -gndc_factor $rc
  write_spef $spef
}
read_spef $spef

# Pins of the clock trees: every pin on a clock net, buffers, gates and sinks
set tree_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    lappend tree_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $tree_pins] < 1000} { error "only [llength $tree_pins] clock-tree pins found" }

proc pin_of {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "pin $name not found" }
  return $pin
}

set failures 0
proc over {text} {
  incr ::failures
  puts "FAIL $text"
}

# Clock buffers and inverters of each clock, and the delay stages among them that exist only for
# balance (domain balance, SRAM lead and clock ECO stages, by their names)
proc count_clock_cells {corner} {
  set block [ord::get_db_block]
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} { dict set cells $inst $master }
    }
  }
  set counts {}
  set stages {}
  dict for {inst master} $cells {
    set name [$inst getName]
    set clocks [lmap clk [get_property [pin_of "$name/A"] clocks] {get_property $clk name}]
    set clock [expr {[llength $clocks] ? [lindex $clocks 0] : "none"}]
    dict incr counts "$clock $master"
    foreach {pattern kind} {*_balance_* balance *_register_lead_* lead *_skew_* eco} {
      if {[string match $pattern $name]} { dict incr stages "$clock $kind" }
    }
  }
  foreach key [lsort [dict keys $counts]] { puts "$corner clock cells: $key [dict get $counts $key]" }
  foreach key [lsort [dict keys $stages]] { puts "$corner delay stages: $key [dict get $stages $key]" }
}

set sdc_dir [file join [file dirname [info script]] .. constraints]
foreach mode {func shift} {
  set ::clock_tree_built 1
  read_sdc $sdc_dir/$mode.sdc
  if {$mode eq "func"} { count_clock_cells $corner }

  # Slew at every pin of the trees
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach name $tree_pins {
    set slew [get_property [pin_of $name] slew_max]
    if {$slew eq "" || $slew eq "INF"} { error "no slew at $name in $mode" }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > [dict get $target slew]} { incr count }
  }
  puts [format "%s %s slew: worst %.1f ps at %s, %d of %d pins over %.0f ps" $corner $mode \
    [expr {$worst * 1000}] $worst_pin $count [llength $tree_pins] [expr {[dict get $target slew] * 1000}]]
  if {$count} { over "$corner $mode: $count clock-tree pins over the slew limit" }

  # Insertion delay and skew of the flops, and the SRAM clock pins, for each clock
  foreach clock {clk_core clk_ring} {
    set flops {}
    set sram_pins {}
    foreach name $tree_pins {
      set pin [pin_of $name]
      set inst [$block findInst [file dirname $name]]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock]} {
        set kind sram
      } elseif {$master ne "sg13g2_slgcp_1" && [get_property $pin is_register_clock]} {
        set kind flop
      } else continue
      if {[lsearch -exact [lmap clk [get_property $pin clocks] {get_property $clk name}] $clock] < 0} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$kind eq "sram"} {
        lappend sram_pins [list $arrival $name]
      } else {
        lappend flops [list $arrival $name]
      }
    }
    if {[llength $flops] == 0} { error "no flops on $clock in $mode" }
    set flops [lsort -real -index 0 $flops]
    set earliest [lindex $flops 0 0]
    set latest [lindex $flops end 0]
    set sum 0.0
    foreach flop $flops { set sum [expr {$sum + [lindex $flop 0]}] }
    set mean [expr {$sum / [llength $flops]}]
    set skew [expr {$latest - $earliest}]
    puts [format "%s %s %s flops: %d, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns (%s to %s)" \
      $corner $mode $clock [llength $flops] $earliest $latest $mean $skew \
      [lindex $flops 0 1] [lindex $flops end 1]]
    if {$skew > [dict get $target skew]} {
      over [format "%s %s %s: skew %.3f ns over %.2f" $corner $mode $clock $skew [dict get $target skew]]
    }
    # Each SRAM clock pin against the flops that drive the SRAM's inputs
    if {[llength $sram_pins]} {
      set arrival_of {}
      foreach flop $flops { dict set arrival_of [file dirname [lindex $flop 1]] [lindex $flop 0] }
      set worst_lead ""
      foreach sram_pin $sram_pins {
        lassign $sram_pin sram_arrival name
        set inputs [get_pins -of_objects [get_cells -of_objects [pin_of $name]] -filter "direction == input"]
        set drivers [lmap cell [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
          set cell_name [[sta::sta_to_db_inst $cell] getName]
          if {![dict exists $arrival_of $cell_name]} continue
          dict get $arrival_of $cell_name
        }]
        if {[llength $drivers] == 0} { error "no driving flops found for $name" }
        set lead [expr {[tcl::mathfunc::min {*}$drivers] - $sram_arrival}]
        if {$worst_lead eq "" || $lead < $worst_lead} {
          set worst_lead $lead
          set worst_sram $name
        }
      }
      puts [format "%s %s %s SRAM clock pins: %d, lead over their driving flops at least %.3f ns (%s)" \
        $corner $mode $clock [llength $sram_pins] $worst_lead $worst_sram]
      if {[dict get $target lead] ne "" && $worst_lead < [dict get $target lead]} {
        over [format "%s %s %s: SRAM clock lead %.3f ns under %.2f" $corner $mode $clock $worst_lead [dict get $target lead]]
      }
    }
  }
}

if {$failures} {
  puts "clock trees at $corner: $failures failures"
  exit 1
}
puts "clock trees at $corner: pass"
