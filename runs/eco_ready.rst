Release 1.2 development: spare cells, stepping field and a metal-only ECO
========================================================================

Run ``eco_ready`` builds release 1.2's design for the first time: the stepping field in the RTL, 70
spare-cell islands and the eight revision cells placed by the flow, the east arm's top row under the
notch removed from the power grid, and the clock-tree stage with the fixes below. It ran in the
development checkout, stage by stage, at the flow's eight threads, and restarted the clock-tree
stage three times. It is not a release run. Sign-off and the project's checks on its final databases
are in the sections below as far as they ran.

Placement
---------

Synthesis maps the RTL to 60,080 cells as before, with the 16 revision cells in it. The placement stage
puts 70 islands down before global placement, 8 of them in the bank channels and 62 on a 15 x 7 grid,
and the revision cells at (2522.40, 385.56) um after it, 16 um from the ring node's centre. The tie
repair inserted 9,992 sg13g2_tiehi and 1,797 sg13g2_tielo cells, the same counts as release 1.1, so it
left the spares' and revision cells' ties alone, and the merge kept 2,286 ties.

::

    spares: 70 islands, 1260 cells
    spares: revision cells at (2522.40, 385.56) um, ring node centre (2538.10, 390.43) um
    worst setup slack 0.208 ns
    standard cells 69995 (6563 buffers), area 1238667 um2, utilization 49.1% of core minus macros

On this placement, sign-off's ``structure``, ``equiv``, ``crossings`` and ``rtl`` passed with the
configuration's settings and no entry for the spares (a copy of signoff/scan_converter.toml that
points at the placed database, without the hand-off views), and ``signoff run --early`` passed
``constrained``, ``sdc`` and ``exceptions``. The floorplan check passed, with 140 more flops on the
clk_core chains (1,460 or 1,461 each). scripts/check_spares.tcl passed with a worst reach of 227 um.

.. list-table::
   :header-rows: 1

   * - Placement
     - Release 1.1 (run signoff_1_1)
     - eco_ready
   * - Setup, slow corner, ideal clocks
     - +0.031 ns
     - +0.208 ns
   * - Standard cells, area
     - 68,690, 1,219,480 um2
     - 69,995, 1,238,667 um2
   * - Utilization at placement
     - 48.3%
     - 49.1%

Clock-tree stage
----------------

The first start stopped at the stage's own size check::

    clock net clk_core_trunk_2: behind sg13g2_buf_16, 145 ps
    clock net clk_ring_node_level3_0: behind sg13g2_buf_16, 200 ps
    Error: cts.tcl, 334 2 clock nets over 130 ps behind their largest buffer

The first net is real. The 140 spare flops moved clk_core's register centroid, and with it the
distribution point, from y = 760 to 754 um. The longest branch, to the east tap, then measured
1,594 um, under twice the 800 um reach, and the branches fell from three stages to two. The
distribution point's buffer then drives the first half of all four branches, 1,730 um of wire. A
branch stage now drives at most 600 um, which gives three stages again.

The second net is not. ``report_dcalc`` gave the sg13g2_buf_16 44 ps at its output, while the
stage's sizing read 200 ps, the value of the sg13g2_buf_2 that it had replaced.
Tracing the sizing pass by pass showed that the incremental timing update kept old slews after the
stage's thousands of edits. The second and third starts tried two narrow fixes, a delay recalculation
after each estimate and a read of each swapped buffer's output. Both passed the size check but built
the same poor tree::

    clock clk_core on placement's estimate, slow: insertion 3.400 to 4.227 ns, skew 0.827 ns
    delay stages: clk_core 101 for domain balance, 404 for leaf balance and 0 for the SRAM lead

The tree was then written and read in a new OpenROAD session, with placement's estimate (the method
gives release 1.1's tree exactly what its stage had reported, 2.942 to 3.365 ns). That session found
an sg13g2_buf_2 level buffer of the banks_west domain (clk_core_banks_west_level5_buffer_2) driving
154 fF at 504 ps, which the stage's sizing had never seen. The tree had been balanced to that slow
net. The stage now rebuilds the timing graph and reads the constraints again before each wire
estimate of the tree's sizing, balance, leaf and lead loops (``fresh_timing`` in
flow/clock_network.tcl), and the fourth start built a tree like release 1.1's.

.. list-table::
   :header-rows: 1

   * - Clock-tree stage, placement's estimate, slow corner
     - Release 1.1 (run signoff_1_1)
     - Third start
     - eco_ready
   * - clk_core insertion
     - 2.942 to 3.365 ns
     - 3.400 to 4.227 ns
     - 3.000 to 3.458 ns
   * - clk_core skew
     - 0.423 ns
     - 0.827 ns
     - 0.458 ns
   * - SRAM clock lead, slow / fast
     - 1.536 / 0.562 ns
     - 2.238 / 0.817 ns
     - 1.579 / 0.586 ns
   * - Delay stages, clk_core domain / leaf balance
     - 54 / 39
     - 101 / 404
     - 70 / 41
   * - Level buffers, clk_core, sg13g2_buf_8 / sg13g2_buf_16
     - 84 / 7
     - 49 / 2
     - 101 / 10

Release 1.1's tree probably owed some of its larger level buffers to the same stale slews, which made
the sizing upsize them. That was not traced further, since release 1.1's stage cannot be run again
with the fix on the same placement.

Static drop on VSS
------------------

Release 1.1's worst VSS drop, 0.47% (5.63 mV) against 0.352% in release 1.0, was traced on its final
databases with sign-off's own ir script run on copies. The VSS rail of the east arm's top row lies on
the notch's south edge, and the cut of the grid to the L removed every via stack on it, since each
crosses the edge. About 750 um of that rail, x = 1760 to 2508 um, drew its current through the one
stack at its west end (80.6 uA, against a median of 10 uA for a stack in the design). The drop rose
steadily along it, from 1.50 mV at the stack to 5.63 mV at x = 2425 um, where release 1.1's clock
network had put sg13g2_buf_2 level buffers of the geometry unit (68% of the rail's 62.5 uA was clock
network). VDD at the same cells read 0.20 to 0.35 mV, since its rail keeps a stack at every strap.
The grid script had not changed since release 1.0, so the fault was already there, and release 1.1's
clock buffers loaded it more. With the 15 missing stacks added to copies of the final databases, the
worst VSS drop read 0.21% (revision A) and 0.22% (revision B), in bank pair 1's channel.

Those stacks would reach 0.63 um into the notch on TopMetal1, so flow/pdn.tcl removes that row east
of the corner instead, and draws no part of the rail there. This run's sign-off gives the figure.

Route and ECO rounds
--------------------

The fourth clock-tree start (placement's estimate: setup +0.05 ns, hold +0.05 ns) went on through
global route (setup -0.62 ns, release 1.1 -0.65 ns), detailed route in 31 minutes with no violation,
and the ECO rounds. The extracted setup slack at the start of each round:

.. list-table::
   :header-rows: 1

   * - Round
     - 6_2
     - 6_3
     - 6_4
     - 6_5
     - 6_6
     - 6_8 (after the clock ECO)
     - 6_10
   * - eco_ready
     - -0.146
     - -0.160
     - -0.159
     - -0.188
     - -0.155
     - -0.122
     - -0.137
   * - release 1.1 (signoff_1_1)
     - -0.222
     - -0.124
     - -0.033
     - +0.145
     - +0.090
     - (not logged)
     - -0.306

From round 6_3 on, a single endpoint failed, u_geometry_unit.u_cordic_elevation.x_q[2][25]: an
sg13g2_xnor2_1 in bank pair 3's channel at (1453, 684) um drove the flop at (1341, 873) um, above the
bank, round the bank's corner (67 fF, 879 ps of slew, 0.753 ns for the last stage). Each round's setup
repair on the extracted parasitics stopped at ``RSZ-0075 makeBufferedNet failed`` for the drivers on
that path, and its second repair, on placement's estimate, saw -0.019 ns, inserted 9 buffers and the
chain removal took them out again. The new stage flow/eco_long_wires.tcl, after the round for SRAM
outputs, puts an sg13g2_buf_8 beside the driver of the slowest net on each failing path. On a copy of
round 6_5 it took the path from -0.155 to +0.41 ns (worst setup +0.14 ns, hold +0.05 ns), and in the
run (6_12_wires) it found the same net at -0.180 ns.

The clock ECO read clk_core at 2.891 to 3.456 ns (skew 0.565 ns, release 1.1: 0.620 ns) and added
80 balance stages.

Revision A's sign-off
---------------------

``make -j2 signoff`` then wrote the views and ran revision A's sign-off and own checks beside revision
B's build. ``signoff run signoff/scan_converter.toml`` ended::

    SIGNOFF FAIL scan_converter (not signed off): 26 passed; failed: routing, lvs, parasitics, rebuilt, record

* ``routing``, ``lvs`` and ``parasitics`` fail on the same two nets::

      fail opens: 2 of 74717 signal nets open: net19638 (rebuffer19639/X on Metal1 at 1572.473 39.485 um
      does not reach _61478_/B), net19635 (rebuffer19636/X on Metal1 at 1555.193 39.485 um does not reach
      _61397_/B)

  Both are 2-pin nets from the setup repair of round 6_8, a repair buffer and its load in adjacent
  rows of the strip. From 6_8 on they had no wire and no guide in every database. The rounds take a
  net with pins and no wire into their reroute, but the incremental global route lays guides only
  for nets that changed after its start, and the detailed router passed over the two without a
  violation. A full global route on a copy of the final database gave them guides (5 and 2), and
  the detailed router routed both with no violation. Every route stage now checks for such nets
  after its detailed route and routes them so, or stops (flow/route_tail.tcl).
* ``rebuilt`` compares the new views with the committed ones of release 1.1, which the stepping field,
  the spares and the new tree change (323 Liberty entries at the slow corner). The views are reissued
  from a run of release 1.2's flow.
* ``record`` compares with runs/signoff.csv of release 1.1: the excepted endpoints read 1,610 against
  1,612.

The project's own checks passed 10 of 11. The clock-tree check failed at the slow corner on one pin::

    slow func slew: worst 150.8 ps at clk_core_trunk_buffer_1/A, 1 of 17695 pins over 150 ps

That is clk_core's own port net, from the pin to the first trunk buffer about 650 um away, driven by
the specification's sg13g2_buf_8 at the port (148.9 ps in release 1.1). The ECO rounds cannot size a
port's driver and the repeater stage took only nets behind sg13g2_buf_16. It now treats a clock
port's net alike: on a copy of round 6_8 the repeater took the pin to 141.4 ps, with the skew
unchanged at 0.411 ns, the registers 0.107 ns later and the SRAM lead 1.777 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - Revision A
     - Release 1.1 (signoff_1_1)
     - eco_ready
   * - Setup, func / shift, slow corner
     - +0.280 / +0.902 ns
     - +0.378 / +0.795 ns, TNS 0
   * - Hold, fast corner
     - +0.031 ns
     - +0.063 ns
   * - clk_core skew, slow / typ / fast (scripts/clock_tree.tcl)
     - 0.390 / 0.254 / 0.181 ns
     - 0.411 / 0.266 / 0.197 ns
   * - clk_core insertion, slow
     - 3.024 to 3.414 ns
     - 3.045 to 3.456 ns
   * - SRAM clock lead, slow / fast
     - 1.607 / 0.635 ns
     - 1.608 / 0.658 ns
   * - Worst clock-tree pin slew, slow / typ / fast
     - 148.9 / 106.9 / 92.6 ps
     - 150.8 / 110.1 / 98.8 ps
   * - Clock power / power (sign-off, typical, workload)
     - 17.20 / 66.45 mW
     - 17.55 / 67.62 mW
   * - Utilization (scripts/utilization.tcl)
     - 50.94%
     - 51.74%
   * - Static drop, VSS / VDD
     - 0.47% / 0.15%
     - 0.223% (2.67 mV) / 0.206% (2.47 mV)
   * - DRC (main and extra rules)
     - 0
     - 0
   * - Spare islands, worst reach, ties
     - none
     - 70 (1,260 cells, 18,416 um2, 0.73 points), 227 um, at most 8 loads
   * - Stepping field
     - none
     - 8 pairs, 0x01

The worst VSS drop now lies at ``sram_clock_branch_buffer_2`` in bank pair 1's channel, where the
trial had put it.

ECO rehearsal
-------------

``make eco-rehearsal`` ran on this final database beside revision A's sign-off. The RTL patch applied
without fuzz, its synthesis took a minute, and flow/eco_metal.tcl changed 27 pins with
tests/cases/eco_rehearsal/rehearsal.eco, rerouted 22 nets and removed the 2 revision-cell nets that
lost their pins, in 12 minutes. The cells used are 2 sg13g2_nand2_1, 1 sg13g2_nor2_1, 1 sg13g2_buf_4
and 1 spare flop of island 56, 1 sg13g2_buf_4 of island 38, and 1 sg13g2_nor2_1, 1 sg13g2_inv_1 and
2 sg13g2_antennanp of island 36, and the revision cells of bits 0 and 1. The diodes were added after
the first trial of the file on the routed database before the ECO rounds, which stopped on two
antenna violations (eco_header_last_q_east and framing_error's old D net, both reaching island 36 from
far) and named the island's two diodes as the fix. With them the stage found no antenna violation.

Timing of the ECO's own paths in that trial: the spare flop's D +5.770 ns setup and +0.284 ns hold,
framing_error's D +2.081 ns setup and +0.380 ns hold. The whole block, as the final stage reports it,
read +0.17 ns setup and +0.05 ns hold before and after the change (0.173 and 0.052 ns before).

``signoff run signoff/scan_converter_rehearsal.toml`` ended::

    SIGNOFF FAIL scan_converter_rehearsal (not signed off): 27 passed; failed: routing, lvs, parasitics, record

It passed ``frozen`` (base_layers, pins and outline against revision A's final database, 0 changes
each), ``equiv`` against the patched RTL's synthesis, ``rtl`` against the patched RTL, the bench with
``+metal_stepping=2`` on every run (``header_tlast`` counting the 14 marked headers), ``gatesim`` on
the changed netlist, ``antenna``, ``drc``, ``slack`` (setup +0.377 ns, hold +0.063 ns, as revision A),
``electrical``, ``ir`` and ``power`` (67.62 mW, clock 17.55 mW). ``frozen`` gives nets_rerouted 23 and
cells_added, cells_resized and cells_moved 0, and cells_removed 2, which the check's own items do not
explain (base_layers reads 0 changes; the stage removed the two revision-cell nets that lost their
pins). It failed ``routing``, ``lvs`` and ``parasitics`` on the two open nets of its base, which the
change did not touch, and ``record``, since runs/signoff.csv has no row for the rehearsal yet (one
run with ``--record`` writes it).

Revision B
----------

Revision B's strip stage ran on this final database in 46 minutes: 833 of 75,080 standard cells moved
(1.11%), 13,382 of 190,265 instances with fill (7.03%). scripts/check_strip.tcl passed on its output
(1,260 spare cells and 16 revision cells in revision A's place, macros, clock gates and the 50 west,
north, east and notch pins unchanged), and scripts/check_spares.tcl passed (0.79 points of revision B's
utilization, worst reach 227 um). Its ECO rounds were stopped in the first, since revision A's base had
the two open nets; revision B was not built to its final database in this run.

Revision A again from round 6_9
-------------------------------

With both fixes committed (commit 85d4b37), revision A was built again from run eco_ready's round 6_8
database in a folder of its own, through the repeater stage, rounds 6_10 and 6_11, the long-wire
stage and the final stage, in 30 minutes. The repeater stage found clk_core's port net at 150.8 ps and
split it, and the new check of every route stage found the two open nets and routed them after a full
global route. The long-wire stage found the same path at -0.128 ns.

Sign-off ran on that database with ``--only`` for the checks that the faults and the stages after
round 6_8 could change (routing, lvs, parasitics, slack, clocks, electrical, antenna, power, ir,
equiv, structure, placement, grid, corners, sdc, constrained), with a copy of
signoff/scan_converter.toml that points at the folder::

    SIGNOFF PARTIAL a2 (not signed off): 16 passed; not run: lock, design, bench, coverage, mutants,
    gatesim, size, rtl, crossings, frozen, macros, drc, exceptions, rebuilt, levels, goals, faults, record

DRC, ``rtl``, ``gatesim`` and the function checks were not run again on it. DRC had passed on the
first final database, and the change touches the routes of about 100 nets. The project's clock-tree,
spare and utilization checks passed on it.

.. list-table::
   :header-rows: 1

   * - Revision A
     - First final database
     - From round 6_9 with the fixes
   * - Open nets (sign-off's routing and lvs)
     - 2
     - 0
   * - Setup func / shift, slow corner
     - +0.378 / +0.795 ns
     - +0.395 / +0.795 ns
   * - Hold, fast corner
     - +0.063 ns
     - +0.063 ns
   * - Worst clock-tree pin slew, slow / typ / fast
     - 150.8 / 110.1 / 98.8 ps
     - 139.3 / 109.7 / 98.6 ps
   * - clk_core skew, slow / typ / fast
     - 0.411 / 0.266 / 0.197 ns
     - 0.411 / 0.266 / 0.197 ns
   * - clk_core insertion, slow
     - 3.045 to 3.456 ns
     - 3.152 to 3.563 ns
   * - SRAM clock lead, slow / typ / fast
     - 1.608 / 0.995 / 0.658 ns
     - 1.777 / 1.089 / 0.714 ns
   * - Clock power / power
     - 17.55 / 67.62 mW
     - 17.58 / 67.64 mW
   * - Static drop, VSS / VDD
     - 0.223% / 0.206%
     - 0.223% / 0.206%
   * - Utilization
     - 51.74%
     - 51.74%

The SRAM lead at the slow corner, 1.777 ns, is 53 ps under the 1.83 ns ceiling, since the repeater
delays every register and no SRAM. The Liberty views of revision A were written from this database
(into the run's own build folder, so that they name build/scan_converter/final.odb as a clean
build does), and are committed for the release run to compare; the LEF abstract and pin file are
unchanged. Revision B's views stay those of release 1.1, since revision B was not rebuilt.

runs/eco_ready.png is that database, drawn by the commands of ``make picture-final``.

What was not done
-----------------

* Revision B past its strip stage, its views and its sign-off.
* A clean ``make signoff`` of both revisions, which release 1.2 needs, and ``--release`` runs. The flow
  of this run's later stages changed within the run, so no database of it comes from one commit.
* The rehearsal on a base without open nets, and its record row.
* A check that the 4_place.odb of a fresh clone equals the run's: ``bash .ci/run`` in a fresh clone of
  commit b9c25d7 passed (5 of 5, 16 minutes), and its 1_synth.v, 2_floorplan.odb and 3_pdn.odb equal
  the run's, but its 4_place.odb differs: its placement log mirrors 28,575 instances against the run's
  28,574. A second fresh clone (after commit 38e7f6b, 5 of 5 passed) mirrored 28,574 again, so
  the step gives one instance more or less from run to run. Release 1.1's two placements were equal
  byte for byte. The cause was not traced; the release run must show whether its views still equal
  the committed ones.
