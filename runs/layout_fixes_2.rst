Layout fixes 2: both revisions with the bank gaps and address diodes (development)
==================================================================================

Run ``layout_fixes_2`` is one ``SIGNOFF_ARGS=--record make -k -j2 signoff`` in a clean clone of commit
5a12fef with an empty build folder, at the flow's eight threads, started 19:26 UTC on 2026-12-29,
with the locked limits in a folder beside the clone. It lays out the RTL of release 1.2 with the two
layout fixes of run layout_fixes (bank pairs 1.92 um apart, a fixed diode beside each of the 150
SRAM address inputs that logic drives) and the ECO rounds' narrower removal of buffer chains that
run layout_fixes' stop called for. Both revisions reached their final databases and sign-off. It is
not a release: revision A misses the 52% utilization and the antenna deck on the GDS, and sign-off's
``parasitics`` fails on one spare net (below).

The final databases are pictured in runs/layout_fixes_2.png (revision A) and
runs/layout_fixes_2_strip.png (revision B).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figures
   * - synthesis, floorplan, power grid, placement
     - 19:33
     - 150 macro diodes, 7 put back after the placement repair
   * - clock trees, global route
     - 19:42
     -
   * - detailed route
     - 20:15
     - 0 violations, 0 antenna violations after the repair (195 diodes)
   * - ECO rounds 1 to 5 (6_2 to 6_6)
     - 21:33
     - setup on each round's extraction -0.614, -0.491, -0.040, -0.026, +0.182 ns; buffer chains removed 1, 0, 0, 0, 0; no stop
   * - clock ECO, round 6, clock repeaters, round 7, SRAM output round, long-wire stage, final database, GDS
     - 22:22
     - round 7 (6_10) setup +0.168 ns on its extraction, hold +0.001 ns; the SRAM output round had nothing to repair
   * - ``make signoff-a``
     - 23:11
     - below
   * - revision B's strip stage (7_1_strip)
     - 23:10
     - beside revision A's sign-off
   * - revision B's rounds to its final database and GDS
     - 00:08
     - round setups -0.562, -0.068, -0.008 ns on their extractions; no stop
   * - ``make signoff-b``
     - 00:43
     - below

Revision A took 2 hours 56 minutes from the clone to its GDS, against 2 hours 10 minutes in run
release_1_2. Rounds 1 to 5 took 78 minutes against 51. The whole ``make`` took 5 hours 17 minutes
(release_1_2: 3 hours 55 minutes), since the strip stage ran beside revision A's sign-off and took
50 minutes against 27.

Revision A
----------

``make signoff-a`` (22:22 to 23:11 UTC)::

    SIGNOFF FAIL scan_converter (not signed off): 28 passed; failed: parasitics, rebuilt; not applicable: frozen, levels, faults, record
    scan_converter: 14 passed, 4 failed

Own checks: 14 passed, among them both bank-gap runs, scan shift, four-state, the clock trees, the
spares and the direction recurrence, each with its bad input. Four failed: sign-off, utilization,
the floorplan check (on the same utilization) and the antenna deck on the GDS.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless stated)
     - release_1_2
     - layout_fixes_2
   * - Setup func / shift
     - +0.325 / +1.269 ns
     - +0.291 / +1.208 ns
   * - Hold (fast)
     - +0.039 ns
     - +0.056 ns (shift), +0.061 ns (func)
   * - clk_core skew, own check
     - 0.462 ns
     - 0.411 ns
   * - Clock-tree pin slew slow / typ / fast
     - 139.8 / 111.8 / 98.7 ps
     - 140.0 / 116.0 / 106.7 ps
   * - Direction recurrence slack
     - +1.158 ns
     - +1.161 ns
   * - Power / clock power
     - 68.05 / 17.74 mW
     - 68.66 / 18.33 mW
   * - Static drop
     - 0.202%
     - 0.199%
   * - Standard-cell area
     - about 1,310,500 um2
     - 1,315,545 um2
   * - Utilization, own check (limit 52%)
     - 51.96%
     - 52.16%
   * - Spares: islands, worst reach
     - 70, 223 um
     - 70, 227 um

The 150 macro diodes take 816.5 um2, and the other 377 sg13g2_antennanp (140 spares, the route
stages' repair) 2,052.1 um2. The rest of the about 5,000 um2 over release 1.2 is buffers and sizing of
this run's repairs. Where it went was not compared cell by cell, since run release_1_2's databases
are no longer on the machine.

The kit's main and maximal decks found no violation at the three bank gaps::

    bank gap: 1.920 um at x = 548.580 um
    main deck, bank gaps: no violation (0 items)
    maximal deck, bank gaps: no violation (0 items)

The antenna deck on the whole GDS found two nets over the limit, each at two gates inside pair 0's
odd bank, 14 to 16 um from its pin edge::

    FAIL antenna (final.gds): Ant.b_Metal4: 4, first at polygon: (425.3,779.05;...) (largest ratio 219.6)

The gates are behind the write data inputs A_DIN[4] (219.6, of which Metal4 189.9) and A_DIN[8]
(218.3, Metal4 176.9). Both nets are driven by repeaters that a repair placed on long wires
(wire15808 and wire15800, sg13g2_buf_4), and neither has a diode. No address input is in the
report. So the diodes on the address inputs are not enough, and the data inputs, whose own wire
in the kit's view is only 9.4 to 20.4 of the 200, break the limit on the GDS too. A diode beside
every SRAM input that logic drives, which the kit's antenna deck implies, costs about 5.4 um2
each, and revision A has no area left under 52%.

Sign-off's ``parasitics`` reads one net with no or partial parasitics at every corner::

    fail slow_1p08V_125C: 1 of 75311 loaded nets have no or partial parasitics (unrouted or open?): spare_41_low_0

The net is island 41's tie-low net (one sg13g2_tielo, four NAND2 inputs and two spare flop D
inputs, at (2230, 722) um, under the notch's floor). It has a wire, and ``routing`` and ``lvs``
passed. In the final database's slow SPEF its resistor network falls into two parts that no resistor
joins: the tie cell with one flop's D input, and the four NAND inputs with the other flop's D input.
LVS joining them suggests that the route meets itself on a pin shape, which the extraction does not
count as a joint, but the layout there was not looked at. ``rebuilt`` fails because views/ holds release 1.2's views,
which this layout changes (317 entries of the slow func view differ); views are committed with a
release.

Revision B
----------

``make signoff-b`` (00:08 to 00:43 UTC)::

    SIGNOFF FAIL scan_converter_strip (not signed off): 29 passed; failed: rebuilt; open: frozen; not applicable: levels, faults, record
    scan_converter_strip: 7 passed, 3 failed

``rebuilt`` fails on release 1.2's views, as in revision A. ``frozen`` is open on the pin-order
'tool:' row, tried again with signoff 1.6d on this run's revision B, which reads the same four notch
pins as before. The own checks that passed are the strip check and its bad input (923 of 76,103
standard cells moved, 1.21%; 7.47% with fill), scan shift, clock trees, spares, direction
recurrence and the bank gaps (both decks clean). The three that failed are sign-off, utilization
and the antenna deck.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless stated)
     - release_1_2
     - layout_fixes_2
   * - Setup func / shift
     - +0.302 / +1.298 ns
     - +0.291 / +1.233 ns
   * - Hold (fast)
     - +0.057 ns
     - +0.060 ns
   * - clk_core skew, own check
     - 0.398 ns
     - 0.400 ns
   * - Power / clock power
     - 68.40 / 18.01 mW
     - 68.97 / 18.54 mW
   * - Static drop
     - 0.198%
     - 0.202%
   * - Utilization, own check (limit 56%)
     - 55.97%
     - 56.27%

The antenna deck found two nets over the limit::

    FAIL antenna (final.gds): Ant.b_Metal4: 4, first at polygon: (358.32,851.1;...) (largest ratio 200.1)

One is the write data input A_DIN[18] of pair 0's even bank (202.6, Metal4 160.9), driven by a
long-wire repeater (wire15842) and without a diode. The other is a standard-cell gate, an input of
the NOR2 ``_46520_`` at the top of pair 0's channel (200.1, Metal4 76.0), which the flow's own check
with its 15% margin passed. Revision A's two data inputs are under the limit here, so the nets that
break it move with each route.

What is left
------------

- Diodes beside the SRAMs' data inputs, and a margin against the kit's deck for standard-cell gates,
  need area. Both revisions are already over their utilization limits by 0.16 and 0.27 points, so
  the area must first come back from the repairs (about 5,000 um2 more than release 1.2 in
  revision A) before more diodes can go in.
- The partial extraction of spare_41_low_0.
- The views, runs/signoff.csv and the release bars wait for a run that passes.
