Metal5 over the banks and the bank channels
===========================================

Run ``handoff`` is ``SIGNOFF_ARGS=--record make -j2 signoff`` in a fresh clone with an empty build
folder, started at commit 51e7aa6 and started again at commit 1e35f66 from the placement stage
(below), at the flow's pinned thread count of 8. It follows run ``rework`` (runs/rework.rst), whose
detailed route did not converge. Two causes were found and changed in the scripts before this run;
each was first tried on a copy of run rework's flow.

Via stacks over the banks
-------------------------

In the rotated banks the SRAMs' Metal4 supply bars (4.42 um wide, one every 8.84 um) lie east-west
under the TopMetal1 straps' columns, and flow/pdn.tcl joined each bar to the strap of its net by a
stack as tall as the bar: 4 x 9 Via4 and 4 x 2 TopVia1 cuts, with Metal5 pads of 1.73 x 4.04 um and
1.46 x 3.14 um. Metal5 runs east-west and is the only signal layer over a bank, so a route crossing a
strap pair found the Metal5 tracks shut wherever a bar lay under either strap, about half of them.
Run rework's detailed route had 489 of its 497 violations (after six iterations) on Metal5 over the
banks, shorts against these stacks among them.

The power-grid stage now builds the banks' stacks with one row of cuts (``add_pdn_connect
-max_rows 1`` in a macro grid of their own): 5 Via4 and 2 TopVia1 cuts, 0.62 um of the bar's height
on Metal5. The tables and the neighbour store, whose bars run along the straps, keep full stacks.
The placement stage's grid check finds every shape of VDD and VSS connected.

Trial ``run2`` (run rework's scripts at commit 62ecd9a with only this change, thread count 8): the
global router's Metal5 resource rose from 1,056,069 to 1,064,583, with 0 overflow and 5,571,201 um
of wire (run rework 5,589,187 um). Its detailed route, stopped during the eleventh iteration when this
run started:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 3
     - 6
     - 8
     - 10
   * - Violations, trial run2
     - 18,044
     - 271
     - 165
     - 128
     - 95
   * - Violations, run rework
     - 18,291
     - 604
     - 497
     - 481
     - 323
   * - Violations, run closure
     - 19,099
     - 304
     - not kept
     - 105
     - 25

Better, but still slow from the eighth iteration on (the ninth took 5.5 minutes), and its global
route still had 61 nets routed more than 200 um longer than twice their pins' span, with a worst
slack of -3.33 ns on global-route parasitics. Those nets led to the next cause.

Bank channels
-------------

Of the 61 long nets, 45 had their pins in or at the edges of the channel of bank pair 3 (x = 1431 to
1527 um) and the channel beside the inner corner (x = 1664 to 1760 um), or joined the two, most of
them spanning 300 to 700 um along a channel; 8 lay along the pins of pair 2's odd bank and 8 among
the CORDICs beside the inner corner. Along a
channel a net has only Metal2 and Metal4, and the placer had packed the channels to 52 to 63% with
the trilinear interpolator's read selects (22,500 um2 of its cells in the channel of pair 3, 15,500
um2 in the one beside the corner), so the global router sent such nets over a bank on Metal5 and
down the next channel: 1,620 um of guides for 460 um of span on the worst path's net.

Placement now holds the four pair channels and the one beside the inner corner to 40% during global
placement by partial blockages. The detailed placer takes a partial blockage for a full one (in the
first trial it emptied the channels), so the blockages are removed before legalization.

Trial ``run3`` (trial run2 with this change, thread count 3): channel utilization 17 to 28%; global
route 0 overflow, 5,509,785 um of wire, worst slack -0.94 ns. Nine long nets were left, all of the
plane table: cells that the placer put in the rows under the table, which reach its pins on the
north edge only round the table's west end. Those rows now take no cells (a placement blockage from
the table's halo down to the die edge, east of its west halo).

The first start of this run placed that blockage under both angle tables, as the script took every
table below the inner corner for the plane table; the detailed placer then had no room for 86 cells
of the tables' logic (DPL-0036). Commit 1e35f66 takes the lowest table only, and the run started
again from the placement stage; synthesis, floorplan and power grid were kept.

Run handoff
-----------

Placement: utilization 48.3% of the core less the macros, channels 22 to 28%. Clock-tree stage:
worst slack +0.25 ns at the slow corner and +0.05 ns of hold on placement's estimate, 51%
utilization in OpenROAD's count (with macros). Global route: 0 overflow, 5,490,439 um of wire, no net
routed more than 200 um longer than twice its span, worst slack -0.58 ns and -40.29 ns in all on
global-route parasitics (run rework: -2.57 and -51.75).

Detailed route: converged to 0 violations after 44 iterations (16,573 after the first, 128 after the
fourth, 33 after the eleventh, 2 after the twenty-fourth), then two antenna rounds, each routed
clean; 42 minutes for the route stage (run closure: 38, run rework: not converged after 2.5 hours).

ECO rounds, each on the extraction of the round before (flow/eco.tcl; the figures are the round's
own reading of its input, slow corner for setup and the capacitance and slew limits, fast corner for
hold, func mode with the scan paths free):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup (ns)
     - Hold (ns)
     - Slew / capacitance misses
     - Worst clock pin (ps, slow)
     - Nets routed again
   * - 6_2_eco (on the route stage)
     - -0.262
     - +0.011
     - 4 / 6
     - 153.1
     - 216
   * - 6_3_eco
     - -0.041
     - +0.051
     - 0 / 4
     - 142.1
     - 316
   * - 6_4_eco
     - +0.156
     - +0.049
     - 0 / 1
     - 142.1
     - 19
   * - 6_5_eco
     - +0.156
     - +0.050
     - 0 / 1
     - 142.1
     - 5

The capacitance miss that four rounds left is the data output ``B_DOUT[25]`` of the odd bank of
pair 1, 0.07 pF against the SRAM's limit of 0.064 pF. The resizer cannot size an SRAM, and the
buffer that it had put on the net stood below the bank, about 100 um from the pin edge, so the
routed net ran round the bank's corner; the rounds' placement estimate of that wire ignores the
bank. The first start of this run stopped at that point (its final database had the miss, so
sign-off's ``electrical`` would fail), and a last round was added (flow/eco_macro_pins.tcl, commit
7089d47): an ``sg13g2_buf_4`` beside each SRAM output over its limit, only the new cell
legalized, the two nets routed again. Its first start stopped on the lookup of the violating pin
(the timer's names carry no escapes), fixed in commit c0ec247; the run went on from there with the
stages before kept.

Final database and sign-off, revision A
---------------------------------------

The final stage's own timing on its extraction: worst setup slack +0.24 ns, hold +0.05 ns, no
electrical miss. The make's first ``signoff-a`` (the views built by the run, compared with the
views committed from run closure) ended SIGNOFF FAIL with ``rebuilt`` failed on the three Liberty
views (LEF and pin file equal), and ``slack`` and ``electrical`` failed only because their pending
rows had nothing left to fail under ("nothing fails under the pending row ...: remove the row").
The Liberty views were committed (4198b2b), the two rows removed (3dd1423), and ``make signoff-a``
ran again in the same build folder, rebuilding nothing:

::

    SIGNOFF PASS scan_converter: 29 passed; not applicable: lock, frozen, levels, faults, record
    figures: bench_voxel_rate_mvps=128.63 synth_cells=59988 die_area_um2=4.3021e+06 core_area_um2=4.3021e+06
      cell_area_um2=1.2897e+06 wire_length_um=4.0695e+06 power_mw=70.067 period_ns=7.352 setup_slack_ns=0.41451
      hold_slack_ns=0.060905 timed_endpoints=46164 exceptions=13 excepted_endpoints=1610 max_delays_ns=13.234
    PASS  drc          3 of 3 items passed, 1846 s

``lock`` is not applicable in the clone, which has no locked file beside it; in the repository's own
checkout ``signoff run signoff/scan_converter.toml --only lock`` passes (2 of 2 items).

Worst slack per mode and corner (sign-off's timing tables, func and shift):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.415
     - +2.101
     - +2.940
     - +0.216
     - +0.132
     - +0.061
   * - shift
     - +1.535
     - +3.224
     - +4.150
     - +0.217
     - +0.132
     - +0.061

TNS is 0 in every mode and corner. Static drop with the workload's activity, fed at the 294 points a
net where the top's TopMetal2 straps cross the pins: VDD 1.92 mV (0.16%), VSS 5.78 mV (0.48%). DRC
took 31 minutes of the 35-minute run.

Own checks in the same ``make signoff-a``: scan shift and its bad input, four-state and its bad input,
utilization (51.13%: cells 1,289,695 um2 over 2,522,194 um2 of core less macros) and its bad input,
floorplan, clock trees' bad input: passed. Clock trees: failed at the slow corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst tree pin (ps)
     - clk_core insertion (ns)
     - clk_core skew (ns)
     - SRAM lead (ns)
     - clk_ring insertion (ns)
     - clk_ring skew (ns)
   * - slow
     - 142.1
     - 2.806 to 3.425 (mean 3.088)
     - 0.620 (limit 0.60, miss)
     - 1.482 (limit 0.90)
     - 1.788 to 2.115
     - 0.327
   * - typical
     - 95.3
     - 1.770 to 2.167 (mean 1.955)
     - 0.397 (limit 0.45)
     - 0.903
     - 1.143 to 1.348
     - 0.205
   * - fast
     - 69.1
     - 1.201 to 1.477 (mean 1.334)
     - 0.276 (limit 0.35)
     - 0.594 (limit 0.35)
     - 0.794 to 0.922
     - 0.128

The check stopped at the first corner that failed, so the typical and fast rows come from the same
script run by hand on the same database (the Makefile now runs every corner before it fails,
e3161f6). Both modes give the same figures. The skew's early end is lane 1 of the line
interpolator (leaves 70 and 77 of its gated clock, 2.806 ns); its late end is lane 3, four flops
behind the trunk-sink buffer of its gated clock (3.410 to 3.425 ns) and its leaves 95, 102 and 103
(3.389 to 3.408 ns). Eleven flops lie above 3.38 ns and 52 below 2.83 ns, so speeding up those
few late leaves in the clock-tree stage would, by these figures, bring the skew under 0.58 ns; that change needs a
rebuild from the clock tree and was not made in this run. Sign-off's setup and hold, timed on these
arrivals, pass.

Utilization headroom for revision B: the strip takes 7.266% of revision A's area for standard
cells, so 56% of what is left is 1,309,800 um2, about 20,100 um2 over revision A's cells.
