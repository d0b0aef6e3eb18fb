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

Third trial: revision B of run handoff
--------------------------------------

Run handoff (runs/handoff.rst) built revision B with the strip stage at commit c0ec247 from its
final revision A, the one that passed sign-off, at the flow's thread count of 8. The stage removed
16 rows (60.48 um, 7.266% of revision A's area for standard cells), moved the 38 south pins up by
60.48 um and moved 4,008 of 72,574 standard cells out of the strip (5.52%, fill excluded). Its global
route kept 85 overflows after 15 extra iterations (73 on Metal4, 9 on Metal5), in the band between
the new south edge and the banks (x = 425 to 511 um under pair 0, x = 1,368 to 1,382 um under pair
3), where the strip's cells now crowd the 26 rows that are left; 5,846,292 um of wire.

Its detailed route fell from 17,013 violations to 24 after 15 iterations and to one after about 29
(an hour), and stood at one until its 64th: a short on Metal2 between net ``_29449_`` and the pin
``scan_in[0]``, at (479.90, 61.385) to (480.10, 61.48) um, the top end of the pin that moved up to
the new edge. Both cells of ``_29449_`` (a ``sg13g2_nand2b_1`` and a ``sg13g2_nand2_1``) and the pin's
own buffer came from the strip, and the legalizer put a cell whose pin the router reaches on Metal2
on the pin's track (x = 480.00 um) in the new bottom row. The antenna rounds that followed kept it
(two and then four violations). The cause lies in the strip stage: the moved south pins need the
sites above them kept free of other cells before the
moved cells are legalized.

The make of run handoff was stopped (its process killed) while the strip stage ran, so that revision
B's views could be committed before revision B's sign-off; the strip stage went on, and the later
stages ran with the same make targets (strip-final, strip-gds and revision B's views).


Revision B of run handoff, with the pins' sites kept free
---------------------------------------------------------

Commit 2369ce2 keeps three sites either side of each moved south pin free in the new bottom row (a
placement blockage each), and a cell of that row that stood there moves with the strip's cells. The
strip stage ran again through the make target on the same revision A, at 8 threads: 4,018 of 72,574
standard cells moved (5.54%, ten more than without the blockages), 86 global-route overflows after
15 extra iterations. The detailed route went from 17,489 violations to 55 after 15 iterations and to
none after 20 (about an hour), and its antenna rounds routed clean.

Its first ECO round read setup at -5.618 ns (TNS -129.71 ns) at the slow corner, hold +0.025 ns,
31 slew and 10 capacitance misses and clock pins up to 429.9 ps on the strip stage's extraction; it
upsized 50 clock buffers and routed 1,478 nets again. The worst path runs through the trilinear
interpolator's cells that revision A had placed in the strip under bank pair 3 (x = 1,387 to 1,420
um, y = 7 to 19 um): legalized out of the strip into the crowded rows under the banks, their nets
grew from 10 to 18 um of pin span to 95 to 190 um. Revision A's placement uses the strip's rows like
any other, so the strip stage has to find room for 62,189 um2 of cells (4,018 cells), most of them
under the banks, where 26 rows are left. Buffering and sizing in two ECO rounds are unlikely to
recover 5.6 ns; the cure is in revision A's placement (the strip's rows held to a low density during
global placement, as the bank channels are, so that less logic and no tight cluster stands there) or
in a timing-driven re-placement of the moved cells, and either needs a rebuild. The rounds were left
running when this record was written; their results are not part of it.
