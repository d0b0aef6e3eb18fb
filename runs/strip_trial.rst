Trials of the strip change
==========================

The strip change (flow/strip.tcl) was first tried on revision A's final database of run eco, before
revision A was rebuilt, so that the script was ready when the final revision A came. Run
``strip_trial`` stands for these trials. Their figures are of that older database, and none of
them is a sign-off figure.

Legalization
------------

The strip's 3,077 standard cells were moved up by the strip's depth with every other cell locked.
With the legalizer's default reach (500 sites across, 100 rows up) 14 bank-pair flops under the
banks found no free site::

    [INFO DPL-0034] Detailed placement failed on the following 14 instances:
    [ERROR DPL-0036] Detailed placement failed.

Under the banks the strip takes 16 of the 42 rows between the south edge and the banks, so the free
sites there run out. With a reach of 1000 um across and 200 um up all 3,077 cells were placed, 4.20%
of the 73,282 standard cells, on average 43 um from where they stood and at most 429 um. The
placement's wire length estimate rose by 6%.

Routing
-------

The first trial rerouted only the nets of the moved cells and pins and those with a pin within ten
rows of the new edge (6,173 nets), inside an incremental global route. The detailed router then
took 20 minutes for 30% of its first pass and reported 14,567 violations, against under 5 minutes
for the first pass of the whole block from new guides in revision A's route stage, because the moved
cells land on the wires of nets that merely pass over their new sites::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 14567 violations.
        elapsed time = 00:20:03, memory = 4055.86 (MB).

The script therefore routes every signal net again from a new global route. That route kept 99
overflows under the banks (one track each on Metal3 to Metal5) after 50 extra iterations, and the
detailed router absorbed them: its iterations went from 19,227 violations to 0. Antenna diodes
inserted on the global routes made the router rerun its overflow iterations for each repair, so the
diodes now come after the detailed route, as in revision A.

The global router does not see the banks' obstruction of Metal2 to Metal4 while the 2P master is
a core cell for it. The strip's global route and every ECO round now take that capacity away over
the banks (flow/bank_routing.tcl, see the run record *Closure from a clean build*), and the strip's
global route stops its overflow iterations after 15.

Second trial, on run closure's final database
----------------------------------------------

The strip stage ran again on run closure's final revision A (thread count 6), with the banks closed
to the global router. It removed the same 16 rows (60.48 um, 7.266% of the row area), moved 38 south
pins, and moved 3,495 of 74,012 standard cells out of the strip (4.72%). With Metal5 reduced by 0.15,
its detailed route went to one violation in about 36 iterations and two hours, and the antenna round
after it then stopped::

    [ERROR DRT-0352] Input route guides are congested.

``repair_antennas`` had marked the guides congested, which it does unless it allows congestion; the
route, ECO and strip stages now pass ``-allow_congestion`` to it. A third start with Metal5 at its
full capacity ended its global route with no overflow, and its detailed router stood at 141
violations after 18 iterations when the session ended, with the same slow iterations as revision A's
route stage in run rework (runs/rework.rst).

Not done in the trials: an ECO round, sign-off and the strip checks on a routed revision B. No
revision B has been built from a final revision A.
