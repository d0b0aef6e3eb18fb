=================================
Scan converter integration notes
=================================

The scan converter is a flat hard block with an L-shaped outline. The volume renderer sits in its
north-east notch and abuts the voxel port, the volume-memory DMA reaches the beam port on the west
edge across a channel, and the control ring and scan come in on the south edge. It is delivered in
two revisions with the same function and pins. Revision A is the first stepping's full outline, and
revision B gives up a strip along the south edge to the strain-elastography engine below it.

Outline
=======

The outline was derived at RTL freeze from the routed area (see *Scan converter specification*,
section "Size"). Both revisions use the same coordinates, with the origin at the south-west corner
of revision A, so that everything that revision B keeps has the same coordinates in both. The LEF
abstract of each revision gives the L as an OVERLAP polygon and obstructs Metal1 to Metal5 over it,
but for a window around each signal pin. The notch holds no obstruction.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Revision A
     - Revision B
   * - Outline corners (um), counter-clockwise from the south-west
     - (0, 0), (2933.28, 0), (2933.28, 733.32), (1760.16, 733.32), (1760.16, 1466.64), (0, 1466.64)
     - (0, 60.48), (2933.28, 60.48), then as revision A
   * - Bounding box
     - 2933.28 x 1466.64 um, 4,302,066 um2
     - 2933.28 x 1406.16 um, 4,124,661 um2
   * - Notch (renderer)
     - (1760.16, 733.32) to (2933.28, 1466.64) um
     - same
   * - South strip given up
     -
     - 16 rows, 60.48 um (y = 0 to 60.48)
   * - LEF origin
     - (0, 0), FOREIGN at (0, 0)
     - (0, 60.48) of the block's coordinates, FOREIGN at (0, -60.48)

Macros, clock gates and every pin on the west, north, east and notch edges stand in the same place
in both revisions. The south pins keep their order, layer, size and x, and rise with the edge, so
the top aligns revision B on its west and north edges.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 16 36 18 30

   * - Group
     - Ports
     - Edge and layer
     - Position (um)
   * - Core clock and reset
     - ``clk_core``, ``rst_core_n``
     - west, Metal3
     - y = 1036.56 and 1043.28
   * - Beam
     - ``beam_tvalid``, ``beam_tuser``, ``beam_tlast``, ``beam_tready``, ``beam_tdata[0]`` to ``[31]``
     - west, Metal3
     - y = 1050.00 to 1285.20, in that order
   * - Voxel data
     - ``voxel_tdata[0]`` to ``[7]``
     - south-facing notch edge, Metal2
     - x = 1780.32 to 1827.36 at y = 733.32
   * - Voxel handshake
     - ``voxel_tvalid``, ``voxel_tlast``, ``voxel_tuser``, ``voxel_tready``
     - west-facing notch edge, Metal3
     - y = 753.48 to 773.64 at x = 1760.16
   * - Ring clock and reset
     - ``clk_ring``, ``rst_ring_n``
     - south, Metal2
     - x = 200.16 and 206.88
   * - Ring
     - ``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``, ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``
     - south, Metal2
     - x = 213.60 to 327.84, in that order
   * - Test control
     - ``scan_en``, ``test_mode``
     - south, Metal2
     - x = 334.56 and 341.28
   * - Scan chains
     - ``scan_in[n]``, ``scan_out[n]``
     - south, Metal2
     - x = 480 + 120n (in), 6.72 um east of it (out)
   * - Supply
     - ``VDD``, ``VSS``
     - TopMetal1
     - vertical straps 2.2 um wide, VDD at x = 34.0 + 78.68k, VSS 5.62 um east of each

Signal pins are 0.2 x 1.0 um (Metal2) or 1.0 x 0.2 um (Metal3), inside the edge, and neighbouring
pins of a group are 6.72 um apart. The south pins stand at y = 0 in revision A and at y = 60.48 in
revision B. The straps run over the whole height of the west arm and up to the notch in the east,
and the lowest via stack of revision B sits on its new edge.

Every pin shape of each revision is listed in its pin file (views/scan_converter.pins and
views/scan_converter_strip.pins: name, direction, use, edge, layer and box). The function of every
port is given in *Scan converter ports and registers*, section "Ports". Every output comes from a
flop, and no input reaches an output through logic alone, so the top never sees a path through the
block.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Clock
     - Functional
     - Notes
   * - ``clk_core``
     - 136.02 MHz (7.352 ns)
     - four times the front end's 34 MHz sample clock, 40 ns in scan shift
   * - ``clk_ring``
     - 25 MHz (40 ns)
     - asynchronous to ``clk_core``, 40 ns in scan shift

The block has its own clock trees from the two clock pins. The top balances its registers against
the clock arrival at the block's registers, which the table gives for each corner as measured on
the final databases with extracted parasitics (run release_1_2 of release 1.2, scripts/clock_tree.tcl). The Liberty
timing models hold the same latencies in their arcs. The two clocks need no phase relation, and
both must run while either reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 12 20 12

   * - Clock
     - Corner
     - Register arrival, revision A (ns)
     - Mean, A
     - Register arrival, revision B (ns)
     - Mean, B
   * - ``clk_core``
     - slow
     - 3.239 to 3.700
     - 3.530
     - 3.278 to 3.676
     - 3.529
   * - ``clk_core``
     - typical
     - 2.019 to 2.314
     - 2.213
     - 2.060 to 2.300
     - 2.212
   * - ``clk_core``
     - fast
     - 1.344 to 1.557
     - 1.483
     - 1.381 to 1.543
     - 1.483
   * - ``clk_ring``
     - slow
     - 1.706 to 2.064
     - 1.834
     - 1.726 to 2.076
     - 1.862
   * - ``clk_ring``
     - typical
     - 1.091 to 1.316
     - 1.172
     - 1.107 to 1.327
     - 1.192
   * - ``clk_ring``
     - fast
     - 0.745 to 0.900
     - 0.801
     - 0.758 to 0.909
     - 0.815

In revision A the SRAMs' clock pins lead the registers that drive them by at least 1.715 ns (slow),
1.042 ns (typical) and 0.680 ns (fast), the worst clock-pin slew is 139.8 ps (slow), and the skew of
``clk_core``'s registers is 0.462, 0.295 and 0.213 ns against the 0.60, 0.45 and 0.35 ns that the
specification's timing derivation assumes. In revision B the leads are at least 1.751, 1.065 and
0.695 ns, the worst clock-pin slew is 140.0 ps (slow), and the skew 0.398, 0.240 and 0.162 ns.

Resets
======

Both resets are low active, asserted asynchronously and synchronized inside the block. Each must be
held low for at least 200 ns, alone or together, and may be released in any order. After
``rst_core_n``, the DMA starts again with a tile that has volume_start set. After ``rst_ring_n``,
the host writes the registers and both angle tables again before the next volume. The full behaviour
is in *Scan converter ports and registers*, section "Resets".

Port timing
===========

The top's share of each port is the external delay below. The block's share is the rest of the
period less the clock uncertainty. In functional mode the input is driven by sg13g2_buf_2 (clocks by
sg13g2_buf_8), and each output drives 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 20 36

   * - Ports
     - Clock
     - Mode
     - Top (in and out)
     - Block
   * - ``beam_*``
     - ``clk_core``
     - func
     - 3.1 ns
     - 4.05 ns (7.352 - 3.1 - 0.2)
   * - ``voxel_*``
     - ``clk_core``
     - func
     - 2.8 ns
     - 4.35 ns (7.352 - 2.8 - 0.2)
   * - ``ring_*``
     - ``clk_ring``
     - func
     - 18 ns
     - 21 ns (40 - 18 - 1)
   * - ``scan_*``
     - both
     - shift
     - 8 ns
     - 31 ns (40 - 8 - 1)

The beam port's 3.1 ns is the DMA's channel, so it applies to ``beam_tready`` as well, and the voxel
port's 2.8 ns applies to ``voxel_tready``. ``scan_en`` and ``test_mode`` are static in functional
mode and are held at 0. In shift mode the resets reach the flops past the synchronizers, so the
tester drives ``rst_core_n`` and ``rst_ring_n`` within the same 8 ns as the scan inputs. Every port
that switches has a buffer of its own at the pin.

Power
=====

The supply pins are the block's TopMetal1 straps, in VDD and VSS pairs at a pitch of 78.68 um. The
top joins them from TopMetal2, which it owns over the block, since the block draws nothing on that
layer. The block's sign-off feeds its grid only where such straps cross its pins, at the points
that scripts/power_sources.py lists, for this arrangement:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - TopMetal2 strap
     - Position
   * - VDD, 10 um wide, horizontal
     - centred at y = 75 + 150k um (k = 0 to 9 over the west arm, 0 to 4 under the notch)
   * - VSS, 10 um wide, horizontal
     - centred 15 um above each VDD strap, so the pair keeps 5 um of space

Because both straps are wider than 5 um and run side by side for the whole width, they must stay
at least 5 um apart (the kit's TM2.bR), as this arrangement does, and so must any other TopMetal2
line wider than 5 um that runs beside them for over 50 um, rings included.

Fed only at those crossings (294 points a net, scripts/power_sources.py), the block's static drop
with the workload's activity is 1.80 mV (0.150%) on VDD and 2.42 mV (0.202%) on VSS on revision A
(run release_1_2, sign-off's ``ir``), within its 3% share, and 1.76 mV (0.147%) on VDD and 2.37 mV
(0.198%) on VSS on revision B. The top's own drop
to the crossings adds to this, so the top's grid must keep the sum within the chip's budget.

What the top provides
=====================

* ``clk_core`` at 136.02 MHz and ``clk_ring`` at 25 MHz, running during resets, and both at 40 ns
  in scan shift.
* ``rst_core_n`` and ``rst_ring_n``, each low for at least 200 ns, alone or together and released in
  any order.
* ``scan_en`` = 0, ``test_mode`` = 0 and every ``scan_in[n]`` = 0 in functional operation. The
  functional constraints hold them there, and ``scan_en`` = 1 would let every clock gate pass.
* The DMA on the beam port, sending tiles as specified, with the port budget above.
* The renderer on the voxel port, abutting the notch edges.
* The ring neighbours on ``ring_in_*`` and ``ring_out_*``, and a host that uses node id 0x21 unless
  the top sets ``RING_NODE_ID`` otherwise.
* TopMetal2 supply straps crossing the block's TopMetal1 straps as above, or denser.
* Fill and the kit's density rules over the block's area: the block's GDS carries filler cells but
  no fill shapes. Its sign-off runs do not run the density rules, and a probe with them on revision
  A (run release_1_0) missed the global minimum of 35% on Activ and Metal1 to Metal5, the 25% window
  coverage on the same layers, and TM1.c and TM2.c.

SRAM tie-offs
=============

The eleven SRAMs are driven only from inside the block. Their BIST inputs (``*_BIST_EN``,
``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``, ``*_BIST_ADDR``, ``*_BIST_DIN``,
``*_BIST_BM``) are tied to 0, their bit masks (``*_BM``) to all ones and their ``*_DLY`` pins to 1,
as the kit's datasheet asks. The 2P banks write only on port A and read only on port B, so
``A_REN`` and ``B_WEN`` are tied to 0. The top sees none of these pins.

Scan
====

Full scan uses 8 chains, each with its own ``scan_in`` and ``scan_out`` pin. Chain 0 holds every
``clk_ring`` flop, and chains 1 to 7 hold the ``clk_core`` flops, split by location. No chain mixes
clocks. In shift mode ``scan_en`` = 1 and ``test_mode`` = 1, both clocks run at 40 ns, and
``test_mode`` lets the reset pins act on the flops directly, without the synchronizers. The clock
gates pass the clock while ``scan_en`` is 1. The SRAMs are not in the chains, and their BIST pins
are tied off inside the block. Chain 0 holds 516 flops, chains 1 to 7 hold 1,465 or 1,466 each
(10,774 in all, the 140 spare flops included, run release_1_2), and the order comes with each
revision's netlist (``scan_chains.txt`` of the flow).

Spare cells and stepping field
==============================

From release 1.2 both revisions carry 70 islands of spare cells and a metal-programmable stepping
field in their base layers (see *Scan converter specification*, section "Spare cells and stepping
field"). They are inside the block's outline and netlist, so the top has nothing to place, connect
or constrain for them. The spare flops are on ``clk_core`` and on the scan chains like any other
register.

A late fix to the block is made as a metal-only ECO. It changes wiring on Metal1 to Metal5 inside
the block only and adds, moves or removes no cell. The pins, the outline, the TopMetal1 supply
straps and the LEF abstract stay as they are, and so do the top's floorplan and grid. The block's
GDS, netlist, SPEF and Liberty views are issued again with each ECO, and the top takes them for its
timing and its own sign-off.

Software identifies the part by ``ID`` (ring address 0x00 of the block's node), whose fields are
given in *Scan converter ports and registers*, section "Registers". Release 1.2 reads 0x5343_0001:
device code 0x5343, base stepping 0x00, metal stepping 0x01. A metal-only ECO sets a new metal
stepping, and only a new base layer set changes the base stepping. Revision B reads the same value as
revision A, since the strip change keeps the netlist, so software cannot tell the two outlines apart
by ``ID``.

The Liberty views of both revisions and the latency table in section "Clocks" are those of release
1.2, whose spare flops, stepping field, fixes at the ports and clock ECO changed the latencies. At the
slow corner revision A's registers are clocked at 3.239 to 3.700 ns, against 3.024 to 3.414 ns in
release 1.1, so a top built on release 1.1's views must be balanced again.

Release 1.2 also removes the top row of the east arm under the notch (y = 729.54 to 733.32 um, from
the inner corner at x = 1760.16 um to about 2508 um), since its VSS rail lies on the notch edge,
where no via stack can feed it. The block's Metal1 VSS rail therefore no longer reaches east of the
inner corner along the notch's south edge. The voxel data pins on that edge and the LEF abstract
are unchanged.

Hand-off
========

Each revision is handed off as the files below. ``make views`` writes them from the final database,
each Liberty model in a session of its own with only its corner loaded and with the clock ports
undriven, so that the model's arcs hold no driving cell of the block's own constraints. The LEF,
Liberty and pin files are committed in views/ and sign-off compares them with the rebuilt ones.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - Revision A
     - Revision B
   * - GDS
     - build/scan_converter/final.gds
     - build/scan_converter_strip/final.gds
   * - LEF abstract
     - views/scan_converter.lef
     - views/scan_converter_strip.lef
   * - Liberty, func mode (slow, typical, fast)
     - views/scan_converter_{slow,typ,fast}.lib
     - views/scan_converter_strip_{slow,typ,fast}.lib
   * - Liberty, shift mode (slow, typical, fast)
     - views/scan_converter_shift_{slow,typ,fast}.lib
     - views/scan_converter_strip_shift_{slow,typ,fast}.lib
   * - Pin file
     - views/scan_converter.pins
     - views/scan_converter_strip.pins
   * - Netlist
     - build/scan_converter/final.v
     - build/scan_converter_strip/final.v
   * - SPEF (slow, typical, fast)
     - build/scan_converter/final_{slow,typ,fast}.spef
     - build/scan_converter_strip/final_{slow,typ,fast}.spef
   * - SDC, func and shift
     - build/scan_converter/views/scan_converter_{func,shift}.sdc
     - build/scan_converter_strip/views/scan_converter_strip_{func,shift}.sdc

The func-mode models hold ``scan_en`` and ``test_mode`` at 0, so ``scan_in`` has no arc there. The
shift-mode models hold both at 1, with both clocks at 40 ns, and carry the setup and hold arcs of
``scan_in`` and the clock-to-output arcs of ``scan_out`` at the shift clocks, for the top's test timing.
Neither has an arc of ``scan_en`` or ``test_mode``, whose values each mode fixes. The SDC files are the block's constraints with every port budget resolved against the routed
clock trees. Both revisions share the cell name ``scan_converter``. The SRAMs are timed by the kit's
Liberty views at each of the three corners.
