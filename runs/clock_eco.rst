Clock ECO fixes: run clock_eco
==============================

Run clock_network ended with two misses of the clock-tree limits at the slow corner, skew 0.620 ns
and 19 pins over 150 ps, and commit 0e309a2 fixed the two flow faults behind them (runs/clock_network.rst).
Run clock_eco builds that commit. It is not a clean build. It takes run clock_network's build folder
in a new clone at commit 9fc46f6, eight threads, and runs the clock-tree stage again first, since
0e309a2 also changed flow/cts.tcl. The stage's two databases (5_1_tree.odb and 5_cts.odb) came out
byte for byte equal to run clock_network's, so global route and detailed route were kept and the run
went on from the first ECO round (21:02 UTC).

ECO rounds and the clock ECO
----------------------------

With sg13g2_buf_1 and sg13g2_buf_2 now in the rounds' clock upsizing, the first three rounds
upsized 27, 3 and 1 clock drivers, against 13, 0 and 0 in run clock_network, and the worst
clock-tree pin fell from 175.5 ps to 148.9 ps. The rounds read, on the extracted wires of each
input::

    eco: setup -0.222 ns, hold -0.048 ns, 1 slew and 0 capacitance misses, clock pins up to 175.5 ps
    eco: setup -0.124 ns, hold 0.045 ns, 0 slew and 1 capacitance misses, clock pins up to 149.0 ps
    eco: setup -0.033 ns, hold -0.014 ns, 0 slew and 0 capacitance misses, clock pins up to 148.9 ps
    eco: setup 0.145 ns, hold 0.047 ns, 0 slew and 0 capacitance misses, clock pins up to 148.9 ps
    eco: setup 0.090 ns, hold -0.137 ns, 0 slew and 0 capacitance misses, clock pins up to 148.9 ps

The clock ECO now finds each domain's top buffer at its own top level, so its stages move the whole
domain::

    eco clock: clk_core registers 2.792 to 3.412 ns, skew 0.620 ns against a target of 0.40
    eco clock: stage delay 0.112 ns over 63 balance stages
    eco clock: u_geometry_unit_lookup_clk: 2.803 to 3.035 ns, 3 stages added
    ...
    eco clock: 74 leaf buffers given a stage

It added 12 stages in front of eight domains, as run clock_network did, and 74 leaf stages, against
9 there: with the domains moved in full, 74 leaves (against 9) stayed more than 0.40 ns ahead of
the latest register.

Setup lost to the round after the clock ECO
-------------------------------------------

Revision A's first final database (6_9_eco was then the SRAM output round) met every clock-tree
limit at every corner (slow: skew 0.390 ns, slew 148.9 ps, 0 of 17,631 pins over 150 ps), but
sign-off (``SIGNOFF_ARGS=--record make signoff-a``, 22:16 to 22:50 UTC) failed on setup::

    FAIL  slack        41 of 42 items passed, 237 s
            fail setup/func/slow_1p08V_125C: -0.14172 ns (at least 0), u_geometry_unit.credits[3]$_DFFE_PN0P_/Q
            to u_geometry_unit.half_plane_origin[1][3]$_DFFE_PP_/D; 12 of 21786 endpoints miss, by 0.7692 ns in all
    SIGNOFF FAIL scan_converter (not signed off): 29 passed; failed: slack

The round after the clock ECO (6_8_eco) read +0.057 ns on its input, then stopped its repair on the
extracted wires at RSZ-0074 and went on with placement's estimate, where hold repair inserted 192
buffers. The failing path carries two hold buffers (``hold20124`` and ``hold20125``,
sg13g2_dlygate4sd3_1, 0.67 ns each; which round inserted them was not traced) and two sg13g2_buf_1
fanout buffers with 0.70 to 0.78 ns of slew. Its capture register sits in the gate walker's domain,
which the clock ECO had moved by two stages. Commit b2ae67f adds a second round after the
first, in both revisions (revision A: 6_9_eco, with the SRAM output round now 6_10_eco; revision
B: 7_5_eco, SRAM outputs 7_6_eco). The run went on from 6_8_eco with it, and revision B, whose
build had reached its strip stage, was started again from the new revision A.

The new round read -0.306 ns on its input, again fell back to the estimate after RSZ-0074, and
routed 80 nets again. The final stage then read 0 TNS and +0.10 ns of worst setup slack, and
``SIGNOFF_ARGS=--record make signoff-a`` (23:04 to 23:44 UTC) ended SIGNOFF PASS (30 passed) with
all 10 own checks passed, setup +0.280 ns (func, slow).

Revision B's clock ECO and slew
-------------------------------

Revision B's first build from that revision A stopped in its clock ECO (7_3_clock) after two
domains::

    eco clock: u_line_interpolator_g_lane_3_u_lane_gated_clk: 3.005 to 3.335 ns, 1 stages added
    Error: eco_clock.tcl, 152 invalid command name "NULL"

Revision B starts from revision A's final database, which holds revision A's clock ECO stages, and
``odb::dbNet_create`` gives NULL for a name that exists. A stage whose name is taken now gets a
numbered copy of it (commit 8c71a82). Names that are free stay as they were, and revision A's clock
ECO, run again with the fix on the same input, wrote a database byte for byte equal to the first.
With it, revision B's clock ECO read 0.479 ns of skew and added 8 domain stages and 34 leaf stages.

The round after it (7_4_eco) upsized two clock drivers, but the next round's input still read 152.5
ps at ``u_geometry_unit_elevation_clk_level6_buffer_3/A``, and scripts/clock_tree.tcl on that
database failed::

    slow func slew: worst 152.5 ps at u_geometry_unit_elevation_clk_level6_buffer_3/A, 2 of 17716 pins over 150 ps
    slow func clk_core flops: 10083, insertion 3.058 to 3.462 ns (mean 3.279), skew 0.404 ns

That net's driver, ``u_geometry_unit_elevation_clk_level7_buffer_1``, is an sg13g2_buf_16 below the
notch at (2041.9, 722.0) um, which the rounds cannot upsize further, and it drives 965 um of wire
round the notch's corner to two loads, the far one at (1753.9, 1115.1) um. The same net held
revision A's worst pin at the typical corner (106.9 ps, ``ANTENNA_161/A`` beside that load). A
new stage, flow/eco_clock_repeaters.tcl (commit d0cf7db), puts an sg13g2_buf_8 halfway along such a
net, measured along the L round the notch, for the slowest load and every load within 30 um of it,
and writes its input unchanged where no clock net behind an sg13g2_buf_16 reads over 140 ps. It
runs before each revision's last ECO round. Tried on the same revision B database (7_4_eco)::

    eco repeaters: u_geometry_unit_elevation_clk_level7_1, 152.5 ps at u_geometry_unit_elevation_clk_level6_buffer_3/A
    eco repeaters: u_geometry_unit_elevation_clk_level7_1 split, 2 loads behind u_geometry_unit_elevation_clk_level7_1_repeater_buffer
    slow func slew: worst 139.9 ps at u_line_interpolator.g_lane\[0\].u_lane.difference_q\[138\]$_DFF_P_/CLK, 0 of 17718 pins over 150 ps
    slow func clk_core flops: 10083, insertion 3.023 to 3.462 ns (mean 3.280), skew 0.439 ns

The slew is met, and the skew rose by 0.035 ns: the earliest register, ``x_q[0][17]`` of the
elevation CORDIC, arrives 0.035 ns earlier than before (whether it hangs below the repeater was not
checked).

Revision A was then built again from its 6_8_eco with the new stage (6_9_repeat, then the round
6_10_eco and the SRAM output round 6_11_eco). Its first threshold, 140 ps as in the rounds'
upsizing, also caught revision A's same net, at 142.3 ps, and the repeater made that part of the
elevation CORDIC's tree the latest::

    eco repeaters: u_geometry_unit_elevation_clk_level7_1, 142.3 ps at ANTENNA_161/A
    slow func clk_core flops: 10083, insertion 3.024 to 3.505 ns (mean 3.246), skew 0.481 ns

The threshold is now 145 ps (commit 785b48d), 5 ps under the limit, so that only a net at risk of
failing it is repeated, and revision A went back through the stage, which then found no net, and
revision B was built from it. The sign-off of the 140 ps revision A was stopped before its end.

Results
-------

Revision A's final database came out with the same clock-tree figures as its first one with two
rounds, and revision B met every limit with its repeater. scripts/clock_tree.tcl on each final
database, each corner in a session of its own (both modes read the same):

.. list-table::
   :header-rows: 1

   * - Figure (clk_core unless stated)
     - Revision A, slow / typical / fast
     - Revision B, slow / typical / fast
   * - Register insertion (ns)
     - 3.024-3.414 / 1.903-2.157 / 1.272-1.452
     - 3.023-3.462 / 1.909-2.178 / 1.279-1.470
   * - Mean insertion (ns)
     - 3.244 / 2.041 / 1.369
     - 3.280 / 2.059 / 1.379
   * - Skew (ns), limit 0.60 / 0.45 / 0.35
     - 0.390 / 0.254 / 0.181
     - 0.439 / 0.270 / 0.191
   * - SRAM clock lead (ns)
     - 1.607 / 0.976 / 0.635
     - 1.732 / 1.055 / 0.689
   * - Worst clock-tree pin slew (ps), limit 150
     - 148.9 / 106.9 / 92.6
     - 139.9 / 98.2 / 88.2
   * - clk_ring insertion (ns) and skew (ns)
     - 1.640-1.982, 0.342 / 1.052-1.259, 0.208 / 0.724-0.862, 0.138
     - 1.736-2.055, 0.319 / 1.116-1.310, 0.195 / 0.764-0.900, 0.136
   * - Clock buffers, clk_core (sg13g2_buf_1 / 2 / 4 / 8 / 16)
     - 3,286 (306 / 1,776 / 1,046 / 114 / 44)
     - 3,329 (305 / 1,804 / 1,056 / 119 / 45)
   * - Clock buffers, clk_ring
     - 193 (14 / 92 / 49 / 34 / 4)
     - 193
   * - Delay stages for balance
     - 188: clk_core 93 from the clock-tree stage, 86 from the clock ECO; clk_ring 9
     - 230: as revision A, and 42 from its own clock ECO

No clock inverters are used. Revision A's worst pin at the slow corner is the trunk's first buffer,
whose input the port drives, so no stage of the flow sizes it.

The strip change on this revision A (scripts/check_strip.tcl on revision B's final database) moved
864 of 73,702 standard cells (1.17%) and 14,291 of 190,545 instances with fill (7.50%), and every
west, north, east and notch pin, the 11 macros and the 27 clock gates are unchanged against revision A.

Sign-off, ``SIGNOFF_ARGS=--record make signoff-a`` (01:23 to 01:59 UTC) and ``make signoff-b``
(02:26 to 02:58 UTC) in the run's clone, with the run's views committed there:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, A
     - Run clock_eco, A
     - Release 1.0, B
     - Run clock_eco, B
   * - Result
     - SIGNOFF PASS, own checks 10 of 10
     - SIGNOFF PASS (30 passed), own checks 10 of 10
     - SIGNOFF OPEN (pin order), own checks 6 of 6
     - SIGNOFF OPEN (30 passed; open: frozen, the pin-order row), own checks 6 of 6
   * - Setup, slow, func / shift (ns), TNS
     - +0.412 / +0.971, 0
     - +0.280 / +0.902, 0
     - +0.360 / +0.821, 0
     - +0.381 / +0.804, 0
   * - Hold, fast, shift / func (ns)
     - +0.051 / +0.081
     - +0.031 / +0.031
     - +0.067 / +0.075
     - +0.066 / +0.066
   * - power_mw / clock_power_mw (typical, locked workload)
     - 72.43 / 23.06
     - 66.45 / 17.20
     - 72.79 / not in its record
     - 66.84 / 17.46
   * - Utilization
     - 51.50%
     - 50.94%
     - 55.46%
     - 54.99%
   * - Static drop, worst rail
     - 0.352% (4.22 mV)
     - 0.47% (5.63 mV)
     - 0.350% (4.20 mV)
     - 0.47% (5.69 mV)
   * - Sign-off's clock_skew_ns / port_skew_ns
     - 0.480 / 0.290
     - 0.374 / 0.196
     - not in its record
     - 0.419 / 0.180

The ``frozen`` item ``pin_order`` read the same four notch pins as moved, as in release 1.0
(signoff/pending, a 'tool:' row, renewed), while its ``pins`` item found every pin's shape unchanged
and scripts/check_strip.tcl passed::

    OPEN  frozen       4 of 5 items passed, 278 s
            fail pin_order: 4 changes: voxel_tdata[0] (was bottom edge after scan_out[7], is bottom edge after voxel_tvalid), ...
    SIGNOFF OPEN scan_converter_strip (not signed off): 30 passed; open: frozen; not applicable: levels, faults, record
    scan_converter_strip: 6 passed, 0 failed

The run's revision B sign-off ended at 02:58 UTC.

The final databases of both revisions (``make picture-final`` and ``make picture-strip``):

.. image:: clock_eco.png
.. image:: clock_eco_strip.png

What was not done: the run is not a clean build, so release 1.1 is not named from it; its views are
committed (commit 27dfeca) for one clean ``make -j2 signoff`` to reproduce. A fresh clone at commit
8bbac15, built by .ci/run (5 passed, 0 failed, 03:06 to 03:25 UTC), wrote 1_synth.v, 2_floorplan.odb,
3_pdn.odb and 4_place.odb byte for byte equal to those that the run took over from run
clock_network; the stages after placement were not built from clean. No ``--release`` run was
made. Two pieces of code are repeated, and a later change can fold each into a proc: the
unchanged-input copy at the start of flow/eco.tcl, flow/eco_clock.tcl, flow/eco_clock_repeaters.tcl
and flow/eco_macro_pins.tcl, and the legalization and reroute of new cells at the end of
flow/eco_clock.tcl and flow/eco_clock_repeaters.tcl. Folding them now would have changed the inputs
of every ECO stage and needed the run again.

Weaknesses: revision A's worst clock pin (148.9 ps, the trunk's first buffer behind the port) and
revision B's skew (0.439 ns against the 0.45 ns target) have little margin, so a small change of the
flow can cross either. Four of the run's ECO rounds stopped their repair on extracted wires at
RSZ-0074 and went on with placement's estimate, and the round after the clock ECO is where that
cost setup. The repeater stage measures halfway along an L round the notch's corner only, which is
the one obstacle such nets have met so far.
