Release 1.2: both revisions from one make signoff
=================================================

Run ``release_1_2`` is one ``SIGNOFF_ARGS=--record make -k -j2 signoff`` in a clean clone of commit
3d65b18 with an empty build folder, at the flow's pinned thread count of eight, started 22:02 UTC on
2026-12-28. It lays out release 1.2's RTL (spare cells, stepping field, fixes at the ports) with
the four flow mends that run port_fixes_2 called for: cells moved out of the notch before
legalization (7fb2c1b), the ECO round's reopened incremental route (9675809), fixed cells fixed
again after the antenna repair (3010f0b) and fixed cells placed for the strip stage's row cut
(d1218f2). No commit was taken into the clone while ``make`` ran.

Revision B's Liberty views and sign-off figures were new, so commit 03c8c8f adds them to commit
3d65b18 (revision B's six Liberty views in views/, the run's runs/signoff.csv) with signoff/pending
less the four rows that the run left with nothing to cover. The flow reads none of these files. The
clone was then brought to commit 03c8c8f, which rebuilt nothing, and ``make release`` ran the release
bars of both revisions side by side on the run's databases. A folder beside the clone held the
locked limits, so sign-off's ``lock`` item ran and passed.

Time
----

From the clone at 22:02 UTC to the end of ``make`` at 01:57 UTC: 3 hours 55 minutes, against 6 hours
4 minutes for release 1.1. Detailed routing took 27 minutes against 54 in release 1.1, and revision
A's rounds 1 to 5 took 51 minutes against 86; the cause of the difference was not looked into.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - synthesis, floorplan, power grid, placement
     - 22:08
     - 6
   * - clock trees and global route
     - 22:16
     - 8
   * - detailed route
     - 22:43
     - 27
   * - ECO rounds 1 to 5 (6_2 to 6_6)
     - 23:34
     - 51
   * - clock ECO (6_7_clock)
     - 23:40
     - 6
   * - round 6, clock repeaters, round 7, SRAM output round, long-wire stage (6_8 to 6_12), final database
     - 00:09
     - 29
   * - revision A's GDS and views
     - 00:12
     - 3
   * - ``make signoff-a`` (beside revision B's build)
     - 00:45
     - 33
   * - ``signoff run signoff/scan_converter.toml --release``, first bars at commit 3d65b18 (beside revision B's build)
     - 01:20
     - 11
   * - revision B's strip stage (7_1_strip)
     - 00:37
     - 27
   * - revision B's rounds, clock ECO, clock repeaters, SRAM output round, long-wire stage (7_2 to 7_8), final database
     - 01:25
     - 48
   * - revision B's GDS and views
     - 01:28
     - 3
   * - ``make signoff-b``
     - 01:57
     - 29
   * - ``signoff run signoff/scan_converter_strip.toml --release``, first bars with the new views and rows
     - 02:12
     - 10
   * - ``make release`` at commit 03c8c8f, both revisions
     - 02:25
     - 12

Reproducibility
---------------

Revision A came out as in run port_fixes_2. Its 1_synth.v, clock-tree and global-route databases
are byte for byte those of that run, its netlist (final.v) too, and its ten views (LEF, pin file,
func and shift Liberty at three corners) equal the committed ones, which run port_fixes_2 wrote, so
sign-off's ``rebuilt`` passed 8 of 8. ``--record`` left revision A's row of runs/signoff.csv
unchanged, and its picture equals runs/port_fixes_2.png byte for byte. The databases from the route
stage on differ from that run's, since the route stage now sets spare_40_flop_0 FIRM again after the
antenna repair (``antennas: 1 fixed cells fixed again``); the rounds' figures are the same.

Revision A
----------

``make signoff-a`` (00:12 to 00:45 UTC)::

    SIGNOFF PASS scan_converter: 29 passed; not applicable: lock, frozen, levels, faults, record
    scan_converter: 14 passed, 0 failed

The 14 are sign-off and the 13 own checks: scan shift (8 chains, 10,774 flops) and its bypassed
flop, four-state and its missing reset, utilization (51.96%) and its 40% limit, the floorplan check,
the clock trees and their 50 ps slew limit, the spares and their bad input, the direction recurrence
and its bad constraints. The spare check, which failed in run port_fixes_2, passes::

    spares: 70 islands, 1260 cells, 18416 um2, 0.73 points, worst reach 223 um at u_beam_buffer.g_pair\[1\].u_bank_pair.u_bank_odd.u_sram_763, ties at most 8 loads, stepping 0x01
    spare check: passed

A first ``signoff run signoff/scan_converter.toml --release --out build/signoff/release_a``
(01:09 to 01:20 UTC, the clone's files of commit 3d65b18, no lock folder) ended SIGNOFF PASS with
30 passed. ``make release`` at commit 03c8c8f (02:13 to 02:25 UTC)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS scan_converter: 31 passed; not applicable: frozen, levels, faults
            note: survivor 98 (control): rtl/core_config.sv:312: u_core_config.low_full[4] stuck at 0

Its ``drc`` leaves out the kit's extra rules at a block of over 10,000 cells; ``make signoff-a``
ran them with the main rules and passed (0 markers, 1,998 s).

Revision B
----------

The strip stage cut every row through the macros (372 rows into 1,343, no ODB-0386), moved 862 of
75,571 standard cells out of the strip, put 102,471 of 114,889 fill cells back at their places,
and its final database passed the grid's connectivity check::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Its clock ECO found clk_core's registers at 3.230 to 3.676 ns (skew 0.445 ns against the ECO's
0.40 ns aim) and added 9 delay stages, one to each of two gated domains and one to each of 7 leaf
buffers, to the 44 of revision A's clock ECO.

``make signoff-b`` (01:28 to 01:57 UTC)::

    SIGNOFF FAIL scan_converter_strip (not signed off): 28 passed; failed: record; open: frozen, rebuilt; not applicable: lock, levels, faults
    scan_converter_strip: 7 passed, 1 failed

The own checks passed, 7 of 7: the strip check and its bad input, utilization (55.97%), scan shift
(8 chains in revision A's order), clock trees, spares and direction recurrence. Sign-off's three
items that did not pass are the three pending rows that the run was to settle:

- ``record`` failed only because its pending row had nothing left to cover; ``--record`` wrote
  revision B's 14 figures to runs/signoff.csv.
- ``rebuilt`` was open on views/, which held revision B's views of release 1.1 and no shift-mode
  views. This run's six Liberty views are now committed; the LEF and pin file are unchanged.
- ``frozen`` was open on the pin-order 'tool:' row, tried again with signoff 1.6d on this run's
  revision B. It reads the same four notch pins as in releases 1.0 and 1.1, and finds no change in
  logic, ports or pin shapes::

    fail pin_order: 4 changes: voxel_tdata[0] (was bottom edge after scan_out[7], is bottom edge after voxel_tvalid), voxel_tlast (was top edge after the corner, is bottom edge after scan_out[7]), voxel_tready (was top edge after voxel_tlast, is top edge after the corner), voxel_tvalid (was top edge after voxel_tuser, is bottom edge after voxel_tlast)

A first ``signoff run signoff/scan_converter_strip.toml --release --out build/signoff/release_b``
(02:02 to 02:12 UTC, with the new views, figures and pending rows but the pin-order row's earlier
wording) ended SIGNOFF FAIL, 30 passed, failed only ``frozen``. ``make release`` at commit 03c8c8f
(02:13 to 02:25 UTC)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    FAIL  frozen       4 of 5 items passed, 334 s
            fail pin_order: 4 changes: voxel_tdata[0] (was bottom edge after scan_out[7], is bottom edge after voxel_tvalid), ...
    SIGNOFF FAIL scan_converter_strip (not signed off): 31 passed; failed: frozen; not applicable: levels, faults

At a release the pending row does not hold ``frozen`` open, so the bars fail on it, as in releases
1.0 and 1.1.

Figures
-------

Sign-off's figures unless a script is named; clock figures at the slow / typical / fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
     - Target
   * - Setup func / shift (slow), TNS
     - +0.325 / +1.269 ns, 0
     - +0.302 / +1.298 ns, 0
     - >= 0
   * - Hold (fast, worst mode) / at the slow corner
     - +0.039 / +0.188 ns
     - +0.057 / +0.137 ns
     - >= 0
   * - Direction recurrence (scripts/check_direction.tcl)
     - +1.158 / +2.919 / +3.946 ns
     - +1.187 / +2.934 / +3.952 ns
     - >= 0 against 5.882 ns
   * - clk_core insertion (scripts/clock_tree.tcl)
     - 3.239-3.700 / 2.019-2.314 / 1.344-1.557 ns
     - 3.278-3.676 / 2.060-2.300 / 1.381-1.543 ns
     - reported
   * - clk_core skew
     - 0.462 / 0.295 / 0.213 ns
     - 0.398 / 0.240 / 0.162 ns
     - 0.45 ns slow (release 1.1's)
   * - clk_ring insertion, slow
     - 1.706 to 2.064 ns
     - 1.726 to 2.076 ns
     - reported
   * - SRAM clock lead
     - 1.715 / 1.042 / 0.680 ns
     - 1.751 / 1.065 / 0.695 ns
     - 0.9 to 1.83 ns slow, 0.35 ns fast
   * - Clock-tree pin slew
     - 139.8 / 111.8 / 98.7 ps
     - 140.0 / 99.0 / 86.5 ps
     - 150 ps
   * - Delay stages for balance, clk_core (tree + clock ECOs) / clk_ring (scripts/clock_tree.tcl)
     - 115 + 44 / 15
     - 115 + 53 / 15
     - reported
   * - Clock power / power (typical, locked workload)
     - 17.74 / 68.05 mW
     - 18.01 / 68.40 mW
     - 20.0 / 69.5 mW
   * - Static drop VDD / VSS
     - 1.80 mV / 2.42 mV (0.150% / 0.202%)
     - 1.76 mV / 2.37 mV (0.147% / 0.198%)
     - 3%
   * - Utilization (scripts/utilization.tcl; sign-off)
     - 51.96%; 51.84%
     - 55.97%; 54.12%
     - 52% (A), 56% (B)
   * - Strip: moved standard cells / instances with fill (scripts/check_strip.tcl)
     -
     - 938 of 75,571 (1.24%) / 13,858 of 190,460 (7.28%)
     - 20%
   * - Mutants, control mutants; lines, branches
     - 100%, 100%; 99.8%, 99.3%
     - same RTL and bench
     - 26/30 and 14/20; 90%
   * - Voxel rate (bench, workload)
     - 128.63 M voxels/s
     - 128.63 M voxels/s
     - 123 M voxels/s
   * - DRC, LVS, antenna, routing
     - 0 markers, clean
     - 0 markers, clean
     - clean

The strip check counts 938 moved cells against revision A's final database, which takes in cells
that revision B's rounds resized; the strip stage itself moved 862. Revision B's clock skew is
lower than revision A's, since its own clock ECO balanced the tree again after the strip. Revision
B's utilization, 55.97%, is 0.03 points under its limit of 56%.

The final databases of both revisions (``make picture-final`` and ``make picture-strip`` in the
run's clone):

.. image:: release_1_2.png
.. image:: release_1_2_strip.png

Weaknesses and what was not done
--------------------------------

- Revision A's clk_core skew is 0.462 ns at the slow corner, 12 ps over the 0.45 ns that release 1.1
  met (signoff/pending, own row ``clock_tree_skew``); the specification's 0.60 ns holds. Revision A's
  clock ECO stopped at it from 0.676 ns; no attempt to take it lower was made in this release.
- Revision B's release bars fail on the pin-order item, which the command gets wrong (above). Release
  1.2 is named with that row open, as releases 1.0 and 1.1 were.
- Utilization is 51.96% in revision A against 52% and 55.97% in revision B against 56%.
- Excepted endpoints fell from 1,612 (release 1.1) to 1,056 with the same 13 exceptions in both
  revisions; the cause was not traced.
- The back-to-back packet case of PF-2 in the design review has no test of its own in the bench.
- The ECO rehearsal (``make eco-rehearsal``) was not run at this commit; its patch and ECO file
  belong to the layout of commit 68382a5, and its sign-off has no row in runs/signoff.csv.
- The CI checks (``bash .ci/run``) were not run in the release clone; they passed on commit 3d65b18
  at its landing.
