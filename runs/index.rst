Runs
====

One row for each run that decided something. Timing is at the slow corner in func mode with ideal clocks
and placement parasitics, so every figure here is an estimate until the routed layout is extracted.
Hold and DRC are not measured before the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - placement_first
     - placement, no timing repair
     - -9.65
     - -6977
     - not measured
     - not measured
     - not measured
     - 1.16 (76.6%)
     - placement_first.rst
   * - placement_trial
     - placement with repair, global route
     - +0.181
     - 0
     - not measured
     - 2113
     - not measured
     - 1.28 (52.2%)
     - placement_trial.rst
   * - congestion_banks
     - global route of placement_trial, 2P masters as CORE for the route only
     - +0.181 (placement)
     - 0
     - not measured
     - 0
     - not measured
     - 1.28 (52.2%)
     - congestion_banks.rst

Other records: ``model_miss_share.txt`` (reference model, miss share and mapping error of the example
geometry, written by model/make_cases.py) and ``synthesis_lanes.rst`` (cell counts with four and two
lanes).
