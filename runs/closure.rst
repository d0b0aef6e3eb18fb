Closure from a clean build
==========================

Run ``closure`` rebuilds revision A from a clean checkout with an empty build folder (a clone of the
repository with its own build folder), with the fixes for the two checks that run eco had left open:
register names of the lateral CORDIC (run record *Register names of the lateral CORDIC*) and the
clock slew, now repaired at the slow corner in the clock-tree stage. The stages ran as
``make`` targets of the commits named below; where a later commit changed a stage's script, make
rebuilt that stage and every one after it from the saved database of the stage before.

Clock trees
-----------

The clock-tree stage gave every group of registers that the builder had hung on a trunk net a leaf
buffer of its own (764 registers), made 45 buffers that drive over 250 um ``sg13g2_buf_16``, and
repaired slew on placement's estimate in six passes (26, 12, 5, 2, 2 and 2 nets, the last passes on
the port chains). Sign-off's ``clocks`` check then passed every item at every corner in both modes
(its only failure was the pending row from run eco, which had nothing left under it)::

    FAIL  clocks       16 of 17 items passed, 296 s
            fail pending/*: nothing fails under the pending row scan_converter:clocks: remove the row

The port repeaters and the builder's balancing buffers put the registers' insertion delay at about
2.4 to 2.9 ns at the slow corner, against 2.0 to 2.5 ns in run eco. The figures of
scripts/clock_tree.tcl for each corner are in the table below.

Routing round the banks
-----------------------

(Run rework later showed that the region adjustments named below change nothing in the global route,
and that the global router already keeps Metal2 to Metal4 off the banks; the reading of this section
is not shown. See runs/rework.rst.)

With the new synthesis (59,999 cells against 60,080) the routed wire grew from 3.96 m (run eco) to
4.26 m, and 67 nets carried more than 0.3 pF against 6 before. A global route of the two placed
databases without the bank setting of the route stage gave 6.64 m and 3,304 overflows for the new
placement against 6.00 m and 1,323 for run eco's, so part of the growth comes with the new netlist's
placement. The long nets themselves come from the router: while the 2P master is a core cell for the
global router, it plans Metal3 and Metal4 over the banks, which the banks close, and the detailed
router then goes round them. A two-pin net with 384 um between its pins carried 694 fF.

After two ECO rounds of flow/eco.tcl the final database missed setup by 0.78 ns, and sign-off
reported::

    FAIL  slack        41 of 42 items passed, 172 s
            fail setup/func/slow_1p08V_125C: -0.72773 ns (at least 0), u_trilinear_interpolator.read_select[27]$_DFFE_PN0P_/Q to u_trilinear_interpolator.voxel_tdata[3]$_DFFE_PN0P_/D; 4 of 21786 endpoints miss, by 1.123 ns in all
    FAIL  electrical   11 of 19 items passed, 169 s
            fail slew/func/slow_1p08V_125C: 26 pins over; worst _93677_/C 4.103 ns (at most 2.507), _93672_/Y 4.101 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 5 pins over; worst wire19658/X 694.5 fF (at most 600), wire19768/X 393.5 fF (at most 300)

That sign-off run was stopped in its DRC step once these figures were in. The fixes, each in a
stage of its own:

* flow/bank_routing.tcl: the ECO rounds' and the strip's global routes take Metal2 to Metal4 away
  over each bank (10 um inside its edges) and reduce Metal5 there by 30% for the via stacks. The
  route stage itself was not changed, since that would have rebuilt every stage after it.
* flow/eco_wires.tcl, rounds three and four: the resizer takes the nets that a round creates for
  wire-load nets, since they have no extracted parasitics, and in the second round an sg13g2_buf_1
  that it added drove 677 fF once routed. These rounds use no sg13g2_buf_1 and size the new cells
  again on placement's estimate. (A version that sized them on global-route estimates stopped at an
  incomplete route of the congested incremental global route, RSZ-0074.)

.. list-table::
   :header-rows: 1

   * - Database
     - WNS (ns)
     - TNS (ns)
     - Note
   * - 6_route
     - -2.44
     - -35.68
     - extracted, slow corner, func
   * - 6_2_eco, ECO rounds as in run eco
     - -2.83
     - -90.43
     -
   * - 6_2_eco, banks closed to the global route
     - -1.49
     - -30.22
     -
   * - 6_3_eco
     - -3.69
     - -8.13
     - sg13g2_buf_1 on routed nets of 0.5 to 0.7 pF
   * - 6_4_eco (third round)
     - -0.58
     - -1.11
     - a two-pin net of 0.306 pF from the route stage at an xor2
   * - 6_5_eco (fourth round), final
     - -0.53
     - -2.53
     - the same xor2 net, 0.309 pF; sign-off reads -0.371 and -1.28

The figures in this table are the flow's own (final.log and the ECO logs), on its SPEF scaled as
sign-off scales it.

Sign-off
--------

``signoff run signoff/scan_converter.toml --record`` on the final database, at commit da74d99
with the views that it built (committed in 3bc2f8b):

.. list-table::
   :header-rows: 1

   * - Check
     - Run eco
     - Run closure
   * - rtl
     - 79 registers differ (open)
     - pass, 7 of 7 items
   * - clocks
     - 164 ps at one pin (open)
     - pass, 16 of 16 items
   * - slack, setup func slow
     - +0.424 ns
     - -0.371 ns, 9 endpoints (open)
   * - electrical
     - pass
     - 24 slew and 4 capacitance pins over (open)
   * - hold, fast corner
     - +0.077 ns
     - +0.075 ns
   * - drc (main and extra rules)
     - pass
     - pass (31 minutes)
   * - equiv, lvs, routing, antenna, gatesim, crossings, mutants, coverage, rebuilt
     - pass
     - pass
   * - ir
     - 0.99%, fed over whole pins
     - error in the full run (a feed point lay past the end of a strap under the neighbour store);
       0.71% with the points taken from the strap pieces, ``--only ir``
   * - utilization (own script)
     - 51.95%
     - 52.72% (open)

The run ended ``SIGNOFF FAIL scan_converter (not signed off): 26 passed; failed: ir, slack,
electrical``, with the pending list of the build, which was empty, so that no row stood for the
known misses. The workload's power is 78.3 mW, and the routed wire 4.30 m.

The own clock-tree check (scripts/clock_tree.tcl) gave, in both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst tree-pin slew
     - clk_core insertion (mean), skew
     - clk_ring insertion (mean), skew
     - SRAM lead
   * - slow
     - 169.0 ps, 3 pins over 150
     - 2.558 to 3.194 ns (2.794), 0.637 ns
     - 1.757 to 2.026 ns (1.950), 0.269 ns
     - 0.450 ns
   * - typical
     - 137.0 ps
     - 1.629 to 2.044 ns (1.782), 0.415 ns
     - 1.127 to 1.313 ns (1.263), 0.186 ns
     - 0.260 ns
   * - fast
     - 115.5 ps
     - 1.117 to 1.408 ns (1.222), 0.291 ns
     - 0.784 to 0.914 ns (0.878), 0.129 ns
     - 0.158 ns

The worst tree pin is the input of a leaf buffer of the register tree (clkbuf_leaf_10). The SRAM lead
is smallest at the beam angle table, whose driving registers sit on an early branch. Sign-off's hold
check passes there, with hold cells that the planned lead was meant to spare.

Not done
--------

The route stage was not changed: its global route still plans Metal3 and Metal4 over the banks, and
the nets that it laid round them are what the ECO rounds chase. The fix is the bank capacity of
flow/bank_routing.tcl in flow/groute.tcl too, which rebuilds revision A from the global route on.
Revision B was not built from this database in the session; the strip change ran only on run eco's
database (runs/strip_trial.rst). The figures of ``make signoff`` as a single command from a clean
checkout were not taken: the stages ran as make targets while the scripts were being fixed, and
revision A's sign-off and own checks were started by hand on the finished build.
