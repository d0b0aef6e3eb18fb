# Buffer chains left by setup repair, for the placement and clock-tree stages
#
# The resizer's rebuffering can stack buffers in series at one spot, each driving only the next: in a
# trial of the clock-tree stage 57 sg13g2_buf_1 stood in series between an XOR and an XNOR of the
# beam table's index logic, seen as free while stacked. Legalization spread them over 20 um and the
# path read -1.60 ns; with the chain followers removed (94 buffers over the block) the same database
# read -0.03 ns, hold unchanged. Run handoff's clock-tree stage had left chains of up to 17 such
# buffers. This runs after each setup repair, before legalization, with a reach of 10 um, so that a
# repeater on a long wire, which stands far from the buffer before it, stays.
# A signal buffer whose input net is driven by another buffer within reach um,
# with this one as its only load, is a delay without a wire to drive. Every such follower is removed and
# its loads go to its input net. A follower on a net named in the dict settled stays (see flow/eco.tcl).
proc remove_buffer_chains {reach {settled {}}} {
  set block [ord::get_db_block]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  set followers {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] eq "CLOCK" || [$output getSigType] eq "CLOCK"} continue
    if {[llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
    if {[dict exists $settled [$input getName]] || [dict exists $settled [$output getName]]} continue
    set driver NULL
    set loads 0
    foreach iterm [$input getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads } }
    if {$driver eq "NULL" || $loads != 1 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} continue
    lappend followers $inst
  }
  # The resizer removes them, so that its own view of the netlist stays whole: repair_design after
  # followers taken out by database edits crashed in the clock-tree stage (signal 11 in
  # RepairDesign::repairDriver). remove_buffers strips every buffer when it matches none of the names
  # it gets, so only names without wildcard or escape characters go to it, and the count is checked.
  set names {}
  foreach inst $followers {
    if {![regexp {[][*?\\]} [$inst getName]]} { lappend names [$inst getName] }
  }
  if {[llength $names] == 0} { return 0 }
  set before [buffer_count]
  remove_buffers {*}$names
  set removed [expr {$before - [buffer_count]}]
  if {$removed > [llength $names]} { error "remove_buffers took $removed buffers for [llength $names] names" }
  return $removed
}

proc buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

# A buffer taken out: its loads go to its input net, which is returned
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $input
}
