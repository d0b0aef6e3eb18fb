==============================
Scan converter specification
==============================

The scan converter turns the echo data of a swept 4D probe into a Cartesian volume for the volume
renderer of the SoC. The DMA streams acquired beams into it, a line interpolator doubles the lateral
beam density with an edge-directed synthetic beam between every two acquired ones, and for every
output voxel a geometry unit finds the range, beam and plane that it came from. A trilinear
interpolator then reads the eight neighbours and sends one 8-bit voxel per cycle. The block is built
flat in IHP SG13G2, runs at 136.02 MHz on ``clk_core`` with a register ring on its own 25 MHz
``clk_ring``. Synthesis maps it to 60,322 cells, the 11 SRAMs included, of which 10,634 are flops
(run release_1_2).
That is almost twice the plan's estimate of about 32,000 cells, mostly because the two CORDICs take
one iteration per stage and the lanes keep wide sample windows (run record *Synthesis with four and
two lanes*).

What is seen at the ports and in the registers, including all arithmetic, is given in *Scan
converter ports and registers*. This document explains the design behind it and derives its sizes.

The RTL is frozen since the second full pass (run second_pass), and the outline with it (section
*Outline*). A later RTL change needs a reason from a report, a review finding or a failing test, and
is recorded with it. Release 1.2 made two such changes, the stepping field in ``ID`` (see `Spare
cells and stepping field`_) and the fixes at the ports (the closing of a short tile, the one-word
hold of register words, whole counter replies and crossing data held across resets), each with a
test in the bench.

Data flow
=========

The output volume is cut into bricks of 512 voxels, and the DMA sends one tile for each brick. A
tile holds 8 adjacent acquired beams in 2 adjacent elevation planes, 128 samples each, as one header
beat and 512 data beats of four samples. The host picks every tile's origin so that its brick lies
inside it, which means that neighbouring tiles overlap in the acquired data wherever the geometry
needs it. The brick shape is set per volume (BX x BY x BZ, powers of two with a product of 512, for
example 8 x 8 x 8 or 32 x 16 x 1).

The line interpolator makes a synthetic beam between every two neighbouring acquired beams, so each
plane of a tile becomes 16 output beams (s0 r0 s1 r1 ... s7 r7). Real and synthetic beams are
written into the beam buffer, which holds two tiles. While tile N + 1 fills one half, the geometry
unit walks the 512 voxels of tile N's brick in the other half. It maps each voxel to a tile-local
output beam, plane and sample with 8-bit weights, and the trilinear interpolator reads the eight
neighbours and sends the voxel.

A voxel whose neighbours are not all inside its tile is a miss. It is sent as 0 and counted in
``MISS_COUNT``. The exact coverage rule is in *Scan converter ports and registers*, section
"Coverage rule", and its consequences are discussed under `Coverage`_ below.

Throughput
----------

The renderer needs 160^3 x 30 = 122.9 M voxels/s. A tile period is at least 512 data beats plus
the header, so one voxel per cycle gives at most

    136.02 MHz x 512 / 513 = 135.75 M voxels/s.

The hand-over between the two buffer halves costs more. Tile N + 2 reuses the half of tile N, so
its header can open only after the last bank read of tile N. Let Λ be the number of cycles from data
beat 511 of a tile to the last bank read of that tile, less the 512 cycles of its walk. Λ covers the
four flush advances of the lanes, the lane pipeline, the write staging, the start of the walk and
the geometry pipeline up to the bank read. If the header of tile N opens in cycle h, its last bank
read is in cycle h + 1024 + Λ, so two tile periods take max(1026, 1025 + Λ) cycles and

    P = max(513, 512.5 + Λ / 2) cycles per tile.

The two CORDIC stages alone take 32 cycles at one iteration per stage, so we expect Λ between 40 and
60 cycles. That gives P = 532.5 to 542.5 cycles, or 130.8 to 128.4 M voxels/s. The goal of
123.0 M voxels/s allows P up to 566 cycles, so Λ may grow to 107 cycles before the rate falls
short. A tile with volume_start also waits until the geometry pipeline is empty before its walk
starts, because the new settings would change voxels still in flight. That costs one pipeline length
once per volume, which is negligible at 8,000 tiles per volume. The testbench measures the rate in its workload run and prints it as
``FIGURE voxel_rate_mvps``.

With ``LANES`` = 2 a beat takes two cycles and the header takes no cycle of its own, so a tile
period is at least 1024 cycles, and the rate falls to 136.02 x 512 / 1024 = 68.0 M voxels/s, below
the requirement. Four lanes are therefore built, and synthesis reports both sizes. A table write
while the walker runs steals one cycle, which matters only while the tables are loaded.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 30 38 14

   * - Unit
     - Modules
     - Job
     - Cells (plan)
   * - Beam input
     - ``beam_input``
     - AXI4-Stream slave, input buffer, framing, tile sequencing, ``beam_tready``
     - 600
   * - Line interpolator
     - ``line_interpolator``, ``interpolation_lane`` x LANES, ``direction_select``
     - edge-directed interpolation, neighbour store control
     - 12,000
   * - Neighbour store
     - ``sram_1p_64x64``
     - beams 3 and 7 of both planes
     - macro
   * - Beam buffer
     - ``beam_buffer``, ``bank_pair`` x 4, ``sram_2p_256x32`` x 8
     - write staging, bank control, read capture, word select, axial interpolation
     - 5,500
   * - Geometry unit
     - ``geometry_unit``, ``cordic_vectoring`` x 2, ``angle_table`` x 2
     - voxel walk, inverse mapping, table lookup, tile-local coordinates
     - 9,000
   * - Trilinear interpolator
     - ``trilinear_interpolator``
     - lateral and elevation interpolation, output FIFO, voxel port
     - 2,700
   * - Control
     - ``register_ring``, ``ring_bridge``, ``core_config``
     - ring node, registers, crossings, pending and applied settings, counters
     - 2,200
   * - Wrappers
     - ``sram_2p_256x32``, ``sram_1p_256x32``, ``sram_1p_64x64``, ``clock_gate``,
       ``synchronizer``, ``reset_synchronizer``, ``revision_cell``
     - kit cells or a macro behind one interface each
     -

The per-unit figures are the plan's estimates. Synthesis of the whole block gives 60,322 cells
against their sum of about 32,000, and the geometry unit is the largest part.

The SRAMs are eight two-port 256 x 32 banks (RM_IHPSG13_2P_256x32_c2_bm_bist), two single-port
256 x 32 angle tables (RM_IHPSG13_1P_256x32_c2_bm_bist) and one single-port 64 x 64 neighbour store
(RM_IHPSG13_1P_64x64_c2_bm_bist). Their wrappers tie the byte masks high, the BIST inputs low and
A_DLY and B_DLY high through shared tie cells.

Line interpolator
=================

Each lane builds the synthetic beam between its acquired beam and the one on its left. Lanes 1 to 3
take both neighbours from the beat, and lane 0 takes its left neighbour from the neighbour store.
For every output sample the sign of the local gradient picks three candidate directions out of
five. Each candidate pairs L[c + d] with R[c - d] and is scored by the sum of absolute differences
over five axial taps. A penalty is added when a candidate leaves the direction chosen for the
previous sample, which keeps the direction from flickering in speckle. The winner's rounded average
is the synthetic sample. The exact arithmetic is in *Scan converter ports and registers*, section
"Line interpolator".

A lane advances once per accepted data beat. Output sample c needs input samples up to c + 4 (two
taps plus two of direction), so it comes out four advances after sample c went in, and at the end
of a beam the missing samples are replaced by the end sample. After data beat 511 of a tile, each
lane advances four more times on its own so that the tail of the tile is written even when no tile
follows. A beat of the next tile that arrives meanwhile serves as one of those advances.

Direction recurrence
--------------------

Everything in a lane is pipelined except the direction recurrence, because dir(c) depends on
dir(c - 1) and a new sample comes every cycle. The path runs from the registered candidate costs,
through the penalty term selected by dir(c - 1), the three-way minimum and the tie-break, to the
registered direction (``direction_q``). The requirement gives it four fifths of the period:

    0.8 x 7.352 ns = 5.882 ns.

Pipelining cannot shorten it, so ``direction_select`` keeps as little as possible inside the loop.
It registers both the plain and the penalized cost of each candidate (``cost_q`` and
``penalized_q``, three 12-bit costs each) with the candidates (``candidate_q``) and the flag for the
first sample of a beam (``first_q``). From these it forms the three-way minimum and the tie-break
for each of the four cases (no candidate continues dir(c - 1), or candidate 0, 1 or 2 does) before
dir(c - 1) is known. Inside the loop, dir(c - 1) is only compared with the three candidates and
selects one of the four outcomes. The constraints bound the paths from ``penalized_q``, ``cost_q``,
``candidate_q``, ``first_q`` and ``direction_q`` itself to ``direction_q`` with a ``set_max_delay``
of 5.882 ns, and sign-off times them at every corner.

Neighbour store
---------------

Lane 0 needs beam 3 of the same plane in group 1 and beam 7 of the previous tile in group 0. The
store keeps four slots of 128 samples:

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Slot
     - Content
     - Written in / read in
   * - 0
     - plane 0, beam 3
     - group 0 of plane 0 / group 1 of plane 0, same tile
   * - 1
     - plane 1, beam 3
     - group 0 of plane 1 / group 1 of plane 1, same tile
   * - 2
     - plane 0, beam 7
     - group 1 of plane 0 / group 0 of plane 0, next tile
   * - 3
     - plane 1, beam 7
     - group 1 of plane 1 / group 0 of plane 1, next tile

Four slots of 128 8-bit samples are 4,096 bits, so a 64-bit word holds 8 samples (sample 8w + m in
bits 8m + 7 to 8m) and 16 words make a slot. The address is {slot[1:0], word[3:0]}, which is exactly
the 64 words of the macro. Every 8 advances the store takes one write (the 8 samples just collected)
and one read (the next 8 samples of lane 0's left neighbour, fetched ahead), so the single port is
busy 2 cycles in 8. The two use fixed, different cycles of the 8, and no slot is read in the cycle it
is written. Slot 2 is read in group 0 well before group 1 of the same tile overwrites it. A valid
flag covers slots 2 and 3.

Beam buffer
===========

The buffer holds two tiles of output beams. One tile is 2 planes x 16 output beams x 128 samples =
4,096 bytes, or 1,024 words of 32 bits, so two tiles fill eight 256-word banks. A word holds four
consecutive samples of one output beam (sample 4w + m in bits 8m + 7 to 8m, w = 0 to 31). Output
beam ob of a plane is stored in these banks and addresses.

::

    bank    = {ob[0], plane, w[0]}                       (0 to 7)
    address = {half, ob[3:1], w[4:1]}                    (1 + 3 + 4 = 8 bits)

Real beams are the odd output beams and synthetic beams the even ones, so in each plane the lanes
write two banks at a time. All lanes finish a word in the same cycle, every four advances, and the
write staging writes the four real words into one bank and the four synthetic words into another
over the next four cycles. The next word goes to the other word parity, so each bank takes at most
one write per cycle through port A. This carries 8 bytes per cycle, twice the acquired rate. Port B
only reads.

The two banks with the same beam parity and plane form a ``bank_pair`` (p = {beam parity, plane}).
For a voxel at output beams b and b + 1, one beam of each parity is needed in each plane, so every
pair serves exactly one of the four (beam, plane) combinations. Samples r and r + 1 lie in words
r >> 2 and (r + 1) >> 2, which are either one word or two neighbouring words of different parity.
So each pair reads both of its banks every cycle, at address {half, ob[3:1], ((w + 1) >> 1)[3:0]}
in the even bank and {half, ob[3:1], w >> 1} in the odd bank with w = r >> 2, and selects the two
samples. The pair then does the axial interpolation in its channel, and only four 10-bit values
travel on to the trilinear interpolator, while the 256 bits of read data stay in the channels.

Hand-over
---------

The reader starts tile N once its last word is written. The writer starts tile N + 2, which reuses
tile N's half, only after the last read of tile N. Ports A and B therefore never meet on one address.
An incomplete tile is not read for data, and its remaining writes land in its own half.

SRAM timing
-----------

The banks take 5.33 ns from clock to read data at the slow corner with the real clock slew and
load, or 5.60 ns with the 5% derate. Against the 7.352 ns period less 0.20 ns of uncertainty this
leaves 1.55 ns, and after the capture flop's setup and local clock skew about 1.2 ns for the wire.
Every SRAM output is therefore registered by a flop beside its pins with no logic in between, and
every SRAM input comes from a flop. Input hold is 1.04 to 1.16 ns at the slow corner and about
0.4 ns at the fast corner. Either the SRAM clock pins arrive at least 0.9 ns (slow) and 0.35 ns
(fast) ahead of the flops that drive them, or each input gets a delay cell, about 580 in all (eight
banks of about 53 inputs, two tables of 43 and the store with 73). The early clock also adds to the
read budget. Static timing at both corners decides. These figures come from the kit's Liberty
models before layout and are estimates.

Geometry unit
=============

A walker counts the voxels of the brick and steps the Cartesian position by the voxel pitch. The
probe sweeps its elevation planes about the lateral (x) axis, so the elevation angle is the angle in
the y-z plane. The first vectoring CORDIC therefore works on (y, z) and gives the elevation angle and
the range in the y-z plane, and the second works on that range and x and gives the lateral angle and
the slant range. Computing the lateral angle first would make surfaces of constant elevation into
cones.

A vectoring CORDIC scales its magnitude by its gain K = 1.6468. The first stage's range enters the
second stage scaled by K, so x must be scaled by K as well, or a voxel at 45 degrees would come out
at 31.3 degrees. The walker therefore steps x by K times the pitch (``PITCH_XK``), the origin is
written as K times x (``ORIGIN_XK``), and ``RANGE_SCALE`` holds 2^18 / K^2 to take out the gain that
both stages put on the slant range. The upper 8 bits of each angle address its angle table, whose
word holds the fractional beam or plane index and the slope to the next entry, and the lower 8 bits
interpolate. Subtracting the tile origins gives the tile-local coordinates.

The unit issues one voxel per cycle. The CORDICs, the range multiply, the table lookup and the
subtraction are pipelined, and each pipeline section has its own clock gate. The tables are written
only from the ring. A table write while the walker runs takes one cycle in which the walker issues
nothing, so the table's single port never sees a write and a lookup together.

Trilinear interpolator
======================

Two lateral interpolations and one in elevation turn the four axial values into the voxel. The output
FIFO has 64 entries, and the walker issues a voxel only against a free entry. It frees an entry for
every voxel that leaves the FIFO. The FIFO must hold at least the round trip from the walker's issue
to the FIFO, about 50 cycles, so that ``voxel_tready`` never stalls the pipeline and a ready renderer
gets one voxel per cycle.

Coverage
========

The footprint of a tile is fixed (output beams 1 to 15, or 0 to 15 with continuation, its two planes
and samples 0 to 127), and a brick of 512 voxels must fit inside it. Laterally and axially the host
can always place the tile so that this holds. In elevation a tile spans only one plane spacing, and
a brick spans an angle that grows as it comes nearer to the probe. For example, with the y and z
axes in voxels, a brick at y = 100 to 107 and z = 20 to 27 spans 10.6 to 15.1 degrees of elevation,
so with planes 1 degree apart most of its voxels lie outside its tile's two planes and are sent as
0. Flat bricks (BZ = 2) reduce the effect but do not remove it near the apex.

This revision keeps the rule, sends every miss as 0 and counts it. The reference model reports the
miss share for the example geometry. We propose the x-run walk as the fix for a later revision. Each
tile walks only the runs along x at constant y and z that lie inside its footprint, so that the
bricks become sets of runs that the renderer and the host agree on. That changes the voxel port's
framing and needs the renderer's agreement, so it is not built now.

Example geometry
----------------

The example geometry is that of *Reference model*, section "Example scan geometry". The probe is
a swept sector with 128 beams over 38 degrees either side of the central beam, spaced evenly in
sin(theta), and 48 planes swept 30 degrees either side about the x axis, crowding towards the ends
of the sweep. The volume is 160 x 160 x 160 voxels at a pitch of one sample on every axis, centred
520 samples from the apex on the central beam. The host planner of the reference model picks each
tile's origin to cover the most voxels of its brick, and over the whole volume it finds these miss
shares.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``BRICK_SHAPE``
     - Brick
     - ``VOLUME_BRICKS``
     - Misses
   * - 0x45
     - 32 x 16 x 1
     - 5 x 10 x 160
     - 3.6%
   * - 0x44
     - 16 x 16 x 2
     - 10 x 10 x 80
     - 4.3%
   * - 0x33
     - 8 x 8 x 8
     - 20 x 20 x 20
     - 15.7%

The example therefore uses 32 x 16 x 1 bricks. Thin bricks keep the share low near the central
plane, and it grows towards the ends of the sweep, where the planes crowd and a brick straddles
more of them.

Control ring
============

The ring node decodes packets addressed to its id and forwards every byte with a latency of two
``clk_ring`` cycles. It holds the registers on ``clk_ring``. The bridge sends register and table
words into the core over a four-phase request and acknowledge channel with held data, one word per
transfer, and the core's counters come back one at a time over a second channel of the same kind.
A sender raises a request only while it sees the acknowledge low, the held data registers take no
reset, and every crossing signal goes through a two-flop ``synchronizer``. On the core side,
``core_config`` keeps a pending copy of the settings and the fill-side and read-side applied copies,
and it sets ``config_loaded`` once a whole set has reached the pending copy in order. The rules for
when settings take effect are in *Scan converter ports and registers*, section "Configuration
crossing".

The settings change only between volumes, and two parts of the core use them at different times.
The fill side interpolates tile N + 1 while the read side walks tile N. Each side therefore takes the
pending copy at its own first tile of the new volume. The core takes each register word into a
hold of one word as soon as it crosses, so that table words never wait behind it, and moves it into
the pending copy only while no volume_start tile waits for its walk. Both sides therefore use the
same set. A volume_start header waits while register words are on their way, so that the words of
one update reach the same volume.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 7.352 ns (136.02 MHz)
     - 0.20 ns
     - 0.05 ns
   * - ``clk_ring``
     - 40 ns (25 MHz), asynchronous to ``clk_core``
     - 1.00 ns
     - 0.05 ns

``clk_core`` is four times the front end's 34 MHz sample clock, but the block has no port on that
clock. Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the
fast corner. Paths between the two clocks go only through synchronizers and held data, and are
constrained to one ``clk_core`` period as a maximum delay.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - both at 40 ns

Each domain has its own reset (``rst_core_n``, ``rst_ring_n``), asserted asynchronously and released
through a ``reset_synchronizer``. What each reset does alone, and its minimum length of 200 ns, are
given and derived in *Scan converter ports and registers*, section "Resets". The SRAM enable flops
take their reset synchronously so that an asynchronous reset cannot cut an access short, and the
valid bits that qualify the datapath clear asynchronously.

Clock trees
-----------

The clock network is built by the flow's own clock-tree stage from the floorplan, without the
kit's tree builder. This is the network of release 1.1 and later; release 1.0 was built with the
tree builder, padded by delay stages and a clock ECO (run record *Release 1.0: both revisions from
one make signoff*). ``clk_core`` enters on the west edge at y = 1036 um and runs on a trunk of
sg13g2_buf_16, one every 800 um at most, along the pin's height through the north band to a
distribution point in the channel of bank pair 2, at the height of the registers' centroid. From
there four branches of three sg13g2_buf_16 each (one every 600 um at most, since the buffer at the
distribution point drives the first part of all four), upright first so that none crosses the notch, run
to the tap points of the north band, of each half of the bank block and of the east arm. Every clock
net above the leaves, trunk and branches included, is routed on Metal4 and Metal5 with the default
rule. A rule of twice the width and spacing on the trunk and branches was tried and given up, since
the detailed router of the ECO rounds broke those nets' connectivity (DRT-0206).

Below the taps the registers fall into domains: the registers behind each of the nine ``clk_core``
clock gates (one per lane, four in the geometry unit, one in the trilinear interpolator), and the
registers on the clock itself, split among the four taps by distance. Each gate stands at the
centroid of its registers, outside the strip and the row above it, and drives an sg13g2_buf_4 or
sg13g2_buf_8 beside it. Each domain gets a feed buffer at its tap, which drives the gate or the
domain's top buffer. A domain's registers are gathered under leaf buffers, at most 8 registers
within 120 um (half perimeter) each, and the leaf buffers under an H-tree over the domain's box: each
level's buffer stands at the centre of its box and drives the buffers of the box's non-empty
quarters, or of its two halves across the longer side while the quarters' wires would be longer than
1000 um, until a cell holds at most 8 leaf buffers. So every register of a domain has the same
number of stages below its tap, and each buffer of a level sees the same wire to its parent. Every
buffer is the smallest of sg13g2_buf_1 to sg13g2_buf_16 that gives at most 130 ps of slew at its loads
at the slow corner on placement's estimate, since the extracted wires read up to 15 ps more. The
stage reads these slews, and the arrivals of the balance below, after rebuilding the timing graph and
reading the constraints again, since the timer's incremental update kept stale slews after the
stage's edits and once let an sg13g2_buf_2 on 154 fF (504 ps) pass for one under 130 ps.

The domains differ in span, and a gate with its buffer is slower than the levels of a tap's own
tree, so each domain whose registers end earlier than the clock's latest gets sg13g2_buf_2 stages in
front of its top buffer, and each leaf buffer whose registers all arrive more than 0.38 ns
ahead of the latest gets one stage of its own. These stages exist only for balance, and the
clock-tree stage counts them by kind. ``clk_ring`` has the same structure from the south pin, with
one tap at the ring node and fan buffers for its 19 domains, and its domains are balanced only where
they end more than 0.3 ns early.

Once routed, the leaves of a domain spread by 0.22 to 0.44 ns at the slow corner, and the domains
move against each other by up to 0.2 ns, so the skew reads about 0.6 ns. A clock ECO on the routed
database (flow/eco_clock.tcl) therefore moves each domain by whole sg13g2_buf_2 stages in front of
its top buffer, on the extracted arrivals, until the domains end within a stage of the latest, and
gives a stage to each leaf buffer whose registers all arrive more than 0.40 ns ahead of the latest.
In revision A this takes 86 stages (run record *Clock ECO fixes: run clock_eco*). Before the last
ECO round, a clock net whose sg13g2_buf_16 driver still leaves a load over 145 ps gets an sg13g2_buf_8
halfway to that load (flow/eco_clock_repeaters.tcl), since the rounds cannot size that driver
further. One net of revision B needs it, the level-7 net of the elevation CORDIC's tree round the
notch's corner. The stage treats a clock port's own net alike, since the top's driver cannot be
sized either: ``clk_core``'s pin drives its first trunk buffer about 650 um away and read 150.8 ps in
run eco_ready, so that net gets a repeater too.

After the last round, a path that still fails setup gets an sg13g2_buf_8 beside the driver of its
slowest net (flow/eco_long_wires.tcl). The rounds' setup repair cannot buffer a net on the extracted
parasitics, and their estimate can take a net that routes round a bank for a short one. Every route
stage also checks that no net with pins is left without a wire, gives such nets a full global route
and a detailed route of their own, and stops if any stays unrouted.

Note that a gate gets its clock at its tap, about 2 ns ahead of its registers at the slow corner, so
the logic that sets its enable has that much less of the period. The enables are timed by the
gating checks at every corner, and the clock-tree stage's setup repair sees them as any other path.

The SRAM clock pins have a tree of their own from ``clk_core``: a leaf buffer beside each SRAM, a
branch buffer for up to four SRAMs within 500 um, and for each branch a chain of sg13g2_buf_16 from a
root at the port, one every 600 um at most, through the north band and the channel beside the inner
corner. The SRAM branches thus leave the port ahead of the register trunk. Where they would lead the
registers that drive an SRAM by less than 1.0 ns at the slow corner or 0.42 ns at the fast one on
placement's estimate, the register trunk gets sg13g2_buf_16 stages after the port (see "SRAM
timing").

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure, both modes
     - Slow
     - Typical
     - Fast
   * - Slew at every pin of the trees (buffers, gates, registers, SRAMs)
     - 150 ps
     - 150 ps
     - 150 ps
   * - Skew among the registers of one clock
     - 0.60 ns
     - 0.45 ns
     - 0.35 ns
   * - SRAM clock pin ahead of every register that drives the SRAM
     - 0.90 ns
     - reported
     - 0.35 ns

The register-to-register paths are timed on the built trees, so skew enters the timing derivation
only at the ports and at the SRAMs. The port budgets count from the registers' mean clock arrival,
and a port register lies at most half the skew from it, which keeps it within sign-off's port skew
of 0.5 ns at every corner. The SRAM lead is the input hold derived in "SRAM timing", and it is
checked against each SRAM's own driving registers rather than the mean. The figures are measured
by scripts/clock_tree.tcl on the final database of each revision, with parasitics extracted as
sign-off extracts them.

Clock gating and scan
=====================

Clock gating is explicit in the RTL through ``clock_gate``, which holds one sg13g2_slgcp_1 with its
SCE pin on ``scan_en``. There is one gate per interpolation lane (enabled while the lane is busy), one
per pipeline section of the geometry unit, one for the trilinear interpolator and one per register
group of the ring node. The SRAMs are gated by their own enables.

Full scan uses 8 chains. Chain 0 holds every ``clk_ring`` flop, and chains 1 to 7 split the
``clk_core`` flops by location, so that each chain stays in one region of the floorplan. No chain
mixes clocks, and none ends on the first stage of a synchronizer. The scan ports are declared in the
RTL with ``scan_out`` tied low, and the flow stitches the chains and connects them.

Floorplan
=========

The die is an L in a 2:1 bounding box, whose north-east corner (40% of the width by half the height)
is taken by the volume renderer. The outline below was derived at RTL freeze from the routed
standard-cell area, at 51.4% utilization. The trial placement (run placement_trial) and the first
full pass (run first_pass) used a smaller trial outline of 2903.04 x 1451.52 um.

Size
----

Utilization is the standard-cell area (fill excluded) over the core area less the macro area.

.. list-table::
   :header-rows: 1
   :widths: 40 15 25 20

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 8
     - 702.83 x 136.97
     - 770,133
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2
     - 416.64 x 118.78
     - 98,977
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - 784.48 x 64.36
     - 50,489
   * - Total
     -
     -
     - 919,599

An L of height h in a 2:1 box has the area 2h^2 - 0.4h^2 = 1.6h^2. At 51.4%, cells of area A need
A / 0.514 beside the macros, so h = sqrt((919,599 um2 + A / 0.514) / 1.6). We round h to whole steps
of four rows (15.12 um, a whole number of 0.48 um sites), so that the inner corner lies on a row
edge, and then round the notch width to whole sites.

The first full pass routed 1,345,590 um2 of standard cells. Its clock trees were built of
``sg13g2_buf_16``, and the flow now builds them of ``sg13g2_buf_8``, which measured 49,283 um2 less
on the same placement at the clock tree stage (run record *First full pass to GDS*). With
A = 1,345,590 - 49,283 = 1,296,307 um2, h = 1466.6 um, which rounds to 97 steps.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Outline at RTL freeze
     - Figure
   * - Bounding box
     - 2933.28 x 1466.64 um (4,302,066 um2)
   * - Notch (north-east)
     - 1173.12 x 733.32 um
   * - Inner corner
     - (1760.16, 733.32)
   * - Core (L area)
     - 3,441,793 um2
   * - Area for standard cells
     - 2,522,194 um2
   * - Standard-cell area A
     - 1,296,307 um2
   * - Utilization
     - 51.4%
   * - South strip
     - 16 rows, 60.48 um (7.03% of the area for standard cells)

Placement
---------

The beam buffer sets the floorplan. Its SRAMs have all their pins on one long edge, on Metal2, and
block Metal1 to Metal4, so Metal5 (horizontal) is the only signal layer over them. The eight banks
are therefore turned on their side (R90 and R270), 137 um wide and 703 um tall, in four pairs whose
pin edges face a vertical channel. Neighbouring pairs stand back to back, since their outer long
edges carry no pins, 1.92 um apart. The banks' NWell reaches that edge and their Metal2 comes within
0.03 um of it, so abutted banks would break the kit's NWell and Metal2 spacing (NW.b, M2.b), and
1.92 um also clears the 1.80 um that NW.b1 asks between wells of different nets. The channel and the
band of the ring node under the banks grow with the outline, from 80 um and 22 rows at a height of
1220 um, and the channel is rounded to whole sites. At the freeze outline the channel is 96.00 um, so
a pair with its channel is 2 x 136.97 + 96.00 = 369.94 um wide. The four pairs and the three gaps
take 1485.52 um of the 1760.16 um of the west part, from (178.64, 158.76) up to
y = 861.59 um, and end one channel short of the notch edge, so that the voxel handshake pins there
stay reachable and the gap holds a strap pair. The pin edges keep a halo of 5 um, which leaves 86 um
in each channel for the capture flops, the word select, the axial interpolation and the tie cells.
The channels carry the vertical buses on Metal2 and Metal4. Since Metal5 runs east-west, a net whose
pins lie along a channel has only the channel's Metal2 and Metal4, so the channels are kept for the
pairs' own logic: the placement script holds the four pair channels and the one beside the inner
corner to 40% during global placement (partial blockages, taken off before legalization). Packed to
60% without them, with the trilinear interpolator's read selects in the channel of pair 3, the
channels sent 61 nets more than 200 um round the banks at the global route; with them, none (run
record *Clock trees and routing reworked*). The rows under the plane table take no cells, since its
pins lie on its north edge.

Write data enter the channels from the line interpolator above, the voxel coordinates enter from
below and climb to the read address pins in the middle of the edge, and the four axial results leave
at the bottom towards the trilinear interpolator at the inner corner.

The flow's antenna check counts an SRAM input's gate but not the SRAM's own wire behind the pin,
which the kit's view gives per pin (``ANTENNAMAXAREACAR``), up to 82 of the cumulative limit of 200
at the address pins and at most 24 at every other input. The kit's antenna deck on the GDS, with a
driver or diode counted only from the metal that joins it, reads still more: 217 to 222 at three
banks' ADDR[3] inputs (21.5 of own wire) where the flow's check read 68 (run record *Layout fixes:
bank gaps and SRAM address diodes*). The placement stage therefore puts an ``sg13g2_antennanp``
beside every SRAM address input that logic drives, 150 in all, fixed before global placement, and
the route stages repair every other ratio to 15% under the limit. The floorplan check fails on an
address input without a diode within 40 um on its net. This does not yet hold every input on the GDS:
in run record *Layout fixes 2* two write data inputs of one bank read 218.3 and 219.6, so the data
inputs need diodes as well, for which revision A has no area left under 52%.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Region
     - Holds
     - Extent at the freeze outline
   * - North band, west part
     - beam input, line interpolator, neighbour store along the north edge
     - y = 866.59 to 1466.64 um, about 1,006,000 um2 beside the store
   * - Bank channels
     - capture, word select, axial interpolation
     - 86.00 x 702.83 um, about 60,400 um2 per channel
   * - Below the banks
     - ring node, bank read control
     - y = 64.26 to 153.76 um, about 132,000 um2 under the bank block
   * - East part
     - angle tables, geometry unit, trilinear interpolator
     - 1173.12 x 733.32 um, about 761,000 um2 beside the tables

The global router takes the banks, which are ``CLASS BLOCK`` macros, as closed on Metal5 as well,
although they obstruct nothing above Metal4. The flow therefore sets the 2P master to a core cell for
the global route alone (run record *Global-route overflow over the beam buffer banks*), and the
detailed router reads the real obstructions.

The neighbour store stands at (332.92, 1394.82) with its pins down towards the lanes. The angle tables
sit at x = 2513.475 um in the east part with their pin edges facing each other across the geometry
unit, table 0 (beam) at y = 608.58 um under the notch's south edge and table 1 (plane) at
y = 90.72 um above the strip. The x of the store and of the tables puts the SRAMs' upright Metal4
supply bars under the TopMetal1 strap pairs. The trilinear interpolator lies under the notch's south
edge beside the inner corner, next to the voxel pins.

Pins
----

The beam port, ``clk_core`` and ``rst_core_n`` sit on the west edge, beside the line interpolator.
The voxel port sits on both notch edges beside the inner corner, facing the renderer. The ring and
scan pins, ``clk_ring`` and ``rst_ring_n`` sit on the south edge. Pin sides and budgets for the top
are listed in *Scan converter integration notes*.

Power grid
==========

Signals use Metal1 to Metal5. The grid uses Metal1 rails along the rows and TopMetal1 straps above
them, which run vertically. The block's supply pins are its TopMetal1 straps, which the top joins
from TopMetal2 where its straps cross them, so the block draws nothing on TopMetal2. Over the
SRAMs, the TopMetal1 straps are laid over the macros' Metal4 supply bars with via stacks where they
overlap. The bars stand upright in the angle tables and the neighbour store, so the straps are
aligned on them, and they lie across the straps in the rotated banks. There are no Metal5 straps,
so Metal5 stays free for signals over the macros. Over the banks each stack has one row of cuts
(five Via4 and two TopVia1 cuts), 0.62 um of the bar's 4.42 um on Metal5: stacks as tall as the bars
closed half the Metal5 tracks of every strap pair that a route crosses over a bank, and the detailed
router's violations gathered there (run record *Clock trees and routing reworked*).

The static drop is at most 3% per rail, 32.4 mV at 1.08 V, measured from the block's TopMetal1 pins.
Taking 60 mW at 1.08 V (56 mA) as a working figure until the workload run gives the power, a Metal1
rail (0.44 um wide, 0.307 ohm/um) fed from straps 78.68 um apart drops under 0.1 mV, and a 2.2 um
TopMetal1 strap (0.0095 ohm/um) fed every 200 um by the top's TopMetal2 drops well under 1 mV. The
drop is thus set by the via stacks and by the local current of the SRAMs. The grid script places
VDD and VSS straps in pairs 5.62 um apart at a pitch of 78.68 um (seven periods of the SRAMs' supply
bars), so a pair lies in every bank channel. Sign-off measures the static drop with the workload's
activity, and the pitch is tightened over the SRAMs if needed.

The grid is built on the bounding box and then cut to the L. Rails and straps keep their parts on
either side of a notch edge, but a via stack that crosses an edge is removed whole. The inner corner
lies on a row edge, so the top row of the east arm (y = 729.54 to 733.32 um) has its VSS rail
centred on the notch's south edge, and a stack there would reach 0.63 um into the notch on
TopMetal1. In release 1.1 that rail therefore had no stack east of the corner, and about 750 um of
cells drew their VSS through the one stack at its west end. This gave the release's worst VSS drop,
0.47% (5.63 mV, run signoff_1_1), at the geometry unit's sg13g2_buf_2 clock buffers near
x = 2425 um, where VDD read 0.15%. A trial with stacks added on that rail, on copies of release
1.1's final databases, read 0.21% (revision A) and 0.22% (revision B). Those stacks cannot be drawn
without reaching into the notch, so the grid script removes the row instead, from the corner at
x = 1760.16 um to the beam table's halo at about 2508 um (2,830 um2 of sites), and draws no part of
that rail east of the corner. The rows below it keep their rails and stacks.

Strip change
============

The strain-elastography engine to the south grows for the second stepping, so revision B gives up a
strip along the whole south edge. The strip is the smallest whole number of rows that removes at
least 7.0% of the area for standard cells. At the freeze outline one row is 2933.28 x 3.78 =
11,088 um2, which is 0.440% of 2,522,194 um2.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Rows
     - Removed
     - Revision B utilization
   * - 15
     - 6.59%
     - short of 7.0%
   * - 16
     - 7.03%
     - 51.4 / (1 - 0.0703) = 55.3%

The strip is therefore 16 rows (60.48 um). Revision B stays at or below 56% only while revision A is
at most 56 x (1 - 0.0703) = 52.06%, so revision A is sized at 51.4%, and the 0.7 points left in
revision B are about 16,500 um2 for the ECO's buffers. No macro and no clock gate may stand in
the strip or in the row above it, so the CI floorplan check fails on a clock gate below y = 64.26 um
(17 rows) and on a macro whose halo reaches below that line.

The change is a script on revision A's routed database (flow/strip.tcl). It measures the depth
again on revision A's rows, raises the south die and core edges, deletes the strip's rows, rails,
straps and via stacks, moves the south pins up with their order and spacing, and moves the strip's
cells up while every other cell stays locked, so that only they move. All signal nets are then
routed again from a new global route, since the moved cells land on the wires of nets that pass
over their new sites. Macros, clock gates, the netlist (apart from buffering and sizing) and all
other pins stay. At most 20% of the standard-cell instances may move, and scripts/check_strip.tcl
reports the share (4.20% in the trial on an earlier revision A, run record *Trials of the strip
change*). Under the banks the strip takes 16 of the ring node's 42 rows, so the cells there crowd
the rows that are left. The change is proved equivalent to the frozen netlist and signed off again
with the same limits.

Spare cells and stepping field
==============================

Release 1.1 could take no logic fix once its base layers were made. All of its cells were in use,
and ``ID`` was a constant folded into the read logic, so software could not have told a fixed part
from the first one. Release 1.2 puts spare cells and a metal-programmable stepping field into the
base layers of both revisions. A late fix is then a change of Metal1 to Metal5 on the release's
routed database, which needs new metal masks but no new base. The function, pins, macros, outline,
strip and clock structure are those of release 1.1.

Islands
-------

The spares stand in 70 islands of 18 cells, with the same content in every island.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 48

   * - Cell
     - Count
     - Kind in the name
     - Connection while unused
   * - sg13g2_nand2_1
     - 2
     - ``nand2``
     - inputs tied low, output open
   * - sg13g2_nor2_1
     - 2
     - ``nor2``
     - inputs tied low, output open
   * - sg13g2_inv_1
     - 2
     - ``inv``
     - input tied low, output open
   * - sg13g2_a21oi_1
     - 1
     - ``a21oi``
     - inputs tied low, output open
   * - sg13g2_mux2_1
     - 1
     - ``mux2``
     - inputs tied low, output open
   * - sg13g2_xor2_1
     - 1
     - ``xor2``
     - inputs tied low, output open
   * - sg13g2_buf_4
     - 1
     - ``buf4``
     - input tied low, output open
   * - sg13g2_sdfrbpq_1
     - 2
     - ``flop``
     - D low, RESET_B high, clocked from ``clk_core``, SCE from ``scan_en``, on a scan chain
   * - sg13g2_antennanp
     - 2
     - ``antenna``
     - open
   * - sg13g2_tielo
     - 3
     - ``tielo``
     - drives ``spare_NN_low_0`` to ``_2``
   * - sg13g2_tiehi
     - 1
     - ``tiehi``
     - drives ``spare_NN_high_0``

An instance is named ``spare_NN_KIND_K``, with NN the island (00 to 69) and K counting from 0 within
the kind, for example ``spare_05_nor2_1``. The cells fill two abutting rows 37.44 um wide. The lower
row holds the two flops with the tie-low and tie-high cells between them, and the upper row the
gates, the other two tie-low cells and the diodes. An island is 263.1 um2 of cells. The gates cover a
small change of a few terms, the buffer can drive a net to a distant load, and the mux builds an
enable in front of a flop's D, since the spare flops sit on ungated leaves (below). The diodes are
for antenna ratios, because a metal-only change cannot place new ones.

Where the islands stand
-----------------------

The aim is that every standard cell has a full island within 250 um (Manhattan, to the island's
centre), so that the wires of a fix stay short enough to time and to keep within the antenna ratio.
The bounding box is cut into 15 x 7 tiles of 195.55 x 209.52 um, and each tile gets one island at
the legal two-row spot nearest its centre. A cell lies at most 97.8 + 104.8 = 202.5 um from its
tile's centre, which leaves about 47 um for the island's offset from the centre. Islands may not
stand in the strip or the row above it (below y = 64.26 um), in a macro's 5 um halo, in the notch or
in a full placement blockage (the rows under the plane table), and the grid leaves out the bank
block, which has islands of its own. A tile with no legal spot gets no island, and 62 islands
stand on the grid.

The bank channels need their own. A channel is 86 x 703 um between two banks, so with islands only
above and below the bank block, a cell in the middle of a channel would be 351 um from the nearest,
and the next channel is 370 um away. Each channel therefore gets two islands, centred across it at
one third and two thirds of its height.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Channel islands (lower-left corner)
     - Position (um)
   * - x, pairs 0 to 3
     - 350.40, 720.48, 1090.08, 1460.16
   * - y, both islands of a channel
     - 389.34 and 623.70

Between its two islands a channel cell is at most 117 um along the channel and 43 um across from
one of them, and the ends of a channel are reached from the grid islands in the north band and in
the ring node's band below. scripts/check_spares.tcl measures the worst reach on the final database
of each revision. Revision B keeps every island in place, since the strip holds none, and
scripts/check_strip.tcl holds every spare and revision cell of revision B in revision A's place.

Ties
----

An island has 21 pins to tie low (the 19 gate inputs and the two flops' D) and 2 to tie high (the
flops' RESET_B). The kit's fanout limit is 8, and the resizer does not buffer constant nets, so an
island has three tie-low cells, with 6, 8 and 7 loads, and one tie-high cell with 2. Every tie net
stays inside its island.

Spare flops
-----------

The spare flops are sg13g2_sdfrbpq_1, the scan flop that every register of the design becomes.
A plain flop would stop the scan stitching and fail the floorplan check, and a flop with its clock
tied would be an unclocked register, which sign-off's ``constrained`` check refuses. The islands
connect the spare flops to the ``clk_core`` port net, so the clock-tree stage takes them as sinks of
the ungated ``clk_core`` domains. Each one lands in a leaf cluster of at most 8 registers within
120 um like any other register, and the fanout limit holds when an ECO uses it. A spare flop on a
gated leaf would give an ECO register the enable of unrelated logic, which is why only ungated
leaves take them. ``scan_en`` drives their SCE, and the scan stitching puts each one into the chain
of its region, so a flop that an ECO uses is already clocked and scanned. ``clk_ring`` has no spare
flops.

Fixed cells
-----------

The islands are placed FIRM before global placement. From then on their gates, ties and diodes and
the tie nets are dont_touch, so no repair, legalization, tie repair or ECO round moves, resizes,
removes or rewires them. Note that dont_touch also keeps ``global_connect`` off a cell, so the
islands' supply pins are connected before it is set. The spare flops are FIRM but not dont_touch,
because the clock-tree stage reconnects their clock pin to a leaf and hold repair may buffer their
scan input. scripts/check_spares.tcl holds their master and place instead. Only the metal-only ECO
stage lifts dont_touch, and only around its own edits.

Budget
------

The spares have no budget of their own beyond the utilization limits of 52% (revision A) and 56%
(revision B). The 70 islands take 18,416 um2, which is 0.73 points of revision A's utilization
(2,522,194 um2 for standard cells) and 0.79 points of revision B's (2,344,789 um2). Added to release
1.1's final figures of 50.94% and 54.99%, that gives about 51.7% and 55.8%. With the fixes at the
ports and the rounds' repair, release 1.2 measures 51.96% and 55.97% (run release_1_2,
scripts/utilization.tcl), so both revisions are within 0.04 points of their limits.

Stepping field
--------------

``ID`` (ring address 0x00) reads 0x5343_0001 as before, now with defined fields: the device code
0x5343 in bits 31:16, the base stepping 0x00 in bits 15:8 and the metal stepping 0x01 in bits 7:0
(``DEVICE_CODE``, ``BASE_STEPPING`` and ``METAL_STEPPING`` in the package). The device code and the
base stepping are constants in the read logic, so the base stepping changes only with a new base
layer set. Each bit of the metal stepping comes from a ``revision_cell`` in ``register_ring``
(``g_stepping[0]`` to ``[7]``), which holds an sg13g2_tiehi (``u_high``) and an sg13g2_tielo
(``u_low``). Synthesis keeps both, the bit's net is on the one that gives its value, and the other's
output is open. A metal-only ECO moves a bit's net from one cell of its pair to the other. Going
from 0x01 to 0x02, for example, moves bit 0 from ``u_high`` to ``u_low`` and bit 1 from ``u_low``
to ``u_high``.

After global placement the 16 cells are placed FIRM in one row, the pairs side by side in bit order
(tie-high, then tie-low), at the legal spot nearest the centre of the ring node's registers and
outside the strip and the row above it. In run eco_ready the row starts at about (2522, 386) um, and
the ring node's centre is at (2538, 390) um. The cells and the 8 bit nets are dont_touch before the
placement stage's tie repair, and the 40 um merge of tie cells skips dont_touch ties. Without this,
``repair_tie_fanout`` would put a new tie beside each bit's load and the merge would join bits 7 to 1
onto shared tie-low nets, so that a metal change of one bit would change every bit on its net.

Sign-off of the spares
----------------------

Sign-off's ``equiv``, ``rtl``, ``structure`` and ``constrained`` checks need no listed exception for
the spares. Their outputs drive nothing, so they add no compared output. The spare flops are
registers whose outputs reach only the next scan input, which functional mode holds off through
``scan_en`` (the ``[[inserted]]`` entry already holds ``scan_en`` = 0), and their clock pins are on
``clk_core``. The revision cells are in the RTL and in the synthesized netlist, so ``equiv`` and
``rtl`` compare them like any other cell. The check that this holds is sign-off's ``equiv``,
``rtl``, ``structure`` and ``constrained`` on run eco_ready.

Metal-only ECO
--------------

A late fix starts as a patch to the RTL. The ECO file is written by hand from it, as a few
connection changes on the nets of the released netlist that name spare pins and nets, because a
fresh synthesis maps far more than the changed cone. Its lines are ``net NAME`` (a new net),
``connect INST/PIN NET``, ``connect INST/PIN pin:INST2/PIN2`` (join the other pin's net),
``disconnect INST/PIN`` and comments starting with ``#``.

flow/eco_metal.tcl applies the file to a release's final database. It lifts dont_touch only around
each edit, takes up and routes again only the touched nets, on Metal1 to Metal5 with the fill in
place, and checks the antenna ratio on them. It adds, removes, moves, resizes and swaps no instance,
fill included, and checks that itself, since sign-off's ``frozen`` item ``base_layers`` compares
them. A timing or antenna miss can therefore be fixed only by a change of layer or with spare cells.
An antenna violation, for example, is mended by connecting a spare diode to the net in the ECO
file. The stage then writes the final database, DEF, netlist and reports, and the GDS and views
follow as for a release. Note that the detailed router may still rework wires next to a touched
net, so the antenna check of the whole block in the final stage must pass as well.

The ECO is proved by a sign-off configuration of its own with the same limits: ``equiv`` against
the patched RTL's synthesis, ``rtl`` against the patched RTL, ``frozen`` with ``base_layers``,
``pins`` and ``outline`` against the release's final database, the testbench with the changed
behaviour, and every other check as for a release. ``make eco-rehearsal`` runs the whole procedure
once on revision A with a sample change that is not part of any release.
