# Direction recurrence of a final database at one corner (CHECK_CORNER), func mode: every path from
# the recurrence's start registers into direction_q must be bounded by the 5.882 ns set_max_delay
# and meet it. Reads the extracted parasitics that the final stage wrote beside the database.
set corner $::env(CHECK_CORNER)
set bound 5.882

source [file join [file dirname [info script]] .. flow corner.tcl]
read_corner_views $corner
read_db $::env(CHECK_DB)
read_spef [file join [file dirname $::env(CHECK_DB)] final_$corner.spef]
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]

set failures 0
proc fail {message} { puts "FAIL $message"; incr ::failures }

set ends [get_pins {*u_direction_select.direction_q*/D}]
if {[llength $ends] == 0} { error "no direction_q register found" }

# One group of start registers at a time, so that a start left out of the bound shows even where
# another start gives the endpoint's worst path
set worst {}
foreach start {penalized_q cost_q candidate_q first_q direction_q} {
  set starts [get_cells *u_direction_select.${start}*]
  if {[llength $starts] == 0} { error "no $start register found" }
  set paths [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { fail "no path from $start to direction_q"; continue }
  set unbounded 0
  foreach path $paths {
    if {![$path is_path_delay]} { incr unbounded }
  }
  if {$unbounded > 0} { fail "$unbounded endpoints reached from $start are not bounded by the set_max_delay" }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e9}]
  set arrival [expr {[$path data_arrival_time] * 1e9}]
  puts [format "%-12s %4d endpoints  worst slack %7.3f ns  arrival %6.3f ns  to %s" $start [llength $paths] \
    $slack $arrival [get_full_name [$path pin]]]
  if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $start [get_full_name [$path pin]]] }
  if {$slack < 0} { fail [format "%s: slack %.3f ns against %.3f ns" $start $slack $bound] }
}

lassign $worst slack start end
puts [format "direction recurrence %s: worst slack %.3f ns against %.3f ns, from %s to %s" $corner $slack $bound \
  $start $end]
if {$failures > 0} {
  puts "direction recurrence $corner: $failures failures"
  exit 1
}
