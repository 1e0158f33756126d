.. ============================================================================
.. specification.rst : Ipoh-BSE strain engine specification
.. ============================================================================

===================================================
Ipoh-BSE Bragg-disk strain engine: specification
===================================================

1 Design
========

The Bragg-disk strain engine (BSE) sits between the pixel readout of a
512 x 512 counting sensor and the result serializer of a 4D-STEM camera chip.
For every scan position it receives one frame of 16-bit counts, finds the
diffracted disks, refines their centroids, fits the local 2 x 2 lattice matrix
and emits strain and rotation as one 128-bit record. It is built in IHP SG13G2
at 156.25 MHz (6.4 ns) and sustains one frame every 34,304 cycles.

The block has two levels. Four identical band engines (``bse_engine``, one
hardened partition placed four times) each take a 128-column band of the frame
and produce candidate records. The top level (``bse_top``) distributes the
pixels, stores and sorts the candidates, refines the 64 strongest, fits the
lattice and holds the result. A configuration ring on its own 25 MHz clock
loads settings and reads status.

The following table gives the main figures.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Core clock ``clk``                     156.25 MHz (6.4 ns), slow corner 1.08 V 125 C
Ring clock ``ring_clk``                25 MHz, asynchronous to ``clk``
Frame                                  512 rows x 512 columns, 16-bit pixels
Pixel input                            8 pixels a beat, 64 beats a row
Engine lanes (``LANES``)               2 pixels a cycle, 67 cycles a row
Frame period                           34,304 cycles (512 rows of 67)
Candidates                             at most 64 records per engine and frame
Peaks fitted                           the 64 strongest of the frame
Result                                 one 128-bit record per frame
=====================================  ==========================================

2 Pixel stream
==============

2.1 Bus format
--------------

The input bus carries one beat of eight pixels, two for each band. Band ``b``
(0 to 3) is sensor columns ``128*b`` to ``128*b + 127``, and
``pix_data[32*b +: 32]`` holds two adjacent pixels of it, the lower half being
the first in scan order. Bands 0 and 2 are read from left to right, bands 1 and
3 from right to left. A row is 64 beats and a frame 512 rows. ``pix_sof`` marks
the first beat of a frame and ``pix_eol`` the last beat of each row.

In this document ``p_b(i)`` is the pixel of band ``b`` at scan position ``i``
(0 to 127) of the current row. Beat ``j`` of a row carries ``p_b(2j)`` in the
lower half and ``p_b(2j+1)`` in the upper half of the band's slice. For bands 0
and 2, ``p_b(i)`` is sensor column ``128*b + i``. For bands 1 and 3 it is
sensor column ``128*b + 127 - i``.

2.2 Band streams
----------------

Every engine sees 134 columns per row in its own stream order: three halo
columns, the band's 128 columns, and three more halo columns. Stream column
``s`` (0 to 133) holds ``h_first(s)`` for ``s < 3``, ``p_b(s - 3)`` for
``3 <= s <= 130`` and ``h_last(s - 131)`` for ``s > 130``. The following table
gives the halo sources. A zero halo lies outside the sensor.

======  ============  ===========  ======================  =====================
Band    Scan order    Sensor       ``h_first(m)``          ``h_last(m)``
                      edge first
======  ============  ===========  ======================  =====================
0       left, right   yes          0                       ``p_1(127 - m)``
1       right, left   no           ``p_2(2 - m)``          ``p_0(127 - m)``
2       left, right   no           ``p_1(2 - m)``          ``p_3(127 - m)``
3       right, left   yes          0                       ``p_2(127 - m)``
======  ============  ===========  ======================  =====================

The engine takes its stream at ``LANES`` = 2 pixels per beat, 67 beats per
row. Engine beat ``k`` carries stream column ``2k`` in the lower half and
``2k + 1`` in the upper half, so beat 0 is ``{h_first(1), h_first(0)}``,
beat 1 is ``{p(0), h_first(2)}``, beats 2 to 64 are
``{p(2k-2), p(2k-3)}``, beat 65 is ``{h_last(0), p(127)}`` and beat 66 is
``{h_last(2), h_last(1)}``. ``pix_sof`` is set on beat 0 of row 0 and
``pix_eol`` on beat 66 of every row.

The serpentine order lets an engine's first halo arrive in the neighbour's
first two beats and its last halo in the neighbour's last two beats, together
with its own first and last columns.

2.3 Sensor coordinates
----------------------

Stream column ``s`` of band ``b`` is band-local sensor column ``s - 3`` when
``band_reverse`` is 0 and ``130 - s`` when it is 1. The engine reports the
band-local column (0 to 127) and its moments in sensor orientation, with x
increasing to the right and y increasing downwards (later rows). The top adds
``128*b``.

3 Band engine
=============

3.1 Pipeline
------------

The engine is one pipeline that advances on accepted beats. Bubbles (cycles
without a beat) travel through it and change no state but the link and the
candidate store. The stages are:

#. Input register. Row and beat counters and the framing check (3.2).
#. Line buffer. Six two-port SRAMs hold the six previous rows of the frame.
#. Read capture. Every SRAM output bit is registered by a flop at its pin.
#. Column trees. Seven-row column sums.
#. Row trees. The 7 x 7 moments S, X and Y and the 5 x 5 box sums.
#. Peak test, edge rule and threshold (3.5).
#. Candidate store and link (3.6, 3.7).

The pipeline length between stages 1 and 7 is the designer's choice. A record
must reach the store before the frame is closed (3.6).

3.2 Framing
-----------

The engine counts rows (0 to 511) and beats (0 to 66) from the accepted beat
that carries ``pix_sof``. A row ends on a beat with ``pix_eol`` or on beat 66,
whichever comes first. A row that ends otherwise than on beat 66 with
``pix_eol`` sets the frame's framing-error flag. The frame ends after the last
beat of row 511.

An accepted beat with ``pix_sof`` always starts a new frame at row 0. If a
frame is still open at that moment (an early frame start), that frame is
closed with the framing-error flag set. An accepted beat with ``pix_sof`` in
the middle of a row starts the new frame all the same and sets the new
frame's framing-error flag. An accepted beat without ``pix_sof`` while no
frame is open is discarded and counted in ``stat_discards`` (16 bits,
saturating).

Frames are numbered from 0 after reset. The frame number counts every frame
started, 16 bits, wrapping.

Records of a frame that carries the framing-error flag are not specified.
Its trailer (frame number, error flag) is. A frame that ends early at a row
boundary, with every row complete, has no error in its rows and its records
are exact: an early frame start after 40 complete rows gives the records of
centre rows 3 to 36.

3.3 Line buffer and port schedule
---------------------------------

Row ``r`` of a frame is written into SRAM ``r mod 6`` at addresses 0 to 66,
word ``k`` being engine beat ``k`` (lower pixel in bits 15 to 0). When beat
``k`` of row ``r`` arrives, port A of every SRAM reads address ``k``, which
gives rows ``r - 6`` to ``r - 1`` of that column pair. Port B of SRAM
``r mod 6`` then writes beat ``k`` of row ``r`` over row ``r - 6``. The write
follows the read of the same address by at least one cycle, because the
macro has no read-write collision handling.

Port B of every other SRAM is idle in that cycle and serves the candidate
store (3.6). The live SRAM of a cycle is the one whose port B writes a beat
in that cycle. In a cycle without a live write no SRAM is live.

Addresses 67 to 127 are not used. Addresses 128 to 255 hold the candidate
store.

3.4 Moments
-----------

For a centre at row ``r`` and stream column ``c``, with ``q(dy, dx)`` the
pixel at row ``r + dy`` and stream column ``c + dx``:

* ``S = sum q(dy, dx)`` over ``dy, dx`` in -3 to 3 (22 bits, unsigned),
* ``X = sum sx * dx * q(dy, dx)`` with ``sx = +1`` for ``band_reverse`` = 0
  and ``-1`` for ``band_reverse`` = 1 (23 bits, two's complement),
* ``Y = sum dy * q(dy, dx)`` (23 bits, two's complement),
* ``B(ey, ex) = sum q(ey + dy, ex + dx)`` over ``dy, dx`` in -2 to 2, for
  ``ey, ex`` in -1 to 1 (21 bits, unsigned): the 5 x 5 box sums of the centre
  and its eight neighbours.

The window lies in rows ``r - 3`` to ``r + 3`` of the current frame, so the
centres of a frame are rows 3 to ``last - 3``, and stream columns 3 to 130.
The column and row trees are built as carry-save trees with one final adder
each. The counter trees of *Fast Multiplier Generator for FPGAs with LUT based
Partial Product Generation and Column/Row Compression* (Kakacak et al.,
section 3) are one way to build them.

3.5 Peak test
-------------

A centre gives a candidate when all of these hold:

#. ``B(0, 0)`` is a 3 x 3 local maximum with ties broken in sensor raster
   order: ``B(0, 0) > B(-1, ex)`` for every ``ex``, ``B(0, 0) >= B(+1, ex)``
   for every ``ex``, ``B(0, 0) > B(0, left)`` and ``B(0, 0) >= B(0, right)``,
   where left is the neighbour at sensor column minus 1 (stream ``ex = -1``
   when ``band_reverse`` is 0, ``ex = +1`` when it is 1) and right the other.
#. ``S >= threshold``, with the threshold that the engine latched for this
   frame (3.8).
#. The 7 x 7 window lies inside the sensor: when ``band_edge`` is 1, stream
   columns 3 to 5 (the sensor's outermost three columns) give no candidate.

The test runs on the 5 x 5 box sums, not on raw pixels, because on low-dose
frames about one pixel in nine inside a disk is a raw 3 x 3 maximum. With
sensor-order ties, a plateau gives exactly one candidate, even across a band
seam, because both engines at a seam compute the same box sums from the same
pixels. Two adjacent centres can never both be candidates, so at most one
candidate is made per cycle.

3.6 Candidate store
-------------------

A record is two 64-bit words (section 5.1). The first 64 candidates of a frame
in stream order (rows in order, columns in stream order) are kept in slots 0
to 63. Later ones are counted in the trailer's drop count and discarded. The
store holds two frames. Frame ``n`` uses store half ``n mod 2``.

Slot ``k`` of half ``f`` is SRAM address ``128 + 64*f + k``. Its four 32-bit
words ``w`` (0 to 3: word 0 bits 31 to 0, word 0 bits 63 to 32, word 1 bits
31 to 0, word 1 bits 63 to 32) are written in one cycle through port B of
SRAMs ``(t + 1 + w) mod 6``, where ``t`` is the live SRAM of that cycle (0 if
none). ``t`` is kept for each slot in a 3-bit tag, so that the reader knows
where the words lie. A record is written in the cycle after it is made,
because four of the five idle ports suffice.

Store reads use port B of an SRAM in a cycle in which that port neither writes
the live row nor a record. The reader reads slot words in order, one word a
cycle or two when two ports are free, and presents each link word as soon as
both of its halves are read. A record may be sent while its frame is still
open. A word whose SRAM is live waits, at most until the row changes.

The trailer of each half (count, drop count, frame number, error flag) is held
in flops. A frame is closed when its last row end, or the beat with
``pix_sof`` that ended it early, has passed stage 6. Its trailer is sent
after its last record, and the half is free again once the trailer has been
taken by the link. After reset both halves are free.

3.7 Link
--------

The link is a valid and ready interface: a word moves in a cycle in which
``cand_valid`` and ``cand_ready`` are both 1. Frames are sent in order. Each
frame is its records in slot order, word 0 then word 1, then its trailer with
``cand_last`` set. ``cand_data`` and ``cand_last`` hold while ``cand_valid``
is 1 and ``cand_ready`` is 0.

3.8 Input back-pressure and configuration
-----------------------------------------

``pix_ready`` is registered. It is 0 during reset. Otherwise it is 0 exactly
when the next accepted beat would be the first beat of a row and the half that
the next frame would use still holds a frame that has not been sent. Because
any row start can carry an early ``pix_sof``, the check is made at every row
start. In steady state the previous frame is sent within the first row of the
next, so ``pix_ready`` stays 1 and a frame takes 34,304 cycles.

``cfg_threshold`` is registered at the input. The engine latches the
registered value in the cycle in which stage 1 takes a beat with ``pix_sof``,
and stage 6 switches to it when that beat reaches stage 6. The last centres of
the previous frame, which are still in stages 2 to 6 at that time, keep the
previous frame's threshold. The top changes ``cfg_threshold`` only at its own
frame start, at least four cycles before the engine takes that frame's first
beat.

``band_reverse`` and ``band_edge`` are static. They are registered at the
input and change nothing during a frame.

3.9 Engine reset
----------------

``rst_n`` is asserted asynchronously and released synchronously by the top.
It clears the counters, frames, store halves, trailers and link. While it is
0, ``pix_ready`` and ``cand_valid`` are 0. The minimum assertion is 2 cycles
of ``clk``. In the first cycle after release the engine takes no beat,
because ``pix_ready`` rises one cycle after release.

4 Top level
===========

4.1 Pixel distribution (``pix_dist``)
-------------------------------------

``pix_dist`` registers the input bus by band, builds each band's 67-beat
stream (section 2.2) with the halo from its neighbours, and keeps a FIFO of 8
engine beats per band. ``pix_ready`` is registered and is 1 when every band
FIFO can take the beat, the frame-context FIFO (4.8) has room at a row start,
and the core is out of reset. A top row of 64 beats feeds 67 engine beats, so
``pix_ready`` falls about 3 cycles in each row.

The top counts beats within a row (0 to 63). A row is always 64 beats.
``pix_eol`` on another beat, or missing on beat 63, sets the frame's framing
error flag and changes nothing else. ``pix_sof`` is honoured only on the first
beat of a row, where it starts a frame. On any other beat it sets the framing
error flag and is ignored. A frame ends after 512 rows or at the next frame
start. Beats taken while no frame is open are discarded and set the status
flag ``discarded``.

A frame start at the top switches the active configuration set (4.7) and pushes
the frame's context (4.8).

4.2 Candidate sinks and banks (``cand_sink``)
---------------------------------------------

Each engine has a sink and a single-port 256 x 64 bank. Frame ``n`` uses bank
half ``n mod 2``: record ``k`` is word 0 at address ``128*h + 2k`` and word 1
at ``128*h + 2k + 1``. The sink adds ``128*b`` to the column field of word 0
and stores words otherwise unchanged. On word 0 of each record it pushes the
key (S) and the pointer ``{b, k}`` into a key FIFO of 4 entries. On a trailer
it records the frame's count, drop count and error flag.

The sink takes the words of its frame ``n`` only when all of these hold,
otherwise ``cand_ready`` is 0:

* the sorter is collecting frame ``n`` (4.3), so keys of the next frame wait
  until the previous frame's list has been copied out;
* bank half ``n mod 2`` has been released by refine after pass 2 of frame
  ``n - 2``;
* the key FIFO has room;
* no refine read is pending on the bank in this cycle (writes have priority,
  and ``cand_ready`` falls for one cycle to let a read through).

4.3 Sorter
----------

The sorter keeps the 64 strongest candidates of one frame. An entry is a valid
bit, the key S (22 bits) and the pointer (engine 2 bits, record 6 bits). Keys
are ranked by S, and equal S by the lower pointer, so the comparison key is
``{S, ~pointer}`` (30 bits) and the larger ranks higher. This order is total,
so the kept set and its order do not depend on arrival order.

One key a cycle is taken from the four key FIFOs by round robin. The key is
broadcast from eight replicated registers, each serving eight entries. Every
entry compares, and the list shifts down below the insertion point in the same
cycle. A key below the 64th is dropped.

The sorter collects one frame at a time. When all four trailers of that frame
are in, every key FIFO is empty and the peak list is free, the sorter copies
its pointers and count into the peak list, clears itself, and starts
collecting the next frame.

4.4 Refine
----------

Refine walks the peak list in rank order. For each peak it reads the record's
two words from its bank (single port, sink writes first) and computes the
centroid in sensor pixels with 12 fraction bits:

* ``qx = trunc(X * 4096 / S)``, ``qy = trunc(Y * 4096 / S)``, truncated
  toward zero (S is never zero, it includes a centre above the threshold,
  and ``|X|, |Y| <= 3 S``, so ``|q| <= 12288``),
* ``px = col * 4096 + qx``, ``py = row * 4096 + qy`` (23 bits, signed).

Refine serves two passes of the fit over the same peaks. After the second pass
it releases the peak list and the frame's bank half in all four banks.

4.5 Fit
-------

The fit uses the configuration set that was active when its frame started
(4.8): origin ``(ox, oy)`` (24 bits, signed, 12 fraction bits, pixels) and
the inverse reference basis ``m11, m12, m21, m22`` (16 bits, signed, 16
fraction bits, per pixel). All arithmetic is exact integer arithmetic with the
rounding stated. ``>>>`` is an arithmetic shift (floor).

Per peak: ``u = px - ox`` and ``v = py - oy`` (25 bits, 12 fraction bits).

Pass 1 indexes against the reference lattice:

* ``h = sat8((m11*u + m12*v + 2^27) >>> 28)``,
* ``k = sat8((m21*u + m22*v + 2^27) >>> 28)``,

where ``sat8`` clamps to -128 to 127. Both passes accumulate over all peaks of
the list:

* ``Shh = sum h*h``, ``Shk = sum h*k``, ``Skk = sum k*k``,
* ``Shu = sum h*u``, ``Sku = sum k*u``, ``Shv = sum h*v``, ``Skv = sum k*v``,
* ``D = Shh*Skk - Shk*Shk``.

If ``D`` is 0 the solve is skipped. Otherwise the lattice vectors, in pixels
with 12 fraction bits and clamped to 32 bits signed, are:

* ``ax = tdiv(Skk*Shu - Shk*Sku, D)``, ``bx = tdiv(Shh*Sku - Shk*Shu, D)``,
* ``ay = tdiv(Skk*Shv - Shk*Skv, D)``, ``by = tdiv(Shh*Skv - Shk*Shv, D)``,

with ``tdiv`` the quotient truncated toward zero. The lattice determinant is
``E = ax*by - bx*ay``.

Pass 2 indexes against the fitted lattice:

* ``h = sat8(rdiv(by*u - bx*v, E))``, ``k = sat8(rdiv(ax*v - ay*u, E))``,

where ``rdiv(n, d)`` rounds half away from zero:
``(2|n| + |d|) div (2|d|)``, negated when ``n`` and ``d`` differ in sign. The
sums, ``D`` and the lattice vectors are then formed again.

The outcome of the two passes is:

==========================================  =========================  ===========
Case                                        Lattice used               Flags
==========================================  =========================  ===========
Pass 1 ``D = 0``                            none, zero strain          no_fit
Pass 1 ``D != 0``, ``E = 0``                none, zero strain          no_fit
Pass 2 ``D = 0``                            pass 1                     second_singular
Otherwise                                   pass 2
==========================================  =========================  ===========

``D = 0`` covers a frame with only the direct beam, a single disk, and one
systematic row whose indices are proportional. A systematic row whose rounded
indices are not proportional gives ``D != 0`` and a singular fitted lattice,
``E = 0``. No division by zero is ever started.

Strain and rotation come from ``F = L * Minv``, with ``L = [[ax, bx], [ay,
by]]`` (28 fraction bits):

* ``F11 = ax*m11 + bx*m21``, ``F12 = ax*m12 + bx*m22``,
* ``F21 = ay*m11 + by*m21``, ``F22 = ay*m12 + by*m22``,
* ``exx = sat24((F11 - 2^28) >>> 8)``, ``eyy = sat24((F22 - 2^28) >>> 8)``,
* ``exy = sat24((F12 + F21) >>> 9)``, ``rot = sat24((F21 - F12) >>> 9)``,

where ``sat24`` clamps to 24 bits signed. The results have 20 fraction bits.

4.6 Result
----------

``result_out`` holds one 128-bit record (section 5.3) with ``res_valid`` set
until ``res_ready`` takes it. ``res_data`` does not change while ``res_valid``
is 1. The fit writes the next record only into a free result register. Records
leave in frame order, one per frame started, framing errors included.

4.7 Configuration ring
----------------------

The ring is a 240-bit shift register ``R`` on ``ring_clk`` (section 5.4). In
a ``ring_clk`` cycle with ``ring_en`` at 1 and no update pending,
``R <= {ring_in, R[239:1]}``. ``ring_out`` is ``R[0]``, and 1 while an update
is pending, so the host can poll it.

An update is requested by ``ring_upd`` at 1 in a ``ring_clk`` cycle with no
update pending. The ring does not shift in that cycle. The update is a
four-phase handshake between the clock domains:

#. The ring side raises its request. From then on it ignores ``ring_en`` and
   ``ring_upd``, so the shadow ``R[239:40]`` is stable.
#. The ``clk`` side sees the request through a two-flop synchronizer on the
   ungated clock. In one cycle it copies the shadow into the pending set,
   takes a status snapshot, clears the sticky status flags, and raises its
   acknowledge.
#. The ring side sees the acknowledge through a two-flop synchronizer, loads
   the snapshot into ``R[39:0]`` and lowers its request.
#. The ``clk`` side sees the request low and lowers its acknowledge. The ring
   side sees the acknowledge low and the update is no longer pending.

The pending set becomes the active set at the next frame start at the top.
A second update before that frame start replaces the pending set. An update
made between scans applies to the first frame of the next scan. Engines latch
their threshold at their own frame start (3.8), and refine and fit use the set
of their frame (4.8).

4.8 Frame context and hand-over
-------------------------------

Each frame start at the top pushes the frame's context (frame number, the fit
part of the active set, the top's framing-error flag) into a FIFO of 4
entries. The fit pops it when its record enters the result register. At a row
start the top takes no beat while the FIFO is full.

Every buffer between frame stages is handed over by an explicit release,
never by elapsed time. The following table lists them.

===================  ==========================  ================================
Buffer               Held from                   Released when
===================  ==========================  ================================
Engine store half    frame start in the engine   its trailer is taken by the sink
Sorter               first key of the frame      the list is copied to the peak list
Bank half            first record written        refine has ended pass 2
Peak list            sorter copy                 refine has ended pass 2
Frame context        frame start at the top      the record enters the result register
Result register      the fit writes it           ``res_ready`` takes it
===================  ==========================  ================================

A stage that needs a held buffer waits, and the wait propagates back to
``pix_ready``. A serializer that holds ``res_ready`` low therefore stalls the
pixel input after a few frames, and no record is lost or changed.

4.9 Root clock gates
--------------------

Every engine and every top unit has a root clock gate (the kit's
``sg13g2_slgcp_1``, behind a wrapper, with its test enable on ``scan_en``),
all at the same depth of the tree. The enables are computed on the ungated
clock from the top's own state, never from an output of the gated logic.

* Engine ``b`` and its sink: the gate opens when band FIFO ``b`` holds a beat,
  and ``pix_dist`` forwards a beat only after the gate has been open for one
  cycle. It closes when no beat is waiting and every frame forwarded to the
  engine has had its trailer taken by the sink.
* Sorter: open while a key FIFO holds a key, the sorter holds a frame, or a
  copy is pending.
* Refine and fit: open while the peak list is held or a result is being
  built.
* ``result_out``: open while the result register is being written or holds a
  record.
* ``pix_dist``: open while ``pix_valid`` is 1 or a band FIFO holds a beat.

The reset synchronizers, the gate enables, the ``clk`` side of the update
handshake and the pending and active sets run on the ungated clock. Gates are
open during a reset and for 4 cycles after its release. The top
forces to 0 the valid and ready of every port whose clock is stopped.

5 Records and registers
=======================

5.1 Candidate record
--------------------

The following table gives the link words. Unused bits are 0.

======  =========  ==============================================================
Word    Bits       Field
======  =========  ==============================================================
0       15:0       centre pixel ``q(0, 0)``
0       37:16      S
0       46:38      column: band-local 0 to 127 at the engine, sensor 0 to 511
                   in the bank
0       55:47      row (3 to 508)
1       22:0       X, two's complement
1       45:23      Y, two's complement
Trailer 6:0        record count (0 to 64)
Trailer 22:7       drop count, saturating at 65,535
Trailer 38:23      frame number
Trailer 39         framing error
======  =========  ==============================================================

5.2 Key and pointer
-------------------

A key FIFO entry is S (22 bits) and the pointer ``{b[1:0], k[5:0]}``.

5.3 Result record
-----------------

The following table gives ``res_data``.

=========  =================  ====================================================
Bits       Field              Meaning
=========  =================  ====================================================
23:0       exx                strain xx, signed, 20 fraction bits
47:24      eyy                strain yy
71:48      exy                shear strain
95:72      rot                rotation in radians
111:96     frame              frame number at the top (first after reset is 0)
118:112    peaks              peaks in the list (0 to 64)
119        no_fit             no lattice was fitted, strain and rotation are 0
120        second_singular    pass 2 was singular, pass 1 is reported
121        framing_error      the top or any engine saw a framing error
122        dropped            an engine dropped records of this frame
123        overflow           the frame had more than 64 records in all
127:124    reserved           0
=========  =================  ====================================================

5.4 Ring map
------------

The following table gives the fields of ``R``. Defaults are loaded into the
core's pending and active sets by the core reset. The ring itself is not reset.

==========  ===============  ==========  =====================================
Bits        Field            Default     Meaning
==========  ===============  ==========  =====================================
39:0        status           (read)      loaded by every update (5.5)
61:40       threshold0       1,500       engine 0 threshold on S
83:62       threshold1       1,500       engine 1
105:84      threshold2       1,500       engine 2
127:106     threshold3       1,500       engine 3
151:128     origin_x         1,048,576   ``ox``, 256.0 pixels
175:152     origin_y         1,048,576   ``oy``
191:176     m11              1,638       40-pixel square lattice
207:192     m12              0
223:208     m21              0
239:224     m22              1,638
==========  ===============  ==========  =====================================

5.5 Status
----------

The status snapshot is taken on the ``clk`` side at each update. Sticky flags
are cleared by the snapshot.

======  ================  ==========================================================
Bits    Field             Meaning
======  ================  ==========================================================
15:0    frames            frames started at the top since reset
31:16   results           result records taken by ``res_ready`` since reset
32      framing_error     sticky: a framing error at the top or in an engine
33      dropped           sticky: an engine dropped records
34      no_fit            sticky: a record had no_fit
35      discarded         sticky: a beat outside a frame, at the top or an engine
36      waiting           an earlier update had not yet become active
39:37   reserved          0
======  ================  ==========================================================

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The following table gives the clocks.

==============  ============  ==============  ===============  ================
Clock           Port          Period, func    Period, shift    Uncertainty
==============  ============  ==============  ===============  ================
core            ``clk``       6.4 ns          40 ns            0.05 / 0.19 ns
ring            ``ring_clk``  40 ns           40 ns            0.05 / 0.19 ns
==============  ============  ==============  ===============  ================

The clocks are asynchronous in every mode. The only crossings are the update
request and acknowledge (two-flop synchronizers), the shadow and the snapshot
(held stable by the handshake) and the two resets.

6.2 Resets
----------

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer on its ungated clock. In ``test_mode`` the synchronizer
is bypassed by the port, so that scan controls the reset. The following table
gives what each reset alone does.

================  ============================================  ==============================
Reset             Clears                                        Keeps
================  ============================================  ==============================
``rst_n``         all ``clk`` state: frames in flight, banks'   the ring, its shadow and a
                  halves, sorter, peak list, fit, result,       request already raised, which
                  pending and active sets (to defaults),        is served after release
                  acknowledge, engines (through their
                  ``rst_n``)
``ring_rst_n``    request, acknowledge synchronizer,            the shadow and status bits of
                  shift control                                 ``R``, and all ``clk`` state
================  ============================================  ==============================

The minimum assertion of ``rst_n`` is 8 cycles of ``clk``. The minimum
assertion of ``ring_rst_n`` is 3 cycles of ``ring_clk`` (120 ns), which covers
the ``clk`` side seeing the request fall and lowering its acknowledge (at most
4 cycles of ``clk``). A ring reset during an update therefore leaves the core
with either its previous pending set or the complete new one, because the
shadow is neither reset nor shifted while the request is up. While a domain is
in reset its ports take no transfer: ``pix_ready`` and ``res_valid`` are 0,
and the ring does not shift.

6.3 Modes
---------

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
are 1 and both clocks run at 25 MHz. Every flop is a scan flop. Chains do not
cross clock domains and are balanced within 10%. Each engine has four chains
on its own ports. The top has 21 chain ports: engine ``b`` chain ``i`` on
``scan_in[4*b + i]``, four ``clk`` chains of the top's own flops on 16 to 19,
and one ``ring_clk`` chain on 20.
