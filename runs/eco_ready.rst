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
