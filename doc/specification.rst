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

The engine is one pipeline that advances every cycle. A cycle without an
accepted beat enters a bubble, which travels through the stages and changes
no window or counter, so the tail of the last frame of a scan drains and the
frame closes without further input. The stages are:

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

A frame that ends early at a row boundary, with every row complete, carries
the flag but its records are exact: an early frame start after 40 complete
rows gives the records of centre rows 3 to 36. Records, count and drop count
are not specified for a frame in which a row ended otherwise than on beat 66
with ``pix_eol``, or which started in the middle of a row. Its frame number
and flag are.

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

Port B's enable, write, read, address and data registers reach each macro
through latches that are open while ``clk`` is low (258 ``sg13g2_dllrq_1``
in an engine). The macro therefore sees the same values at its capturing
edge as it would from the registers, and its inputs change half a cycle
after that edge, which meets the macro's port B hold of 0.33 to 0.38 ns at
the fast corner without buffers (7.6). Port A's address and read enable
come straight from the input registers, which stand further from the
macros.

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
sensor-order ties, a rectangular plateau of equal box sums gives exactly one
candidate, even across a band seam, because both engines at a seam compute
the same box sums from the same pixels. Two adjacent centres can never both
be candidates, so at most one candidate is made per cycle.

The box-sum test alone gives several candidates per disk wherever a disk is
wider than the box: the box sums are flat over the disk's interior, so noise
makes several local maxima there. The store's suppression (3.6) keeps about
one of them per disk.

3.6 Candidate store
-------------------

A record is two 64-bit words (section 5.1). The store holds two frames.
Frame ``n`` uses store half ``n mod 2`` and keeps at most 64 records, in slots
0 to 63.

**Suppression.** The engine holds a table of ``SUPPRESS_SLOTS`` = 7
numbered entries ahead of the store. An entry is the row, band-local column,
S and slot of a record of the open frame that a later candidate may still
replace. Candidate ``c`` is within the radius of entry ``e`` when its row is
at most ``e.row + 9`` and its band-local column differs from ``e``'s by at
most 9 (a Chebyshev radius ``SUPPRESS_RADIUS`` of 9 pixels). An entry beats
a candidate when its S is larger, or when the two S are equal and the entry
comes first in sensor raster order (an earlier row, or the same row and a
lower sensor column). Otherwise the candidate beats it. Each candidate, in
stream order:

#. is discarded if an entry within the radius beats it;
#. otherwise, if it lies within the radius of one or more entries, replaces
   the record of the lowest-numbered one: the new record is written into
   that entry's slot and the entry takes the candidate's row, column and S.
   The other entries within the radius stay as they are;
#. otherwise takes the next slot and the lowest-numbered free entry. A
   candidate that finds no free entry still takes its slot, and can then no
   longer be replaced. One that finds all 64 slots taken is discarded and
   counted in the trailer's drop count.

An entry is freed once the scan's centre row exceeds the entry's row plus 9,
and every entry is freed when the frame is closed or the next one starts.
A candidate discarded in step 1 or replaced in step 2 counts nowhere. The
records of a frame are therefore in the order in which their slots were
first taken, each holding the last candidate that replaced it. The table
decides in the peak test's last stage, so the record and its slot reach the
store together. The suppression uses no line-buffer row and no SRAM port
cycle of its own, because a replacement is written like a new record.

The radius and the table size come from the reference model's study
(``tests/dr6_study.sh +radii=0,7,8,9 +seeds=4 +sweep`` at commit 3ba859c,
output in ``runs/dr6_study.txt``), on the low-dose frames of 3.5 (disks of radius 8 with a mean of
20 counts inside, background 1, threshold 490 on S) on a square and a
hexagonal lattice of 40 pixels, four seeds each, 1,424 disks at least 11
pixels inside the sensor:

========================  ============  ============  ===========  ==============
Lattice                   Radius 0      Radius 7      Radius 8     Radius 9
========================  ============  ============  ===========  ==============
square 40                 8.05, 15      1.43, 4       1.17, 3      1.08, 2
hexagonal 40              8.27, 14      1.42, 3       1.16, 3      1.04, 3
Records in fullest band   416           75            61           53
========================  ============  ============  ===========  ==============

Each cell gives the mean and the most candidates per disk; radius 0 is the
box-sum test alone. Every disk gives at least one record at every radius.
At radius 9 the fullest band of a 40-pixel lattice holds 53 records, below
the cap of 64, and the table never held more than 4 entries. At the doses of
the existing benches the study gives 1.05 (radius-8 disks of 80 or 600
counts on a 24 x 19.2-pixel lattice, from 8.26 and 8.37 without suppression;
the table held up to 7 entries), 1.00 (radius-3 disks, unchanged) and 1.01
(radius-4 disks of 300 counts on a 40-pixel lattice, from 1.18). The
remaining extra records come from disks on a band seam, which each engine
sees in part (2.2), and from the few candidates that lie more than 9
pixels from the best one of their disk.

**Smallest spacing.** Two disks stay distinct when every candidate of one
lies more than 9 pixels (Chebyshev) from every candidate of the other. The
candidates of a disk of radius ``R`` lie within about ``R - 3`` pixels of its
centre, where the 5 x 5 box lies almost inside it, so a lattice spacing of at
least ``9 + 2 (R - 3) + 1`` pixels keeps disks apart: 20 pixels for ``R`` = 8,
12 for ``R`` = 4. The study's sweep (``+sweep``) confirms it. Disks of
radius 8 on square lattices give 1.04 records per disk and at most 2 at a
spacing of 20 pixels, at low dose and at 300 counts, and none is lost. At 18
pixels they give 1.68 per disk and up to 12, because a row of disks then
needs more than 7 entries, and one disk in 2,916 is lost at low dose. At 16
or less disks merge. Disks of radius 4 give 1.04 records per disk and at
most 2 at a spacing of 12, and none is lost. The engine bench's ``lowdose``
run checks a lattice of radius-8 disks at a spacing of 20 pixels and one of
radius-4 disks at 12, with every disk inside the band at 1 or 2 records.
Maxima closer than the radius merge only while the table has a free
entry. A row of equal maxima at every other column, which earlier runs used
to fill the store, takes all 7 entries within the first 70 columns of a
forward band, and every later maximum of that row then keeps its own record.
In a reversed band each later maximum of such a row lies at a lower sensor
column, so it wins the tie and replaces the entry, and the whole row gives
one record. The runs that fill the store space their maxima at least 10
pixels apart.

A replacing candidate moves its entry, so suppression follows a chain of
rising S. A streak of maxima along a line, each within 9 pixels of the last
and stronger than it, gives one record at its strongest end, and such a
slot stays held until the scan has passed the streak's end by 9 rows. Disks
at the spacings above are not affected, because each entry stays on a
candidate of its own disk. A variant that keeps each entry at the first
candidate of its slot bounds the merged region, but gives 1.30 to 1.35
records per low-dose disk (the study's ``+anchored`` option), above the
1.2 that the table must reach, so the entry follows the stronger candidate.

**Cost.** The following table gives the engine's synthesis and placement
for each form of the suppression that was built, against the engine of
release 1.1. Each row's synthesis is the project's synthesis of the whole
engine, and its utilization the floorplan check after placement and its
repair (7.2). No form uses an SRAM port cycle of its own.

=================================  =======  =========  ===========  ============
Form                               Cells    Registers  Cell area    Utilization
                                                       (um2)        placed
=================================  =======  =========  ===========  ============
None (release 1.1)                 18,725   3,309      305,330      60.7% (E5)
8 entries, decided in the store    24,125   3,669      372,911      73.3%
8 entries, decided in stage 6      21,758   3,643      345,841      68.2%
7 entries, decided in stage 6      21,067   3,604      337,731      66.9% (E7)
=================================  =======  =========  ===========  ============

The first form compared the record registers with the table on the way to
the SRAM pins, and synthesis upsized the engine for that path. Deciding in
the peak test's last stage, from the candidate before its record register,
took that path away. Seven entries give the study's figures unchanged (at
most 7 were ever in use). Six entries would lose the smallest spacing below (1.45 records per
disk at 20 pixels). A test on S over a wider window was not built, because
it needs more rows of S than the line buffer's idle ports can read beside
the store (DR-6).

**Fit.** On the low-dose frames the fit now rests on the whole lattice. The
study's ``fit error`` lines give the result of an unstrained frame whose
reference lattice is its own (default fit configuration), so its strain and
rotation are the fitted lattice's error. Without suppression the 64 peaks of
the list lay on 21 to 30 disks in rows 10 to 100, every band dropped records
and ``dropped`` was set. With it they lie on 61 to 63 disks in rows 10 to 502
and nothing is dropped. The error itself did not shrink: the largest strain
or rotation term over the eight frames is 0.0026 without suppression and
0.0027 with it, because at this dose each peak's 7 x 7 centroid of a
radius-8 disk carries an error of a few pixels that the wider spread of
peaks does not average out. ``overflow`` stays set, as a low-dose lattice
frame holds about 200 records in all.

**Slots and writes.** The new record of a candidate goes to slot ``k`` of
half ``f``, SRAM address ``128 + 64*f + k``, where ``k`` is the next slot or
the replaced one. Its four 32-bit words ``w`` (0 to 3: word 0 bits 31 to 0,
word 0 bits 63 to 32, word 1 bits 31 to 0, word 1 bits 63 to 32) are written
in one cycle through port B of SRAMs ``(t + 1 + w) mod 6``, where ``t`` is the
live SRAM of that cycle (0 if none). ``t`` is kept for each slot in a 3-bit
tag, so that the reader knows where the words lie. A record is written in
the cycle after it is made, because four of the five idle ports suffice.

**Reads.** Store reads use port B of an SRAM in a cycle in which that port
neither writes the live row nor a record. The reader reads slot words in
order, one word a cycle or two when two ports are free, and presents each
link word as soon as both of its halves are read. A slot is read only once
no entry holds it or any lower slot, so a record leaves while its frame is
still open once every entry at or below its slot has been freed, and every
record is final when its frame closes. A word whose SRAM is live waits, at most until the row
changes.

The trailer of each half (count, drop count, frame number, error flag) is
held in flops. The count is the number of slots taken. A frame is closed
when its last row end, or the beat with ``pix_sof`` that ended it early, has
passed stage 6. Its trailer is sent after its last record, and the half is
free again once the trailer has been taken by the link. After reset both
halves are free.

3.7 Link
--------

The link is a valid and ready interface: a word moves in a cycle in which
``cand_valid`` and ``cand_ready`` are both 1. Frames are sent in order. Each
frame is its records in slot order, word 0 then word 1, then its trailer with
``cand_last`` set. ``cand_data`` and ``cand_last`` hold while ``cand_valid``
is 1 and ``cand_ready`` is 0.

3.8 Input back-pressure and configuration
-----------------------------------------

``pix_ready`` is registered. It is 0 during reset and 1 otherwise, with one
exception. When stage 1 takes a beat with ``pix_sof`` while the half that the
new frame needs still holds a frame that has not been sent, stage 1 holds that
beat, and ``pix_ready`` is 0 from the next cycle. If the trailer that frees
the half is taken in cycle ``u``, the held beat enters stage 2 and
``pix_ready`` is 1 in cycle ``u + 2``. The extra cycle keeps ``cand_ready``
out of the enables of the input stage at the far edge of the engine. Only a
beat that starts a frame can be held, so a burst of records at the end of a
frame never stalls the next one. In steady state the half of frame ``n - 1``
has been sent long before frame ``n + 1`` starts, so ``pix_ready`` stays 1 and
a frame takes 34,304 cycles.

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
Inside the engine it passes through a reset synchronizer of its own (bypassed
in ``test_mode``), placed near the port and buffered from there, because the
reset reaches the channels of all six SRAMs and would not meet recovery from
the port within the engine's share of the period. The reset clears the
counters, frames, store halves, trailers and link. While it is asserted, and
for the two cycles of the synchronizer after release, ``pix_ready`` and
``cand_valid`` are 0. The minimum assertion is 2 cycles of ``clk``.
Counting as cycle 1 the first cycle of ``clk`` in which ``rst_n`` is high,
``pix_ready`` is 1 from cycle 4, and a beat offered in cycle 4 is taken at
the end of it. With ``test_mode`` at 1 the synchronizer is bypassed, reset
acts from the port, and ``pix_ready`` is 1 from cycle 2. The engine works
normally with ``test_mode`` at 1 and ``scan_en`` at 0. A frame-start beat
that is held (3.8) keeps the threshold that was latched when it arrived.

4 Top level
===========

4.1 Pixel distribution (``pix_dist``)
-------------------------------------

``pix_dist`` registers the input bus by band, builds each band's 67-beat
stream (section 2.2) with the halo from its neighbours, and keeps a FIFO of 8
engine beats per band. ``pix_ready`` is registered and is 1 when every band
FIFO can take the beat, the frame-context FIFO (4.8) has room at a row start,
and ``pix_dist`` is out of reset (6.2). A top row of 64 beats feeds 67 engine
beats, so ``pix_ready`` falls about 3 cycles in each row.

The top counts beats within a row (0 to 63). A row is always 64 beats.
``pix_eol`` on another beat, or missing on beat 63, sets the frame's framing
error flag and changes nothing else. ``pix_sof`` is honoured only on the first
beat of a row, where it starts a frame. On any other beat it sets the framing
error flag and is ignored. A frame ends after 512 rows or at the next frame
start. A frame ended by a frame start closes in the engines of bands 1 and 2
only once the new frame's second top beat has been taken, because their
first engine beat needs halo pixels from it. While no frame is open the beat count stays at 0, so ``pix_sof`` is
honoured on any beat, and beats without it are discarded and set the status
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

One key a cycle is taken from the four key FIFOs by round robin and held in
a pick register beside the round robin, so that the wire from the sinks ends
there. In the next cycle the key is broadcast from eight replicated
registers, each loaded from the pick register and serving eight entries.
Every entry compares, and the list shifts down below the insertion point in
the same cycle. A key below the 64th is dropped. The sorter still takes one
key in every cycle, and a key enters the list two cycles after it is taken.

The sorter collects one frame at a time. When all four trailers of that frame
are in, every key FIFO, the pick register and the broadcast registers are
empty and the peak list is free, the sorter copies its pointers and count
into the peak list, clears itself, and starts collecting the next frame.

4.4 Refine
----------

Refine walks the peak list in rank order. For each peak it reads the record's
two words from its bank (single port, sink writes first) and computes the
centroid in sensor pixels with 12 fraction bits:

* ``qx = trunc(X * 4096 / S)``, ``qy = trunc(Y * 4096 / S)``, truncated
  toward zero (S is at least 1, because ``B(0, 0) > B(-1, ex) >= 0``, and
  ``|X|, |Y| <= 3 S``, so ``|q| <= 12288``),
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
``E = ax*by - bx*ay`` (24 fraction bits). A lattice is singular when
``|E| < 2^28``, an area below 16 square pixels. Real lattices on this sensor
are far larger, and truncation in ``tdiv`` turns an exactly rank-deficient set
of peaks into a tiny non-zero ``E``, so a test for exact zero would miss it.

Pass 2 indexes against the fitted lattice:

* ``h = sat8(rdiv(by*u - bx*v, E))``, ``k = sat8(rdiv(ax*v - ay*u, E))``,

where ``rdiv(n, d)`` rounds half away from zero:
``(2|n| + |d|) div (2|d|)``, negated when ``n`` and ``d`` differ in sign. The
sums, ``D`` and the lattice vectors are then formed again.

The outcome of the two passes is:

==========================================  =========================  ===============
Case                                        Lattice used               Flags
==========================================  =========================  ===============
Pass 1 ``D = 0``                            none, zero strain          no_fit
Pass 1 ``D != 0``, lattice singular         none, zero strain          no_fit
Pass 2 ``D = 0`` or lattice singular        pass 1                     second_singular
Otherwise                                   pass 2
==========================================  =========================  ===============

``D = 0`` covers a frame with only the direct beam, a single disk, and one
systematic row whose indices are proportional. A systematic row whose rounded
indices are not proportional gives ``D != 0`` and a singular fitted lattice.
With the reference basis (40, 0) and (0, 40) and disks at (32, 16) and
(64, 32) from the origin, the indices are (1, 0) and (2, 1), ``D = 1`` and
``E = 0``. No division by zero is ever started.

Strain and rotation come from ``F = L * Minv``, with ``L = [[ax, bx], [ay,
by]]`` (12 fraction bits), so that ``F`` has 28 fraction bits:

* ``F11 = ax*m11 + bx*m21``, ``F12 = ax*m12 + bx*m22``,
* ``F21 = ay*m11 + by*m21``, ``F22 = ay*m12 + by*m22``,
* ``exx = sat24((F11 - 2^28) >>> 8)``, ``eyy = sat24((F22 - 2^28) >>> 8)``,
* ``exy = sat24((F12 + F21) >>> 9)``, ``rot = sat24((F21 - F12) >>> 9)``,

where ``sat24`` clamps to 24 bits signed. The results have 20 fraction bits.
Note that the inverse basis has a resolution of 2^-16 per pixel, so a
40-pixel reference (``m11 = 1,638``) reads a perfect lattice as a strain of
about -2.4e-4. The host chooses the reference with that in mind.

The fit starts a frame only after its previous record has entered the result
register, so a held result also holds the peak list and the bank half behind
it.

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
is pending. Every update loads ``R[0]`` with 0 (5.5), so the host polls
``ring_out`` until it reads 0. An update ends within 10 cycles of
``ring_clk`` while both clocks run.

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

The pending set becomes the active set at the next frame start at the top. A
frame start in the cycle of the copy still takes the previous pending set. A
second update before that frame start replaces the pending set. An update
made between scans applies to the first frame of the next scan. Engines latch
their threshold at their own frame start (3.8), and refine and fit use the set
of their frame (4.8).

4.8 Frame context and hand-over
-------------------------------

Each frame start at the top pushes the frame's context (frame number, the fit
part of the active set, the top's framing-error flag) into a FIFO of 4
entries. The flag of the newest entry collects the top's framing errors until
that frame ends. The fit pops it when its record enters the result register.
At a row start the top takes no beat while the FIFO is full.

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
all at the same depth of the tree. The enables are registers on the ungated
clock. They are set by events that ungated logic sees itself (a beat at the
input, a key written) and cleared only by events of a unit whose gate is open
in that cycle, so an output that froze when its clock stopped is never read.

* Engine ``b``: the gate opens when band FIFO ``b`` holds a beat, and
  ``pix_dist`` forwards a beat only after the gate has been open for one
  cycle. It closes when no beat is waiting and every frame forwarded to the
  engine has had its trailer taken by the sink.
* Sink ``b``: its link side and key FIFO run on engine ``b``'s gate. Its bank
  side (the bank, its write port and the read registers that refine uses)
  runs on the ungated clock, because refine reads the banks after the
  engines have stopped. A bank's clock costs nothing while it is not
  enabled, and the bank side's registers cost 1.80 mW of the 9.78 mW of idle
  power (8.7).
* Sorter and peak list: open while a key FIFO holds a key, the sorter holds
  keys, a copy is pending, or the peak list is held.
* Refine, fit and frame-context reads: open while the peak list is held or a
  result is being built.
* ``result_out``: open while the result register is being written or holds a
  record.
* ``pix_dist``: open while ``pix_valid`` is 1, a band FIFO holds a beat, or a
  row has stopped after its first beat, which waits for the second beat's
  halo.

The reset synchronizers, the gate enables, the ``clk`` side of the update
handshake and the pending and active sets run on the ungated clock. Gates are
open during a reset and for 4 cycles after the synchronizer releases it
(cycles 2 to 5 in 6.2). Each unit's reset stage therefore releases on an open
gate, and the unit runs for 3 cycles before its gate may close. The top forces
to 0 the valid and ready of every port whose clock is stopped.

When every frame started at the top has had its record taken, and
``pix_valid`` has stayed 0 long enough for the band FIFOs to drain into the
engines (64 cycles are ample), every gate is closed and ``pix_ready`` reads 0.
The idle window of 8.7 is taken in that state.

5 Records and registers
=======================

5.1 Candidate record
--------------------

The following table gives the link words. Unused bits are 0.

========  =======  ==============================================================
Word      Bits     Field
========  =======  ==============================================================
0         15:0     centre pixel ``q(0, 0)``
0         37:16    S
0         46:38    column: band-local 0 to 127 at the engine, sensor 0 to 511
                   in the bank
0         55:47    row (3 to 508)
1         22:0     X, two's complement
1         45:23    Y, two's complement
trailer   6:0      record count (0 to 64)
trailer   22:7     drop count, saturating at 65,535
trailer   38:23    frame number
trailer   39       framing error
========  =======  ==============================================================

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
123        overflow           the engines made more than 64 records in all,
                              records dropped at an engine's 64 slots included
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
are cleared by the snapshot, and an event in the snapshot cycle is kept for
the next one. Counters are taken as they stood before that cycle. A frame's
flags are set by the first rising edge at which its record can be taken, and
``discarded`` and the top's framing errors by the edge after the beat. The
snapshot register is not reset, so a core reset cannot change it while the
ring side loads it. An update cut short by a ring reset loses its snapshot,
and the sticky flags that it cleared.

======  ================  ==========================================================
Bits    Field             Meaning
======  ================  ==========================================================
0       done              0, so that ``ring_out`` reads 0 once the update has ended
16:1    frames            frames started at the top since reset
32:17   results           result records taken by ``res_ready`` since reset
33      framing_error     sticky: a framing error at the top or in an engine
34      dropped           sticky: an engine dropped records
35      no_fit            sticky: a record had no_fit
36      discarded         sticky: a beat outside a frame, at the top or an engine
37      waiting           an earlier update had not yet become active, as it
                          stood before the cycle of the snapshot
39:38   reserved          0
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

Inside the engine, synthesis turns each group of registers that share a load
enable into a clock-gated group: one ``sg13g2_slgcp_1`` for at most 8
registers, so that the gate drives them without a tree of its own under the
kit's fanout limit. An engine has 295 such gates for 1,618 of its 3,604
registers. The gates' test enable is ``scan_en``, so every register clocks
in ``shift`` mode. The top's root gates of 4.9 are unchanged.

6.2 Resets
----------

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer on its ungated clock. In the core domain every unit of
the top (``pix_dist``, ``frame_ctx``, the ``clk`` side of ``cfg_ring``, each
``cand_sink``, ``sorter``, the peak list, ``refine``, ``fit`` and
``result_out``) takes the synchronized reset through a reset stage of its own.
The stage is one flop on the unit's clock (the ungated one where a unit has
two), cleared by the synchronized reset with its input tied to 1, and is placed
in the unit's region. Assertion therefore stays asynchronous, and every unit
leaves reset exactly one cycle after the synchronizer releases. The stages keep
each unit's reset tree inside its region, because a single tree from the
synchronizer to every unit spans the die and missed recovery at placement. The
synchronizer itself drives only the stages, the gate enables and the state that
they are computed from, the top's flags of discarded engine beats, and the
engines, which synchronize the reset again (3.9). In ``test_mode`` the
synchronizers and the stages are bypassed by the port, so that scan controls
the reset. The following table gives what each reset alone does.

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

A core reset during an update clears the sets to their defaults. If the ring
side has not yet seen the acknowledge, the request is still up and is served
after release. An update whose acknowledge it had seen may be lost, so the
host repeats it.

The following table gives the release of the core reset. Cycle 1 begins with
the first rising edge of ``clk`` at which ``rst_n`` is high. A beat offered in
the first cycle with ``pix_ready`` at 1 is taken at the end of it.

=====  ====================================================  ===============
Cycle  Out of reset                                          ``pix_ready``
=====  ====================================================  ===============
1      nothing                                               0
2      synchronizer output, gate enables and their state     0
3      every unit of the top, through its reset stage        0
4      engines, through their own synchronizers              1
=====  ====================================================  ===============

With ``test_mode`` at 1 every synchronizer and stage is bypassed, so the whole
core leaves reset with ``rst_n`` and ``pix_ready`` is 1 from cycle 1.

The minimum assertion of ``rst_n`` is 8 cycles of ``clk``: the two-flop
synchronizer, one edge for every gated branch (the gates are open in reset)
and the engines' own 2 cycles, with margin. The minimum assertion of
``ring_rst_n`` is 3 cycles of ``ring_clk`` (120 ns), which covers
the ``clk`` side seeing the request fall and lowering its acknowledge (at most
4 cycles of ``clk``). A ring reset during an update therefore leaves the core
with either its previous pending set or the complete new one, because the
shadow is neither reset nor shifted while the request is up. While a domain is
in reset its ports take no transfer: ``pix_ready`` and ``res_valid`` are 0,
and the ring does not shift.

6.3 Modes
---------

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
are 1 and both clocks run at 25 MHz. Every flop is a scan flop, and every
clock gate is open while ``scan_en`` is 1. The port B latches of 3.3 are no
part of a chain, since they only pass their register's value. Chains do not
cross clock domains, and the chains that one level stitches in one domain are
balanced within 10%: the engine's four (901 flops each, E9) and the top's own
four ``clk`` chains (1,887 and 1,888 flops). The top's ports also carry the
engines' chains, which are shorter, so the ``clk`` chains at the top ports
are not balanced against each other.
Each engine has four chains on its own ports. The top has 21 chain ports:
engine ``b`` chain ``i`` on ``scan_in[4*b + i]``, four ``clk`` chains of the
top's own flops on 16 to 19, and one ``ring_clk`` chain on 20.

7 Floorplan, sizes and margins
==============================

The floorplan follows the data flow. Pixels enter at the south edge, pass
through the pixel strip and rise into the four engines. Candidate records
leave each engine at its north edge into the banks and the sorter, and the
result and the ring leave at the east edge. The sizes below are derived from
the kit's macros and were set by the first placements of both levels, whose
cell counts replaced the estimates of the plan.

7.1 Basis
---------

The following table gives the figures that the sizes rest on.

+--------------------------------+----------------------------------------------+--------------------+
| Figure                         | Value                                        | Source             |
+================================+==============================================+====================+
| Two-port SRAM                  | ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83  | kit                |
|                                | x 136.97 um, 0.0963 mm2                      |                    |
+--------------------------------+----------------------------------------------+--------------------+
| Single-port SRAM               | ``RM_IHPSG13_1P_256x64_c2_bm_bist``, 784.48  | kit                |
|                                | x 118.78 um, 0.0932 mm2                      |                    |
+--------------------------------+----------------------------------------------+--------------------+
| SRAM pins                      | signals on Metal2 along one long edge,       | kit                |
|                                | supply on vertical Metal4                    |                    |
+--------------------------------+----------------------------------------------+--------------------+
| Flop (``sg13g2_dfrbpq_1``)     | 48.99 um2                                    | kit                |
+--------------------------------+----------------------------------------------+--------------------+
| Scan flop                      | 63.50 um2                                    | kit                |
| (``sg13g2_sdfrbpq_1``)         |                                              |                    |
+--------------------------------+----------------------------------------------+--------------------+
| Placement site                 | 0.48 x 3.78 um                               | kit                |
+--------------------------------+----------------------------------------------+--------------------+
| Keep-out around each macro     | 2 um                                         | floorplan          |
+--------------------------------+----------------------------------------------+--------------------+
| Engine utilization             | 62% of the core outside macros and keep-outs | statement of work  |
+--------------------------------+----------------------------------------------+--------------------+

Utilization counts the standard cells (logic, scan, clock and repair cells,
without fill, decap or tap cells) over the core area outside the macros and
their keep-outs. A count that included the macros would need about 1.6 mm2
per engine and break the 7 mm2 outline.

The following table gives the figures of the first placements. They replace
the estimates of the plan, which are kept in the second column for reference
and no longer hold.

+--------------------------------+------------------------------+------------------------------------------+
| Figure                         | Estimate (replaced)          | First placement                          |
+================================+==============================+==========================================+
| Cells of one engine            | about 24,000                 | 18,806 after synthesis, of which 18,091  |
|                                |                              | logic cells without buffers and ties,    |
|                                |                              | and 3,336 flops                          |
+--------------------------------+------------------------------+------------------------------------------+
| Engine outline                 | 880 x 1,450 um               | 880.32 x 1,436.40 um                     |
+--------------------------------+------------------------------+------------------------------------------+
| Engine utilization             | 61.9% with scan              | 51.0% before scan                        |
+--------------------------------+------------------------------+------------------------------------------+
| Cells of the top's own logic   | about 26,000                 | 42,003 without buffers and ties (684,000 |
|                                |                              | um2), 44,881 standard cells after        |
|                                |                              | synthesis                                |
+--------------------------------+------------------------------+------------------------------------------+
| Die                            | 3,700 x 1,890 um, 6.99 mm2   | 3,702.72 x 1,886.22 um, 6.984 mm2        |
+--------------------------------+------------------------------+------------------------------------------+
| Engine pitch and channels      | 920 um, 40 um channels       | 920.64 um from x = 30.24 um, 40.32 um    |
|                                |                              | channels                                 |
+--------------------------------+------------------------------+------------------------------------------+
| Pixel strip                    | 80 um                        | 75.60 um                                 |
+--------------------------------+------------------------------+------------------------------------------+
| North logic band               | about 180 um                 | 201.70 um                                |
+--------------------------------+------------------------------+------------------------------------------+
| Cells of the block             | 122,000                      | about 120,000 (4 x 18,806 + 44,881)      |
+--------------------------------+------------------------------+------------------------------------------+

The first placement had channels of 40.32 um, rounded up to whole sites. They
have since been rounded down to 39.84 um, because a plain channel may be 40 um
at most, and 7.3 gives that floorplan. The engines are smaller and the top's
own logic larger than the plan estimated. The block as a whole comes to about
120,000 cells against the 122,000 of the plan, which is nearest at two lanes,
so ``LANES`` stays 2.

7.2 Engine outline
------------------

The six two-port SRAMs of an engine stand turned by 90 degrees in two rows of
three columns at the west edge of the core, so that their pin edges run north
to south. The east column faces the logic core. The two others face each other
across a shared channel of 60.31 um. The SRAMs block Metal1 to Metal4, and
Metal5, which runs east to west, passes over them free of supply straps, so
the wires from the shared channel cross the east column to the logic core.
Each SRAM has a fence of 20 um along its pin edge that holds the flops on its
data pins (read capture on both ports and write data, each in the row of its
pin) and the tie cells of its constant pins. A first floorplan with the SRAMs
in one unturned column failed global routing, because every wire between the
channels and the logic had to cross an SRAM upright, where only TopMetal1 is
free.

The following table gives the engine's width from west to east as placed.

==========================================================  ======================
Item                                                        Width (um)
==========================================================  ======================
West core margin                                            4.80
SRAM column 1, pins east                                    136.97
Shared channel                                              60.31
SRAM column 2, pins west                                    136.97
Gap between columns 2 and 3                                 4.15
SRAM column 3, pins east                                    136.97
Logic core, its keep-out included                           395.35
East core margin                                            4.80
Engine width                                                880.32
==========================================================  ======================

The height is 1,436.40 um: the two SRAM rows of 702.83 um each, a strip of
22.93 um between them that is kept free of cells as a channel for wires, and
the core margins of 3.78 um. The pins stay on the north and south edges east
of x = 717.63 um, where the top's sinks and pixel FIFOs meet them. Placement
rows end 2.5 um short of every SRAM, because the kit wants 1.8 um of PWell
between the NWell of a fill cell and that of an SRAM (rule NW.b1).

The requirements set the engine's utilization at 62%. The floorplan check
holds the placed and repaired engine to at most 62.0% of the free core, the
core outside the SRAMs and their keep-outs (641,412 um2), and fails above
it. The clock tree, the hold buffers and the repairs after the tree and
after routing come on top, so the routed figure, which sign-off counts, is
given beside it. The following table gives both for the runs on this
outline.

=====  ==========================================  ============  ============
Run    Engine                                      Placed        Routed
=====  ==========================================  ============  ============
E5     Release 1.1 netlist                         60.7%         66.6%
E7     Release 1.2, suppression table of 3.6       66.9%         72.6%
E9     Release 1.3, the recovery below             61.92%        65.11%
E10    Release 1.4, Metal5 straps in the grid      61.92%        65.09%
=====  ==========================================  ============  ============

E7's 429,193 um2 of placed cells were 337,843 um2 from synthesis, 52,313 um2
of scan flops over plain ones, 14,522 um2 of tie cells (one for each of the
SRAMs' 1,524 constant pins) and 26,487 um2 of buffers from placement and its
repair, of which the timing-driven placer's own buffering was 23,252 um2.
Release 1.3 recovers the area with the same function and floorplan. The
following table gives each change and what it saved on the trial placements
of ``runs/release_1_3.rst``, in the order in which they were added.

==============================================================  ============
Change                                                          Placed area
==============================================================  ============
Register groups with a shared enable get a clock gate in place  -22,300 um2
of their multiplexers (295 gates for 1,618 registers, 6.1)
Constant SRAM pins share a tie cell, up to 8 pins a tie         -9,300 um2
The placer keeps no buffering of its own, and the repairs       -5,800 um2
after it buffer and size only for limits and failing paths
Synthesis maps with more effort                                 -2,150 um2
Port B latches of 3.3 (258 latches)                             +7,500 um2
==============================================================  ============

7.3 Die
-------

The die is 3,702.72 x 1,886.22 um, 6.984 mm2 and 1.96:1, which is 0.016 mm2
or about 4 um of height inside the 7 mm2 limit. This outline is fixed with
the RTL freeze (7.7). The four engines stand in a
row along the south edge, all in the same orientation, on a pitch of
920.16 um. The channels between them are 39.84 um (83 sites) and hold only the
grid, routing and repeaters. The row is centred on the site grid. The
following table gives the widths.

==============================  ======================
Item                            Width (um)
==============================  ======================
West margin                     30.72
Four engines                    4 x 880.32 = 3,521.28
Three channels                  3 x 39.84 = 119.52
East margin                     31.20
Die width                       3,702.72
==============================  ======================

The heights, from south to north, are given in the next table. The engines'
keep-outs lie inside the pixel strip and the north region.

==============================  ======================
Item                            Height (um)
==============================  ======================
Core margin                     3.78
Pixel strip, 20 rows            75.60
Engines                         1,436.40
North region                    370.44
Die height                      1,886.22
==============================  ======================

The following table gives the place of each engine, its side strip and its
bank along the die, in um from the west edge.

========  ======================  ======================  ======================
Engine    Outline                 Side strip              Bank
========  ======================  ======================  ======================
0         30.72 to 911.04         740.35 to 911.04        78.24 to 862.72
1         950.88 to 1,831.20      1,660.51 to 1,831.20    998.40 to 1,782.88
2         1,871.04 to 2,751.36    2,580.67 to 2,751.36    1,918.56 to 2,703.04
3         2,791.20 to 3,671.52    3,500.83 to 3,671.52    2,838.72 to 3,623.20
========  ======================  ======================  ======================

The engines take 5.06 mm2 of the die, so the engine height is the main area
risk. The die has no spare height, and any growth of the engines must come
out of the north region.

The pixel strip holds ``pix_dist``: its input registers, four FIFOs of 8
engine beats and the halo registers, about 1,150 flops, with the FIFO read
muxes and the halo selection. Each band's registers and FIFO lie under that
engine, and the framing and ready logic lies in the middle of the strip below
the pixel control pins. The strip is 20 rows (75.60 um) high. At 18 rows,
sized for the pixel distribution at about 60%, its horizontal wires filled
the whole width of the strip to within a track of the global router's
capacity, and the bands stood at 71% to 81% (the top's route record, section
9). In the placement of run T12 the four band regions are 64.3% to 74.1%
full.

The north region is 370.44 um high. The four banks lie along the north edge,
each above its engine with its pins facing down, and a channel of 40 um under
each bank holds its sink with the bank's capture and write flops. Between the
engines' and the banks' keep-outs that leaves a logic band of 201.70 um. The
following table gives the regions, with the utilization that the placement
report of run T12 gives for each. The sizes of the bank channels and the
clock and reset region follow the channels of 39.84 um.

+----------------+--------------------------+--------------------------------+----------------------+
| Region         | Size                     | Contents                       | Utilization          |
+================+==========================+================================+======================+
| Banks          | 4 x 784.48 x 118.78 um   | Bank ``b`` above engine ``b``  | macros, 0.373 mm2    |
+----------------+--------------------------+--------------------------------+----------------------+
| Bank channels  | 4 x 920.16 x 40 um       | ``cand_sink`` and key FIFO of  | 80.6% to 87.8%       |
|                |                          | engine ``b``, capture and      |                      |
|                |                          | write flops of its bank        |                      |
+----------------+--------------------------+--------------------------------+----------------------+
| Sorter         | 1,971.04 x 201.70 um,    | ``sorter`` (64 entries, 8      | 82.2%                |
|                | 0.398 mm2, from 20 um    | broadcast registers,           |                      |
|                | east of the core's west  | comparators) and the peak list |                      |
|                | edge                     | with its read                  |                      |
+----------------+--------------------------+--------------------------------+----------------------+
| East block     | 1,702.08 x 201.70 um,    | ``refine``, ``fit``,           | 81.1%                |
|                | 0.343 mm2, to the east   | ``result_out``, ``cfg_ring``,  |                      |
|                | edge                     | ``frame_ctx``                  |                      |
+----------------+--------------------------+--------------------------------+----------------------+
| Clock and      | 131.68 x 120.96 um,      | ``clk_rst``, root clock gates  | 21.1%                |
| reset          | between banks 1 and 2    |                                |                      |
+----------------+--------------------------+--------------------------------+----------------------+
| Reserve        | west 20 um of the logic  | cells of no unit               | none                 |
|                | band                     |                                |                      |
+----------------+--------------------------+--------------------------------+----------------------+

The sorter's 64 entries of 30 bits (S and pointer) alone are 1,920 scan
flops, or 121,900 um2. The sorter and east block regions share the logic band
in proportion to their cells in the synthesized netlist, so both stand at
about the same utilization. The peak list's read (the pointer mux and the
decoder of refine's rank) lies in the sorter region beside the pointer
registers, so that only the selected pointer and the rank cross into the
east block. The result registers stay next to the east edge.

7.4 Pins and clock entry
------------------------

Pins are grouped by interface on the edge that faces their logic. The
following table gives the pins of ``bse_top``.

+----------------+------------------------------------+--------+------------------------------------------+
| Interface      | Ports                              | Edge   | Placement                                |
+================+====================================+========+==========================================+
| Pixel data     | ``pix_data[32*b +: 32]``           | south  | under the side strip of engine ``b``,    |
|                |                                    |        | about 5.5 um apart                       |
+----------------+------------------------------------+--------+------------------------------------------+
| Pixel control  | ``pix_valid``, ``pix_sof``,        | south  | middle, below the channel between        |
|                | ``pix_eol``, ``pix_ready``         |        | engines 1 and 2                          |
+----------------+------------------------------------+--------+------------------------------------------+
| Result         | ``res_data[127:0]``,               | east   | in the north region's part of the edge,  |
|                | ``res_valid``, ``res_ready``       |        | about 2.5 um apart on Metal3 and Metal5  |
+----------------+------------------------------------+--------+------------------------------------------+
| Ring           | ``ring_clk``, ``ring_rst_n``,      | east   | next to the result pins                  |
|                | ``ring_en``, ``ring_upd``,         |        |                                          |
|                | ``ring_in``, ``ring_out``          |        |                                          |
+----------------+------------------------------------+--------+------------------------------------------+
| Clock, reset   | ``clk``, ``rst_n``                 | north  | middle, between banks 1 and 2            |
+----------------+------------------------------------+--------+------------------------------------------+
| Scan           | ``scan_en``, ``test_mode``,        | west   | spread along the edge                    |
|                | ``scan_in[20:0]``,                 |        |                                          |
|                | ``scan_out[20:0]``                 |        |                                          |
+----------------+------------------------------------+--------+------------------------------------------+

An engine has its 36 pixel pins on its south edge east of x = 717.63 um,
about 4.9 um apart. Its 119 other pins (clock, reset, link, static inputs,
threshold, status and scan) lie on the north edge over the same span, about
1.5 um apart on the vertical layers Metal2 and Metal4, with ``clk`` in the
middle of the group.
The pixel controls are registered at the middle of the strip and reach the
bands one cycle later. ``pix_ready`` is formed from all four FIFOs and is
registered there too.

The clock enters at the middle of the north edge. Every root clock gate sits
at the same depth near the root. The branch to the farthest engine clock pin
(engine 0) is about 1.42 mm long (1,053 um west and 370 um south), and inside
an engine the farthest sink is about 2.1 mm from its pin, so no sink is more
than about 3.5 mm from the root. The macros' clock pins are taken from a
point higher in the tree (section 7.6).

7.5 Power grid
--------------

The following table gives the grid by level and layer.

========  ============  ============  ==========================================================
Level     Layer         Direction     Use
========  ============  ============  ==========================================================
engine    Metal1        horizontal    Cell rails, one for each row of 3.78 um
engine    Metal5        horizontal    Straps of 1.8 um across the logic core, from the SRAM
                                      block's keep-out to the core's east edge, one of each net
                                      every 60.48 um (16 rows), each half a row above a rail of
                                      its net, so that it meets no rail's via stack; joined to
                                      the TopMetal1 straps of their net by TopVia1 arrays. Metal5
                                      over the SRAMs and their channels carries the signals that
                                      cross the SRAMs and holds no strap.
engine    TopMetal1     vertical      Straps that are the engine's supply pins, joined by via
                                      stacks to the rails and to the SRAMs' Metal4 supply pins
                                      (``VDD``, ``VDDARRAY``, ``VSS``), which run east to west in
                                      the turned SRAMs
top       Metal1        horizontal    Cell rails in the pixel strip and the north region
top       Metal5        horizontal    Straps over the banks, joined to their Metal4 supply pins
top       TopMetal1     vertical      Straps outside the engines, in the strip, the channels and
                                      the north region
top       TopMetal2     horizontal    Straps over the whole die, joined to the engines'
                                      TopMetal1 by TopVia2 and fed at the west and east edges
========  ============  ============  ==========================================================

The engine's floorplan check (``scripts/check_floorplan.py``, a CI step)
fails a placed engine whose grid has no Metal5 strap of a supply net across
the logic core, whose straps of a net leave a gap of more than 64 um between
them or to the core's edge, or whose straps stop short of the SRAM block or
the core's east edge or have no via to TopMetal1.

The block is fed where its TopMetal2 straps meet the chip grid at the west and
east edges, and the drop analysis is given these feed points. The static drop
limit of 3% per rail is shared between the levels, because their drops add.
An engine may drop 1.5% from its TopMetal1 pins to any cell or macro pin, and
the top 1.5% from the feed points to the engine pins and its own cells (18 mV
each at the nominal 1.2 V). The TopMetal2 straps carry the current of the
whole block up to 1,850 um from either feed edge, so their width and pitch are
set by the top's share.

7.6 Timing budgets
------------------

Budgets are taken at the slow corner (1.08 V, 125 C) with a period of 6.4 ns,
0.19 ns of setup uncertainty, 0.05 ns of hold uncertainty and 5% OCV. The
SRAM figures are the kit's Liberty values. The read clock-to-output is taken
at the largest input slew and load in the tables, 5.57 ns for the two-port
macro and 5.46 ns for the single-port bank, and flop setup as about 0.15 ns.
The following table derives each budget.

+------------------------+------------------------------------------+------------------------------------+
| Path                   | Derivation                               | Budget                             |
+========================+==========================================+====================================+
| SRAM read to capture   | 6.4 - 0.19 - 5.57 x 1.05 - 0.15          | 0.21 ns with ideal clocks          |
| flop                   |                                          |                                    |
+------------------------+------------------------------------------+------------------------------------+
| Same, macro clock      | 0.21 + about 0.4                         | about 0.6 ns for at most 20 um of  |
| early                  |                                          | wire, skew and OCV on the clock    |
|                        |                                          | paths                              |
+------------------------+------------------------------------------+------------------------------------+
| Flop to SRAM input,    | 6.4 - 0.4 - 0.19 - 1.0 (macro setup, at  | about 4.4 ns                       |
| setup                  | most) - 0.4 (clock to output)            |                                    |
+------------------------+------------------------------------------+------------------------------------+
| Latch to SRAM input,   | 3.2 (half period) - 0.38 (macro hold) -  | about 2.7 ns, no repair            |
| hold, fast corner,     | 0.05 - about 0.1 (early macro clock)     |                                    |
| port B                 |                                          |                                    |
+------------------------+------------------------------------------+------------------------------------+
| Latch to SRAM input,   | 6.4 - 3.2 - 0.4 (early macro clock) -    | about 1.2 ns                       |
| setup, port B          | 0.19 - 1.0 (macro setup, at most) - 0.4  |                                    |
|                        | (latch, gate to output)                  |                                    |
+------------------------+------------------------------------------+------------------------------------+
| Bank read to capture   | 6.4 - 0.19 - 5.46 x 1.05 - 0.15          | 0.33 ns with ideal clocks, handled |
| flop                   |                                          | as in the engine                   |
+------------------------+------------------------------------------+------------------------------------+
| Pixel pin to first     | 6.4 - 2.6 - 0.19                         | 3.61 ns less setup, for the input  |
| flop                   |                                          | buffer and at most 300 um of wire  |
+------------------------+------------------------------------------+------------------------------------+
| Last flop to result    | 6.4 - 2.9 - 0.19                         | 3.31 ns from the mean clock        |
| pin                    |                                          | arrival, for clock to output and   |
|                        |                                          | the buffer into 50 fF              |
+------------------------+------------------------------------------+------------------------------------+
| Ring ports             | 40 - 20 - 0.19                           | 19.81 ns                           |
+------------------------+------------------------------------------+------------------------------------+
| Every port in shift    | 40 - 10 - 0.19                           | 29.81 ns                           |
| mode                   |                                          |                                    |
+------------------------+------------------------------------------+------------------------------------+
| Engine boundary        | 0.6 x 6.4                                | at least 3.84 ns on the top's      |
|                        |                                          | side, at most 2.56 ns inside the   |
|                        |                                          | engine                             |
+------------------------+------------------------------------------+------------------------------------+

The read path leaves about 0.2 ns with ideal clocks, which is not enough for
the capture flop's wire and clock skew. The macros' clock pins are therefore
clocked about 0.4 ns (slow corner) before the flops around them, by taking
them from a point higher in the tree. A buffer inserted at the macro pin would
delay the macro clock instead. The same tap gives back only about 0.1 ns of
the macros' input hold at the fast corner, where port B asks 0.33 ns on
address and 0.38 ns on data. Until release 1.2 about nine buffers in a chain
on each port B pin made up the rest (1,904 on E7). From release 1.3 port B's
inputs pass the latches of 3.3, which open half a period after the macro's
capturing edge, so their hold is met by design. The latches cost half the
period of the input paths' setup, which had about 4.4 ns to spare. On E9
(``make engine-reports``, extracted wires) port B's worst hold slack is
+3.19 ns at the fast corner with no buffer, and its worst setup slack, from
a latch to the macro, is +1.18 ns at the slow corner, against +3.66 ns from
the registers on E5. Port A's address and read enable keep the register
tree's own delay and wire, with a hold slack of +0.34 ns at the fast corner.

Hold repair aims 15 ps above the constraints' 50 ps of uncertainty, after
the clock tree and after routing. That is what the kit update's capacitance
took from a hold slack on E7 and T14 (13 ps at worst, ``make hold-shift``,
``runs/hold_shift.txt``). Sign-off's extraction equals the route repair's,
so it moves no hold slack.

Port budgets are measured from the mean clock arrival at the registers. The
band's input flops lie within 300 um of their pins, and the result's output
flops lie next to the east edge within 300 ps of the mean arrival, as sign-off
requires of port registers. Both sides of the engine boundary are registered.
The engine's own constraints give its ports 3.84 ns of input and output delay,
so that the top keeps at least 60% of the period for the wires between the
pixel strip, the engines and the north region.

7.7 RTL freeze
--------------

The RTL was frozen with the reset stages of 6.2, after the first routed
runs of both levels, and the outline of 7.3 was fixed with it. The routed
figures behind it are the engine's cell area at 60.7% of its free core after
placement and 66.6% after routing (7.2, run E5) and the top's regions at
70.9% to 86.4% after placement (run T5), within the die of 7.3. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, given with the change.

Release 1.2 changes the frozen RTL for two reasons. DR-6 and the engine
bench's ``lowdose`` run (a low-dose lattice frame kept 64 records and
dropped 299) brought the suppression table of 3.6 (``bse_suppress``, the
peak test's candidate outputs, and the store's slot and read rules). Lint
under ``-Wall`` (VARHIDDEN) renamed one function argument in the row tree,
which leaves the synthesized netlist the same. The engine's flow ran again
on the unchanged floorplan, outline, pins, power grid and SRAM places (run
E7, placed at 66.9% of the free core), and the top took the new engine's
views on its unchanged floorplan.

Release 1.3 changes the frozen RTL for one reason. E5 and E7 carried 2,114
and 1,904 hold buffers on the SRAMs' port B pins, 3.3 to 3.9 points of the
engine's utilization (``runs/engine_route.rst``, section 3), so port B's
inputs now pass the latches of 3.3. The engine's function at its ports is
that of release 1.2, which the locked benches and the equivalence proofs of
both routed netlists show. The clock gates of 6.1 come from synthesis, not
from the RTL.

8 Verification
==============

8.1 Reference model
-------------------

A bit-accurate reference model of sections 2 to 5 is written from this
specification before the RTL. It takes a frame, the static band inputs and a
configuration set, and gives each engine's records and trailer, the sorted
peak list and the result record with its flags. Both testbenches compare
every record with it. The model also counts candidates per disk on low-dose
synthetic frames, which gives the figure that the low-dose runs check.

8.2 Testbenches and runs
------------------------

There is one self-checking testbench for each level, ``tb/bse_engine_tb.sv``
and ``tb/bse_top_tb.sv``, written from this specification by someone other
than the RTL's author. A run is chosen with ``+test=NAME`` and ends with
``BENCH PASS`` or ``BENCH FAIL``. Each testbench builds in Verilator
(``--binary --timing``) as well as in the simulator, has at most twelve runs,
and keeps all of them within 40 seconds together. The following table gives
the runs of the engine's testbench.

============  ==============================================  ==============================================
Run           Stimulus                                        Checks
============  ==============================================  ==============================================
model         The reference model alone, without traffic      Beats against the column map and halo table,
                                                              the peak test against a separate search in
                                                              sensor coordinates, records, the cap, the
                                                              suppression rules of 3.6 on a directed
                                                              frame, fit cases on both sides of the
                                                              singular bound
workload      Four full frames of synthetic patterns at full  Records and trailers against the model,
              rate, ``cand_ready`` at 1                       ``FIGURE frame_cycles``
burst         Maxima 10 columns apart on one row, on four     Frame periods of 34,304 cycles, no frame start
              rows ending at centre row 508 and on six rows   held and ``pix_ready`` never 0, the records of
              in one frame, maxima at every other column of   centre row 508, 64 records and the drop count
              row 5, then random frames
lowdose       A sparse lattice of low-dose disks, a           1 to 3 records per sparse disk; on the
              low-dose 40-pixel lattice frame, radius-8       lattice fewer than 64 records, no drop and at
              disks 20 pixels apart and radius-4 disks 12     most 1.2 per disk; 1 or 2 records per disk
              apart, frames of exactly 64 and 65 maxima 10    at the smallest spacings; the cap with a
              apart, the cap with a replacement               replacement, the drop count
backpressure  ``cand_ready`` held at 0 from row 100 of a      The held frame-start beat of 3.8, with
              frame, then random ``cand_ready`` and input     ``pix_ready`` checked every cycle, word order
              bubbles over 16 frames of many kinds            and hold of 3.7, records against the model
framing       Beats outside a frame, frames of 1 and 40       Trailers and framing-error flags, exact records
              rows, a short row, a missing ``pix_eol``, a     of frames that end at a row boundary, the hold
              frame cut within a row, a start within a row    of a start, ``stat_discards`` and its
              into an unsent half, 65,540 stray beats         saturation
threshold     ``cfg_threshold`` alternating between 1,500     Each frame's centres tested against its own
              and 4,000 at frame starts, values around each   threshold
              in the first and last centre rows, 40-row
              frames with changes after the start, in
              stalls and during a held start
reset         ``rst_n`` for 2 cycles from a random start and  ``pix_ready`` and ``cand_valid`` at 0 in reset
              in traffic, in the first row of a frame while   and in the synchronizer's cycles, the first
              the previous one is sent, a beat offered        beat taken in cycle 4, exact frames
              throughout                                      afterwards
bright        Cones peaking at 32,768 to 65,535 and           Centre pixel, S, X and Y of every record
              saturated squares in every row position,        against the frame, one record per cone and
              both lanes, 10% input bubbles                   square
testmode      ``test_mode`` at 1 with resets of 2 to 4        ``pix_ready`` after release, exact frames,
              cycles in traffic                               ``stat_discards`` cleared at once
starts        Early starts after 1 to 13 rows, starts at      Exact records, every held start, trailer
              beats 1 to 66 of a row, one-beat frames back    frame numbers up to 210
              to back, 150 short frames
bands         Each band's engine with its ``band_reverse``    One candidate for each pair and plateau across
              and ``band_edge``, on pairs, plateaus and       a seam, none in the sensor's outermost three
              single pixels at every seam and sensor edge,    columns, 34, 1, 36 and 1 records from the
              a row of maxima at every other column and one   dense row and 12, 13, 13 and 13 from the
              10 columns apart, the directed suppression      spaced one, the directed frame's records in
              frame, a one-row frame                          slot order
============  ==============================================  ==============================================

Every run of the engine also checks that no record that an entry of the
suppression table holds reaches the link before the input has reached its
row plus 13, and that each frame's records agree with the bench's own
reading of the rules of 3.6.

The following table gives the runs of the top's testbench. The gate
assertions of ``bse_top`` (no beat to an engine whose gate has not been open
for a cycle, no valid or ready from a stopped unit) are checked in every run
in the simulator, and ``pix_ready`` against the release table of 6.2 at every
core reset of every run.

==============  ==============================================  ==============================================
Run             Stimulus                                        Checks
==============  ==============================================  ==============================================
workload        Four frames at full rate with ``res_ready`` at  Results against the model,
                1, an update during the second, then an idle    ``FIGURE frame_cycles``, the windows for power
                window
dr1_burst       Disks 10 pixels apart, 13 a row in each band,   Frame periods of 34,304 cycles, 64 peaks with
                on five rows ending at centre rows 198 and      ``overflow`` and no drop, results against the
                508 and on four rows of a 40-row frame while    model
                refine reads
dr2_idle        Idle, frame, its result held into the idle      Both results against the model
                window, idle, frame
dr3_resets      Both resets at minimum length from a random     The outcomes of 6.2, no transfer during a
                start with a frame offered during reset, a      reset, a pending set either old or complete,
                request held through a core reset, core-reset   both outcomes reached in each sweep, the
                and ring-reset sweeps in 10 ns steps over       frame after the reset in ``test_mode``
                400 ns of the handshake with frames in flight,  against the model
                both resets together, shifts during a ring
                reset, a core reset in ``test_mode``
dr4_handover    Frames of 1 and 40 rows, ``res_ready`` at 0     Every record once and in order, back-pressure
                for three frame times, then random lengths,     reaching ``pix_ready``, ``res_data`` held
                gaps and result back-pressure
dr5_fit         Vacuum, one disk, systematic rows, two disks,   Flags, strain and rotation against the model
                the singular fitted lattice of 4.5, a tiny
                first-pass lattice, a singular second pass,
                saturated strain and orders
dr6_low_dose    A row of four low-dose disks, low-dose frames   A model candidate on every disk, all within
                of a square and a hexagonal 40-pixel lattice,   the peak list, no drop and a record on every
                80 disks 10 pixels apart in one band            interior disk of the lattices, results against
                                                                the model, ``dropped`` and ``overflow``
dr7_seams       Twin maxima across each seam, disks at and      Peak counts and results against the model
                near both sensor edges and the seams, square
                plateaus across each seam
sorter_ties     One frame of equal S at the 64th place under    The same peak list and result every time
                four patterns of gaps and back-pressure
ring_update     Shifting and readback, two updates before one   Ring map and status, ``waiting``, the new set
                frame start, ``ring_en`` with ``ring_upd``, an  from frame 0 of a scan, each frame with its
                update between scans, new thresholds            own threshold
framing         ``pix_eol`` errors, ``pix_sof`` inside a row,   ``framing_error`` in the result, status
                beats before and after frames, a frame start    ``discarded`` and ``framing_error``
                37 beats into a row
random          Thirty frames of random lengths and patterns,   Every result against the model
                random gaps, ``res_ready`` and updates, a core
                reset halfway
==============  ==============================================  ==============================================

Every run of the top also checks that ``pix_ready`` is 0 in the quiet state
of 4.9. Five rules show at no port, so the run scripts of both testbenches
build them with checks that read registers and macro pins inside the design.
At the engine, port A of an SRAM never reads the word that port B writes in
the same cycle, and row ``r`` is written into SRAM ``r mod 6`` (3.3). At the
top, an engine's threshold has stood for four cycles when the engine takes a
frame start (3.8), every root gate is closed in the quiet state (4.9), and a
sink's ``cand_ready`` is 1 only while the sorter collects its frame, the bank
half is free, the key FIFO has room and refine is not reading that bank
(4.2).
Sign-off builds the testbenches without these checks, because its mutant runs
simulate a flattened netlist that has none of the names they read.

8.3 Workload figure
-------------------

Each workload run prints ``FIGURE frame_cycles N``, where ``N`` is the number
of cycles between the first beats of two frames in steady state. ``N`` must be
at most 34,304. The top's workload run also gives the switching activity for
power, over a window of frames at full rate and an idle window after the last
record has been taken.

8.4 Scan shift simulation
-------------------------

A script of the project shifts a pattern through every chain of each level's
scan-inserted netlist with ``scan_en`` and ``test_mode`` at 1 and both clocks
at 25 MHz. Each chain's output must show the pattern after as many cycles as
the chain has flops. The script also reports the chain lengths against the
balance of section 6.3. At the top the engines are simulated from their own
netlist, and the shift runs three times: with both clocks, with ``clk``
alone and with ``ring_clk`` alone, where the chains of the stopped clock must
hold. Only the single-clock runs find a flop on the wrong clock.

8.5 Four-state reset simulation
-------------------------------

The netlist of each level is simulated in four states, starting with every
flop and memory output unknown. Both resets are applied for their minimum
lengths, and after release no control output may be unknown (``pix_ready`` and
``res_valid`` at the top, ``pix_ready`` and ``cand_valid`` at the engine).
``ring_out`` shows ``R[0]``, which is not reset, so it is checked only after a
full shift or an update.

8.6 Flat timing
---------------

The top's netlist is timed with each engine's netlist and parasitics in place,
at the slow, typical and fast corners in both modes, one corner in a session.
The parasitics of each level and corner are those of its hand-off views,
extracted with the kit's rules and scaled in capacitance as sign-off scales
them (1.12 at the slow corner, 0.88 at the fast one).
This covers what the engines' timing views leave out: the boundary paths of
section 7.6, the SRAM paths with the top's clock tree, and hold across the
boundary. It passes with no negative setup, hold, recovery, removal or
pulse-width slack, no unconstrained endpoint but those of the spare cells,
every loaded net annotated and every engine pin connected. Flat, the release
of the core reset into an engine is timed as recovery and removal at the
engine's own synchronizer, which is stricter than the top's exception.

8.7 Idle power
--------------

The standard-cell power of the whole block, top and four engines flat with
their routed parasitics at the typical corner, is taken over the idle window
of the workload run, with ``clk`` and ``ring_clk`` running and no pixel
traffic, and over its window of frames at full rate. Standard-cell power is
the sequential, combinational and clock power with leakage; the SRAMs are
reported apart. Activity comes from the RTL simulation, matched to the
netlist by register name and propagated elsewhere; at least 80% of the
registers and every root gate output must take theirs from the simulation,
and the idle conditions are checked in the dump. Idle power must be at most
15% of the power at full load.

8.8 Rules and their checks
--------------------------

Each level is signed off with its limits file in signoff/. The following table
gives where each rule of sections 2 to 6 is checked. Runs are those of the
engine's testbench for sections 2 and 3 and of the top's testbench otherwise,
except where the testbench is named.

============  ==================================  ========================================================
Section       Rule                                Checked by
============  ==================================  ========================================================
2.1 to 2.3    Bus format, band streams,           model, bands, ``bse_top_tb`` dr7_seams
              coordinates
3.1 to 3.3    Pipeline, framing, line buffer      workload, framing, backpressure
3.4, 3.5      Moments and peak test               workload, bands, lowdose, threshold
3.6, 3.7      Candidate store and link            burst, backpressure, lowdose
3.8           Back-pressure and threshold         backpressure, framing, threshold, burst
3.9           Engine reset                        reset, the four-state simulation
4.1           Pixel distribution                  workload, framing, dr1_burst
4.2           Sinks and banks                     workload, dr1_burst, dr4_handover
4.3           Sorter                              sorter_ties, dr4_handover, dr6_low_dose
4.4, 4.5      Refine and fit                      dr5_fit, workload, random
4.6           Result                              dr4_handover
4.7           Configuration ring                  ring_update, dr3_resets
4.8           Frame context and hand-over         dr4_handover, framing, random
4.9           Root clock gates                    dr2_idle, the gate assertions, the idle power check
5.1 to 5.5    Records and registers               every run against the model, ring_update
6.1           Clocks and crossings                sign-off timing and crossing checks
6.2           Resets                              dr3_resets, random, ``bse_engine_tb`` reset, the
                                                  four-state simulation
6.3           Modes and scan                      the scan shift simulation, sign-off timing in shift mode
============  ==================================  ========================================================
