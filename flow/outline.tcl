# Outline, strip, keep-outs and macro rows, shared by the floorplan, power grid, placement and check scripts
#
# The core is sized from the routed standard-cell area, so that the cells fill 51.4% of the core beside
# the SRAMs and revision B, with the strip removed, stays under 56%. An L with a 2:1 bounding box of
# height H and a notch of 0.4 W x 0.5 H has a core area of 0.8 x 2H x H = 1.6 H^2:
#   free area = cell area / 0.514
#   1.6 H^2   = free area + macro area
# H is rounded to whole pairs of rows, with the pair on the 0.48 um site grid (4 rows, 15.12 um), so
# that the inner corner lies on a row edge and W = 2H is a whole number of sites. The notch width is
# then rounded to whole sites.
#
# Cell area at RTL freeze: 1,345,590 um2 routed in the first full pass (run first_pass), less the
# 49,283 um2 that sg13g2_buf_8 clock trees save against that pass's sg13g2_buf_16 trees (measured at
# the clock tree stage on the same placement).
set row_height 3.78
set site_width 0.48
set utilization_target 0.514
set placed_cell_area [expr {1345590.0 - 49283.0}]

# Macro area: eight 702.83 x 136.97 banks, two 416.64 x 118.78 angle tables, one 784.48 x 64.36 neighbour store
set bank_width 136.97
set bank_height 702.83
set table_width 416.64
set table_height 118.78
set store_width 784.48
set store_height 64.36
set macro_area [expr {8 * $bank_width * $bank_height + 2 * $table_width * $table_height + $store_width * $store_height}]

set free_area [expr {$placed_cell_area / $utilization_target}]
set height_step [expr {4 * $row_height}]
set height [expr {round(sqrt(($free_area + $macro_area) / 1.6) / $height_step) * $height_step}]
set width [expr {2 * $height}]
set corner_x [expr {round(0.6 * $width / $site_width) * $site_width}]
set corner_y [expr {$height / 2}]
set core_area [expr {$width * $height - ($width - $corner_x) * ($height - $corner_y)}]

# South strip
# The second revision removes the smallest whole number of rows along the south edge that holds at
# least 7% of the standard-cell area (core minus macros). One row of the full width is
# W x 3.78 / (core - macros) of it. Clock gates and macros with their halo stay out of the strip and
# the row above it, since both are frozen in that revision.
set strip_share 0.07
set row_share [expr {$width * $row_height / ($core_area - $macro_area)}]
set strip_rows [expr {int(ceil($strip_share / $row_share - 1e-9))}]
set strip_top [expr {$strip_rows * $row_height}]
set keepout_top [expr {($strip_rows + 1) * $row_height}]
set macro_halo 5.0

# Bank pairs
# The channel between the two banks of a pair and the band of the ring node under the banks grow with
# the outline from the first floorplan's 80 um and 22 rows at a height of 1220 um. The bank block
# ends one channel short of the notch edge, so the voxel handshake pins there stay reachable and the
# gap holds at least one strap pair (pitch 78.68 um).
set scale [expr {$height / 1220.0}]
set channel [expr {round(80.0 * $scale / $site_width) * $site_width}]
set bank_y [expr {($strip_rows + round(22 * $scale)) * $row_height}]
set pair_width [expr {2 * $bank_width + $channel}]

# Neighbouring pairs stand 1.92 um apart. The banks' NWell reaches their pinless long edge and their
# Metal2 comes within 0.03 um of it, so abutted banks break NW.b and M2.b of the kit's rules. The
# gap also clears the 1.80 um of NW.b1, which applies where the two wells are not seen as one net.
set pair_gap 1.92
set pair_pitch [expr {$pair_width + $pair_gap}]
set bank_x [expr {$corner_x - $channel - 4 * $pair_width - 3 * $pair_gap}]
set bank_top [expr {$bank_y + $bank_height}]

# Upright macros
# Their Metal4 supply bars (VDD at 4.26 um, VSS at 9.88 um, then every 11.24 um) must lie under the
# TopMetal1 strap pairs (VDD at 34.0 um, pitch 78.68 um, seven bar periods), so their x is
# 6.955 um plus a whole number of bar periods.
set bar_period 11.24
set bar_phase 6.955
set store_x [expr {$bar_phase + 29 * $bar_period}]
set store_y [expr {floor(($height - $store_height - $macro_halo) / $row_height) * $row_height}]
set table_x [expr {$bar_phase + floor(($width - $table_width - $bar_phase) / $bar_period) * $bar_period}]
set table_beam_y [expr {floor(($corner_y - $table_height - $macro_halo) / $row_height) * $row_height}]
set table_plane_y [expr {($strip_rows + 8) * $row_height}]

puts [format "outline: %.2f x %.2f um, inner corner (%.2f, %.2f), core %.0f um2, macros %.0f um2, free %.0f um2" \
  $width $height $corner_x $corner_y $core_area $macro_area [expr {$core_area - $macro_area}]]
puts [format "outline: strip %d rows (%.2f um, %.2f%% of the standard-cell area), clock gate keep-out %.2f um" \
  $strip_rows $strip_top [expr {100 * $strip_rows * $row_share}] $keepout_top]
puts [format "outline: banks from (%.2f, %.2f) to y = %.2f, channel %.2f um, tables at x = %.3f" \
  $bank_x $bank_y $bank_top $channel $table_x]

# Area of a database's die outline in um2, the L included
proc die_area_um2 {block} {
  set points [[$block getDieAreaPolygon] getPoints]
  set count [$points size]
  set twice 0.0
  for {set index 0} {$index < $count} {incr index} {
    set here [$points get $index]
    set next [$points get [expr {($index + 1) % $count}]]
    set twice [expr {$twice + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
  }
  set micron [$block getDbUnitsPerMicron]
  expr {abs($twice) / 2 / $micron / $micron}
}
