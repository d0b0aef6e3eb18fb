# Kit views of one corner, for a session that times a final database at that corner alone. With
# several corners loaded, a fast-corner timing model got the slow corner's clock-to-output.
proc read_corner_views {corner} {
  set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach sram $srams { read_lef $kit/sg13g2_sram/lef/$sram.lef }
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
  foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_suffix.lib }
}
