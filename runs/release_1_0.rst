Release 1.0: both revisions from one make signoff
=================================================

Run ``release_1_0`` is one ``SIGNOFF_ARGS=--record make -j2 signoff`` in a clean clone with an empty
build folder, at the flow's pinned thread count of 8, started 03:44 UTC at commit 918de5f, which adds
revision A's clock skew ECO to revision B's stages (runs/release.rst, last section). It was followed
by ``make release`` 's two commands, ``signoff run signoff/scan_converter.toml --release`` and the
same for signoff/scan_converter_strip.toml. Commits were taken into the clone during the run, each
before the first stage that reads what it changes:

- 5f9a663 (an ECO round with nothing to repair touches its copied database), at 04:00 UTC, before the
  first ECO round began at 04:23;
- 19b44ea (revision B's Liberty views from the trial of the same stage scripts in run release's clone)
  and be20e4b (the pending list), before the sign-off runs; commits that change only the records,
  the README and the Makefile's ``release`` target (f259181) came in while revision A's sign-off ran
  and are read by no check.

So every stage ran the scripts of the clone's final commit, and the run stands for a clean
``make signoff`` at that commit. Sign-off's ``lock`` item ran in this clone and passed.

Reproducibility
---------------

Every database of revision A, from 2_floorplan to final.odb, is equal byte for byte to run
release's, the clock skew ECO's database (6_7_clock) among them, which run release had taken from its
trial; so is revision B's strip stage (7_1_strip), and revision B's later databases (7_2_eco to
final.odb) equal those of the trial in run release's clone. Revision A's GDS has the same size and differs only
in the dates of its library and structure records (BGNLIB and BGNSTR, 409 records of 8,952,324).
Revision A's LEF abstract, pin file and three Liberty views are equal to the committed ones, and
``rebuilt`` compared revision B's with the views committed from the trial.

Time
----

From the clone's synthesis at 03:44 UTC to the end of ``make signoff`` at 07:05 UTC: 3 hours 21
minutes, exit 0, eight threads for each flow stage and two make jobs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - synthesis, floorplan, power grid, placement
     - 03:48
     - 4
   * - clock trees and global route
     - 03:53
     - 5
   * - detailed route
     - 04:23
     - 30
   * - ECO rounds 1 to 5 (6_2 to 6_6)
     - 05:12
     - 49
   * - clock skew ECO (6_7_clock), round 6, SRAM output round, final database
     - 05:33
     - 21
   * - revision A's GDS and views
     - 05:35
     - 2
   * - ``make signoff-a`` (beside revision B's build)
     - 06:07
     - 31
   * - revision B's strip stage
     - 06:06
     - 31
   * - revision B's first ECO round, clock skew ECO, round, SRAM output round, final database
     - 06:34
     - 28
   * - revision B's GDS and views
     - 06:36
     - 2
   * - ``make signoff-b``
     - 07:05
     - 29
   * - ``signoff run signoff/scan_converter.toml --release`` (beside revision B's build)
     - 06:17
     - 10
   * - ``signoff run signoff/scan_converter_strip.toml --release``
     - 07:16
     - 10

Revision A
----------

``make signoff-a`` (05:36 to 06:07 UTC): SIGNOFF PASS for signoff/scan_converter.toml, 30 passed,
with frozen, levels and faults not applicable and ``record`` writing the figures (equal to run
release's, so runs/signoff.csv did not change). The project's own checks in the same target: 10
passed, 0 failed (scan shift and its bypassed flop, four-state and its missing reset, utilization and
its 40% limit, the floorplan check, the clock-tree check and its 50 ps slew limit).

- Setup, slow: func +0.412 ns, shift +0.971 ns; TNS 0 in both.
- Hold: worst +0.051 ns (shift, fast, from scan_in[1]); func at the fast corner +0.081 ns.
- Clock trees (scripts/clock_tree.tcl, extracted): worst pin slew 138.7 / 93.1 / 64.0 ps (slow /
  typical / fast); clk_core skew 0.510 / 0.321 / 0.215 ns; insertion 3.497 to 4.007 / 2.199 to
  2.520 / 1.494 to 1.710 ns; SRAM clock lead 1.831 / 1.112 / 0.729 ns; clk_ring skew 0.410 ns (slow).
- Utilization 51.50% (cells 1,298,871 um2). Die 2933.28 x 1466.64 um (4,302,066 um2 bounding box).
- Static drop fed at the 294 strap crossings of each net: VDD 0.169% (2.02 mV), VSS 0.352% (4.22 mV).
- Power, typical, workload: 72.43 mW.

``signoff run signoff/scan_converter.toml --release`` (06:07 to 06:17 UTC): SIGNOFF PASS, 31 passed
(``record`` compared this time), frozen, levels and faults not applicable. Its ``drc`` notes that
the kit's extra rules are not run at a release of over 10,000 cells (590 rules); ``make
signoff-a``'s sign-off ran them with the main rules (862 rules) and passed.

Revision B
----------

``make signoff-b`` (06:36 to 07:05 UTC): SIGNOFF OPEN for signoff/scan_converter_strip.toml, 30
passed, ``frozen`` open, levels and faults not applicable, ``record`` writing the figures. The open
item is the pin_order row of signoff/pending, whose reason starts with 'tool:': the check sorts each
pin to the nearest edge of the outline's bounding box, and voxel_tvalid, voxel_tlast and
voxel_tready, on the notch's east-facing edge at y 753.4 to 773.7 um, lie 693 to 713 um below the top
edge and, once the strip raises the bottom edge by 60.48 um, 693 to 713 um above the bottom edge
(753 to 774 um in revision A), so their sorting, and voxel_tdata[0]'s order beside them, changes
although no pin moved. The same check's logic, ports and pins items pass, and its ``listed`` item
finds no unused exception. scripts/check_strip.tcl stands in for the pin order.

The project's own checks in the same target: 6 passed, 0 failed.

- strip check: 16 rows, 60.48 um, 7.266% of revision A's area for standard cells; 11 macros and 27
  clock gates unchanged; 50 west, north, east and notch pins unchanged and 38 south pins risen by the
  strip in the same order and spacing; 857 of 73,509 standard cells moved (1.17%, fill excluded,
  against revision A's final database, so resized cells count too); 116,199 of 188,851 instances
  with fill (61.53%; fill is placed again). Its bad input (a moved clock gate and pin) fails as
  planted.
- utilization 55.46% (cells 1,300,455 um2) against 56%.
- scan shift through the 8 chains in revision A's order.
- clock trees: worst pin slew 139.8 / 90.9 / 65.5 ps; clk_core skew 0.510 / 0.324 / 0.218 ns;
  insertion 3.512 to 4.022 / 2.208 to 2.532 / 1.503 to 1.721 ns; SRAM clock lead 1.917 / 1.174 /
  0.776 ns; clk_ring skew 0.398 ns (slow).

Sign-off's figures:

- Setup, slow: func +0.360 ns, shift +0.821 ns; TNS 0 in both.
- Hold: worst +0.067 ns (shift, fast, from scan_in[1]); func at the fast corner +0.075 ns.
- Die 2933.28 x 1406.16 um (4,124,661 um2 bounding box).
- Static drop fed at the 294 strap crossings of each net: VDD 0.166% (1.99 mV), VSS 0.350% (4.20 mV).
- Power, typical, workload: 72.79 mW.
- Equivalence with revision A's netlist (``equiv``) and with the RTL (``rtl``), DRC with the kit's
  main and extra rules, LVS, antenna and routing: pass.

``signoff run signoff/scan_converter_strip.toml --release`` (07:05 to 07:16 UTC): SIGNOFF FAIL, 31
passed, failed only ``frozen``: at a release the pending row does not hold it open, and the
pin-order item is the same as above.

The verdict lines of the four sign-off runs, as printed::

    make signoff-a:      SIGNOFF PASS scan_converter: 30 passed; not applicable: frozen, levels, faults, record
    --release, A:        SIGNOFF PASS scan_converter: 31 passed; not applicable: frozen, levels, faults
    make signoff-b:      OPEN  frozen       4 of 5 items passed, 264 s
                         SIGNOFF OPEN scan_converter_strip (not signed off): 30 passed; open: frozen; not applicable: levels, faults, record
    --release, B:        FAIL  frozen       4 of 5 items passed, 252 s
                         SIGNOFF FAIL scan_converter_strip (not signed off): 31 passed; failed: frozen; not applicable: levels, faults

Weaknesses and what was not done
--------------------------------

- Revision B's release bars fail on the pin-order item (above): release 1.0 is named with it open,
  and the README says so. No change of the design or of the check was made for it.
- The strip stage places fill again over the whole core, so 61.53% of all instances, fill included,
  count as moved; the moved share of standard cells without fill is 1.17%.
- OpenROAD's incremental global route meets RSZ-0074 on ``_39205_`` in revision A's fourth, fifth and
  sixth ECO rounds; those rounds go on with their repair on placement's estimate (flow/eco.tcl).
- The clock-tree stage balances clk_core on placement's estimate and ends about 0.33 ns off on the
  extracted wires; the clock skew ECO on the routed database corrects it, partly undoing the stages
  that the estimate-based balance added.
- duplicates (whole tree) lists repeats in the flow that were left since they are in scripts of built
  stages: the opening of flow/eco_clock.tcl repeats flow/eco.tcl's (database, constraints, parasitics),
  and flow/cts.tcl opens as flow/place.tcl does. Its other rows are in the frozen RTL and the bench.
- At ``--release`` sign-off counts the design's own bench alone, whose runs are short: there the
  control mutant ``low_full[4]`` (core_config.sv:242, the carry of a 32-bit status counter)
  survives (95% of control mutants; 100% in ``make signoff``, where the extra bench run
  ``incomplete_wrap`` of about 140 s catches it), and coverage reads 99.6% of lines and 99.0% of
  branches (99.8% and 99.2% with the extra run).
- The kit's density rules are not in sign-off (``drc`` notes 'density was not checked' in every
  run). A probe after the run, ``signoff run --only drc`` on a scratch copy of revision A's
  configuration with ``[decks] density = true`` (07:17 to 07:45 UTC), failed 14 density rules: the
  global minimum of 35% for Activ and Metal1 to Metal5 (AFil.g, M1.j to M5.j), the 25% coverage of
  800 um windows (AFil.g2, 6 windows; M1Fil.h to M5Fil.h, 7 to 21 windows) and TM1.c and TM2.c.
  The block carries filler cells but no fill shapes, so the top's fill and density check must cover
  its area (doc/integration.rst, what the top provides); a fill stage of the block's own is not
  written.
- The GDS of both revisions carries the date of its writing, so a rebuilt GDS differs from an older
  one in those fields only; no GDS is committed.

