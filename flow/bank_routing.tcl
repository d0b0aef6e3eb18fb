# Global-route view of the beam buffer banks for the route, ECO and strip stages
# The global router takes a CLASS BLOCK macro as closed on every layer, Metal5 included, so the 2P
# master is a core cell while it routes; its own obstructions then keep Metal2 to Metal4 off the
# banks. The master must be a core cell only while the router runs, since legalization and its checks
# take a core cell off the sites. (Region adjustments of Metal2 to Metal4 over the banks, kept here
# until run handoff, changed nothing: on the tree of run rework the global route gave the same demand,
# 569,478, and wire length, 5,611,622 um, with and without them.)
proc open_banks_for_global_route {} {
  [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] setType CORE
}

proc close_banks {} {
  [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] setType BLOCK
}
