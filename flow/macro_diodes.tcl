# Antenna diodes beside the SRAMs' address inputs, for the placement stage
#
# The flow's antenna check counts an SRAM input's gate but not the SRAM's own wire behind the pin,
# which the kit's view gives per pin as ANTENNAMAXAREACAR: up to 82 of the cumulative limit of 200 at
# the address pins. The kit's antenna deck on the GDS, with a driver or diode counted only from the
# metal that joins it, reads more than the flow's check plus that figure: in run layout_fixes the
# ADDR[3] inputs of three banks (21.5 of own wire) read 217 to 222, with the flow's check at 68. Every
# address input that logic drives therefore gets a diode beside it, fixed before global placement,
# so that its ratio holds whatever the route. A repair that buffers such a net can leave the diode on
# the driver's side of the new buffer, so every stage that repairs puts the diodes back on their pins'
# nets before it routes or writes its database.

namespace eval macro_diodes {}
set macro_diodes::master sg13g2_antennanp

# SRAM address inputs whose net logic drives: a list of {inst iterm net}
proc macro_diodes::pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || ![string match {[AB]_ADDR\[*} [[$term getMTerm] getName]]} continue
      set net [$term getNet]
      if {$net eq "NULL"} continue
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} { set tied 1 }
      }
      if {!$tied} { lappend pins [list $inst $term $net] }
    }
  }
  return $pins
}

# One fixed diode on the pin's net at the nearest free site to the pin; returns the count
proc macro_diodes::insert {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $macro_diodes::master]
  set width [$diode getWidth]
  set spans [spares::row_spans $block]
  set taken [spares::taken_boxes $block]
  set reach [spares::um 40.0]
  set index 0
  foreach pin [macro_diodes::pins $block] {
    lassign $pin inst term net
    set box [$term getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign $point px py
    set search [list [expr {$px - $reach}] [expr {$py - $reach}] [expr {$px + $reach}] [expr {$py + $reach}]]
    set spot [spares::find_spot $block $spans $taken $point $search $width 1]
    if {$spot eq {}} { error "macro diodes: no free site within 40 um of [$inst getName]/[[$term getMTerm] getName]" }
    lassign $spot x y
    set cell [odb::dbInst_create $block $diode [format "macro_diode_%03d" $index]]
    $cell setOrient [spares::row_orient $spans $y $x [expr {$x + $width}]]
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    [$cell findITerm A] connect $net
    odb::dbStringProperty_create $cell macro_inst [$inst getName]
    odb::dbStringProperty_create $cell macro_pin [[$term getMTerm] getName]
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + [spares::um $::row_height]}]]
    incr index
  }
  puts "macro diodes: $index beside SRAM address inputs"
  return $index
}

# Each diode back on the net of the SRAM pin that it was placed for; returns the changed nets as a
# dict of name and net, for the stage to route again
proc macro_diodes::reconnect {} {
  set block [ord::get_db_block]
  set changed {}
  set moved 0
  foreach cell [$block getInsts] {
    if {![string match macro_diode_* [$cell getName]]} continue
    set inst_name [odb::dbStringProperty_find $cell macro_inst]
    set pin_name [odb::dbStringProperty_find $cell macro_pin]
    if {$inst_name eq "NULL" || $pin_name eq "NULL"} { error "macro diodes: [$cell getName] names no SRAM pin" }
    set inst [$block findInst [$inst_name getValue]]
    if {$inst eq "NULL"} { error "macro diodes: no instance [$inst_name getValue] for [$cell getName]" }
    set net [[$inst findITerm [$pin_name getValue]] getNet]
    set diode_pin [$cell findITerm A]
    set old [$diode_pin getNet]
    if {$old eq $net} continue
    if {$old ne "NULL"} {
      $diode_pin disconnect
      dict set changed [$old getName] $old
    }
    $diode_pin connect $net
    dict set changed [$net getName] $net
    incr moved
  }
  puts "macro diodes: $moved put back on their SRAM pins' nets"
  return $changed
}
