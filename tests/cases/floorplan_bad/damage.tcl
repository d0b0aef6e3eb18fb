# Moves the first clock gate into the south strip
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    $inst setLocation [lindex [$inst getLocation] 0] 3780
    break
  }
}
