# Global-route view of the beam buffer banks for the route, ECO and strip stages
# The global router takes a CLASS BLOCK macro as closed on every layer, Metal5 included, so the 2P
# master is a core cell while it routes; its own obstructions then keep Metal2 to Metal4 off the
# banks. The region adjustments below were meant to take that capacity away, but they change
# nothing: on the tree of run rework the global route gave the same demand (569,478) and wire length
# (5,611,622 um) without them, with them, and with obstructions on Metal2 to Metal4 over the banks in
# their place. Run closure's reading, that the global router planned Metal3 and Metal4 over the
# banks, is therefore not shown. They stay until a run without them has been through the ECO and
# strip stages. The master must be a core cell only while the router runs, since legalization and
# its checks take a core cell off the sites.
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
