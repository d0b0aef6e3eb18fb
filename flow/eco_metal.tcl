# Metal-only ECO on a release's routed database (ECO_FROM): the connection changes of ECO_FILE,
# routed on Metal1 to Metal5 around the cells and fill as they stand
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bank_routing.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
set from $::env(ECO_FROM)
set eco_file $::env(ECO_FILE)
read_db $from
set block [ord::get_db_block]

# ECO file
# One change a line, and a line that starts with # is a comment:
#   net NET                       a new net
#   connect INST/PIN NET          the pin leaves its net, if any, for NET
#   connect INST/PIN pin:INST/PIN the pin joins the net that the other pin is on
#   disconnect INST/PIN
# Names are written as in the Verilog netlist, with or without the escape, or as the database holds
# them: \u_x.count[3]$_DFF_PN0_, u_x.count[3]$_DFF_PN0_ and u_x.count\[3\]$_DFF_PN0_ name one
# register. Every line is read and checked before anything changes, and the stage stops on any line
# that it cannot apply.
proc find_object {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  regsub {^\\} $name {} plain
  if {$object eq "NULL" && [string first "\\" $plain] < 0} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $plain]]
  }
  return $object
}
proc find_pin {text} {
  set slash [string last / $text]
  if {$slash < 1 || $slash == [string length $text] - 1} { error "'$text' is not INST/PIN" }
  set inst [find_object Inst [string range $text 0 $slash-1]]
  if {$inst eq "NULL"} { error "no instance [string range $text 0 $slash-1]" }
  set iterm [$inst findITerm [string range $text $slash+1 end]]
  if {$iterm eq "NULL"} { error "[$inst getName] ([[$inst getMaster] getName]) has no pin [string range $text $slash+1 end]" }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { error "$text is a supply pin" }
  return $iterm
}
proc check_signal_net {net} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { error "[$net getName] is a supply net" }
}

set edits {}
set problems {}
set new_nets {}
set field_count [dict create net 2 connect 3 disconnect 2]
set file [open $eco_file]
set line_number 0
foreach line [split [read $file] "\n"] {
  incr line_number
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} continue
  lassign $fields command first second
  if {![dict exists $field_count $command] || [llength $fields] != [dict get $field_count $command]} {
    lappend problems "line $line_number: cannot read '[string trim $line]'"
    continue
  }
  if {[catch {
    if {$command eq "net"} {
      if {[find_object Net $first] ne "NULL" || $first in $new_nets} { error "net $first exists already" }
      lappend new_nets $first
      lappend edits [list $line_number net $first]
    } else {
      set iterm [find_pin $first]
      set target ""
      if {$command eq "connect" && [string match pin:* $second]} {
        set target [list pin [find_pin [string range $second 4 end]]]
      } elseif {$command eq "connect"} {
        set net [find_object Net $second]
        if {$net eq "NULL" && $second ni $new_nets} { error "no net $second" }
        if {$net ne "NULL"} { check_signal_net $net }
        set target [list net $second]
      }
      lappend edits [list $line_number $command $iterm $target]
    }
  } message]} {
    lappend problems "line $line_number: $message"
  }
}
close $file
foreach problem $problems { puts "eco: $eco_file $problem" }
if {[llength $problems]} { error "eco: $eco_file cannot be applied ([llength $problems] of its lines)" }
if {[llength $edits] == 0} { error "eco: $eco_file holds no change" }

# Timing before the change, on the SPEF files that the release's final stage wrote beside ECO_FROM
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_spef -corner slow [file rootname $from]_slow.spef
read_spef -corner fast [file rootname $from]_fast.spef
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]

# Cells and fill as the base layers hold them
proc placement_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set base_layers [placement_state]

# Edits
# The global router records the nets whose pins change from here on. Spare cells, their tie nets and
# the revision cells are dont_touch, and odb refuses to connect or disconnect their pins (ODB-0370,
# ODB-0372), so each edit lifts the flag on its pin's instance and on both nets and sets it again.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -start_incremental
set touched {}
set changed {}
foreach edit $edits {
  lassign $edit line_number command subject target
  if {$command eq "net"} {
    odb::dbNet_create $block $subject
    continue
  }
  set iterm $subject
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set old [$iterm getNet]
  set new NULL
  lassign $target kind name
  if {$kind eq "net"} {
    set new [find_object Net $name]
  } elseif {$kind eq "pin"} {
    set new [$name getNet]
    if {$new eq "NULL"} { error "eco: $eco_file line $line_number: [[$name getInst] getName]/[[$name getMTerm] getName] is on no net" }
    check_signal_net $new
  }
  if {$old eq $new} { error "eco: $eco_file line $line_number: $pin is [expr {$old eq "NULL" ? "on no net" : "on [$old getName] already"}]" }
  set objects [list [$iterm getInst]]
  foreach net [list $old $new] {
    if {$net ne "NULL"} { lappend objects $net }
  }
  set held [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects { $object setDoNotTouch 0 }
  if {$old ne "NULL"} { $iterm disconnect }
  if {$new ne "NULL"} { $iterm connect $new }
  foreach object $objects flag $held { $object setDoNotTouch $flag }
  foreach net [list $old $new] {
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
  }
  lappend changed [format "%s: %s -> %s" $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] [expr {$new eq "NULL" ? "open" : [$new getName]}]]
}
foreach name $new_nets {
  if {![dict exists $touched $name]} { error "eco: net $name is created but gets no pin" }
}

# A touched net may end with one driver at most, and needs one if it has loads
set problems {}
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers > 1 || ($loads && !$drivers)} { lappend problems "$name ends with $drivers drivers and $loads loads" }
}
foreach problem $problems { puts "eco: $problem" }
if {[llength $problems]} { error "eco: the change leaves [llength $problems] nets without a single driver" }

# Routing of the touched nets
# Only their wires go. The fill stays where it is, since sign-off compares the base layers, fill
# included, with the release's, and the stage repairs no antenna for the same reason.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
open_banks_for_global_route
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_metal_congestion.rpt
close_banks
detailed_route -output_drc $reports/eco_metal_drc.rpt -droute_end_iter 64 -verbose 1

# Nets that the change left without a pin go from the netlist
set removed_nets {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    dict unset touched $name
    lappend removed_nets $name
  }
}

# Routes
set drc_file [open $reports/eco_metal_drc.rpt]
set violations [regexp -all {violation type} [read $drc_file]]
close $drc_file
if {$violations} { error "eco: $violations routing violations left, see $reports/eco_metal_drc.rpt" }
dict for {name net} $touched {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} { error "eco: $name has $pins pins and no wire" }
}

# Antennas
set antenna_nets {}
dict for {name net} $touched {
  if {[check_antennas -net $name]} { lappend antenna_nets $net }
}
if {[llength $antenna_nets]} {
  # Nearest spare diode to each such net's loads, as a hint for the next version of the ECO file
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [[$inst findITerm A] getNet] eq "NULL"} { lappend diodes $inst }
  }
  foreach net $antenna_nets {
    set nearest ""
    set best Inf
    foreach diode $diodes {
      lassign [$diode getLocation] x y
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
        if {$distance < $best} {
          set best $distance
          set nearest [$diode getName]
        }
      }
    }
    set hint [expr {$nearest eq "" ? "no open spare diode found" : [format "nearest open spare diode %s, %.1f um away (connect %s/A %s)" \
      $nearest [expr {$best / double([$block getDbUnitsPerMicron])}] $nearest [$net getName]]}]
    puts "eco: antenna violation on [$net getName], $hint"
  }
  error "eco: antenna violations on [llength $antenna_nets] touched nets. A metal-only change places no diode,\
    so fix each by a layer change or by connecting a spare diode's pin A to the net in the ECO file."
}

# Base layers
set changes 0
dict for {name state} [placement_state] {
  if {![dict exists $base_layers $name]} {
    puts "eco: $name ([lindex $state 0]) was added"
    incr changes
  } elseif {[dict get $base_layers $name] ne $state} {
    puts "eco: $name changed from [dict get $base_layers $name] to $state"
    incr changes
  }
}
dict for {name state} $base_layers {
  if {[$block findInst $name] eq "NULL"} {
    puts "eco: $name ([lindex $state 0]) was removed"
    incr changes
  }
}
if {$changes} { error "eco: $changes instances differ from $from, which a metal-only change must not do" }

write_db $out/eco_metal.odb

# Summary; the final stage (flow/final.tcl, run next by make) reports the timing after the change
set summary [open $reports/eco_metal.rpt w]
puts $summary "ECO file $eco_file on $from"
puts $summary "[llength $changed] pins changed"
foreach line $changed { puts $summary "  $line" }
puts $summary "[dict size $touched] nets routed again"
dict for {name net} $touched {
  puts $summary [format "  %s, %d pins" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
}
puts $summary "[llength $removed_nets] nets removed, since no pin was left on them"
foreach name $removed_nets { puts $summary "  $name" }
puts $summary [format "worst slack before the change, func mode, extracted parasitics: setup %.3f ns (slow), hold %.3f ns (fast)" \
  $setup_before $hold_before]
close $summary
puts [exec cat $reports/eco_metal.rpt]
