Fixes at the ports: revision A with the final RTL, and two flow faults (development)
=====================================================================================

Run ``port_fixes_2`` was started as release 1.2's run: one ``SIGNOFF_ARGS=--record make -j2
signoff`` in a clean clone of commit 7fb2c1b with an empty build folder, at the flow's eight threads.
It laid out the RTL of commit 7e94c54 (the fixes at the ports with PF-1 and PF-2). Its fourth ECO
round stopped on a fault of the flow, which commits 30a74bb and 9675809 mend. The run went on in the
same clone at commit 9675809 from that round, so it is a development run, not a release run. The
first three rounds took no part of the changed code (their logs have no "repair on the extracted
parasitics stopped"), so their databases are what commit 9675809 builds. Before the run, CI had
failed on commit 3c657f5 at placement, the first fault below.

Cells left in the notch
-----------------------

CI's placement of commit 3c657f5 stopped in detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  u_geometry_unit.u_cordic_elevation.tag_q\[6\]\[21\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

The database before legalization held 33 cells inside the notch, which has no rows. Most stood
within a few microns of its edges, but CORDIC tag flops, which form delay lines tied only to their
neighbours, stood up to 576 um from the west edge (the flop above at (1990, 1310) um), beyond the
detailed placer's search of 500 sites and 100 rows. The netlist of commit 7e94c54 differs from run
port_fixes' by a few cells, which was enough to move them there. flow/place.tcl now moves every
placed cell that overlaps the notch to the nearer of its two inner edges before each legalization:
90 cells before the first, 2 before the second. Placement then read +0.134 ns of setup on
placement's estimate and 49.3% utilization, and the landing checks passed on that database (early
sign-off, the floorplan check and its bad input).

Buffer removal on unrouted nets
-------------------------------

The fourth ECO round's repair on extracted parasitics stopped on RSZ-0074 (a net that the
incremental global route holds as routed to one of its two loads), and the round went on with its
repair on placement's estimate, as the flow intends. Its buffer-chain removal then stopped::

    [INFO RSZ-0040] Inserted 7 buffers.
    [ERROR GRT-0013] Net net19798 is not present in FastRouteCore structures when trying to merge with net net19793
    Error: eco.tcl, 112 GRT-0013

Neither net exists in the round's input. They were made by the repair on placement's estimate,
which, unlike a repair on global-route parasitics, routes none of its new nets, so the incremental
route did not hold them when the removal merged them. A first mend closed and opened the
incremental route before that repair (commit 30a74bb) and stopped the same way (``eco.tcl, 117``).
Commit 9675809 does it after the repair, before the removal, and only in a round whose repair on
extracted parasitics stopped. The round then removed the 7 buffers, which stood in one chain, and
rerouted 138 nets.

Flow
----

Synthesis gave 60,322 cells, 10,634 of them flops (60,230 in run port_fixes). Detailed route ended
with no violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Clock pins, worst slew (ps)
   * - placement (placement's estimate, ideal clocks)
     - +0.134
     - not measured
     - not measured
   * - clock trees (placement's estimate)
     - -0.01
     - +0.05
     - not measured
   * - global route
     - -0.59
     - -0.01
     - not measured
   * - detailed route (first round's extraction)
     - -0.238
     - -0.047
     - 179.1
   * - after rounds 1 / 2 / 3
     - -0.103 / +0.164 / +0.167
     - +0.025 / +0.043 / -0.024
     - 177.8 / 177.9 / 177.9
   * - after the clock ECO (6_7), round 5, repeaters (6_9), round 6
     - +0.129 / -0.119 (round 6's input)
     - +0.009 / +0.011
     - 177.9 / 139.8
   * - final database (the flow's own extraction)
     - +0.08
     - +0.01
     - 139.8 (scripts/clock_tree.tcl, slow)

The repair on extracted parasitics stopped on RSZ-0074 in rounds 4, 5 and 6 (6_5, 6_6, 6_8), and
each went on by the mended path. The clock ECO found clk_core's registers at 2.901 to 3.577 ns
(skew 0.676 ns, target 0.40 ns) and added 16 stages over 11 domains and a stage to 28 leaf
buffers. The round for SRAM outputs buffered one output, and no failing path had a long wire.

Revision A sign-off
-------------------

``make signoff-a`` ran ``signoff run signoff/scan_converter.toml --record`` beside the own checks
(18:25 to 19:19 UTC). It ended SIGNOFF FAIL with 27 checks passed::

    FAIL  rtl          7 of 8 items passed, 558 s
            fail pending/*: nothing fails under the pending row scan_converter:rtl: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row scan_converter:record: remove the row
    OPEN  rebuilt      2 of 6 items passed, 0 s

So the RTL of commit 7e94c54 and this layout agree in every register (``rtl``, with the held
``config_kind`` kept out of FSM recoding), and ``--record`` wrote the run's figures to
runs/signoff.csv. Both rows are gone from signoff/pending. ``rebuilt`` compared views/ from run
eco_ready, which had no shift-mode views. This run's Liberty views of both modes are now in views/,
and ``signoff run signoff/scan_converter.toml --only rebuilt`` on this build then passed every item
but the stale pending row, which is gone too.

.. list-table::
   :header-rows: 1

   * - Revision A, slow corner unless stated
     - Release 1.1 (signoff_1_1)
     - port_fixes
     - port_fixes_2
     - Target
   * - Setup func / shift
     - +0.280 / +0.902 ns
     - +0.463 / +0.837 ns
     - +0.325 / +1.269 ns, TNS 0
     - >= 0
   * - Hold, fast
     - +0.031 ns
     - +0.059 ns
     - +0.039 ns
     - >= 0
   * - Direction recurrence slow / typ / fast
     - not measured from every start
     - +0.701 / +2.670 / +3.845 ns
     - +1.158 / +2.919 / +3.946 ns
     - >= 0 against 5.882 ns
   * - clk_core skew slow / typ / fast
     - 0.390 / 0.254 / 0.181 ns
     - 0.406 / 0.281 / 0.207 ns
     - 0.462 / 0.295 / 0.213 ns
     - 0.45 ns slow (release 1.1's target)
   * - clk_core insertion slow
     - 3.024 to 3.414 ns
     - 3.149 to 3.555 ns
     - 3.239 to 3.700 ns
     - reported
   * - SRAM clock lead slow / typ / fast
     - 1.607 / 0.976 / 0.635 ns
     - 1.562 / 0.933 / 0.596 ns
     - 1.715 / 1.042 / 0.680 ns
     - 0.9 to 1.83 ns slow, 0.35 ns fast
   * - Clock-tree pin slew slow / typ / fast
     - 148.9 / 106.9 / 92.6 ps
     - 144.6 / 113.1 / 102.3 ps
     - 139.8 / 111.8 / 98.7 ps
     - 150 ps
   * - Clock power / power
     - 17.20 / 66.45 mW
     - 18.07 / 68.55 mW
     - 17.74 / 68.05 mW
     - 20.0 / 69.5 mW
   * - Utilization (scripts/utilization.tcl)
     - 50.94%
     - 51.87%
     - 51.96%
     - 52%
   * - Static drop VDD / VSS
     - 0.15% / 0.47%
     - 0.18% (worst rail)
     - 0.150% / 0.202%
     - 3%

Sign-off's other figures: lines 99.8% and branches 99.3% (99.6% and 99.0% by the design's own bench
alone), mutants 100% and 100% of control mutants (100% and 95% by the own bench alone), the 12 bench
runs pass, 128.63 M voxels/s on the workload, 0 DRC markers with the main and extra rules, LVS
clean, sign-off's clock_skew_ns 0.436 and port_skew_ns 0.224.

The own checks in the same target passed 12 of 13: scan shift (8 chains, 10,774 flops) and its
bypassed flop, four-state and its missing reset, utilization and its 40% limit, the floorplan check,
the clock trees and their 50 ps limit, the direction recurrence and its bad constraints, and the
spares' bad input. scripts/check_spares.tcl failed on this run's database::

    FAIL island 40: spare_40_flop_0 is PLACED, not FIXED

The flop stood at its own place, (2034.24, 721.98) um, FIRM up to the clock-tree stage and PLACED
from the route stage on. That stage's antenna repair put diodes beside it: repair_antennas sets each
gate that it protects to PLACED once its diodes are placed, whatever the gate's status was. Commit
3010f0b notes every fixed cell ahead of the repair and fixes again any that it left unfixed; no run
has built revision A with it yet, and the check stays open in signoff/pending.

Two targets are tight or missed. clk_core's skew at the slow corner (0.462 ns) is 12 ps over
release 1.1's 0.45 ns, although within the specification's 0.60 ns; the clock ECO brought it from
0.676 ns. Utilization reads 51.96% against 52%, 0.09 points above run port_fixes, from the 92
extra synthesized cells of the final RTL and the rounds' repair buffers.

runs/signoff.csv now holds this run's figures of revision A. Against release 1.1 its excepted
endpoints fell from 1,612 to 1,056 with the same 13 exceptions; the cause was not traced.

Release bars on revision A
--------------------------

With views/, runs/signoff.csv and signoff/pending as commit b632d3f holds them,
``signoff run signoff/scan_converter.toml --release --out build/signoff/release_a`` ran on this
build (19:20 to 19:34 UTC, beside revision B's build) and ended ``SIGNOFF PASS scan_converter: 30
passed``, with lock (no lock folder beside the clone), frozen, levels and faults not applicable.
``record`` compared 16 of 16 figures and ``rebuilt`` 8 of 8 views. Its ``drc`` left out the kit's
extra rules, as sign-off does at a release of over 10,000 cells; the ``make signoff-a`` run above
ran them and passed. The control mutant ``low_full[4]`` of core_config.sv:312 survives the design's
own bench, as in release 1.1 (95% of control mutants, against the bar of 70%). This is not a release:
the build came from two commits, and the spares check above failed on it.

Revision B
----------

The strip stage ran on revision A's final database beside revision A's sign-off: 16 rows removing
7.274% of the area for standard cells, 38 south pins moved up by 60.48 um, and 862 of 75,571
standard cells moved out of the strip (1.14%). Revision B's first ECO round (7_2) ended at 19:30
UTC, and then ``make`` stopped, since ``make signoff-a`` had failed on the spares check and the run
had no ``-k``. Revision B's build went on at 20:05 UTC in the same clone with ``make -k`` on its
final GDS and views.
Its rounds took setup from -0.141 ns (the strip stage's extraction) to +0.073 ns at the input of
its SRAM output round, hold +0.030 ns, and its clock ECO found clk_core's registers at 3.231 to
3.678 ns (skew 0.447 ns). The final stage (20:44 UTC) then stopped::

    [WARNING PSM-0039] Unconnected instance FILL_strip_2_11_6105/VDD at location (2931.360um, 102.060um).
    [ERROR PSM-0069] Check connectivity failed on VDD.
    Error: final.tcl, 14 PSM-0069

The fill cells stood in 2.88 um slivers between the angle tables' east edges and the die edge, on
Metal1 rails that no via stack reaches. Revision A has no row there, since its rows stop 5 um short
of every macro. The strip stage lays the rows again and cuts them with ``cut_rows``, which warned::

    [WARNING ODB-0386] ROW_178 contains 28 placed instances and will not be cut.

for 15 rows. OpenROAD's cutRows leaves whole every row that holds a fixed standard cell, and the
spare islands and revision cells are fixed, so those 15 rows ran through the banks and tables, and
the fill placer filled the slivers. This is new with release 1.2's spares; release 1.1 had no fixed
standard cell. Commit d1218f2 places the fixed cells for the cut and fixes them again after it. The
stage's opening, run again with that change on this run's revision A, laid 1,343 rows (revision A's
1,359 less the strip's 16) against 1,278, with the rows beside the tables ending at 2508.0 um as in
revision A. The whole strip stage of commit d1218f2, run again on this run's revision A (20:52 to
21:31 UTC, eight threads, outside make), gave no ODB-0386, moved 862 of 75,571 standard cells
(1.14%), routed with no violation, put 102,471 of its 114,889 fill cells back at their places, and
its database passed ``check_power_grid`` on VDD and VSS. Revision B has no final database, views or
sign-off in this run.

Antenna repair and fixed cells, run again
-----------------------------------------

The route stage of commit 3010f0b was run again from this run's global-routed database at seven
threads, beside revision B's build. Its antenna repair inserted the same 209 and 13 diodes, printed
``antennas: 1 fixed cells fixed again``, and its database holds every spare cell FIRM. No whole run
has used either mend yet.

Not run
-------

Revision B's final stage, views, own checks and sign-off; a clean ``make signoff`` of both revisions
at one commit; the ECO rehearsal, whose patch and ECO file belong to commit 68382a5's layout.
