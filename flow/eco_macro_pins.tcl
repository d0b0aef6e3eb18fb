# ECO round for the SRAMs' outputs on a routed database (ECO_IN to ECO_OUT), on the extracted
# parasitics of flow/eco_extract.tcl. An SRAM output may drive 0.064 pF at most (the kit's Liberty).
# The resizer cannot size an SRAM, and the buffers that it puts on such a net are placed by the
# estimate of their wires, which ignores the bank in between: in run handoff a buffer stood 100 um
# from its bank's pin edge, below the bank, and the routed net round the bank's corner loaded the
# pin with 0.07 pF through four ECO rounds. Here each SRAM output over its limit gets an
# sg13g2_buf_4 beside its pin, which takes the net's loads; only the new cells are legalized, and the
# two nets are routed again. A round with no such pin writes its input unchanged.
source [file join [file dirname [info script]] stage.tcl]

# SRAM outputs over their capacitance limit, from the timer's own list of violators at both corners
unset_case_analysis [get_ports {scan_en scan_in[*]}]
sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 4
set report [sta::redirect_string_end]
set over {}
foreach line [split $report "\n"] {
  if {![string match "*(VIOLATED)*" $line]} continue
  set path [lindex [split [string trim $line]] 0]
  set pin [sta::find_pin $path]
  if {$pin eq "NULL"} { error "eco: no pin for the violator line '$line'" }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} { error "eco: no instance pin for $path" }
  if {![[$iterm getInst] isBlock]} continue
  if {![$iterm isOutputSignal]} { error "eco: $path is no output of an SRAM" }
  dict set over $path $iterm
}
set_case_analysis 0 [get_ports {scan_en scan_in[*]}]
puts "eco: [dict size $over] SRAM outputs over their capacitance limit"
if {[dict size $over] == 0} { write_input_unchanged "eco: nothing to repair" }

# A buffer beside each such pin, inside the channel that the pin edge faces
source [file join [file dirname [info script]] bank_routing.tcl]
source [file join [file dirname [info script]] route_tail.tcl]
take_fill
global_route -start_incremental
set before [lmap inst [$block getInsts] { set inst }]
set touched {}
set count 0
dict for {path iterm} $over {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "eco: no shape for $path" }
  set macro [[$iterm getInst] getBBox]
  # One site width off the pin edge, away from the macro
  if {$x <= [$macro xMin]} { set x [expr {$x - 2 * $micron}] } elseif {$x >= [$macro xMax]} { set x [expr {$x + 2 * $micron}] }
  if {$y <= [$macro yMin]} { set y [expr {$y - 4 * $micron}] } elseif {$y >= [$macro yMax]} { set y [expr {$y + 4 * $micron}] }
  incr count
  set name [format "sram_output_buffer_%d" $count]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name $name -net_name ${name}_net
  puts "eco: $name on $path at ([expr {$x / double($micron)}], [expr {$y / double($micron)}])"
}

# Legalization of the new cells only
set locked {}
foreach inst $before {
  if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# The nets of the new buffers are routed again
foreach inst [$block getInsts] {
  if {![string match sram_output_buffer_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
eco_route $touched $reports $stage_out

write_db $out/$stage_out.odb
