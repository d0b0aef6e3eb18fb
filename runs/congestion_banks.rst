Global-route congestion over the beam buffer banks
==================================================

The trial placement (``placement_trial.rst``) routed globally with an overflow of 2,113, nearly all of it
over the eight 2P banks of the beam buffer. The banks themselves are not the cause. The global router
treats each bank, a ``CLASS BLOCK`` macro, as blocked on Metal5 as well, although its LEF obstructs
nothing above Metal4. Metal3 and Metal4 really are closed over the banks, so with Metal5 gone as well,
nothing can cross a bank in either direction.

Cause
-----

``RM_IHPSG13_2P_256x32_c2_bm_bist`` obstructs Metal1 and Metal3 over its whole outline, and Metal2 with
2,056 rectangles. On Metal4 it has 117 obstruction rectangles between its 112 supply bars (``VDD!``,
``VDDARRAY!``, ``VSS!``). It has no shapes on Metal5 or above. In the LEF the bars run along the 137 um
side at a pitch of 8.84 um. R90 and R270 turn them into horizontal Metal4 bars across the bank width,
stacked up the 703 um height, so Metal4 is closed there and the TopMetal1 straps cross the bars at right
angles.

The macro grid puts via stacks at those crossings and nothing else on Metal5. Bank 0 (x 170.96 to 307.93)
is crossed by two strap pairs (x = 190.26, 195.88, 268.94 and 274.56). Counted in ``3_pdn.odb``, the bank holds
160 stacks (128 ``via4_5_2200_4420``, 32 ``via4_5_2200_2810`` with their ``via5_6`` partners), 320
Metal5 via pads, four TopMetal1 straps and no Metal5 wires. With 0.21 um of spacing, the pads cover
333.76 of the 702.83 um height, so about 880 of 1,673 Metal5 tracks still run straight across a bank.

The router leaves far less than that. We loaded ``4_place.odb``, deleted every signal net but two, and
read the router's resource table (``GRT-0053``, no layer adjustment) in three variants:

======================================  ================  ================  ================
Original resources                      Metal3            Metal4            Metal5
======================================  ================  ================  ================
Banks as placed (``CLASS BLOCK``)       795,623           668,054           823,553
Banks deleted                           1,052,051         885,284           1,031,548
Bank master set to ``CORE``             795,929           669,299           1,031,548
======================================  ================  ================  ================

Metal3, which the LEF closes completely, loses 256,428 over the banks. Metal5 loses 207,995, about
four fifths as much, and gets all of it back when the master is no longer a block. Deleting all
6,453 via stacks over the banks raised the Metal5 figure only from 823,553 to 827,531. In the trial's
``congestion.rpt``, each of the 1,784 overflowing cells with zero capacity lies over a bank. Of these, 1,218 are
horizontal, which means that Metal5 is closed as well as Metal3, and 566 are vertical, where Metal2 and
Metal4 really are closed.

Little traffic has to cross the banks. Counting pins at cell centres, 14 nets have pins both south and
north of the bank rows within the block's x range, and one net runs from west of the block to east of
it. Within the bank rows, 80, 80, 80, 102, 102, 167, 167 and 176 nets (bank 0 to bank 7) have pins on
both sides of a bank. The roughly 880 free Metal5 tracks across each bank are many times that.

Experiment
----------

The trial's global route was repeated on a copy of ``4_place.odb``, with the same layers and adjustments
(0.65, 0.5, 0.15 and 0.15) and 8 threads. Only the 2P master's type was set to ``CORE`` in the session:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          217540        115951           53.30%             0 /  0 /  0
   Metal3          380115        157380           41.40%             0 /  0 /  0
   Metal4          536225        112830           21.04%             0 /  0 /  0
   Metal5          848198         87757           10.35%             0 /  0 /  0
   Total          1982078        473918           23.91%             0 /  0 /  0

========================================  ====================  ====================
Figure                                    Trial                 2P master CORE
========================================  ====================  ====================
Metal5 derated resources                  674,409               848,198
Overflow Metal2 / 3 / 4 / 5               39 / 937 / 611 / 526  0 / 0 / 0 / 0
Total overflow                            2,113                 0
Wirelength (um)                           5,584,514             4,673,548
Global-route runtime                      16 min 32 s           28 s
========================================  ====================  ====================

Fix
---

The placement, channels and power grid can stay as they are. In the global-route step, set the SRAM
masters to ``CORE`` just before ``global_route`` and back to ``BLOCK`` right after it, before anything is
written. The detailed router reads the real LEF obstructions, and there Metal5 is open apart from the
via pads. Moving the via stacks or changing the Metal5 adjustment would not help, because neither is
what takes the capacity.

Not checked
-----------

Detailed routing was not run, so we have not shown that ``detailed_route`` accepts these guides,
reaches the SRAM pins from them, or keeps clear of the via pads on Metal5. We did not find the rule in the
router that blocks Metal5 over a block. We only measured its effect, and we did not test whether the banks'
rotation matters. The 1P masters (angle tables, neighbour store) were left as blocks, and whether Metal5 is
blocked over them too was not checked. No timing was run on the new routes. The scripts and
logs are in ``build/congestion_study``.
