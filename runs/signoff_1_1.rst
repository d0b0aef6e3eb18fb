Release 1.1: both revisions from one make signoff
=================================================

Run ``signoff_1_1`` is one ``SIGNOFF_ARGS=--record make -j2 signoff`` in a clean clone of commit
610f1c3 with an empty build folder, at the flow's pinned thread count of 8, started 07:45 UTC. No
commit was taken into the clone during the run. The release bars, ``signoff run signoff/NAME.toml
--release`` (the two commands of ``make release``), ran in the same clone on the run's databases.
Revision A's started once ``make signoff-a`` had ended and its sign-off folder was kept, beside
revision B's build. Revision B's started once revision B's views were written, beside ``make
signoff-b``, with a folder of its own (``--out``), so that the run would end within the session.
Sign-off's ``lock`` item ran in this clone and passed.

An earlier start of the same run (03:45 UTC the same day, same commit, empty build folder) was
stopped by a restart of the machine while revision B's ECO stages ran. Its revision A had reached
SIGNOFF PASS at ``make signoff-a`` and at ``--release``, with the figures below, and every database
of revision A from 1_synth.v to final.odb had come out byte for byte equal to run clock_eco's. Its
build folder was lost with the machine, and the run was started again from nothing.

Reproducibility
---------------

Revision A's LEF abstract, pin file and three Liberty views are equal to the committed ones, which run
clock_eco wrote (sign-off's ``rebuilt``, and ``cmp``), its picture, drawn by the commands of ``make
picture-final``, equals runs/clock_eco.png byte for byte, and ``--record`` left runs/signoff.csv
unchanged, so every figure that sign-off records equals run clock_eco's. So do the figures of
scripts/clock_tree.tcl at all three corners. Revision B's views are equal to the committed ones too, and its picture equals
runs/clock_eco_strip.png. The clone's 1_synth.v, 2_floorplan.odb,
3_pdn.odb and 4_place.odb are equal to those of ``bash .ci/run`` in a second fresh clone of the same
commit, run with an empty HOME beside it (07:47 to 08:12 UTC, 5 passed, 0 failed). Run clock_eco's
build folders were lost with the machine, so the databases after placement were not compared byte
for byte with that run's; the interrupted start had found them equal.

Time
----

From the clone's synthesis at 07:45 UTC to the end of ``make signoff`` at 13:49 UTC: 6 hours 4 minutes,
exit 0, eight threads for each flow stage and two make jobs. This machine was slower than run
release_1_0's (detailed route 54 minutes against 30), and revision B now has three more stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - synthesis, floorplan, power grid, placement
     - 07:52
     - 7
   * - clock trees and global route
     - 08:01
     - 9
   * - detailed route
     - 08:55
     - 54
   * - ECO rounds 1 to 5 (6_2 to 6_6)
     - 10:21
     - 86
   * - clock ECO (6_7_clock)
     - 10:30
     - 9
   * - round 6, clock repeaters, round 7, SRAM output round (6_8 to 6_11), final database
     - 11:08
     - 38
   * - revision A's GDS and views
     - 11:11
     - 3
   * - ``make signoff-a`` (beside revision B's build)
     - 12:04
     - 53
   * - ``signoff run signoff/scan_converter.toml --release`` (beside revision B's build)
     - 12:21
     - 17
   * - revision B's strip stage (7_1_strip)
     - 11:46
     - 39
   * - revision B's ECO round, clock ECO, round, clock repeaters, round, SRAM output round (7_2 to 7_7), final database
     - 12:58
     - 72
   * - revision B's GDS and views
     - 13:01
     - 3
   * - ``make signoff-b``
     - 13:49
     - 48
   * - ``signoff run signoff/scan_converter_strip.toml --release`` (beside ``make signoff-b``)
     - 13:21
     - 20

Revision A
----------

``make signoff-a`` (11:11 to 12:04 UTC): SIGNOFF PASS for signoff/scan_converter.toml, 30 passed,
with frozen, levels and faults not applicable and ``record`` writing the figures, which equal run
clock_eco's, so runs/signoff.csv did not change. The project's own checks in the same target: 10
passed, 0 failed (scan shift and its bypassed flop, four-state and its missing reset, utilization and
its 40% limit, the floorplan check, the clock-tree check and its 50 ps slew limit).

- Setup, slow: func +0.280 ns, shift +0.902 ns; TNS 0 in both.
- Hold: worst +0.031 ns (fast corner, shift and func alike); at the slow corner +0.103 ns.
- Clock trees (scripts/clock_tree.tcl, extracted, each corner in a session of its own):
  clk_core insertion 3.024 to 3.414 / 1.903 to 2.157 / 1.272 to 1.452 ns (slow / typical / fast),
  skew 0.390 / 0.254 / 0.181 ns, SRAM clock lead 1.607 / 0.976 / 0.635 ns, worst pin slew 148.9 /
  106.9 / 92.6 ps (0 of 17,631 pins over 150 ps), clk_ring 1.640 to 1.982 ns and skew 0.342 ns
  (slow). Clock buffers: clk_core 3,286 (306 sg13g2_buf_1, 1,776 buf_2, 1,046 buf_4, 114 buf_8, 44
  buf_16), clk_ring 193 (14, 92, 49, 34, 4); delay stages for balance 93 and 86 (clock ECO) on
  clk_core and 9 on clk_ring.
- Utilization 50.94% (cells 1,284,900 um2). Die 2933.28 x 1466.64 um.
- Static drop fed at the 294 strap crossings of each net: VDD 0.149% (1.79 mV), VSS 0.469% (5.63
  mV, at the clock buffer ``u_geometry_unit_lateral_clk_level3_buffer_25``).
- Power, typical, locked workload: 66.45 mW, of which the clock network 17.20 mW. Sign-off's
  clock_skew_ns 0.374 and port_skew_ns 0.196.
- Mutants 100% (30 of 30) and 100% of control mutants (20 of 20), lines 99.8% and branches 99.2%,
  with the extra bench run ``incomplete_wrap``; by the design's own bench alone, which binds at a
  release, 100% and 95%, 99.6% and 99.0%.

``signoff run signoff/scan_converter.toml --release`` (12:04 to 12:21 UTC, beside revision B's
build): SIGNOFF PASS, 31 passed (``record`` compared 16 of 16 figures with runs/signoff.csv), frozen,
levels and faults not applicable. Its ``drc`` notes that the kit's extra rules are not run at a
release of over 10,000 cells; ``make signoff-a``'s sign-off ran them with the main rules and passed.
Its ``mutants`` names the one control survivor of the design's own bench, as in release 1.0::

    note: survivor 98 (control): rtl/core_config.sv:242: u_core_config.low_full[4] stuck at 0

Revision B
----------

``make signoff-b`` (13:01 to 13:49 UTC): SIGNOFF OPEN for signoff/scan_converter_strip.toml, 30
passed, ``frozen`` open, levels and faults not applicable, ``record`` writing the figures, which
equal run clock_eco's (runs/signoff.csv unchanged). The open item is the pin_order row of
signoff/pending, whose reason starts with 'tool:' (below, at ``--release``).

The project's own checks in the same target: 6 passed, 0 failed.

- strip check: 16 rows, 60.48 um, 7.266% of revision A's area for standard cells; 11 macros and 27
  clock gates unchanged; 50 west, north, east and notch pins unchanged and 38 south pins risen by the
  strip in the same order and spacing; 864 of 73,702 standard cells moved (1.17%, fill excluded,
  against revision A's final database, so resized cells count too) and 14,291 of 190,545 instances
  with fill (7.50%, against 61.53% in release 1.0, since fill now stays in place). Its bad input (a
  moved clock gate and pin) fails as planted.
- utilization 54.99% (cells 1,289,322 um2) against 56%.
- scan shift through the 8 chains in revision A's order.
- clock trees: clk_core insertion 3.023 to 3.462 / 1.909 to 2.178 / 1.279 to 1.470 ns, skew 0.439 /
  0.270 / 0.191 ns, SRAM clock lead 1.732 / 1.055 / 0.689 ns, worst pin slew 139.9 / 98.2 / 88.2 ps
  (0 of 17,718 pins over 150 ps), clk_ring 1.736 to 2.055 ns and skew 0.319 ns (slow). Clock
  buffers: clk_core 3,329 (305, 1,804, 1,056, 119, 45), clk_ring 193; delay stages 93 and 128 (both
  clock ECOs) on clk_core and 9 on clk_ring.

Sign-off's figures:

- Setup, slow: func +0.381 ns, shift +0.804 ns; TNS 0 in both.
- Hold: worst +0.066 ns (fast corner, shift and func alike); at the slow corner +0.160 ns.
- Die 2933.28 x 1406.16 um.
- Static drop fed at the 294 strap crossings of each net: VDD 0.149% (1.79 mV), VSS 0.474% (5.69
  mV, at the same clock buffer as in revision A).
- Power, typical, locked workload: 66.84 mW, of which the clock network 17.46 mW. Sign-off's
  clock_skew_ns 0.419 and port_skew_ns 0.180.
- Equivalence with revision A's netlist (``equiv``) and with the RTL (``rtl``), DRC with the kit's
  main and extra rules, LVS, antenna and routing: pass.

``signoff run signoff/scan_converter_strip.toml --release`` (13:02 to 13:21 UTC, beside ``make
signoff-b``, into its own folder): SIGNOFF FAIL, 31 passed (``record`` compared 16 of 16 figures),
failed only ``frozen``: at a release the pending row does not hold it open, and the pin-order item
reads the same four pins as in release 1.0 and run clock_eco::

    FAIL  frozen       4 of 5 items passed, 667 s
            fail pin_order: 4 changes: voxel_tdata[0] (was bottom edge after scan_out[7], is bottom
            edge after voxel_tvalid), voxel_tlast (was top edge after the corner, is bottom edge after
            scan_out[7]), voxel_tready (was top edge after voxel_tlast, is top edge after the corner),
            voxel_tvalid (was top edge after voxel_tuser, is bottom edge after voxel_tlast)

Its ``logic``, ``ports`` and ``pins`` items find no change, and ``listed`` finds no unused
exception. The 'tool:' row was thus tried again with signoff 1.6d on this run's revision B and
stays open, with its text unchanged.

The verdict lines of the four sign-off runs, as printed::

    make signoff-a:      SIGNOFF PASS scan_converter: 30 passed; not applicable: frozen, levels, faults, record
    --release, A:        SIGNOFF PASS scan_converter: 31 passed; not applicable: frozen, levels, faults
    make signoff-b:      OPEN  frozen       4 of 5 items passed, 604 s
                         SIGNOFF OPEN scan_converter_strip (not signed off): 30 passed; open: frozen; not applicable: levels, faults, record
    --release, B:        FAIL  frozen       4 of 5 items passed, 667 s
                         SIGNOFF FAIL scan_converter_strip (not signed off): 31 passed; failed: frozen; not applicable: levels, faults

The final databases of both revisions (``make picture-final`` and ``make picture-strip`` in the
run's clone):

.. image:: signoff_1_1.png
.. image:: signoff_1_1_strip.png

Weaknesses and what was not done
--------------------------------

- Two aims of release 1.1 are missed (README, section "Release 1.1: clock network"): the latest
  clk_core register insertion is 3.414 ns against 3.0 ns, and the delay stages for balance number
  188 in revision A against fewer than 100. The trunk's rule of double width and spacing was given
  up (DRT-0206 in the ECO rounds), and the clock ECO on the routed database is still needed.
- Revision B's release bars fail on the pin-order item (above): release 1.1 is named with it open,
  and the README says so. No change of the design or of the check was made for it.
- Revision A's worst clock pin at the slow corner (148.9 ps, the trunk's first buffer, whose input
  the port drives, so no stage of the flow sizes it) and revision B's skew (0.439 ns against the
  release's 0.45 ns target) have little margin.
- Four of revision A's ECO rounds stop their repair on extracted wires at RSZ-0074 and go on with
  placement's estimate (flow/eco.tcl), and the round after the clock ECO is where that cost setup
  in run clock_eco.
- The static drop on VSS rose from 0.352% (release 1.0) to 0.47% in both revisions; the cause was
  not looked into.
- The repeater stage measures halfway along an L round the notch's corner only, which is the one
  obstacle such nets have met so far.
- ``duplicates --change --base f259181`` lists two repeats in the flow, left since they are in
  scripts of built stages: the unchanged-input copy at the start of flow/eco_clock_repeaters.tcl and
  flow/eco_macro_pins.tcl (also in flow/eco.tcl and flow/eco_clock.tcl), and the legalization and
  reroute of new cells at the end of flow/eco_clock_repeaters.tcl and flow/eco_clock.tcl. Folding
  either into a proc changes the inputs of every ECO stage and needs the run again.
- At ``--release`` sign-off counts the design's own bench alone: the control mutant ``low_full[4]``
  (core_config.sv:242) survives (95% of control mutants), and coverage reads 99.6% of lines and
  99.0% of branches, as in release 1.0.
- The kit's density rules are not in sign-off, and the block carries no fill shapes (release 1.0's
  probe, runs/release_1_0.rst); not run again here.
- The GDS of both revisions carries the date of its writing, so a rebuilt GDS differs from an older
  one in those fields only; no GDS is committed.
