Layout fixes: bank gaps and SRAM address diodes (development)
==============================================================

Run ``layout_fixes`` was started as the next release's run: one ``SIGNOFF_ARGS=--record make -k -j2
signoff`` in a clean clone of commit 19ca1db with an empty build folder, at the flow's eight threads,
from 14:58 UTC. It lays out the RTL of release 1.2 with two layout faults of releases 1.0 to 1.2
mended. Revision A's second ECO round (6_3) stopped on an error of the incremental global route, two
attempts to get past it failed, and the run ended there, with no final database of either revision.
The routed database before the ECO rounds (6_route) was streamed to GDS and checked for the two faults
(below).

The two faults
--------------

The kit's main DRC deck finds NW.b (NWell space, 0.62 um) and M2.b (Metal2 space, 0.21 um) where two
bank pairs meet. The pairs stood abutted, and the 2P SRAM's NWell reaches its pinless long edge while
its Metal2 comes within 0.03 um of it (the kit's GDS: NWell 0 um and Metal2 0.030 um from the top
edge of the cell, Metal1 0.290 um, Metal3 0.245 um). Two banks placed as the floorplan places an odd
bank of one pair and the even bank of the next, alone in a GDS, gave::

    gap 0.00 um:  main deck NW.b 4, M2.b 84
    gap 0.96 um:  main deck clean
    gap 1.92 um:  main deck clean

The pairs now stand 1.92 um apart, which also clears NW.b1 (1.80 um between wells of different nets),
so the bank block starts at x = 178.64 um. The maximal deck gave M2.c1 4 at every gap on these two
banks, in the kit's row decoder cell (``RM_IHPSG13_2P_ROWDEC6``, at (9.51, 5.14) um in the cell), and
nothing on one bank alone in R0, R90 or R270, so the finding comes from the two instances together
and not from the gap. It was not looked into further.

The flow's antenna check counts an SRAM input's gate area but not the SRAM's own wire behind the pin,
which the kit's LEF gives per pin as ``ANTENNAMAXAREACAR``. Against the cumulative limit of 200 it is:

.. list-table::
   :header-rows: 1

   * - Pins
     - Own wire (of 200)
   * - ADDR[0], [1], [4] to [7] of each 2P port and of the 256x32 tables; ADDR[0], [1], [4], [5] of the 64x64 store
     - 39.7 to 82.4
   * - ADDR[3], clocks, enables, DLY
     - 15.3 to 23.6
   * - data inputs, ADDR[2]
     - 9.4 to 20.4

The run's commit puts a fixed ``sg13g2_antennanp`` at the nearest free site beside each input of the
first group that logic drives (flow/macro_diodes.tcl at commit 19ca1db): 112 in this run. The
placement repair left 6 of them on the driver's side of a new buffer (``load_slew`` buffers beside
the write address pins), the floorplan check of a trial placement before commit 19ca1db failed on
them, and every repairing stage now puts the diodes back on their pins' nets: 6 at this run's
placement, 0 at its clock-tree stage. The route stages' antenna repair keeps every other ratio 15%
under the limit (10% before), which was meant to cover up to 24 of own wire; the routed database
below shows that it does not.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figures
   * - synthesis, floorplan, power grid, placement
     - 15:02
     - 112 macro diodes, 6 put back; 1,243,662 um2 of cells (49.3%)
   * - clock trees, global route
     - 15:10
     - overflow 0 on every layer; setup -0.57 ns, TNS -47.59 ns on the global routes
   * - detailed route
     - 15:37
     - 0 violations; antenna repair: 153 nets, 200 diodes, then 4 nets, 7 diodes, then none (release 1.2: 209 and 13)
   * - first ECO round (6_2)
     - 15:52
     - setup -0.71 ns, TNS -3.32 ns on the extraction of the routed database
   * - second ECO round (6_3)
     - 15:54
     - stopped, below

The routed database, checked for both faults
--------------------------------------------

The route stage's database (6_route) was written to DEF and streamed to GDS by flow/stream.sh, and the
two new own checks ran on it by hand (17:13 to 17:29 UTC)::

    bank gap: 1.920 um at x = 548.580 um
    bank gap: 1.920 um at x = 920.440 um
    bank gap: 1.920 um at x = 1292.300 um
    main deck, bank gaps: 7122 items within 2.0 um of a window's edge, left out
    main deck, bank gaps: no violation (0 items)
    maximal deck, bank gaps: 7040 items within 2.0 um of a window's edge, left out
    maximal deck, bank gaps: no violation (0 items)

    FAIL antenna (6_route GDS): Ant.b_Metal2: 6, first at polygon: (1006.82,534.08;...) (largest ratio 221.9)
    FAIL antenna (6_route GDS): Ant.b_Metal4: 8, ... (largest ratio 221.9)

The first run of the gap check cut the shapes at the window's edges and reported them (Act.a, M1.a,
V1.a and 45 more rules, all at the cut). The check now flattens the cut layout and leaves out markers
within 2 um of a window's edge, and reports their count. On the eight banks abutted (its bad input) it
reads M2.b 3102 and NW.b 12, all at the pair boundaries.

The kit's main deck on the whole GDS (ihp-sg13g2.drc, four threads, 17:21 to 17:54 UTC) gave 16
markers, all metal1_pin_Offgrid inside the kit's cell ``RM_IHPSG13_1P_BLDRV`` of the 1P SRAMs, and
none elsewhere: no NW.b and no M2.b. The maximal deck on the whole GDS, started at the same time, had
not ended when the session closed, and its result is not known.

The antenna markers are gates inside three banks, next to the pins of ADDR[3]: write address of pair 0's
odd bank (217.1) and pair 2's even bank (221.9), read address of pair 1's even bank (219.2). These pins
had no diode, since their own wire (21.5, given on Metal3) is under 30. The flow's check reads the net
of pair 2's pin at 20.5 on Metal2 and 67.7 cumulative on Metal3, where the driver's side joins it. The
net feeds the ADDR[3] pins of both banks of the pair, across the channel. So the deck's ratio exceeds
the flow's check by far more than the SRAM's own wire in the kit's view, and the 15% margin does not
cover it. The commit after this run puts a diode beside every address input that logic drives (150),
and it has run through placement only: 150 diodes, 7 put back after the repair, 1,244,016 um2 of
cells (49.3%), floorplan check passed, and its bad input fails as it should. The read address B_ADDR[7] of pair 2's even bank, which broke
the limit in release 1.2's layout, had a diode in this run, and no pin with a diode shows in the deck's
report.

The stop in the second ECO round
--------------------------------

The round repaired on the extracted parasitics (106 cells resized, no buffer), then on placement's
estimate (11 buffers, 6 resized, 10 pin swaps), and its second removal of buffer chains stopped::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 121 GRT-0703

The incremental global route holds a net whose route does not reach one of its pins. The error does
not name the net, and it was not found. Two attempts on the round's input (6_2_eco) failed in the
same way:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - the incremental route closed and opened again before the buffer chains go, as the flow does after a stopped repair (run port_fixes_2)
     - the close itself stopped on GRT-0703 (eco.tcl line 118)
   * - both setup repairs without pin swaps (``-skip_pin_swap``), six threads, an experiment outside the flow
     - the same stop at the buffer chains (line 121)

Neither change was kept. The round's repair on the extracted parasitics ran whole (no RSZ-0074), so the
error is not the one that run port_fixes_2 met.

Cause and fix
-------------

The round was run again on this run's 6_2_eco with the removal of buffer chains printing each
follower with the pins and guides of its two nets before it goes (an experiment outside the flow,
eight threads). The repair on placement's estimate had stacked seven sg13g2_buf_2 at one spot
(rebuffer20137 to rebuffer20143, at (1776.455, 497.070) um) ahead of rebuffer18803, an
sg13g2_buf_1 of an earlier stage whose output net (net18802, to an XNOR of the beam table's index
logic) was routed and had six guides. The nets of the seven were new and had none. Removing the
eight in one call stopped on GRT-0703 with the first seven gone and rebuffer20137 left. Removing them
one per call took rebuffer18803 first, then six of the seven, and stopped on GRT-0703 at the
last, rebuffer20137, whose output net was the one that the removal of rebuffer18803 had left::

    diag: BATCH FAILED: GRT-0703
    diag: after failure rebuffer20138 gone
    diag: after failure rebuffer20137 present

Removing a buffer joins the global routes of its two nets, so the removal after the repair on
placement's estimate now takes only followers whose two nets are both new, made by that repair
(commit 5a12fef). With that change the round on the same input removed seven followers, kept
rebuffer18803, and ran through its global and detailed route and antenna repair (20 diodes) to its
database. Why the router's route of that net lacked the pin was not traced in its source. The first
removal of each round, after the repair on the extracted parasitics, is unchanged and has not met
the error.
