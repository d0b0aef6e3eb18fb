Strip density, clock skew balance and release 1.0
================================================

Run ``release`` builds both revisions from a clean clone with an empty build folder, started at
commit e1eb324 at the flow's pinned thread count of 8 (``make -j2`` of the final GDS and the views
of each revision, then ``SIGNOFF_ARGS=--record make signoff-a`` and ``signoff-b``). Its ECO stages
were started again three times for causes that the run found (below): at commit ad206b9 and 471dda9
from the fourth round, at commit 2e1dc20 from the first round, and at commit 5597aba from the new
clock skew ECO after the fifth round. It follows run ``handoff`` (runs/handoff.rst), which
signed off revision A with one own check failing (clock-tree skew at the slow corner) and left
revision B with a setup miss of -5.618 ns after its strip stage (runs/strip_trial.rst). Three causes
were changed in the scripts before this run, each first tried on run handoff's power grid (its
database 3_pdn.odb, which this run's scripts build unchanged) at four threads.

Strip cells in revision A
-------------------------

Run handoff's placement used the strip's rows freely: 3,897 cells, 60,565 um2, 34% of the strip's
area, among them a tight group of the trilinear interpolator under bank pair 3, which revision B's
strip stage then scattered into the crowded rows under the banks. Placement now holds the strip to
25% during global placement by a partial blockage, removed before legalization like the bank
channels' ones (flow/place.tcl).

.. list-table::
   :header-rows: 1

   * - Placement
     - Cells in the strip
     - Area in the strip (um2)
     - Share of the strip
     - Density of the rows between strip and banks
     - Worst setup slack after placement (ns)
   * - run handoff, strip free
     - 3,897
     - 60,565
     - 34.1%
     - 39.2%
     - +0.034
   * - trial, strip at 25%
     - 673
     - 15,842
     - 8.9%
     - 44.8%
     - +0.031
   * - trial, strip at 15%
     - 380
     - 10,315
     - 5.8%
     - 44.9%
     - -0.878

The strip's share stays under the blockage's 25% since the rows under the plane table take no cells
at all. The trial at 15% ended placement on a chain of 49 buffers in the beam table's index logic
(next cause); 25% was taken. This run's placement at eight threads gave the same figures as the
trial at four (68,690 cells, +0.031 ns).

Buffer chains from setup repair
-------------------------------

With the strip at 25% the clock-tree stage ended at -1.60 ns (trial) on a path from
``u_table_beam.base[1]`` to ``u_table_beam.index[1]``: an XOR, 57 sg13g2_buf_1 in series, each
driving only the next, and an XNOR. The resizer's rebuffering had stacked them at one spot, where
their wires cost nothing; legalization spread them over 20 um. Removing every buffer whose input
comes from another buffer within 30 um, of which it is the only load (94 in that database), gave
-0.03 ns with hold unchanged. Run handoff's clock-tree stage had left such chains too, up to 17
buffers long. flow/buffer_chains.tcl now removes such followers after each setup repair of the
placement and clock-tree stages, within 10 um, before legalization, so that repeaters on long wires
stay. In this run the clock-tree stage removed 20 after its first repair and none after its second,
and ended at -0.04 ns on placement's estimate (run handoff's: 0.00 ns).

Clock skew
----------

Run handoff's final database read a clk_core skew of 0.620 ns at the slow corner against the
specification's 0.60. On this run's placement the built trees spread clk_core's registers from
3.231 to 4.078 ns at the slow corner on placement's estimate (0.85 ns). The spread is mostly between
the subtrees behind clock gates, which the tree builder balances each from its own gate but not
against each other:

.. list-table::
   :header-rows: 1

   * - Subtree (clock net behind the gate)
     - Leaf buffers
     - Earliest register (ns)
     - Latest register (ns)
   * - u_geometry_unit.u_gate_walker.gated_clk
     - 72
     - 3.675
     - 4.078
   * - u_trilinear_interpolator.gated_clk
     - 127
     - 3.728
     - 4.015
   * - u_geometry_unit.elevation_clk
     - 257
     - 3.460
     - 3.939
   * - clk_core's register tree
     - 489
     - 3.434
     - 3.731
   * - u_geometry_unit.lateral_clk
     - 220
     - 3.231
     - 3.617
   * - line interpolator, lane 1
     - 112
     - 3.349
     - 3.465
   * - line interpolator, lane 2
     - 116
     - 3.315
     - 3.572

The clock-tree stage now balances clk_core at the slow corner on placement's estimate
(flow/cts.tcl): sg13g2_buf_2 delay stages in front of each clock gate whose subtree ends more than a
stage before the latest register, then in front of each leaf buffer whose registers all arrive more
than 0.50 ns before it. In this run: 28 stages before gates and 634 before leaf buffers (about
5,750 um2), 3.583 to 4.083 ns after the balance, and 0.532 ns on the stage's final database after its
timing repair (trial at four threads, whose stage gave the same figures as this run's). A target of 0.45 ns took 914 stages in the trial. The tree builder's
``-balance_levels`` gave the same trees. A first trial that sized up the latest leaves' buffers made
clk_ring later (1.94 to 2.42 ns instead of 2.36 ns at its latest), so clk_ring, at 0.42 ns before
balance, is left as built.

ECO rounds
----------

The first start of the run's ECO rounds (commit e1eb324) stopped in the fourth round: the resizer
builds the nets that it changes from the incremental global route, which held ``net18318`` as
routed to one of its two loads (RSZ-0074; its extracted wire reaches both). Estimating those nets
from placement before reading the SPEF (commit ad206b9) stopped the first round instead
(EST-0104, inconsistent parasitics). Since commit 471dda9 a round whose repair on the extracted
parasitics stops on RSZ-0074 goes on with its repair on placement's estimate; the rounds kept from
the first start (the first three, whose logs show no RSZ-0074) were unchanged by it. The fourth and
fifth rounds then both met RSZ-0074 and read setup -0.447 and -0.429 ns: the third round had put
45 sg13g2_buf_2 in series between ``_56042_`` and ``_56098_`` of the beam table's index logic
(``u_table_beam.base[1]`` to ``index[5]``), 5.0 ns of buffers, which took setup from +0.089 to
-0.447 ns once routed, and the later rounds could not undo them. Since commit 2e1dc20 the ECO rounds
remove such chains after each setup repair (flow/buffer_chains.tcl, as the placement and clock-tree
stages do), and every pin whose net changed marks that net for the reroute, since a removed buffer
leaves its loads on the net before it. The ECO rounds were then run again from the first, and a
fifth round was added before the one for SRAM outputs (commit 7ab02bb).

Clock skew on the extracted wires
---------------------------------

The final database of the ECO rounds above read a clk_core skew of 0.861 ns at the slow corner
(scripts/clock_tree.tcl, 3.309 to 4.170 ns; typical 0.507 ns), against 0.532 ns that the clock-tree
stage had estimated. The delay stages that the stage had put before the lane gates were slower than
placement's estimate: on the extracted wires the lanes ended latest (lane 1 4.015 to 4.170 ns behind
six stages, lane 3 to 4.061 ns), while the elevation CORDIC's subtree, behind one stage, stayed
earliest (3.309 to 3.790 ns; 220 of its 257 leaf buffers under 3.50 ns). The subtrees without
stages ended by 3.998 ns (the gate walker's).

A clock skew ECO on the routed database (flow/eco_clock.tcl, stage 6_7_clock after the fifth round)
now moves the subtrees by whole stages against the extracted arrivals at the slow corner: one stage
measured 0.115 ns (28 stages); lane 1 lost two stages and lane 3 one, the elevation CORDIC gained
one, and 110 leaf buffers more than 0.50 ns ahead of 3.998 ns gained one each. Its detailed route
ended with 0 violations. On its database the clock-tree check read 0.510 ns at the slow corner
(3.498 to 4.009 ns). A sixth timing round (6_8) repairs what the moved arrivals change, and the
round for SRAM outputs (6_9) comes last. The stage's database from its trial, the same script at the
same thread count on the same input, was taken into this run's build folder.

Revision A
----------

Sign-off (``make signoff-a`` at commit 9dff55e, which adds the Liberty views of this build, started
01:50 UTC, 34 minutes): SIGNOFF PASS for signoff/scan_converter.toml, 29 passed, with lock, frozen,
levels, faults and record not applicable (no lock in the clone; ``signoff run --only lock`` passes in
the repository's checkout). The project's own checks in the same target: 10 passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run handoff
     - Run release
   * - Setup, func, slow (ns)
     - +0.415
     - +0.412
   * - Setup, shift, slow (ns)
     - +1.535
     - +0.971
   * - Hold, worst over modes and corners (ns)
     - +0.061
     - +0.051 (shift, fast; func fast +0.081)
   * - clk_core skew, slow / typical / fast (ns)
     - 0.620 / 0.397 / 0.276
     - 0.510 / 0.321 / 0.215
   * - clk_core insertion, slow (ns)
     - 2.806 to 3.425
     - 3.497 to 4.007
   * - Worst clock-tree pin slew, slow / typical / fast (ps)
     - 142.1 / 95.3 / 69.1
     - 138.7 / 93.1 / 64.0
   * - SRAM clock lead, slow / typical / fast (ns)
     - 1.482 / 0.903 / 0.594
     - 1.831 / 1.112 / 0.729
   * - clk_ring skew, slow (ns)
     - 0.327
     - 0.410
   * - Utilization (scripts/utilization.tcl)
     - 51.13%
     - 51.50% (cells 1,298,871 um2)
   * - Static drop, VDD / VSS, fed at the strap crossings
     - 0.16% / 0.48%
     - 0.169% (2.02 mV) / 0.352% (4.22 mV)
   * - Power, typical, workload (mW)
     - 70.07
     - 72.43 (clock 23.06)
   * - Strip cells in revision A (um2)
     - 60,565
     - 15,842 at placement

The clock insertion delay rose by about 0.6 ns with the balance's stages; the port budgets count from
the registers' mean arrival, and the Liberty views carry the new latencies. Utilization rose by
0.37 points (the balance's stages and the later ECO rounds); revision B's headroom under 56% is then
about 10,900 um2 (revision A's cells over 92.734% of its area for standard cells give 55.53%).

Timing through the stages (slow corner, func; ECO figures on each round's extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - placement
     - +0.031
     - not measured
   * - clock trees (placement's estimate)
     - -0.04
     - +0.05
   * - global route
     - -0.56
     - -0.05
   * - routed, before the first ECO round
     - -0.397
     - -0.102
   * - after rounds 1 to 4
     - -0.040, +0.080, +0.129, +0.152
     - +0.036, +0.049, +0.050, +0.050
   * - after round 5 and the clock skew ECO
     - +0.177
     - +0.008
   * - final database after round 6 and the SRAM output round (the flow's extraction)
     - +0.21
     - +0.05
   * - final (sign-off)
     - +0.412
     - +0.051

The fourth, fifth and sixth rounds met RSZ-0074 on ``net18318`` each time and went on with the
repair on placement's estimate. The detailed route converged to 0 violations in four iterations
(22 minutes).

Revision B
----------

Built by ``make -j2`` of revision B's GDS and views in the same clone, from revision A's final
database above (started 01:49 UTC).

Strip stage (flow/strip.tcl, 31 minutes): 16 rows, 60.48 um, 7.266% of revision A's area for
standard cells; 38 south pins moved up by 60.48 um; 830 of 73,509 standard cells moved out of the
strip and the moved pins' sites (1.13%, fill excluded), against 4,018 of 72,574 (5.54%) in run
handoff. Global route 0 overflow (run handoff: 86), 5,605,934 um of wire. Detailed route 0
violations after eight iterations; the antenna rounds put in 83, 1 and 1 diodes, and each detailed
route after them ended with 0 violations.

ECO rounds: the first read setup -0.087 ns and hold +0.020 ns on the strip stage's extracted wires
(run handoff's revision B: -5.618 ns), clock pins up to 151.0 ps (four clock buffers sized up).
The second round found nothing to repair (setup +0.099 ns, hold +0.051 ns, clock pins up to
139.8 ps) and the round for SRAM outputs none over its limit; the final database read +0.10 ns and
+0.05 ns on the flow's extraction. Revision B's build ended at 02:45 UTC (56 minutes from revision
A's final database).

Own checks of revision B (``make signoff-b`` at commit e37488f, which adds revision B's views):

- strip check: pass. 16 rows, 60.48 um, 7.266%; 11 macros and 27 clock gates and the 50 west, north,
  east and notch pins unchanged against revision A; the 38 south pins risen by the strip in the same
  order and spacing; 855 of 73,509 standard cells moved (1.16%, fill excluded; against revision A's
  final database, so the ECO rounds' resized cells count too), 116,197 of 188,851 instances with fill
  (61.53%; fill is placed again after the change). Its bad input fails as planted.
- utilization: 55.45% (cells 1,300,128 um2) against 56%: pass.
- scan shift through the 8 chains of revision A's order: pass.
- clock trees: FAIL at the slow corner, clk_core skew 0.623 ns against 0.60 (3.459 to 4.082 ns, lane 0
  of the line interpolator latest); typical 0.377 ns and fast 0.237 ns pass, worst pin slew 139.8 /
  90.9 / 65.5 ps, SRAM lead 1.860 / 1.146 / 0.764 ns. Revision B's stages have no clock skew ECO: the
  strip stage moved leaf buffers and the first ECO round sized up four clock buffers over 140 ps.
  The cure is revision A's clock skew ECO (flow/eco_clock.tcl) as a stage of revision B after its
  first ECO round; it is not in this run.

Sign-off of revision B (same ``make signoff-b``, 02:53 to 03:25 UTC): SIGNOFF FAIL for
signoff/scan_converter_strip.toml, 29 passed, failed only ``frozen``: its pin_order sorted the
notch's pins voxel_tlast, voxel_tvalid, voxel_tready and voxel_tdata[0], which did not move, to the
nearest edge of the bounding box, which the strip changes (signoff/pending, a 'tool:' row, with
scripts/check_strip.tcl standing in), and its ``listed`` item found VDD and VSS in frozen.except
without a change (removed from the configuration since; not run again). Setup +0.361 ns (func,
slow; shift +0.821 ns), TNS 0, hold +0.071 ns (shift, fast), equivalence with revision A's netlist,
DRC, LVS, antenna and routing pass; static drop 0.166% (1.99 mV) on VDD and 0.350% (4.20 mV) on VSS
fed at the strap crossings; power 72.66 mW. runs/signoff.csv holds the run's figures for
scan_converter_strip. The own checks in the same target: 4 passed, the clock-tree check failed
(above).

Revision B with the clock skew ECO (trial)
------------------------------------------

Revision B's stages now run revision A's clock skew ECO after their first round (Makefile, commit
918de5f): 7_1_strip, 7_2_eco, 7_3_clock, 7_4_eco, 7_5_eco (SRAM outputs), final. In the run's clone,
from its revision B databases up to 7_2_eco, the new stages were built at eight threads (03:44 to
03:55 UTC). The clock ECO measured a stage at 0.116 ns (24 stages) and the latest register without
stages at 4.011 ns; lanes 0 and 2 of the line interpolator lost one stage each and 38 leaf buffers
gained one. The round after it and the SRAM output round found nothing to repair (setup +0.10 ns,
hold +0.05 ns on the flow's extraction).

``make signoff-b`` on that database (commit 5f9a663 with its new Liberty views, 04:00 to 04:33 UTC):
SIGNOFF OPEN for signoff/scan_converter_strip.toml, 30 passed, open only ``frozen``'s pin_order
(the 'tool:' row, now keyed so that sign-off reads it; with signoff 1.6d its result is the same as
above). Setup +0.360 ns (func, slow), hold +0.067 ns, static drop 0.166% (1.99 mV) on VDD and
0.350% (4.20 mV) on VSS, power 72.79 mW. The own checks: 6 passed, 0 failed. The clock-tree check
read clk_core skew 0.510 / 0.324 / 0.218 ns (slow / typical / fast; 3.512 to 4.022 ns at slow),
worst pin slew 139.8 / 90.9 / 65.5 ps; the strip check 857 of 73,509 standard cells moved (1.17%,
fill excluded; 61.53% with fill); utilization 55.46%.

The ECO round that had nothing to repair copied its input database, whose date ``file copy`` cut to
the second, so make read the copy as older than its input and would build the stage again on every
call; the rounds now touch the copy (commit 5f9a663).
