Clock trees and routing reworked
================================

Run ``rework`` rebuilds revision A with the causes of run closure's misses taken out of the scripts:
the clock-tree stage (area, skew and the SRAMs' lead), the global route (the banks' capacity, a
premise that this run disproved) and the ECO rounds (one script for every round). It is ``make -j2 signoff`` in a fresh clone with an empty
build folder, started at commit 820c09e and started again at commit 5b132f3 from the global route,
since the route stage's antenna step would have stopped with DRT-0352 (below). The stages before the
global route are those of the first start; their scripts are the same in both commits. Synthesis
and placement gave the same files as run closure (``cmp``), so the runs differ from the clock tree
on.

The run did not reach the ECO rounds in this session: its detailed route had not converged when the
session ended (below). Revision A's figures in the README are still those of run closure, and no
revision B was built from a final revision A.

Clock trees
-----------

What run closure's tree showed, on its final database with extracted parasitics (scripts/clock_tree.tcl)
and on placement's estimate of its clock-tree stage (the same script with ``estimate_parasitics
-placement``):

* The slew repair put one repeater halfway between a driver and the mean place of the loads that
  were over 130 ps. Where those loads lay on both sides of the driver, the repeater landed on the
  driver, and six passes stacked six ``sg13g2_buf_16`` on the SRAMs' east branch, 0.6 ns at the slow
  corner. The table SRAMs were clocked 2.36 ns after the port, and led the registers that drive them
  by 0.450 ns (slow) and 0.158 ns (fast).
* The trunk-sink step counted the builder's dummy loads (``clkload*``, whose outputs drive nothing) as
  buffers, so it put 764 registers behind an extra buffer, 217 of those behind leaf buffers: one
  level more than their neighbours, the late end of the 0.637 ns of skew.
* Leaf buffers were ``sg13g2_buf_8`` for at most 8 registers within 60 um, and the builder added 778
  dummy loads (9,000 um2).

The clock-tree stage now builds leaves of ``sg13g2_buf_4`` and roots of ``sg13g2_buf_8`` (an
``sg13g2_buf_16`` behind a clock gate's ``sg13g2_slgcp_1`` saw 137 ps), without dummy loads; counts
only buffers that drive something in the trunk-sink step (94 registers); gives each side of a driver
its own repeater in the slew repair; groups the SRAMs by place (a new branch beyond 500 um) and feeds
each branch by a chain of ``sg13g2_buf_16`` every 450 um through the north band and the channel at
the inner corner; and starts the register trees behind five ``sg13g2_buf_16`` at the port, so that
the table SRAMs at the east end lead their registers at the fast corner too: the chain's wires do not
speed up with the corner as the registers' tree of cells does.

Trials on run closure's placed database, the same script on placement's estimate, slow and fast
corners (thread count 4, so cell for cell they differ from the flow's runs at 8):

.. list-table::
   :header-rows: 1

   * - Tree
     - clk_core skew (ns)
     - SRAM lead (ns)
     - Worst tree pin (ps)
   * - run closure's stage
     - 0.665 / not run
     - 0.246 / not run
     - 309 (7 pins over 150)
   * - sg13g2_buf_4 leaves, no dummy loads, trunk-sink fix, SRAMs by place
     - 0.547 / 0.336
     - 0.496 / 0.112
     - 137
   * - leaf buffers on early nets of the register tree instead of an SRAM tree
     - 0.709 / 0.433
     - 0.856 / 0.288
     - 137
   * - buf_16 chain every 450 um from the port
     - 0.547 / 0.336
     - 0.806 / 0.219
     - 137
   * - the same with pairs of sg13g2_inv_16
     - 0.547 / 0.336
     - 0.866 / 0.160
     - 145
   * - buf_16 chain, register trees behind four buf_16 at the port
     - 0.547 / 0.336
     - 1.218 / 0.397
     - 137

On the tree of run rework (five buffers at the port, thread count 8), the same script on
placement's estimate gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core insertion (ns)
     - Skew (ns)
     - SRAM lead (ns)
     - clk_ring insertion (ns)
     - Worst tree pin (ps)
   * - slow
     - 3.051 to 3.598 (mean 3.319)
     - 0.547
     - 1.316
     - 1.965 to 2.282
     - 136.8
   * - typical
     - 2.016 to 2.403 (mean 2.223)
     - 0.387
     - 0.742
     - 1.369 to 1.594
     - 112.6
   * - fast
     - 1.439 to 1.775 (mean 1.610)
     - 0.336
     - 0.440
     - 1.036 to 1.194
     - 109.0

The utilization after the clock-tree stage is 50.59% (run closure: 52.13% at the same stage).

Global route and the banks
--------------------------

The route stage's global route was given the region adjustments that take Metal2 to Metal4 away
over each bank, as the ECO rounds' were in run closure (flow/bank_routing.tcl). With Metal5 reduced
by 0.15 over the whole die (and by 0.3 or 0.15 more over the banks in trials), routes that cross the
easternmost bank between the TopMetal1 straps' via stacks overflowed:

.. list-table::
   :header-rows: 1

   * - Metal5 over the banks, whole die, extra iterations
     - Overflow
   * - 0.3 more, 0.15, 50
     - 54
   * - 0.15 more, 0.15, 10
     - 437
   * - none more, 0.15, 10
     - 60 to 77
   * - none more, none, 10
     - 21
   * - none more, none, 40
     - 0

With overflows left, three steps of the old stage stopped: the resizer's incremental global route
after the repair on global routes (GRT-0232, and the repair changed nothing), the router taking the
non-default rule off the clock roots one net at a time with ten extra iterations each, and, in the
strip trial, the detailed route after ``repair_antennas``, which marks the guides congested unless it
allows congestion (DRT-0352). The route stage now keeps Metal5's capacity, runs 40 extra iterations,
routes the clock nets without the non-default rule, does no repair on the global routes (the
clock-tree stage repairs with a 0.3 ns margin on placement's estimate, the ECO rounds on extracted
parasitics) and lets ``repair_antennas`` allow congestion.

At the end of the session a check of the premise showed that the region adjustments change
nothing: the global route of the same tree with Metal5 at full capacity and 40 extra iterations
gave the same demand (569,478) and the same wire length (5,611,622 um) with the adjustments, without
them, and with obstructions on Metal2 to Metal4 over the banks in their place. The 2P master's own
obstructions keep those layers off the banks while it is a core cell for the global router. Run
closure's reading, that its route stage planned Metal3 and Metal4 over the banks and so made the
long nets, is therefore not shown; the detailed route below points at Metal5 over the easternmost
bank instead. The adjustments are still in the scripts, with a comment that says so.

In the first start, with 77 overflows, the detailed router took 3.5 to 8.5 minutes an iteration from
its tenth on and stood at 98 violations after its thirteenth, about an hour after it started. In
the second start, with none:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 3
     - 8
     - 10
     - 12
     - 14
     - 16
     - 19
   * - Violations, run rework
     - 18,291
     - 604
     - 481
     - 323
     - 177
     - 159
     - 153
     - 111
   * - Violations, run closure
     - 19,099
     - 304
     - 105
     - 25
     - 24
     - 9
     - 4
     - 2

Run closure's route had converged to 2 violations by its nineteenth iteration and to none at its
end, 38 minutes in all; in run rework the iterations from the tenth on took 4.5 to 26 minutes each,
and about two hours and a half after it started the router stood at 111 after its nineteenth and
again after its twentieth iteration; the session ended during the twenty-first. A separate detailed route of the
same global route, stopped after six iterations, wrote its violations: 489 of 497 are on Metal5, 424 of them over the
easternmost bank (x from 1,500 to 1,700 um, y from 150 to 870 um), 90 of them shorts against the
VDD and VSS via stacks of the strap pair at x = 1,607.6 um, and the rest between signal nets. The
global router counts the tracks between those via stacks as free, and the detailed router cannot
use them all: every route that crosses the easternmost bank from the channel of bank pair 3 to the
logic at the inner corner has Metal5 only. Run closure's route stage (Metal5 reduced by 0.15, a
repair and diodes on the global routes) converged; its long nets may be detours round this crossing,
which was not measured.

A trial took the via stacks of the strap pairs that cross a bank's interior away in the power-grid
stage, keeping for each bank the pair nearest one of its long edges (1,216 via shapes). The
placement stage's grid check then stopped on SRAM supply pins left without a connection::

    [WARNING PSM-0039] Unconnected instance u_beam_buffer.g_pair\[3\].u_bank_pair.u_bank_odd.u_sram/VDDARRAY! at location (1622.380um, 510.175um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

Keeping the stack nearest a long edge on each bar instead (976 via shapes taken away) still left 64
Metal4 shapes of VDD unconnected, and the trial was not pursued in this session; the power-grid
stage is unchanged. Ways to try next, each judged at the detailed route of this stage's tree:

* the global router's view of Metal5 at the via-stack columns over the banks corrected, so that it
  counts only the tracks that the stacks leave (the detailed router's shorts say that it counts
  more). Region adjustments closing whole global-route cells of every other row there (768
  regions) also left the demand at 569,478, so they do not serve. Metal5 obstructions in the same
  768 places, for the global route only, did change it: no overflow, but 6.40 m of wire against
  5.61 m, and the detailed router, stopped after six iterations, had 627 violations against 497, all
  but one on Metal5 and now over every bank (157 over the easternmost). So once the global router
  sees the via stacks, Metal5 over the bank row is short everywhere, and the cure lies in the
  floorplan or the grid rather than in the router's settings;
* fewer via stacks over the banks' interiors, with every supply shape of each bank still reached,
  and the drop measured again;
* run closure's route-stage settings, which converged in 38 minutes, with the nets that are much
  longer than their pins' span routed again in the first ECO round.

ECO rounds
----------

flow/eco.tcl is the one script of every round (the former eco_wires.tcl): no ``sg13g2_buf_1``,
the new cells sized again on placement's estimate, clock buffers upsized over 140 ps at the slow
corner, and a round with no setup or hold miss, no electrical miss and no clock pin over 140 ps
writes its input unchanged.

The rounds did not run in this session.
