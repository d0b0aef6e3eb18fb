=====================================
Scan converter ports and registers
=====================================

The scan converter takes tiles of acquired echo data on its beam port, writes out one 8-bit voxel
per cycle on its voxel port, and is configured over the control ring. This document states what is
seen at those ports and in the registers, exactly enough to build a testbench and a reference model
from it. Why the design is built this way is explained in *Scan converter specification*.

All arithmetic below is integer arithmetic on two's complement values. ``>>`` is an arithmetic
shift (floor), ``&`` a bitwise and, and a width in brackets is the width the result is kept at.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 7.352 ns (136.02 MHz)
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, low active, asserted asynchronously
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 40 ns (25 MHz), asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     -
     - ring reset, low active, asserted asynchronously
   * - ``beam_tdata``
     - in
     - 32
     - clk_core
     - header fields or four echo samples
   * - ``beam_tvalid``
     - in
     - 1
     - clk_core
     - beat offered
   * - ``beam_tlast``
     - in
     - 1
     - clk_core
     - last data beat of a tile
   * - ``beam_tuser``
     - in
     - 1
     - clk_core
     - 1 on a header beat
   * - ``beam_tready``
     - out
     - 1
     - clk_core
     - beat taken when high with ``beam_tvalid``
   * - ``voxel_tdata``
     - out
     - 8
     - clk_core
     - voxel value
   * - ``voxel_tvalid``
     - out
     - 1
     - clk_core
     - voxel offered
   * - ``voxel_tlast``
     - out
     - 1
     - clk_core
     - last voxel (511) of a brick
   * - ``voxel_tuser``
     - out
     - 1
     - clk_core
     - first voxel of a volume
   * - ``voxel_tready``
     - in
     - 1
     - clk_core
     - renderer takes the voxel
   * - ``ring_in_data``
     - in
     - 8
     - clk_ring
     - ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - clk_ring
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - clk_ring
     - ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - clk_ring
     - ring byte valid
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - chain inputs (chain 0 on ``clk_ring``, chains 1 to 7 on ``clk_core``)
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs, tied low in the RTL and connected when the chains are stitched

Every output comes from a flop, and no input reaches an output through logic alone. The top module
``scan_converter`` has two parameters, ``LANES`` (4 or 2, default 4) and ``RING_NODE_ID`` (7 bits,
default ``7'h21``).

Beam port
=========

The beam port is an AXI4-Stream slave. A beat is transferred in a cycle in which ``beam_tvalid`` and
``beam_tready`` are both 1.

Tile format
-----------

A tile is one header beat (``beam_tuser`` = 1) followed by 512 data beats (``beam_tuser`` = 0). It
holds 128 samples of 8 adjacent acquired beams in 2 adjacent elevation planes. The position of data
beat *i* (0 to 511) in the tile is given by its bits.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Bits of *i*
     - Field
     - Meaning
   * - 8
     - plane
     - tile-local plane 0 or 1
   * - 7
     - group
     - beams 0 to 3 (0) or 4 to 7 (1)
   * - 6:0
     - *k*
     - sample index 0 to 127

Byte *j* (bits 8j+7 to 8j) of a data beat is sample *k* of tile-local beam 4 x group + *j* in that
plane. The header beat carries these fields.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - continuation
     - the tile lies exactly 8 beams right of the previous tile, in the same planes and range
   * - 1
     - volume_start
     - first tile of a volume
   * - 8:2
     - beam_origin
     - acquired beam index of tile-local beam 0 (0 to 127)
   * - 14:9
     - plane_origin
     - acquired plane index of tile-local plane 0 (0 to 63)
   * - 24:15
     - range_origin
     - acquired sample index of tile-local sample 0 (0 to 1023)
   * - 31:25
     - reserved
     - ignored

The tiles map one to one, in order, onto the bricks of the output volume (see `Walk`_). A tile with
volume_start sets the brick position to (0, 0, 0), and its voxel 0 carries ``voxel_tuser``. The
continuation flag is only a promise by the host. The block does not check it against the origins.

Acceptance
----------

``beam_tready`` comes from a flop. The port feeds a small input buffer of three beats, and
``beam_tready`` is 1 while the core is out of reset, ``config_loaded`` is set (see `Configuration
crossing`_) or a tile is open, and the buffer has room for the beats still in flight. With
``LANES`` = 4 a data beat leaves the buffer every cycle, so ``beam_tready`` stays 1 through a tile.
With ``LANES`` = 2 a data beat leaves every second cycle, and ``beam_tready`` falls about every
other cycle.

A header at the head of the buffer opens its tile when ``config_loaded`` is set and the buffer half
that the tile needs is free, which is when the walk of the tile two before it has made its last bank
read. A header with volume_start also waits while register words are on their way to the core (see
`Configuration crossing`_). A header that reaches the head of the buffer while the open tile has
fewer than 512 data beats closes that tile as incomplete at once, whether or not it can open its own
tile yet. Until its tile opens, the header stays at the head of the buffer, the beats behind it fill
the buffer, and then ``beam_tready`` is 0. If the half is free when the header arrives, the tile
opens at once and no cycle is lost, except that a header that closes a short tile opens its own one
cycle later. ``TILE_COUNT`` counts the tiles opened.

``beam_tready`` is therefore 0 after a reset of the core until the whole register set has crossed
from the ring. The core sees a reset of the ring within 4 ``clk_core`` cycles of ``rst_ring_n``
falling, and a tile that opens before then uses the settings from before the reset. With a tile
open, its data beats are taken during and after a ring reset, and the next header waits until the
set has crossed again. The running volume goes on with its old settings.

Framing and incomplete tiles
----------------------------

Each of these events adds one to ``FRAMING_ERROR_COUNT``:

* a data beat transferred after a core reset and before the first header, which is dropped,
* a data beat transferred after the 512th data beat of the open tile, which is dropped,
* a kept data beat with ``beam_tlast`` = 1 that is not data beat 511, or data beat 511 with
  ``beam_tlast`` = 0. The beat is still used.

``beam_tlast`` is ignored on header beats and on dropped beats. A header that reaches the head of
the input buffer while the open tile has fewer than 512 data beats closes that tile as incomplete at
once, whether or not it can open its own tile yet (see `Acceptance`_). This adds one to
``INCOMPLETE_TILE_COUNT`` and clears the neighbour store's valid flag. An incomplete tile is walked
like any other and produces its brick on the voxel port, as 512 voxels of value 0 with the usual
``voxel_tlast`` and ``voxel_tuser``, and none of them counts as a miss. Its data are not used, and
it still advances the brick position.

Voxel port
==========

The voxel port is an AXI4-Stream master. Once ``voxel_tvalid`` is 1 it stays 1, with
``voxel_tdata``, ``voxel_tlast`` and ``voxel_tuser`` unchanged, until the renderer takes the voxel.
Voxels leave in walk order, and bricks in the order of their tiles. ``voxel_tlast`` is 1 on voxel 511
of every brick, and ``voxel_tuser`` is 1 on voxel 0 of a brick whose tile had volume_start.

Inside a brick, a renderer that holds ``voxel_tready`` at 1 gets a voxel every cycle but for one
cycle per table write, and between bricks the hand-over leaves a gap (see *Scan converter
specification*, section "Throughput").

``voxel_tready`` may stay 0 for any time. No voxel is lost or sent twice. The walker issues a voxel
only against a free entry of the 64-entry output FIFO, so a stalled renderer stops the walker, then
the freeing of buffer halves, and in the end ``beam_tready``.

Arithmetic
==========

The voxel values are fixed by the arithmetic below, bit for bit. The reference model implements
exactly this, and the testbench compares the voxel stream with it.

Line interpolator
-----------------

The synthetic beam between acquired beams *L* (left) and *R* (right) is built one output sample *c*
(0 to 127) at a time. Every sample index into *L* or *R* is clamped into 0 to 127 after all offsets
are added, and *L* and *R* are clamped separately. The index *c* + *j* itself is not clamped.

::

    D_d(i)   = |L[i + d] - R[i - d]|
    SAD_d(c) = D_d(c - 2) + D_d(c - 1) + D_d(c) + D_d(c + 1) + D_d(c + 2)        [11 bits]

    a = (L[c + 1] - L[c - 1]) + (R[c + 1] - R[c - 1])                         [signed]
    b = R[c] - L[c]                                                           [signed]

    if |a| < T or |b| < T           candidate set {-1, 0, +1}
    else if (a < 0) == (b < 0)      candidate set {0, +1, +2}
    else                            candidate set {-2, -1, 0}

    cost_d(c) = SAD_d(c) + (d != dir(c - 1) ? P : 0)                          [12 bits]
    dir(c)    = the candidate d of least cost_d(c)
    s[c]      = (L[c + dir(c)] + R[c - dir(c)] + 1) >> 1

*T* is the gradient threshold and *P* the penalty (register ``PENALTY``). Note that the sign test
counts 0 as positive, which matters only when *T* is 0. Ties go to the smaller \|d\| and then to the
negative d, so the order of preference is 0, -1, +1, -2, +2. dir(-1) is 0 at the start of every
beam, so each plane and beam starts the recurrence afresh.

In each plane, acquired beam *a* (0 to 7) is the real output beam 2a + 1 (r[c] = R[c] with R = beam
*a*), and its synthetic beam s is output beam 2a, built with L = beam a - 1. That gives 16 output
beams s0 r0 s1 r1 ... s7 r7 per plane. For beam 0, L is beam 7 of the previous tile in the same
plane, taken from the neighbour store. It is used only when the header has continuation set and the
store's valid flag is set. Otherwise s0 is a copy of r0. The valid flag is cleared by a core reset
and by an incomplete tile, and set when a tile has all 512 data beats.

*P* and *T* are those of the fill-side copy when the tile opens (see `Configuration crossing`_).

Geometry unit
-------------

.. _Walk:

**Walk.** The brick shape comes from ``BRICK_SHAPE``: BX = 2^lx, BY = 2^ly, BZ = 2^(9 - lx - ly). The
walk visits voxel *n* = i + BX x (j + BY x k) of the brick for *n* = 0 to 511, so *i* (x) runs
fastest, then *j* (y), then *k* (z). The brick position (bx, by, bz) is (0, 0, 0) for the first tile
after a core reset and for every tile with volume_start. Every other tile advances it by one brick,
bx fastest, then by, then bz, within NX, NY and NZ of ``VOLUME_BRICKS``, and after the last brick it
wraps to (0, 0, 0). The global voxel index is gx = bx x BX + i, gy = by x BY + j, gz = bz x BZ + k.

**Position.** Positions are 24-bit two's complement values that wrap on overflow, in units of 1/64 of
the axial sample spacing. The x coordinate is kept multiplied by the CORDIC gain
K = 1.646760 (16 iterations), and the host writes its x values that way.

::

    xk = ORIGIN_XK + gx * PITCH_XK                                            [24 bits]
    y  = ORIGIN_Y  + gy * PITCH                                               [24 bits]
    z  = ORIGIN_Z  + gz * PITCH                                               [24 bits]

**CORDIC.** Both stages use the same vectoring function. X and Y are sign-extended to 26 bits, and
the angle A starts at 0.

::

    for i in 0 .. 15:
        if Y >= 0:   X, Y, A = X + (Y >> i),  Y - (X >> i),  A + T[i]
        else:        X, Y, A = X - (Y >> i),  Y + (X >> i),  A - T[i]
    T[i] = round(atan(2^-i) * 65536 / pi)          (the angle unit is pi / 65536 rad)

X and Y wrap at 26 bits and A at 18 bits. The first stage takes X = y and Y = z and gives m1 = X and
the elevation angle phi = A. The second stage takes X = m1 (all 26 bits) and Y = xk and gives m2 = X
and the lateral angle theta = A.

**Range.** m2 is read as an unsigned 26-bit number, and RANGE_SCALE stands for bits 17:0 of the
register.

::

    wabs = ((m2 * RANGE_SCALE) >> 16) & (2^26 - 1)        (sample index x 256)

**Angle tables.** Table 0 maps theta to the beam index and table 1 maps phi to the plane index.

::

    t      = clamp(angle + 32768, 0, 65535)
    word   = table[t >> 8]
    base   = word[31:16]                        (unsigned, index x 256)
    slope  = word[15:0]                         (signed)
    index  = base + ((slope * (t & 255)) >> 8)  [18 bits signed, index x 256]

This gives beam_abs from table 0 and plane_abs from table 1.

**Tile-local coordinates.** The origins come from the tile's header.

::

    p  = beam_abs - beam_origin * 256
    u  = 2 * p + 256                    (output beam x 256, real beam a at (2a + 1) * 256)
    b  = u >> 8          wu = u & 255
    v  = plane_abs - plane_origin * 256
    pl = v >> 8          wv = v & 255
    s  = wabs - range_origin * 256
    r  = s >> 8          ws = s & 255

**Coverage rule.** A voxel is covered by its tile, and is a hit, when all of these hold:

* b >= 1, or b >= 0 when the tile has continuation set,
* b <= 14,
* pl = 0,
* 0 <= r <= 126.

In acquired units the tile covers beam positions 0 to 7 (from -0.5 with continuation), plane
positions from 0 up to but not including 1, and samples 0 to 127. Every other voxel is a miss. A miss
is sent as 0 and adds one to ``MISS_COUNT``. A hit reads output beams b and b + 1, planes 0 and 1
and samples r and r + 1 of its own tile, and no other. The host chooses the brick shape and each
tile's origin so that its bricks fall inside their tiles. Note that a brick spanning more elevation
than one plane spacing always has misses.

Trilinear interpolator
----------------------

For a hit, with S the samples of output beam *ob* in plane *q*:

::

    A(ob, q) = (S[r] * (256 - ws) + S[r + 1] * ws + 32) >> 6                  [10 bits]
    L(q)     = (A(b, q) * (256 - wu) + A(b + 1, q) * wu + 128) >> 8           [10 bits]
    voxel    = (L(0) * (256 - wv) + L(1) * wv + 512) >> 10                    [8 bits]

A miss gives voxel 0, and so does every voxel of an incomplete tile.

Control ring
============

Packets
-------

The ring is byte-wide on ``clk_ring``. A packet is 7 bytes on consecutive cycles with
``ring_in_valid`` = 1.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - bit 7 write (1) or read (0), bits 6:0 node id
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first (write data, or the reply of a read)
   * - 6
     - status, sent as 0 by the host

The node passes every byte on two ``clk_ring`` cycles after it arrives. For a packet addressed to its
own id, it puts the read data into bytes 2 to 5 of a read and ORs these bits into the status byte.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bit
     - Name
     - Set when
   * - 0
     - done
     - the node has executed the packet (every packet addressed to it)
   * - 1
     - refused
     - a write to a known address was not carried out
   * - 2
     - unknown
     - the address is not in the register map (a read returns 0)

A write takes effect when its status byte arrives. A packet cut short (``ring_in_valid`` low before
byte 6) is executed by no node, and a low cycle of ``ring_in_valid`` always starts a new packet.
Packets may also follow each other with no low cycle between them, and the byte after byte 6 is then
byte 0 of the next packet. Packets addressed to other ids pass unchanged.

Registers
---------

Registers are 32 bits. Bits outside the listed fields read as 0.

.. list-table::
   :header-rows: 1
   :widths: 7 22 9 13 49

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5343_0001
     - [31:16] device code 0x5343, [15:8] base stepping 0x00, [7:0] metal stepping 0x01
   * - 0x01
     - ``PENALTY``
     - RW
     - 0x0000_0410
     - [7:0] penalty *P*, [15:8] gradient threshold *T*
   * - 0x02
     - ``BRICK_SHAPE``
     - RW
     - 0x0000_0033
     - [3:0] lx, [7:4] ly, with lz = 9 - lx - ly
   * - 0x03
     - ``VOLUME_BRICKS``
     - RW
     - 0x0014_1414
     - [7:0] NX, [15:8] NY, [23:16] NZ, bricks per axis (1 to 255)
   * - 0x04
     - ``ORIGIN_XK``
     - RW
     - 0
     - [23:0] signed, x of voxel (0, 0, 0) times K
   * - 0x05
     - ``ORIGIN_Y``
     - RW
     - 0
     - [23:0] signed
   * - 0x06
     - ``ORIGIN_Z``
     - RW
     - 0
     - [23:0] signed
   * - 0x07
     - ``PITCH``
     - RW
     - 0x0000_0040
     - [15:0] unsigned, voxel pitch in y and z
   * - 0x08
     - ``PITCH_XK``
     - RW
     - 0x0000_0069
     - [15:0] unsigned, voxel pitch in x times K
   * - 0x09
     - ``RANGE_SCALE``
     - RW
     - 0x0001_799B
     - [17:0] unsigned, 2^18 / K^2
   * - 0x0A
     - ``TABLE_INDEX``
     - RW
     - 0
     - [7:0] entry, [8] table (0 beam, 1 plane)
   * - 0x0B
     - ``TABLE_DATA``
     - WO
     - 0
     - a write stores the word at ``TABLE_INDEX`` and adds one to the entry (wrapping in 8 bits).
       A read returns the last word accepted.
   * - 0x10
     - ``TILE_COUNT``
     - RO
     - 0
     - tiles opened
   * - 0x11
     - ``BRICK_COUNT``
     - RO
     - 0
     - bricks whose voxel 511 the renderer has taken
   * - 0x12
     - ``MISS_COUNT``
     - RO
     - 0
     - voxels sent as misses
   * - 0x13
     - ``FRAMING_ERROR_COUNT``
     - RO
     - 0
     - framing events (see `Framing and incomplete tiles`_)
   * - 0x14
     - ``INCOMPLETE_TILE_COUNT``
     - RO
     - 0
     - tiles closed before their 512th data beat

A write is refused (status bit 1, nothing changes) when it goes to ``ID`` or a counter, when it
writes ``BRICK_SHAPE`` with lx + ly > 9, when it writes ``VOLUME_BRICKS`` with a field of 0, and when
it writes ``TABLE_DATA`` while the ring side sees the core in reset or while an accepted table word
has not yet started to cross. One table word can thus wait while the one before it crosses (see
`Configuration crossing`_). A refused ``TABLE_DATA`` write leaves the entry where it was, so the
host sends the same packet again. Reads of 0x01 to 0x0B return the ring's own copy, which changes
when the write packet ends.

The counters are 32-bit ``clk_core`` counters that wrap, cleared by ``rst_core_n``. They cross to
``clk_ring`` one after another without end, and each of the ring's copies is refreshed at least
every 2 us, so a read shows the count as it was at most that long before. A read reply takes all
four data bytes from one value, which is taken from the copy when byte 2 leaves and held for bytes
3 to 5, so a read returns a value that the core sent, whole. ``MISS_COUNT`` counts a miss when the
geometry unit finds it. The walker issues at most 65 voxels ahead of the voxel port (the FIFO's 64
entries and the port register), so ``MISS_COUNT`` runs at most that far ahead. Once the voxel port
is idle, every counter is exact.

``ID`` tells software which part it runs on. The base stepping changes only with a new set of base
layers and the metal stepping with a fix in the metal layers alone, so a part with a metal fix reads
the device code and base stepping of its base and a new metal stepping.

The reset value of ``RANGE_SCALE`` is 2^18 / K^2 rounded, 96,667 (0x0001_799B).

Configuration crossing
======================

The ring keeps the registers on ``clk_ring``, and the core works from copies on ``clk_core``. One
four-phase request and acknowledge channel with held data carries register words and table words
into the core, one word per transfer. The handshake works at any ratio of the two clock frequencies.
The ring side sends, in this order of priority:

#. the whole set 0x01 to 0x09 in address order, the last word marked, after either reset,
#. an accepted table word,
#. each register written since it was last sent, in ascending address, with its current value.

A register written twice before it is sent crosses once, with the later value. The core takes
every register word into a hold of one word as soon as it crosses, and acknowledges it, so a
register word never blocks the channel. While a word is held, the ring side sends table words but
no further register word. The held word moves on into the core's pending copy of 0x01 to 0x09 when
no volume_start tile is waiting for its walk.

The core also keeps a flag ``config_loaded``. The flag is cleared by ``rst_core_n`` and while the
ring is in reset, and it is set when a whole set has moved into the pending copy in order. From then
on every register word updates the pending copy.

The core works from two applied copies. The fill side (*P* and *T*) takes the pending copy when a
tile with volume_start opens. The read side (brick shape, volume, origins, pitches, range scale)
takes it when the walk of that tile starts. A held register word waits between these two instants,
so both sides switch to the same set. An incomplete volume_start tile is walked like any other (see
`Framing and incomplete tiles`_), so it switches the read side when its zero brick starts. Table
words cross at any time, inside that window too. Until the first tile with volume_start after a core
reset, both sides use the reset values, so the DMA starts again with a volume_start tile after a
core reset.

A header with volume_start waits at the head of the input buffer while a register word is held in
the core or the ring side still has register words to send (the set after a reset, registers written
since they were last sent, or a write packet to 0x01 to 0x09 in the node from its byte 2 on). Writes
to 0x01 to 0x09 that are carried out, in packets that follow each other with no idle cycle and no
other packet between them, therefore reach the same volume. A packet that sends no register word,
such as a refused write or a write to ``TABLE_INDEX``, leaves bytes 0 and 1 of the next packet open
to a waiting header. While volumes stream, a register write is applied with the first volume_start
tile that opens more than 100 ns after the write packet's status byte has left the node, and a
volume_start tile that opens earlier may still use the old value. A write that comes while a
volume_start tile waits for its walk holds the next volume_start header back until that walk starts,
which takes about one tile period with the renderer ready.

While no volume_start tile waits for its walk, the transfer of a register word ends within 8
``clk_ring`` periods (2 x 3 ``clk_ring`` and 2 x 3 ``clk_core`` periods of synchronization, 284 ns),
and the set of nine words crosses within 3 us, counted from the release of the later reset. While the
walker runs, the transfer of a table word takes up to 14 ``clk_ring`` periods, because its
acknowledge waits for the angle-table write (below), which waits for the walker's free cycle to
reach the table.

A table word is acknowledged by the core only after the geometry unit has written it. The ring side
keeps one accepted table word until its transfer starts, and the held data keep it from then until
the acknowledge, across a core reset too, so an accepted word is written even if the core is reset
meanwhile. Writing the same word twice changes nothing.

Resets
======

Each reset is asserted asynchronously and released through a two-flop ``reset_synchronizer`` on its
own clock, which ``test_mode`` bypasses. No port accepts a transfer while the logic behind it is in
reset, so ``beam_tready`` and ``voxel_tvalid`` are 0 while the core is in reset, and
``ring_out_valid`` is 0 while the ring is in reset.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - What
     - ``rst_core_n`` alone
     - ``rst_ring_n`` alone
   * - Beam port
     - open tile and buffered beats lost, ``beam_tready`` 0 until the set has crossed again, then
       beats before the first header are dropped and counted
     - data beats of the open tile taken during and after the reset, and the next header waits
       until the set has crossed again
   * - Voxel port
     - voxels in flight lost, the brick being sent ends without ``voxel_tlast``
     - unaffected
   * - Applied settings
     - reset values until the next volume_start tile
     - unchanged, the running volume finishes with its set
   * - Pending copy
     - reset values, then the whole set from the ring
     - the whole set of reset values once the ring is back
   * - Angle tables
     - kept, a held table word is written again
     - kept, a held table word may or may not have been written
   * - Neighbour store
     - valid flag cleared
     - unaffected
   * - Brick position
     - (0, 0, 0) for the first tile
     - unaffected
   * - Counters
     - cleared. The ring answers with the values last received before the reset until the core,
       out of reset, sends its cleared counters again.
     - the ring's copies read 0 until the core sends them again
   * - Ring registers
     - kept, and writes go on (``TABLE_DATA`` refused while the core is down)
     - reset values, ``TABLE_INDEX`` 0
   * - Ring traffic
     - forwarded and executed as usual
     - lost, and after the release nothing is forwarded or decoded until ``ring_in_valid`` has been
       low for a cycle

After ``rst_ring_n``, a packet is served when its byte 0 arrives after the node's reset has been
released and ``ring_in_valid`` has been low for a cycle. A packet that starts earlier is dropped
whole, and none of its bytes is forwarded. With ``ring_in_valid`` low, the first byte that counts is
sampled on the fourth ``clk_ring`` edge after ``rst_ring_n`` rises (two for the synchronizer, one
for the low cycle, one for the byte).

Minimum length
--------------

Every control flop clears at the assertion, with no clock. Data registers without a reset, the held
data of the crossings among them, are qualified by flags that do. The held data of both channels
stay unchanged from request to acknowledge across either reset, and the core takes at most one word
per request while it is out of reset. The length is set by the other domain, which must see the reset
and return its side of both channels to idle before the reset ends. After the release, a
synchronizer starts from its reset value 0 and would hide a high level from the other side for two
cycles, in which a sender could raise a request against an acknowledge that is still high. That
transfer would be taken as done without being captured.

For ``rst_core_n``, the ring side must see ``core_alive`` fall (at most 3 ``clk_ring`` periods, up
to one to the first sampling edge and two for the flop stages), so that it restarts the set. In the same time
it sees the status request fall, and it lowers its acknowledge on the next edge, which makes 4
periods (160 ns). One more period covers the wire and the 1 ns clock uncertainty of that level and
the core's own release, which comes only 2 ``clk_core`` edges (14.7 ns) after ``rst_core_n`` rises.
For ``rst_ring_n``, the same chain on the core side takes 4 ``clk_core`` periods (29.4 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reset
     - Needed
     - Minimum length
   * - ``rst_core_n``
     - 4 ``clk_ring`` periods + margin
     - 200 ns (5 ``clk_ring`` periods)
   * - ``rst_ring_n``
     - 4 ``clk_core`` periods
     - 200 ns (5 ``clk_ring`` periods)

We use 200 ns for both, alone or together, and in any order of release. Both clocks must run during
a reset, because the SRAM enable flops take their reset synchronously on the next ``clk_core``
edge. That way an asynchronous reset can never cut an SRAM access short.

Shared resources
================

This table lists every place where two requests can meet on one address or resource, with the
outcome.

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - Resource
     - Requests
     - Outcome
   * - Beam buffer bank, ports A and B
     - write of tile N + 2 and read of tile N, which share a buffer half
     - never meet, because tile N + 2 opens only after the last bank read of tile N. Ports A and B
       of one bank work in the same cycle on different halves.
   * - Beam buffer bank, port A
     - words of four lanes finished in the same cycle
     - written one per cycle over the next four cycles, in any order. Each bank takes at most one
       write per cycle.
   * - Beam buffer, both halves
     - the last four advances of tile N and the first beats of tile N + 1
     - different halves, the order is free
   * - Beam buffer, incomplete tile
     - writes still draining from a closed tile
     - land only in that tile's own half, which is not read for data
   * - Neighbour store, single port
     - one write and one read per 8 advances
     - in fixed, different cycles, so they never meet. Group 1 reads beam 3 of the same tile and
       plane, and group 0 reads beam 7 of the same plane of the previous tile, before this tile
       writes its own beam 7 there.
   * - Angle table, single port
     - table write from the ring and lookups of the walk
     - the write takes a cycle in which the walker issues nothing. Voxels issued before that cycle
       use the old word and voxels issued after it the new word, so of the voxels that leave the
       port after that cycle at most the walker's lead (see `Registers`_) use the old word.
   * - ``TABLE_INDEX`` and a held table word
     - an index write while a word waits to cross
     - the word keeps the entry it was accepted for
   * - Configuration channel
     - set, table words and register words
     - one transfer at a time, in the priority order of `Configuration crossing`_. A register word
       is taken into the core's hold at once, and while one is held only table words cross.
   * - Register write and apply points
     - a register word arriving between a volume_start tile's opening and its walk start
     - acknowledged and kept in the core's hold until that walk starts, then moved into the pending
       copy, and applied with the next volume_start tile
   * - Header with volume_start and a held register word
     - a volume_start header at the head of the input buffer while a register word is held in the
       core or still to be sent by the ring side
     - the header waits until no register word is held or left to send, so its tile opens with the
       new values
   * - Register write and ring read
     - read of a register written earlier
     - returns the ring's copy, whether or not it has crossed
   * - Counters and ring read
     - counter update during a read reply
     - the order is free, and the reply returns one value that the core sent, whole (see
       `Registers`_)
   * - Table write and core reset
     - a ``TABLE_DATA`` write during a core reset, or a held word when the reset comes
     - refused while the ring side sees the core down. A word already requested stays requested
       with its data and is written after the reset, possibly twice.
   * - Ring reset and held table word
     - ``rst_ring_n`` while a word waits or crosses
     - the word may or may not be written, and the host writes the tables again
   * - Ring reset and open tile
     - ``rst_ring_n`` in mid-volume
     - the data beats of the open tile are taken during and after the reset, the next header waits
       until the set has crossed again, and the volume goes on with its old settings
