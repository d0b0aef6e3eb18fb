# Global-route view of the beam buffer banks for the route, ECO and strip stages
# The global router takes a CLASS BLOCK macro as closed on every layer, Metal5 included, so the 2P
# master is a core cell while it routes. The banks close Metal2 to Metal4, so those layers lose their
# capacity over each bank, inside a margin that keeps the pin edge open. Metal5 keeps its capacity:
# the via stacks from the banks' supply bars up to the TopMetal1 straps are small obstructions that
# the detailed router goes round, and a Metal5 adjustment of 0.3 or 0.15 over the banks left 54 to
# 437 overflows on the crossing of the easternmost bank (trial on the tree of this stage). Without this the global
# router planned Metal3 and Metal4 over the banks, and the detailed router went round them: 67 nets
# over 0.3 pF after the route of run closure, 694 fF on a two-pin net with 384 um between its pins.
# The adjustments must be set before the global router builds its grid. The master must be a core
# cell only while the router runs, since legalization and its checks take a core cell off the sites.
proc bank_capacity_adjustments {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set margin [expr {10 * $micron}]
  set master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set box [$inst getBBox]
    set region [list [expr {([$box xMin] + $margin) / double($micron)}] [expr {([$box yMin] + $margin) / double($micron)}] \
      [expr {([$box xMax] - $margin) / double($micron)}] [expr {([$box yMax] - $margin) / double($micron)}]]
    foreach layer {Metal2 Metal3 Metal4} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
  }
}

proc open_banks_for_global_route {} {
  bank_capacity_adjustments
  [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] setType CORE
}

proc close_banks {} {
  [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] setType BLOCK
}
