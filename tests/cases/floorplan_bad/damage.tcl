# Moves the first clock gate into the south strip
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    $inst setLocation [lindex [$inst getLocation] 0] 3780
    break
  }
}

# Cuts scan chain 3 at its hundredth flop, whose scan input is moved to the chain's first net
set chain3 [split [exec grep {^3 } $::env(OUT_DIR)/scan_chains.txt] "\n"]
set block [ord::get_db_block]
proc flop_of {line} { [ord::get_db_block] findInst [string range $line [expr {[string first " " $line] + 1}] end] }
set first [flop_of [lindex $chain3 0]]
set flop [flop_of [lindex $chain3 99]]
[$flop findITerm SCD] connect [[$first findITerm SCD] getNet]

# Adds 2,500 placed sg13g2_buf_16, 113,400 um2 or about 4.5 points of utilization
set master [[ord::get_db] findMaster sg13g2_buf_16]
for {set index 0} {$index < 2500} {incr index} {
  set inst [odb::dbInst_create $block $master damage_buffer_$index]
  $inst setLocation [expr {100 * [$block getDbUnitsPerMicron]}] [expr {400 * [$block getDbUnitsPerMicron]}]
  $inst setPlacementStatus PLACED
}

# Moves the even bank of pair 1 against the odd bank of pair 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  if {[regexp {g_pair\\?\[0\\?\].*u_bank_odd} [$inst getName]]} { set odd_bank $inst }
  if {[regexp {g_pair\\?\[1\\?\].*u_bank_even} [$inst getName]]} { set even_bank $inst }
}
set shift [expr {[[$even_bank getBBox] xMin] - [[$odd_bank getBBox] xMax]}]
lassign [$even_bank getLocation] x y
$even_bank setPlacementStatus PLACED
$even_bank setLocation [expr {$x - $shift}] $y
$even_bank setPlacementStatus FIRM

# Takes the first diode beside an SRAM input off its net
[[$block findInst macro_diode_000] findITerm A] disconnect
