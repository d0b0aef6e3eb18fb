Runs
====

One row for each run that decided something. For the placement runs, timing is at the slow corner in
func mode with ideal clocks and placement parasitics, so those figures are estimates. From first_pass
on, every figure is sign-off's, on extracted parasitics: WNS and TNS at the slow corner in func, hold
at the fast corner over both modes, DRC markers of the kit's decks. Cell area is standard cells
without fill, and the percentage is the utilization that scripts/utilization.tcl reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - placement_first
     - placement, no timing repair
     - -9.65
     - -6977
     - not measured
     - not measured
     - not measured
     - 1.16 (76.6%)
     - placement_first.rst
   * - placement_trial
     - placement with repair, global route
     - +0.181
     - 0
     - not measured
     - 2113
     - not measured
     - 1.28 (52.2%)
     - placement_trial.rst
   * - congestion_banks
     - global route of placement_trial, 2P masters as CORE for the route only
     - +0.181 (placement)
     - 0
     - not measured
     - 0
     - not measured
     - 1.28 (52.2%)
     - congestion_banks.rst
   * - first_pass
     - GDS and full sign-off, trial outline
     - -0.792
     - -69.05
     - +0.015
     - 0
     - 0
     - 1.35 (54.9%)
     - first_pass.rst
   * - second_pass
     - GDS and full sign-off, freeze outline (2933.28 x 1466.64 um)
     - -0.777
     - -3.45
     - -0.010 (shift)
     - 0
     - 0
     - 1.31 (51.9%)
     - second_pass.rst
   * - eco
     - two ECO rounds on second_pass, full sign-off
     - +0.424
     - 0
     - +0.077
     - 0
     - 0
     - 1.31 (51.95%)
     - second_pass.rst
   * - closure
     - clean rebuild of revision A to GDS, four ECO rounds, sign-off
     - -0.371
     - -1.28
     - +0.075
     - 0
     - 0
     - 1.33 (52.72%)
     - closure.rst, rtl_names.rst
   * - rework
     - clean rebuild of revision A with the reworked clock tree, global route and ECO script; stopped
       in detailed route (111 violations after 19 iterations, Metal5 over the easternmost bank)
     - -2.57 (global route)
     - -51.75 (global route)
     - not measured
     - 0
     - not measured
     - 1.28 (50.59%, after the clock tree)
     - rework.rst
   * - handoff
     - clean rebuild of revision A with one-row via stacks over the banks and held bank channels,
       four ECO rounds and one for SRAM outputs, full sign-off; revision B from it
     - +0.415
     - 0
     - +0.061
     - 0
     - 0
     - 1.29 (51.13%)
     - handoff.rst
   * - strip_trial
     - strip change on run eco's database, to detailed route; again on run closure's (two starts,
       stopped in detailed route); on run handoff's signed revision A (one short kept at a moved
       pin; with the pins' sites kept free routed clean, before its ECO rounds)
     - -5.618 (handoff's revision B, before its ECO rounds)
     - -129.71
     - +0.025
     - 86 (allowed)
     - 0 router violations
     - not measured
     - strip_trial.rst
   * - release
     - clean rebuild of both revisions: strip held to 25% in placement, clk_core skew balance, buffer
       chains removed, clock skew ECO on the routed database; revision A signed off; revision B from it
     - +0.412 (A)
     - 0 (A)
     - +0.051 (A)
     - 0 (A), 0 (B's strip stage)
     - 0 (A)
     - 1.30 (51.50%, A)
     - release.rst
   * - release_1_0
     - one clean make signoff of both revisions and their views (revision B with the clock skew ECO),
       then the release bars; revision A SIGNOFF PASS, revision B open on the pin-order tool row
     - +0.412 (A), +0.360 (B)
     - 0 (A, B)
     - +0.051 (A), +0.067 (B)
     - 0 (A), 0 (B's strip stage)
     - 0 (A, B)
     - 1.30 (51.50%, A), 1.30 (55.46%, B)
     - release_1_0.rst
   * - clock_network trials
     - clock-tree stage on release_1_0's placement (placement estimate, slow); one build through global
       route: -0.65 ns, TNS -55.21 ns, hold -0.03 ns
     - see record
     - see record
     - see record
     - 0
     - not measured
     - not measured
     - clock_network.rst
   * - clock_network
     - clean build at commit 184fa63 with the new clock network: revision A to GDS, views and
       sign-off; revision B's strip stage
     - see record
     - see record
     - see record
     - 0 (A)
     - see record
     - see record
     - clock_network.rst
   * - clock_eco
     - the clock ECO and ECO-round fixes on run clock_network's routed revision A (clock-tree stage
       rebuilt byte for byte), then revision B, views and sign-off of both
     - +0.280 (A), +0.381 (B)
     - 0 (A, B)
     - +0.031 (A), +0.066 (B)
     - 0 (A), 0 (B's strip stage)
     - 0 (A, B)
     - 1.28 (50.94%, A), 1.29 (54.99%, B)
     - clock_eco.rst
   * - signoff_1_1
     - release 1.1: one clean ``make -j2 signoff`` of both revisions at commit 610f1c3, views,
       sign-off with ``--record`` and the release bars
     - +0.280 (A), +0.381 (B)
     - 0 (A, B)
     - +0.031 (A), +0.066 (B)
     - 0 (A), 0 (B's strip stage)
     - 0 (A, B)
     - 1.28 (50.94%, A), 1.29 (54.99%, B)
     - signoff_1_1.rst
   * - eco_ready
     - release 1.2's development: spares, stepping field, grid row fix and clock-tree fixes;
       revision A to sign-off, again from round 6_9 with two flow fixes; ECO rehearsal; revision B's
       strip stage
     - +0.378, +0.395 (A, rerun)
     - 0 (A)
     - +0.063 (A)
     - 0 (A)
     - 0 (A, first final)
     - 1.31 (51.74%, A)
     - eco_ready.rst
   * - port_fixes
     - fixes at the ports: revision A to sign-off (failed ``rtl`` on a recoded ``config_kind``,
       ``rebuilt``); revision B's strip stage
     - +0.463 (A)
     - 0 (A)
     - +0.059 (A)
     - 0 (A)
     - 0 (A)
     - 1.31 (51.87%, A)
     - port_fixes.rst
   * - port_fixes_2
     - fixes at the ports, final RTL: revision A to sign-off (27 passed; ``rtl`` and ``record``
       failed only on pending rows left with nothing to cover, ``rebuilt`` on the earlier views;
       own checks 12 of 13, spares); revision B's build
     - +0.325 (A)
     - 0 (A)
     - +0.039 (A)
     - 0 (A)
     - 0 (A)
     - 1.31 (51.96%, A)
     - port_fixes_2.rst
   * - release_1_2
     - release 1.2: one clean ``make -k -j2 signoff`` of both revisions at commit 3d65b18, views,
       sign-off with ``--record`` and the release bars; revision A SIGNOFF PASS, revision B open
       on the pin-order tool row
     - +0.325 (A), +0.302 (B)
     - 0 (A, B)
     - +0.039 (A), +0.057 (B)
     - 0 (A), 0 (B's strip stage)
     - 0 (A, B)
     - 1.31 (51.96%, A), 1.31 (55.97%, B)
     - release_1_2.rst
   * - layout_fixes
     - bank pairs 1.92 um apart and diodes on 112 SRAM address inputs (commit 19ca1db): revision A
       to its first ECO round, stopped in the second (GRT-0703); the routed database checked by the
       kit's DRC decks at the bank gaps (clean) and the antenna deck (three ADDR[3] inputs over)
     - -0.71 (A, the flow's extraction of the route stage)
     - -3.32 (A, same)
     - -0.03 (A, same)
     - 0 (A)
     - 0 (A, detailed route)
     - 1.24 (49.3%, A, placement)
     - layout_fixes.rst
   * - layout_fixes_2
     - bank gaps and 150 address diodes, buffer-chain removal narrowed (commit 5a12fef): both
       revisions to sign-off in one clean ``make -k -j2 signoff``; bank gaps clean, antenna deck
       over on two nets in each revision, utilization over in both, views not renewed
     - +0.291 (A), +0.291 (B)
     - 0 (A, B)
     - +0.056 (A), +0.060 (B)
     - 0 (A), 0 (B)
     - 0 (A, B)
     - 1.32 (52.16%, A), 1.32 (56.27%, B)
     - layout_fixes_2.rst

Other records: ``model_miss_share.txt`` (reference model, miss share and mapping error of the example
geometry, written by model/make_cases.py) and ``synthesis_lanes.rst`` (cell counts with four and two
lanes).
