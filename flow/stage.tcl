# Opening of the OpenROAD stages from placement on: kit views, outline, the stage's input database,
# constraints and wire settings. A stage before the ECO rounds names its input in stage_input, and a
# caller past the clock-tree stage sets ::clock_tree_built first, so that the constraints take the
# built trees. An ECO round names its input and output databases in ECO_IN and ECO_OUT, and reads the
# parasitics of its input's routed wires, which flow/eco_extract.tcl wrote in a session of its own
# since extraction alters the wires it reads.
if {[info exists ::env(ECO_IN)]} {
  set stage_in $::env(ECO_IN)
  set stage_out $::env(ECO_OUT)
  set stage_input $stage_in
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] buffer_chains.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/$stage_input.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
read_constraints constraints/func.sdc
source $platform/setRC.tcl
# The global router keeps a clock net that reaches a register on the signal layers; the nets above
# the leaves run on Metal4 and Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
if {[info exists ::env(ECO_IN)]} {
  read_spef -corner slow $out/${stage_in}_slow.spef
  read_spef -corner fast $out/${stage_in}_fast.spef
}

# An ECO round with nothing to do writes its input as its output and ends the session
proc write_input_unchanged {reason} {
  puts "$reason, $::stage_in written as $::stage_out"
  file copy -force $::out/$::stage_in.odb $::out/$::stage_out.odb
  # file copy keeps the input's date, cut to the second, which make then reads as older than its input
  exec touch $::out/$::stage_out.odb
  exit
}
