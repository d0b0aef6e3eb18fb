# Clock skew ECO on a routed database (ECO_IN to ECO_OUT), on the extracted parasitics of
# flow/eco_extract.tcl at the slow corner.
#
# The clock-tree stage balances clk_core on placement's estimate (flow/cts.tcl), which the extracted
# wires did not bear out in run release: its first final database read 0.861 ns of skew at the slow
# corner. The delay stages before the line interpolator's lane gates proved slower than estimated,
# so the lanes ended latest (lane 1 at 4.170 ns behind six stages), while the elevation CORDIC's
# subtree, behind one stage, stayed earliest (3.309 to 3.790 ns). Here the subtrees are moved by
# whole stages against the extracted arrivals: a subtree that ends after the latest register of the
# subtrees without stages loses stages next to its gate, one that ends more than a stage before it
# gains stages, and then each leaf buffer whose registers all arrive more than the target ahead of
# that latest register gets one stage in front of it. A stage's delay is measured on the gates'
# own stages. The next ECO round repairs the timing that the moved arrivals change.
source [file join [file dirname [info script]] load.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
set stage_in $::env(ECO_IN)
set stage_out $::env(ECO_OUT)
read_db $out/$stage_in.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
read_spef -corner slow $out/${stage_in}_slow.spef
read_spef -corner fast $out/${stage_in}_fast.spef
set skew_target 0.50

proc arrival {iterm} {
  get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return $iterm }
  }
  error "no clock input on [$inst getName]"
}
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return NULL
}
# The delay stages in front of a gate, nearest the gate first
proc gate_stages {gate} {
  set stages {}
  set current $gate
  while 1 {
    set driver [driver_of [[clock_input $current] getNet]]
    if {$driver eq "NULL" || ![string match *_clock_delay_*_buffer [$driver getName]]} break
    lappend stages $driver
    set current $driver
  }
  return $stages
}
# {gate {earliest latest}} of clk_core's registers behind each clock gate ("" for the register tree),
# and {leaf buffer earliest} of each leaf buffer
set subtrees {}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set arrivals {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [$inst isBlock] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![get_property $pin is_register_clock]} continue
    if {"clk_core" ni [lmap clk [get_property $pin clocks] {get_property $clk name}]} continue
    lappend arrivals [arrival $iterm]
  }
  set driver [driver_of $net]
  if {[llength $arrivals] == 0 || $driver eq "NULL"} continue
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} { lappend leaves [list $driver $early] }
  set gate $driver
  while {$gate ne "" && [string match sg13g2_buf_* [[$gate getMaster] getName]]} {
    set above [driver_of [[$gate findITerm A] getNet]]
    set gate [expr {$above eq "NULL" ? "" : $above}]
  }
  if {[dict exists $subtrees $gate]} {
    lassign [dict get $subtrees $gate] e l
    dict set subtrees $gate [list [expr {min($e, $early)}] [expr {max($l, $late)}]]
  } else {
    dict set subtrees $gate [list $early $late]
  }
}

# Stage delay: the gates' own stages, from the first stage's input to the gate's clock pin
set total 0.0
set count 0
dict for {gate span} $subtrees {
  if {$gate eq ""} continue
  set stages [gate_stages $gate]
  if {[llength $stages] == 0} continue
  set total [expr {$total + [arrival [clock_input $gate]] - [arrival [[lindex $stages end] findITerm A]]}]
  incr count [llength $stages]
}
if {$count == 0} { error "no delay stages found before the clock gates" }
set stage_delay [expr {$total / $count}]

# The latest register among the subtrees that have no stages to lose
set fixed_latest 0.0
dict for {gate span} $subtrees {
  if {$gate ne "" && [llength [gate_stages $gate]]} continue
  set fixed_latest [expr {max($fixed_latest, [lindex $span 1])}]
}
puts [format "eco clock: stage delay %.3f ns over %d stages, latest register without stages %.3f ns" \
  $stage_delay $count $fixed_latest]

remove_fillers
source [file join [file dirname [info script]] bank_routing.tcl]
source [file join [file dirname [info script]] route_tail.tcl]
global_route -start_incremental
set touched {}
proc touch {net} { dict set ::touched [$net getName] $net }
set new_cells {}
# A stage in front of an instance's clock input, at the instance
proc add_stage {inst name} {
  set input [clock_input $inst]
  set input_net [$input getNet]
  set stage_net [odb::dbNet_create [ord::get_db_block] $name]
  $stage_net setSigType CLOCK
  $input disconnect
  $input connect $stage_net
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] "${name}_buffer"]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $stage_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  touch $input_net
  touch $stage_net
  lappend ::new_cells $buffer
}

# Subtrees
set shift {}
dict for {gate span} $subtrees {
  if {$gate eq ""} continue
  lassign $span early late
  set stages [gate_stages $gate]
  set removed 0
  while {$late - $removed * $stage_delay > $fixed_latest + 0.02 && $removed < [llength $stages]} {
    set stage [lindex $stages $removed]
    set input_net [[$stage findITerm A] getNet]
    set output_net [[$stage findITerm X] getNet]
    set pin [clock_input $gate]
    if {[$pin getNet] ne $output_net} { error "stage [$stage getName] does not drive [$gate getName]" }
    $pin disconnect
    $pin connect $input_net
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output_net
    touch $input_net
    incr removed
  }
  set added 0
  while {$late + ($added + 1) * $stage_delay <= $fixed_latest + 0.02} {
    add_stage $gate "[$gate getName]_clock_skew_[incr added]"
  }
  dict set shift $gate [expr {($added - $removed) * $stage_delay}]
  if {$removed || $added} {
    puts [format "eco clock: %s: %.3f to %.3f ns, %d stages removed, %d added" [$gate getName] $early $late $removed $added]
  }
}
# Leaves, on the arrivals that the subtree moves give
set padded 0
foreach leaf $leaves {
  lassign $leaf buffer early
  set gate $buffer
  while {$gate ne "" && [string match sg13g2_buf_* [[$gate getMaster] getName]]} {
    set above [driver_of [[clock_input $gate] getNet]]
    set gate [expr {$above eq "NULL" ? "" : $above}]
  }
  set moved [expr {[dict exists $shift $gate] ? [dict get $shift $gate] : 0.0}]
  if {$early + $moved >= $fixed_latest - $skew_target} continue
  add_stage $buffer "[$buffer getName]_skew_stage"
  incr padded
}
puts "eco clock: $padded leaf buffers given a stage"

# Legalization of the new stages only, and the touched nets routed again
set new {}
foreach inst $new_cells { dict set new [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED" || [dict exists $new [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
eco_route $touched $reports $stage_out

write_db $out/$stage_out.odb
