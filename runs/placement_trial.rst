Trial placement with repair
===========================

``placement_trial.png`` shows the placed database ``build/scan_converter/4_place.odb`` of this run: the four
bank pairs in the west arm (each pair's two banks abut, so a pair reads as one block with its channel on
either side), the neighbour store along the north edge and the angle tables at the east end of the lower
arm. Cells are coloured by unit: line interpolator and beam input blue, beam buffer green, geometry unit
orange, trilinear interpolator red, ring node and crossings purple, tie cells and unnamed logic grey. The
notch is white.

Cause
-----

The first placement (``placement_first.rst``) placed a netlist that was half ABC buffers on a core sized for
an estimate of the cell area, and it ran no timing repair. The delay-oriented ABC script buffered every
fan-out for a load that it guessed, so 59,485 of 116,716 cells were buffers. Once they were removed, nothing
buffered the nets again except a plain ``repair_design`` that skipped ``scan_en`` (held by case analysis)
and every tie net, so slews of up to 315 ns remained on the reset pins of flops without a reset and on the
SRAM byte masks.

Fix
---

Synthesis keeps the delay mapping and drops ABC's ``buffer`` step, and each bank pair keeps its own
pipeline registers. Without that, flat synthesis merged the four pairs' equal weight registers into one flop
in pair 3, whose fan-out crossed the bank block and failed setup by 0.61 ns (depth 42, 26 of them buffers and
inverters). Placement now runs timing-driven global placement, one tie cell for each tied pin, ``repair_design``
with the case analysis on ``scan_en``, ``test_mode`` and ``scan_in`` lifted for that command only, setup repair
with a margin of 0.2 ns, detailed placement, a second setup and electrical repair on the legal placement, and
detailed placement again. The outline is derived in ``flow/outline.tcl`` from the measured cell area after
repair, and the floorplan, power grid, placement and floorplan check all read it.

.. code-block:: text

   outline: 2903.04 x 1451.52 um, inner corner (1741.92, 725.76), core 3371126 um2, macros 919599 um2, free 2451527 um2
   outline: strip 16 rows (60.48 um, 7.16% of the standard-cell area), clock gate keep-out 64.26 um
   outline: banks from (170.96, 158.76) to y = 861.59, channel 95.04 um, tables at x = 2479.755
   worst setup slack 0.181 ns
   total negative slack 0.000 ns
   direction recurrence slack 0.953 ns, depth 14
   electrical violations: slew 0, capacitance 0, fanout 0
   standard cells 77623 (5784 buffers), area 1278626 um2, utilization 52.2% of core minus macros

The worst path runs from ``g_lane[1].u_lane.window_q[34]`` to ``g_lane[1].u_lane.difference_q[103]``
(17 cells, 6.56 ns). The ten worst endpoints all have between 0.18 and 0.23 ns of slack, in the lanes, the
CORDIC stages, the geometry unit's tile origins and the trilinear interpolator, so no single path stands out.

Results
-------

Slow corner, func mode, ideal clocks, parasitics estimated from placement.

================================  ================  ================
Figure                            First placement   Trial placement
================================  ================  ================
Outline (um)                      2440 x 1220       2903.04 x 1451.52
Synthesized cells                 116,716           60,080
Placed standard cells             61,030            77,623
Standard-cell area (mm2)          1.16              1.28
Utilization (core minus macros)   76.6%             52.2%
Setup WNS (ns)                    -9.65             +0.181
Setup TNS (ns)                    -6977             0
Direction recurrence slack (ns)   -1.19             +0.953
Slew violations                   20,856            0
Global-route overflow (total)     not measured      2113
================================  ================  ================

Global routing of the placed database (``make congestion``, Metal2 to Metal5 with capacity reductions of
0.65, 0.5, 0.15 and 0.15) ended with overflow after its 50 extra iterations and 16 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          220320        126321           57.34%             1 /  2 / 39
   Metal3          379824        190545           50.17%             4 /  1 / 937
   Metal4          535312        141077           26.35%             1 /  2 / 611
   Metal5          674409        114902           17.04%             3 /  1 / 526
   Total          1809865        572845           31.65%             9 /  6 / 2113

Of the 1,979 overflowing routing cells in ``congestion.rpt``, 1,808 lie over the banks, and 1,784 of them
have no horizontal capacity left. The traffic across the bank block needs Metal5 there, so the cause (via
stacks of the SRAM grid, or the router's view of the rotated banks) must be found before clock tree and
routing.

Of the 77,623 placed cells, 11,797 are tie cells (one for each tied pin) and 5,784 are repair
buffers. The 60,080 synthesized cells include the 11 SRAMs, 25 port buffers and 10,597 flops.

Not checked
-----------

This run has no clock tree, so hold, clock skew and the port budgets against the real clock arrival are not
judged, and the shift mode is not timed in the flow. The scan chains are not stitched yet. Timing uses
placement parasitics only. The early sign-off run passes lock, sdc, constrained and exceptions, and the
floorplan check passes, but neither routes anything. The continuous-integration script passed all five
steps from an empty build in 6 min 37 s.
