# Clock skew ECO on a routed database (ECO_IN to ECO_OUT), on the extracted parasitics of
# flow/eco_extract.tcl at the slow corner.
#
# The clock-tree stage balances clk_core's domains (each gate's tree, and each tap's tree of the
# registers on the clock itself) on placement's estimate, with Metal4 wires. Where the extracted
# arrivals spread by more than skew_target, the domains are moved by whole sg13g2_buf_2 stages in
# front of their top buffer: the latest domain loses balance stages while it stays the latest, and
# every domain that then ends more than a stage ahead of the latest gains stages. Leaf buffers whose
# registers all arrive more than skew_target ahead of the latest get a stage of their own. A database
# within the target is written unchanged. The next ECO round repairs the timing that moved arrivals
# change.
source [file join [file dirname [info script]] stage.tcl]
set skew_target 0.40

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

# clk_core's registers by domain, the domain being named in its leaf buffers ({name}_leaf_buffer_N):
# {domain {earliest latest}}, and {leaf buffer earliest} of each leaf buffer
set domains {}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^(.*)_leaf_buffer_[0-9]+$} [$driver getName] -> domain]} continue
  set arrivals {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [$inst isBlock]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![get_property $pin is_register_clock]} continue
    if {"clk_core" ni [lmap clk [get_property $pin clocks] {get_property $clk name}]} continue
    lappend arrivals [arrival $iterm]
  }
  if {[llength $arrivals] == 0} continue
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  lappend leaves [list $driver $domain $early]
  if {[dict exists $domains $domain]} {
    lassign [dict get $domains $domain] e l
    set early [expr {min($e, $early)}]
    set late [expr {max($l, $late)}]
  }
  dict set domains $domain [list $early $late]
}
if {[dict size $domains] == 0} { error "no clk_core leaf buffers found" }
set latest [tcl::mathfunc::max {*}[lmap {domain span} $domains { lindex $span 1 }]]
set earliest [tcl::mathfunc::min {*}[lmap {domain span} $domains { lindex $span 0 }]]
puts [format "eco clock: clk_core registers %.3f to %.3f ns, skew %.3f ns against a target of %.2f" \
  $earliest $latest [expr {$latest - $earliest}] $skew_target]
if {$latest - $earliest <= $skew_target} { write_input_unchanged "eco clock: within the target" }

# Each domain's top buffer, below its gate and the gate's buffer where it has a gate, and the balance
# stages in front of it, nearest first
proc entry_of {domain} {
  set block [ord::get_db_block]
  for {set level 16} {$level >= 2} {incr level -1} {
    set root [$block findInst "${domain}_level${level}_buffer_0"]
    if {$root ne "NULL"} { return $root }
  }
  error "no top buffer found for $domain"
}
proc balance_stages {entry} {
  set stages {}
  set current $entry
  while 1 {
    set driver [driver_of [[clock_input $current] getNet]]
    if {$driver eq "NULL" || ![string match *_balance_* [$driver getName]]} break
    lappend stages $driver
    set current $driver
  }
  return $stages
}

# Stage delay: the balance stages' own, input to output
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {![string match *_balance_*_buffer [$inst getName]]} continue
  set total [expr {$total + [arrival [$inst findITerm X]] - [arrival [$inst findITerm A]]}]
  incr count
}
set stage_delay [expr {$count ? $total / $count : 0.08}]
puts [format "eco clock: stage delay %.3f ns over %d balance stages" $stage_delay $count]

source [file join [file dirname [info script]] bank_routing.tcl]
source [file join [file dirname [info script]] route_tail.tcl]
take_fill
global_route -start_incremental
set touched {}
proc touch {net} { dict set ::touched [$net getName] $net }
set new_cells {}
proc add_stage {inst name} {
  # Revision B starts from revision A's final database, which holds that ECO's stages already
  set block [ord::get_db_block]
  set base $name
  for {set copy 2} {[$block findNet $name] ne "NULL" || [$block findInst "${name}_buffer"] ne "NULL"} {incr copy} {
    set name ${base}_$copy
  }
  set input [clock_input $inst]
  set input_net [$input getNet]
  set stage_net [odb::dbNet_create $block $name]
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

# The latest domain loses stages while it stays ahead of the next by more than a stage
set order [lsort -real -decreasing -index 1 [lmap {domain span} $domains { list $domain [lindex $span 1] }]]
lassign [lindex $order 0] top top_late
set next_late [lindex $order 1 1]
set removed 0
foreach stage [balance_stages [entry_of $top]] {
  if {$top_late - $stage_delay < $next_late - 0.01} break
  touch [remove_buffer $stage]
  set top_late [expr {$top_late - $stage_delay}]
  incr removed
}
set shift [dict create $top [expr {-$removed * $stage_delay}]]
set latest [expr {max($top_late, $next_late)}]
if {$removed} { puts "eco clock: $top: $removed balance stages removed" }

# Domains ahead of the latest gain stages
dict for {domain span} $domains {
  lassign $span early late
  if {$domain eq $top} continue
  set count [expr {int(($latest + 0.01 - $late) / $stage_delay)}]
  if {$count < 1} continue
  set entry [entry_of $domain]
  for {set stage 1} {$stage <= $count} {incr stage} { add_stage $entry "${domain}_skew_$stage" }
  dict set shift $domain [expr {$count * $stage_delay}]
  puts [format "eco clock: %s: %.3f to %.3f ns, %d stages added" $domain $early $late $count]
}

# Leaves, on the arrivals that the domain moves give
set padded 0
foreach leaf $leaves {
  lassign $leaf buffer domain early
  set moved [expr {[dict exists $shift $domain] ? [dict get $shift $domain] : 0.0}]
  if {$early + $moved >= $latest - $skew_target} continue
  add_stage $buffer "[$buffer getName]_skew_stage"
  incr padded
}
puts "eco clock: $padded leaf buffers given a stage"

# Legalization of the new stages only, and the touched nets routed again
legalize_and_route [lmap inst $new_cells { $inst getName }] $touched $reports $stage_out

write_db $out/$stage_out.odb
