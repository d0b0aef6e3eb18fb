Fixes at the ports: revision A laid out with the mended RTL (development)
=========================================================================

Run ``port_fixes`` laid out revision A from a clean build folder with the RTL of commit 6c7cbfe
(tile closed by a header at the head of the input buffer, one-word hold of register words, whole
counter replies, crossing data held across resets) and the recurrence bound from all five start
registers. The views, the own checks and sign-off ran at commit 62d2fba, whose flow stages equal the
run's. It ran in the development checkout at the flow's eight threads and is not a release run.
The two RTL changes of the review (PF-1, PF-2) and the fix below came after it (commit 7e94c54).

Flow
----

Synthesis gave 60,230 cells (60,080 in run eco_ready). Placement read +0.163 ns of setup on
placement's estimate, utilization 49.3% and a direction recurrence slack of +0.737 ns, now with
``penalized_q`` among the start registers. Detailed route ended with no violation. The ECO rounds
took setup from -0.64 ns (first round's extraction) to +0.26 ns at the final stage, hold +0.05 ns.

::

    utilization 51.87%: cells 1308297 um2, core 3441793 um2, macros 919599 um2
    direction recurrence slow: worst slack 0.701 ns against 5.882 ns, from penalized_q
    direction recurrence typ: worst slack 2.670 ns against 5.882 ns, from penalized_q
    direction recurrence fast: worst slack 3.845 ns against 5.882 ns, from penalized_q

Per start group at the slow corner: ``penalized_q`` +0.701, ``cost_q`` +0.938, ``first_q`` +1.874,
``direction_q`` +1.935, ``candidate_q`` +2.079 ns. The paths from ``penalized_q`` are the longest,
as the review of the constraints expected, and they were held only to the period before.

Sign-off
--------

``signoff run signoff/scan_converter.toml`` ended SIGNOFF FAIL with 28 checks passed. It failed
``rebuilt`` (views/ holds run eco_ready's func-mode Liberty and no shift-mode views yet) and ``rtl``,
and ``record`` stays open on release 1.1's row::

    FAIL  rtl          5 of 6 items passed, 879 s
        fail registers: 269 of 10817 registers' next states differ from the RTL: u_core_config.table_write_data[0], ...
        note: 5 registers of the final netlist have no partner: u_core_config.held_address[0], ..., u_ring_bridge.config_kind[2]

The netlist had a third ``config_kind`` bit. Yosys had taken the held ``config_kind`` for an FSM
state register (``Found FSM state register scan_converter.u_ring_bridge.config_kind``) and recoded
it, since the new ``registers_waiting`` term compares it with constants, so the check could not pair
the registers that read it. Commit 7e94c54 gives the port ``fsm_encoding = "none"``; its synthesis
extracts no FSM. The ``rtl`` check has not run on a layout with that fix.

The project's own checks passed, 13 of 13: scan shift and four-state with their bad inputs,
utilization, floorplan, clock trees, spares and their bad input, direction recurrence and its bad
input (constraints without ``penalized_q``: ``FAIL 12 endpoints reached from penalized_q are not
bounded by the set_max_delay``).

.. list-table::
   :header-rows: 1

   * - Revision A, slow corner unless stated
     - Release 1.1 (signoff_1_1)
     - port_fixes
     - Target
   * - Setup func / shift
     - +0.280 / +0.902 ns
     - +0.463 / +0.837 ns, TNS 0
     - >= 0
   * - Hold, fast
     - +0.031 ns
     - +0.059 ns
     - >= 0
   * - Direction recurrence slow / typ / fast
     - not measured from every start
     - +0.701 / +2.670 / +3.845 ns
     - >= 0 against 5.882 ns
   * - clk_core skew slow / typ / fast
     - 0.390 / 0.254 / 0.181 ns
     - 0.406 / 0.281 / 0.207 ns
     - 0.45 ns slow
   * - clk_core insertion slow
     - 3.024 to 3.414 ns
     - 3.149 to 3.555 ns
     - reported
   * - SRAM clock lead slow / typ / fast
     - 1.607 / 0.976 / 0.635 ns
     - 1.562 / 0.933 / 0.596 ns
     - 0.9 to 1.83 ns slow, 0.35 ns fast
   * - Clock-tree pin slew slow / typ / fast
     - 148.9 / 106.9 / 92.6 ps
     - 144.6 / 113.1 / 102.3 ps
     - 150 ps
   * - Clock power / power
     - 17.20 / 66.45 mW
     - 18.07 / 68.55 mW
     - 20.0 / 69.5 mW
   * - Utilization
     - 50.94%
     - 51.87%
     - 52%
   * - Static drop (sign-off's worst rail)
     - 0.47%
     - 0.18%
     - 3%

Revision B
----------

The strip stage ran on revision A's final database: 896 of 75,414 standard cells moved (1.19%),
13,709 of 190,615 instances with fill (7.19%), 16 rows removing 7.274%, and scripts/check_strip.tcl
passed on that stage's database (macros, 27 clock gates, 1,260 spare and 16 stepping cells, 50 pins
unchanged). Its ECO rounds were stopped in the first round to land the session, so revision B has no
final database, views or sign-off in this run.

Not run
-------

Revision B past its strip stage; sign-off of either revision on RTL of commit 7e94c54; the ECO
rehearsal, whose patch and ECO file belong to commit 68382a5's layout.
