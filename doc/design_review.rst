============================
Scan converter design review
============================

The plan was reviewed before any design work by reviewers who had no part in it and who had only the
requirements and the plan. They worked concrete cases through it and recomputed its budgets, and
each finding below (DR) is one that they could show with a failing case. The refinements in *Scan
converter specification* and *Scan converter ports and registers* went through a second review of
the same kind, whose findings are SR-1 to SR-6.

The testbench runs are named as in the testbench (tests of design.json and the extra bench run
``incomplete_wrap``), and all of them pass. The model checks are those of the reference model.
The layout findings name the runs in runs/ that cover them: the trial placement (run
placement_trial), the two full passes of revision A (runs first_pass and second_pass), the rebuild
from a clean checkout aimed at closing revision A (run closure), its rework (run rework, whose route
had not converged at the end of its session), the rebuild whose revision A passed sign-off's timing,
electrical and layout checks (run handoff), the clean rebuild whose revision A passed sign-off and
every own check (run release), the one clean ``make signoff`` of both revisions for release 1.0 (run
release_1_0), and the strip change (runs strip_trial, handoff, release and release_1_0).
SR-1 remains open.

The clock network of release 1.1 went through a review of the same kind, by one reviewer who read
the requirements and the plan's clock network section against the budgets, with release 1.0's run
records for figures. Its findings are CR-1 to CR-3. The fixes are in the flow. Run clock_network
built revision A with them and took it through sign-off, run clock_eco, with the flow's later
fixes, built both revisions and took them through sign-off, and run signoff_1_1, the one clean
``make signoff`` of both revisions for release 1.1, rebuilt them from a clean checkout.

The spare cells, stepping field and metal-only ECO procedure of release 1.2 went through a review of
the same kind. One reviewer read the requirements, the plan's section on ECO readiness and the flow
and sign-off documentation of release 1.1, and looked for failures in operation, at mode changes and
against the budgets. Its findings are ER-1 to ER-5, each checked against the flow scripts and the
kit's cell list. The fixes are in the flow, and run eco_ready, the development run of release 1.2,
covers the rows that name it. The review noted three more points, which went into the plan
without a row of their own. An island is about 260 um2, so 70 islands cost about 0.75 points of utilization, and the
budget is the 52% and 56% limits themselves. A spare flop on a gated leaf would give an ECO register
the wrong enable, so spare flops take ungated leaves. An ECO file taken from the difference against
a fresh synthesis would list far more than the changed cone, so it is written by hand from the RTL
change and proved by sign-off's ``equiv`` and ``rtl``.

The fixes at the ports (the tile closed by a header at the head of the input buffer, the core's
one-word hold of register words with the flags ``register_held`` and ``registers_waiting``, whole
counter replies, and crossing data held across resets) went through a review of the same kind. One
reviewer read the requirements, *Scan converter ports and registers* and the RTL change, worked the
resets, the crossings and the closing of a tile cycle by cycle, and ran directed simulations of its
own. It found no hang, lost word or volume with two sets. Its findings are PF-1 to PF-5. The fixes
are in the RTL and the documents. Run port_fixes laid out revision A without PF-1 and PF-2, which
came after it, run port_fixes_2 laid out revision A with them and took it through sign-off, and
run release_1_2 built and signed off both revisions with them for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - For voxel (0, 100, 100) the first CORDIC gives a range of K x 100 = 164.7, and the second then
       gives atan(100 / 164.7) = 31.3 degrees for a 45 degree voxel.
     - high
     - x enters the second stage scaled by K (``PITCH_XK``, ``ORIGIN_XK``), and K^2 is taken out by
       ``RANGE_SCALE``.
     - reference model against a floating-point mapping, then workload and edges
   * - DR-2
     - With the lateral angle first, a sample at 40 degrees lateral on the 20 degree plane maps to
       15.2 degrees, because planes of constant elevation become cones.
     - medium
     - The first CORDIC works on (y, z) for elevation, the second on (range, x).
     - reference model maps the example geometry's sample positions back to their beams and
       planes, then workload
   * - DR-3
     - Tiles 8 beams apart cover -0.5 to 7 and 7.5 to 15, so a voxel at 15.25 misses in both.
     - medium
     - One tile per brick, with its origin chosen by the host so that tiles overlap, and s0 from
       the neighbour store only with the continuation flag.
     - edges
   * - DR-4
     - A brick at x = 0, y = 40a to 48a, z = 100a to 108a spans 5.3 degrees of elevation, so with
       planes 1 degree apart most of its voxels fall outside its tile.
     - high
     - Brick shape set per volume, coverage rule stated, misses sent as 0 and counted.
       The remaining holes are SR-1.
     - reference model's miss share over the full example volume (3.64% with 32 x 16 x 1 bricks,
       4.32% with 16 x 16 x 2, 15.68% with 8 x 8 x 8), then workload and edges (``MISS_COUNT``).
   * - DR-5
     - 512 data beats plus a header, and the wait for the last read of tile N before tile N + 2,
       give 128 to 135.7 M voxels/s against 122.9 required.
     - low
     - None needed. The rate is derived in the specification and holds for a hand-over latency of
       up to 107 cycles.
     - workload (``bench_voxel_rate_mvps``), backpressure
   * - DR-6
     - At 2440 um one row is 0.63% of the cell area, so 12 rows take revision B from 52.0% to 56.3%.
     - high
     - Strip of the fewest whole rows that remove at least 7.0% (16 rows and 7.16% at the trial
       outline), revision A at about 51.4% at freeze, revision B at 55.4%.
     - outline derivation at freeze (16 rows, 7.03%, specification section *Size*), floorplan
       check, the utilization script on the routed databases of runs first_pass (54.9% on the
       trial outline), eco (51.95%), closure (52.72%), handoff (51.13%) and release (51.50%), and the strip script,
       which measures the depth again on revision A's rows (16 rows, 7.266% of the row area on run
       handoff's final revision A). Revision B's utilization on its routed database is measured by
       the same script in ``make signoff`` (utilization-strip): 55.46% in run release_1_0.
   * - DR-7
     - Ring-node clock gates placed beside their flops at the south edge lie in the strip, which
       revision B may not move.
     - medium
     - No clock gate in the strip or the row above it (below y = 64.26 um at the trial outline).
     - floorplan check on the placed and the routed databases of runs first_pass, second_pass and
       closure (every clock gate above the 64.26 um keep-out), and the strip check, which compares
       every clock gate of revision B with revision A (27 gates in the check's trial on run eco's
       database).
   * - DR-8
     - After penalty 40 is written and a volume has run, ``rst_core_n`` alone returns the core to 16
       while a ring read still gives 40.
     - high
     - After either reset the whole set crosses again, and the next header waits for it. SRAM
       enables take their reset synchronously.
     - reset_core, reset_ring, volumes
   * - DR-9
     - ``rst_core_n`` at beat 300 of tile N leaves tile N - 1's beam 7 in the store, and s0 of the
       next tile is built from a beam eight beams away. After power-up the store is unknown.
     - medium
     - Valid flag on the beam-7 slots, cleared by reset and by an incomplete tile. Beats before the
       first header are dropped and counted.
     - reset_core, malformed, four-state simulation
   * - DR-10
     - With a status transfer in its last phase and ``rst_core_n`` low for three ring periods, the
       core leaves reset while it still sees the old acknowledge, and the next transfer counts as done
       without being captured.
     - medium
     - Resets of at least 200 ns (derived from both domains), requests only against a low
       acknowledge, no reset on held data, ring decoding only after a low cycle of
       ``ring_in_valid``.
     - reset_minimum, ring_protocol
   * - DR-11
     - Banks from y = 200 to 903 leave a north band of 366,900 um2 for about 299,000 um2 of logic,
       82% local density.
     - high
     - Banks moved down to just above the ring node's band (y = 158.76 um at the trial outline),
       pairs back to back (1.92 um apart), north band about 585 um deep.
     - placement_trial (52.2% over the free core), first_pass (global route without overflow,
       detailed route without violations)
   * - DR-12
     - A 60 um channel with two 20 um halos leaves 5 rows (13,300 um2) for 10,000 to 13,200 um2 of
       channel logic.
     - medium
     - Channels scaled with the outline (95.04 um at the trial outline) with 5 um halos on the pin
       edges, shared tie cells.
     - congestion_banks (overflow over the banks came from the router's macro blockage) and
       first_pass: with 1,420 hold cells on the SRAM inputs the channels overflowed vertically; with
       the SRAM clock early they did not, and the route closed without overflow. handoff: the
       channels held to 40% during global placement (17 to 28% once placed), so no net goes round a
       bank at the global route (61 did without).
   * - DR-13
     - Slow-corner SRAM input hold is 1.04 to 1.16 ns, so a clock 0.5 ns early fails hold by
       0.21 ns (slow) and 0.10 ns (fast).
     - medium
     - SRAM clocks at least 0.9 ns (slow) and 0.35 ns (fast) early, or a delay cell on each of about
       580 SRAM inputs. The read path keeps about 1.2 ns.
     - first_pass: SRAMs on their own tree from the port, 1.8 ns ahead of the registers at the
       slow corner; no hold cell on an SRAM input since. scripts/clock_tree.tcl checks the lead
       against each SRAM's own driving registers at the slow and fast corners (1.018 ns at the slow
       corner on run eco's database; 1.482 ns slow and 0.594 ns fast on run handoff's; 1.831 ns
       slow and 0.729 ns fast on run release's).
   * - DR-14
     - Metal5 straps over the tables and the store take the only signal layer over those macros.
     - low
     - TopMetal1 straps over the SRAMs' Metal4 bars with via stacks, no Metal5 straps.
     - power grid of placement_trial (TopMetal1 straps, no Metal5 straps), the floorplan check of
       its layers, and the grid and ir checks of first_pass (0.37% static drop, fed over all
       TopMetal1 pins). handoff: the stacks over the banks have one row of cuts, so they close
       0.62 um of each bar on Metal5 instead of 4.42 um; drop 0.16% (VDD) and 0.48% (VSS) fed only
       where the top's TopMetal2 straps cross the pins.
   * - SR-1
     - A brick at y = 100 to 107, z = 20 to 27 voxels spans 10.6 to 15.1 degrees of elevation, so
       with planes 1 degree apart most of its voxels lie outside its tile's two planes and are sent
       as 0.
     - high
     - Open in this revision. The coverage rule is stated, misses are counted and sent as 0, and the
       reference model reports the miss share for the example geometry. The proposed fix is the
       x-run walk, in which each tile walks only the runs along x at constant y and z inside its
       footprint, agreed with the renderer.
     - reference model's miss share over the full example volume (3.64% with 32 x 16 x 1 bricks,
       4.32% with 16 x 16 x 2, 15.68% with 8 x 8 x 8), then workload and edges (``MISS_COUNT``).
       Open.
   * - SR-2
     - ``rst_ring_n`` in mid-volume clears ``config_loaded``, and if the beam port waited for the
       volume to restart it would hang.
     - high
     - The data beats of the open tile are still taken, and a header closes a short open tile at
       once, then waits only until the set is held again in ``clk_core``. The running volume
       finishes with its old set.
     - reset_ring
   * - SR-3
     - A table write accepted on the ring while the core resets is lost, or a write during the reset
       is reported as done.
     - medium
     - ``TABLE_DATA`` writes are refused while the ring side sees the core in reset or an accepted
       word has not started to cross. A word in flight keeps its held data across a core reset and
       is taken again after it until acknowledged. The status byte shows accepted or refused.
     - reset_core, ring_protocol
   * - SR-4
     - "Applied between volumes" has no single instant, since the fill side works on tile N + 1
       while the read side walks tile N, so the two sides could use different sets.
     - medium
     - The fill side applies at the volume_start header, the read side at that tile's walk start.
       A register word that crosses in between waits in the core's one-word hold, and a
       volume_start header waits while register words are on their way.
     - volumes
   * - SR-5
     - When ``rst_ring_n`` is released in mid-packet, the node takes a data byte for a header and executes
       or forwards a corrupt packet.
     - medium
     - Nothing is forwarded or decoded until ``ring_in_valid`` has been low for a cycle, and a packet
       cut short is executed by no node.
     - reset_ring, ring_protocol, reset_minimum
   * - SR-6
     - A header before the 512th data beat leaves the brick of the incomplete tile undefined, and the
       renderer's brick count slips.
     - medium
     - The incomplete tile still gives 512 zero voxels with the usual ``voxel_tlast`` and
       ``voxel_tuser``, counted in ``INCOMPLETE_TILE_COUNT``.
     - malformed
   * - CR-1
     - The plan fed all 27 clock gates from ``clk_core`` taps, but only nine are on ``clk_core``
       (four lanes, four geometry sections, the trilinear interpolator) and eighteen on
       ``clk_ring`` (twelve in the ring node, six in the bridge). Fed from ``clk_core``, their
       registers would change clock, and equivalence and the crossings would fail.
     - high
     - Only the nine ``clk_core`` gates take the trunk's taps. The ``clk_ring`` gates stay on
       ``clk_ring``'s own network from the south pin, and stages and loads are counted per clock.
     - signoff_1_1 (revision A): sign-off's equiv, rtl and crossings pass, and
       scripts/clock_tree.tcl counts 3,286 clock buffers on clk_core and 193 on clk_ring
   * - CR-2
     - An SRAM clock taken from the same tap as its registers leads them by only the register side's
       depth below the tap less the SRAM's own buffer, about 0.77 ns at the slow corner (0.68 ns for
       registers on the clock itself) and 0.35 to 0.38 ns at the fast one, against 0.9 and 0.35 ns.
       The fallback of about 580 delay cells had overflowed the bank channels before.
     - high
     - The SRAMs' branches leave the port ahead of the register trunk, which gets sg13g2_buf_16
       stages after the port only where placement's estimate shows a lead under 1.0 ns (slow) or
       0.42 ns (fast).
     - signoff_1_1 (revision A): SRAM lead 1.607 / 0.976 / 0.635 ns (slow / typical / fast,
       scripts/clock_tree.tcl), no lead stage needed; sign-off's hold passes at every corner
   * - CR-3
     - Leaves sized to 150 ps on placement's estimate read up to 15 ps more once extracted, and the
       ECO rounds then upsize them and move their arrivals. A clock power target of 18.0 mW needed
       about 650 leaves made smaller, beyond what the delay stages and the SRAM chains give back.
     - medium
     - Every tree buffer is the smallest that gives at most 130 ps on placement's estimate at the
       slow corner, and the clock power target is 20.0 mW (block 69.5 mW).
     - signoff_1_1 (revision A): sign-off's clock_power_mw 17.20 and power_mw 66.45; slew of
       scripts/clock_tree.tcl 148.9 / 106.9 / 92.6 ps (slow / typical / fast), no pin over 150 ps
   * - ER-1
     - The plan's spare flops, about 120 sg13g2_dfrbp_1, stop the placement stage's scan stitching
       ("is not a scan flop"), or fail the floorplan check ("flops without scan") if added later.
       Their clock pins, tied low, are unclocked register pins, which sign-off's ``constrained``
       refuses, and joining a used one to a leaf of 8 sinks breaks the fanout limit.
     - high
     - Spare flops are sg13g2_sdfrbpq_1, clocked from ungated ``clk_core`` leaves within the
       clusters of at most 8 sinks, and stitched into the scan chain of their region.
     - scan shift through every chain of both revisions, the floorplan check on placement and on
       revision A's final database, sign-off's constrained and electrical (run eco_ready)
   * - ER-2
     - An island has 19 gate inputs and 4 flop inputs to tie (D and RESET_B of two flops). With one
       tie cell of each kind, the tie-low cell drives 21 pins against the fanout limit of 8, and the
       resizer does not buffer constant nets.
     - high
     - Four tie cells an island (three tie-low with 6, 8 and 7 loads, one tie-high with 2), and the
       tie nets dont_touch and out of the tie repair.
     - sign-off's electrical, tie loads of scripts/check_spares.tcl (run eco_ready)
   * - ER-3
     - ``repair_tie_fanout`` replaces each tie beside its load and deletes the original, and the
       40 um merge joins bits 7 to 1 of stepping 0x01 onto shared tie-low nets, so a metal ECO on
       one bit would change every pin on that net. The open partners have no load, and the merge
       fails on them.
     - high
     - The ``revision_cell`` wrapper holds each pair. The 16 cells and 8 bit nets are dont_touch
       before the tie repair, and the merge skips dont_touch ties.
     - stepping pairs of scripts/check_spares.tcl. The rehearsal flips bits 0 and 1, and the
       testbench reads ``ID`` as 0x5343_0002.
   * - ER-4
     - Each bank channel is 86 x 703 um (y = 158.76 to 861.59 um), so a cell in its middle lies
       351 um from an island at either end, and the next channel is 370 um away.
     - high
     - Two islands per channel, at one third and two thirds of its height.
     - worst reach of scripts/check_spares.tcl, at most 250 um, on both revisions (run eco_ready)
   * - ER-5
     - The flow's only antenna repair takes out the fill and places diodes, which a metal-only change
       may not do, and a 200 um net from an island to a gate input is the kind that broke the ratio
       before (ratios up to 427 against 200 in run first_pass).
     - high
     - Two sg13g2_antennanp an island. The metal-only stage checks the antenna ratio on the touched
       nets, and a ratio is fixed by a change of layer or a spare diode.
     - sign-off's antenna and frozen base_layers on the rehearsal
   * - PF-1
     - The enable of the held data's clock gate in ``ring_bridge`` is ``start``. When ``rst_ring_n``
       asserts during a transfer, ``config_request`` can clear before ``core_alive_seen``, so
       ``start`` can pulse, and an edge in that pulse loads the held data while the core may still
       take the word for two edges.
     - high
     - The gate's enable is ``start && reset_n``, so the reset masks the pulse.
     - none at the ports (a reset race inside one cycle); the enable is low whenever the reset is
   * - PF-2
     - Writes of ``PENALTY`` and ``PITCH`` in packets sent back to back reached different volumes:
       the volume_start header waiting at the head opened in the gap after the first word had been
       applied and before the second packet ended.
     - medium
     - ``registers_waiting`` also covers a write packet to 0x01 to 0x09 in the node from its byte 2
       on, so writes to 0x01 to 0x09 that are carried out, in packets back to back with no other
       packet between them, reach one volume.
     - volumes (writes one at a time); the back-to-back case is not in the bench
   * - PF-3
     - "One transfer ends within 8 ``clk_ring`` periods" is false for table words while the walker
       runs (360 ns of request, 480 ns between requests).
     - medium
     - The document gives up to 14 ``clk_ring`` periods for a table word while the walker runs.
     - ring_protocol, volumes (table words retried at most twice)
   * - PF-4
     - "If the half is free when the header arrives, the tile opens at once" is false for a header
       that closes a short tile, which opens its own tile a cycle later.
     - medium
     - The document says so.
     - malformed, ring_reset
   * - PF-5
     - "Every flop except the held data of the crossings clears at the assertion" and "at most one
       word per request" read as absolute, while data registers without a reset exist and a core
       reset lets the core take a request that is still up again.
     - low
     - The document names control flops and data qualified by flags, and one word per request while
       the core is out of reset.
     - none (wording)

