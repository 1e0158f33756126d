.. ============================================================================
.. interface.rst : ports, protocols and registers of the strain engine
.. ============================================================================

=============================================
Ipoh-BSE Bragg-disk strain engine: interfaces
=============================================

1 Design
========

The chip instantiates ``bse_top``. It takes one 512 x 512 frame of 16-bit
pixels for every scan position on a 128-bit pixel input and returns one
128-bit result record per frame on the result output. Settings and status
pass through a serial configuration ring on its own clock. Inside, four
``bse_engine`` partitions each process one 128-column band and send candidate
records to the top. The engine is hardened on its own and has its own
testbench and sign-off, so its ports are given here too.

Every port on ``clk`` is sampled and driven at the rising edge of ``clk``, and
every ring port at the rising edge of ``ring_clk``. On a valid and ready
interface a transfer takes place at a rising edge at which valid and ready are
both 1. Bit 0 is the least significant bit of every bus, record and register.
Section numbers in the form "specification 4.2" refer to the *Ipoh-BSE
Bragg-disk strain engine specification*.

2 Ports
=======

2.1 Top level
-------------

The following table gives the ports of ``bse_top``. Reset values are given for
outputs. The edge is the side of the block on which the pin is placed.

===========  ====  =====  ============  =========  ==============  ========================================
Port         Dir   Width  Clock         Reset      Edge            Meaning
===========  ====  =====  ============  =========  ==============  ========================================
clk          in    1                               north, middle   Core clock, 156.25 MHz. Each engine and
                                                                   each top unit receives it through its
                                                                   own root clock gate.
rst_n        in    1      async                    north, middle   Core reset, active low. Asserted
                                                                   asynchronously, released through a
                                                                   two-flop synchronizer on ``clk`` and
                                                                   then a reset stage in each unit.
pix_data     in    128    ``clk``                  south           One beat of eight pixels (section 3.1).
                                                                   The pins of ``pix_data[32*b +: 32]`` are
                                                                   placed under engine ``b``.
pix_valid    in    1      ``clk``                  south, middle   The beat on ``pix_data`` is valid.
pix_sof      in    1      ``clk``                  south, middle   First beat of a frame.
pix_eol      in    1      ``clk``                  south, middle   Last beat of a row.
pix_ready    out   1      ``clk``       0          south, middle   Registered. The block takes the beat.
res_data     out   128    ``clk``       not given  east            Result record (section 4.2).
res_valid    out   1      ``clk``       0          east            ``res_data`` holds a record.
res_ready    in    1      ``clk``                  east            The serializer takes the record.
ring_clk     in    1                               east            Ring clock, 25 MHz, asynchronous to
                                                                   ``clk``.
ring_rst_n   in    1      async                    east            Ring reset, active low. Asserted
                                                                   asynchronously, released through a
                                                                   two-flop synchronizer on ``ring_clk``.
ring_en      in    1      ``ring_clk``             east            Shift enable.
ring_upd     in    1      ``ring_clk``             east            Update request.
ring_in      in    1      ``ring_clk``             east            Serial input, shifted into ``R[239]``.
ring_out     out   1      ``ring_clk``  ``R[0]``   east            ``R[0]``, or 1 while an update is
                                                                   pending. R itself is not reset. Reads
                                                                   0 once an update has ended.
scan_en      in    1      static                   west            Scan shift enable. Also the test enable
                                                                   of every root clock gate.
test_mode    in    1      static                   west            Test mode. Bypasses the reset
                                                                   synchronizers and stages.
scan_in      in    21     section 2.3              west            Scan chain inputs.
scan_out     out   21     section 2.3              west            Scan chain outputs.
===========  ====  =====  ============  =========  ==============  ========================================

2.2 Engine
----------

The following table gives the ports of ``bse_engine``. ``LANES`` is 2, set in
package ``bse_pkg``.

=============  ====  =====  =========  =========  ======  ========================================
Port           Dir   Width  Clock      Reset      Edge    Meaning
=============  ====  =====  =========  =========  ======  ========================================
clk            in    1                            north   Core clock, gated in the top.
rst_n          in    1      async                 north   Reset, active low. Asserted
                                                          asynchronously and released
                                                          synchronously by the top, then
                                                          synchronized again inside the
                                                          engine.
pix_data       in    32     ``clk``               south   Two pixels of the band stream. Bits 15:0
                                                          hold the first column in stream order.
pix_valid      in    1      ``clk``               south   The beat is valid.
pix_sof        in    1      ``clk``               south   First beat of a frame.
pix_eol        in    1      ``clk``               south   Last beat of a row.
pix_ready      out   1      ``clk``    0          south   Registered. The engine takes the beat.
cand_data      out   64     ``clk``    not given  north   Candidate link word (section 5.3).
cand_valid     out   1      ``clk``    0          north   ``cand_data`` holds a word.
cand_last      out   1      ``clk``    not given  north   The word is a trailer.
cand_ready     in    1      ``clk``               north   The sink takes the word.
band_reverse   in    1      static                north   The stream runs right to left in sensor
                                                          columns.
band_edge      in    1      static                north   The stream starts at the sensor edge.
cfg_threshold  in    22     ``clk``               north   Threshold on the 7 x 7 sum S, taken at
                                                          the frame start (section 5.2).
stat_discards  out   16     ``clk``    0          north   Beats discarded outside a frame,
                                                          saturating at 65,535.
scan_en        in    1      static                north   Scan shift enable.
test_mode      in    1      static                north   Test mode.
scan_in        in    4      ``clk``               north   Scan chain inputs.
scan_out       out   4      ``clk``               north   Scan chain outputs. Tied to 0 in the RTL
                                                          and joined to the chains after
                                                          placement.
=============  ====  =====  =========  =========  ======  ========================================

The top ties the static inputs of each engine from the scan order of its band
and from whether its stream starts at the sensor edge (specification 2.2), as
the following table gives.

======  ================  =============  ===============  ==============================
Band    ``band_reverse``  ``band_edge``  Stream order     Stream column 3 is
======  ================  =============  ===============  ==============================
0       0                 1              left to right    sensor column 0
1       1                 0              right to left    sensor column 255, at the seam
                                                          with band 2
2       0                 0              left to right    sensor column 256, at the seam
                                                          with band 1
3       1                 1              right to left    sensor column 511
======  ================  =============  ===============  ==============================

2.3 Scan
--------

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
25 MHz. Every flop is a scan flop, no chain crosses a clock domain, and the
chains of one domain are balanced within 10%. The following table gives the
chains of ``bse_top``.

================  ============  ==================================================
Chain             Clock         Flops
================  ============  ==================================================
0 to 15           ``clk``       Engine ``b`` chain ``i`` on ``scan_in[4*b + i]``
                                and ``scan_out[4*b + i]``
16 to 19          ``clk``       Flops of the top on the core clock
20                ``ring_clk``  Flops of the ring domain
================  ============  ==================================================

3 Pixel input
=============

3.1 Beat format
---------------

A beat carries two adjacent pixels of each band. Band ``b`` is sensor columns
``128*b`` to ``128*b + 127``. Bands 0 and 2 are read from left to right and
bands 1 and 3 from right to left. A row is 64 beats and a frame 512 rows, read
from the top row of the sensor down. The following table gives the sensor
columns of beat ``j`` (0 to 63) of a row.

======  ==========  ======================  ======================
Band    Bits        Bits 15:0 of the slice  Bits 31:16 of the
                                            slice
======  ==========  ======================  ======================
0       31:0        column ``2j``           column ``2j + 1``
1       63:32       column ``255 - 2j``     column ``254 - 2j``
2       95:64       column ``256 + 2j``     column ``257 + 2j``
3       127:96      column ``511 - 2j``     column ``510 - 2j``
======  ==========  ======================  ======================

3.2 Handshake
-------------

A beat is taken at a rising edge of ``clk`` at which ``pix_valid`` and
``pix_ready`` are both 1. ``pix_data``, ``pix_sof`` and ``pix_eol`` are read
only then. ``pix_ready`` is registered. It is 1 when every band FIFO can take
a beat, the frame-context FIFO has room (checked at each row start), and the
core is out of reset. The top feeds each engine 67 beats for every 64 beats it
takes, so ``pix_ready`` falls for about 3 cycles in every row, and a frame
takes 34,304 cycles at full rate.

``pix_ready`` is also 0 while the clock of the pixel distribution is stopped,
which is the case while ``pix_valid`` is 0, no band FIFO holds a beat and no
row has stopped after its first beat (specification 4.9). The source must
therefore raise ``pix_valid`` with its first beat and must not wait for
``pix_ready`` first. From idle, the first beat is taken at the second rising
edge of ``clk`` at which ``pix_valid`` is 1.

3.3 Framing
-----------

The top counts 64 beats to every row of a frame. While no frame is open the
count stays at 0, so every beat counts as the first of a row. The following
table gives how the top treats the framing bits.

+--------------------------------+----------------------------------------------------+
| Input                          | Outcome                                            |
+================================+====================================================+
| ``pix_sof`` on the first beat  | A frame starts at row 0, and an open frame ends.   |
| of a row, or on any beat while | The pending configuration set becomes active and   |
| no frame is open               | the frame's context is stored.                     |
+--------------------------------+----------------------------------------------------+
| ``pix_sof`` on any other beat  | The open frame's framing-error flag is set. The    |
|                                | bit is otherwise ignored.                          |
+--------------------------------+----------------------------------------------------+
| ``pix_eol`` on a beat other    | The frame's framing-error flag is set. The row is  |
| than 63, or missing on beat 63 | still 64 beats.                                    |
+--------------------------------+----------------------------------------------------+
| Last beat of row 511           | The frame ends.                                    |
+--------------------------------+----------------------------------------------------+
| A beat without ``pix_sof``     | The beat is discarded and the status flag          |
| while no frame is open         | ``discarded`` is set.                              |
+--------------------------------+----------------------------------------------------+

Every frame started at the top gives exactly one result record, framing errors
included. Each engine receives 67-beat rows built by the top, with
``pix_sof`` only on the first beat of a frame and ``pix_eol`` on beat 66 of
every row.

4 Result output
===============

4.1 Handshake
-------------

``res_valid`` is 1 while the result register holds a record. ``res_data``
does not change while ``res_valid`` is 1. The record leaves at a rising edge
at which ``res_valid`` and ``res_ready`` are both 1. Records leave in frame
order. The number of cycles between two records is not fixed.

While ``res_ready`` is 0 the block goes on with later frames until each of its
frame buffers is held, and then holds ``pix_ready`` at 0 (specification 4.8).
No record is lost or changed. ``res_valid`` is 0 while the core is in reset.

4.2 Result record
-----------------

The following table gives the fields of ``res_data``. Strain and rotation are
signed with 20 fraction bits.

========  ===================  ========================================================
Bits      Field                Meaning
========  ===================  ========================================================
23:0      ``exx``              Strain along x
47:24     ``eyy``              Strain along y
71:48     ``exy``              Shear strain
95:72     ``rot``              Rotation in radians
111:96    ``frame``            Frame number at the top, 0 for the first frame after
                               reset, wrapping
118:112   ``peaks``            Peaks in the list, 0 to 64
119       ``no_fit``           No lattice was fitted. Strain and rotation are 0.
120       ``second_singular``  Pass 2 was singular and pass 1 is reported
121       ``framing_error``    The top or an engine saw a framing error in this frame
122       ``dropped``          An engine dropped records of this frame
123       ``overflow``         The engines made more than 64 records in all, records
                               dropped at an engine's 64 slots included.
127:124   reserved             0
========  ===================  ========================================================

A lattice counts as singular when its normal matrix has a zero determinant or
when its own determinant is below 2^28 in magnitude (24 fraction bits), an
area below 16 square pixels (specification 4.5).

5 Engine interfaces
===================

5.1 Pixel input
---------------

The engine takes its band stream at two pixels a beat, 67 beats a row. Beat
``k`` carries stream column ``2k`` in bits 15:0 and ``2k + 1`` in bits 31:16.
Stream columns 0 to 2 and 131 to 133 are halo columns from the neighbouring
bands, or 0 beyond the sensor edge (specification 2.2). ``pix_sof`` is set on
beat 0 of row 0 and ``pix_eol`` on beat 66 of every row. A beat is taken at a
rising edge at which ``pix_valid`` and ``pix_ready`` are both 1.

``pix_ready`` is registered. It is 0 during reset and for the two cycles of
the engine's reset synchronizer after release. It rises in the third cycle,
and the first beat offered then is taken. After that it is 1, with one
exception. When the engine takes a beat with ``pix_sof`` while the store half
that the new frame needs still holds a frame that has not been sent, it holds
that beat, and ``pix_ready`` is 0 from the next cycle. If the trailer that
frees the half is taken in cycle ``u``, the held beat moves on and
``pix_ready`` is 1 in cycle ``u + 2``. Only a beat that starts a frame is
held. In steady state the half of frame ``n - 1`` has been sent long before
frame ``n + 1`` starts, so ``pix_ready`` stays 1 and a frame takes 34,304
cycles.

The engine counts rows and beats from the beat that carries ``pix_sof``. The
following table gives how it treats the framing bits.

+--------------------------------+----------------------------------------------------+
| Input                          | Outcome                                            |
+================================+====================================================+
| ``pix_sof`` on a taken beat    | A frame starts at row 0. An open frame is closed   |
|                                | with its framing-error flag set. If the beat is    |
|                                | not the first of a row, the new frame's flag is    |
|                                | set as well.                                       |
+--------------------------------+----------------------------------------------------+
| A row that ends on ``pix_eol`` | The frame's framing-error flag is set.             |
| before beat 66, or on beat 66  |                                                    |
| without ``pix_eol``            |                                                    |
+--------------------------------+----------------------------------------------------+
| Last beat of row 511           | The frame ends.                                    |
+--------------------------------+----------------------------------------------------+
| A beat without ``pix_sof``     | The beat is discarded and counted in               |
| while no frame is open         | ``stat_discards``.                                 |
+--------------------------------+----------------------------------------------------+

Frames are numbered from 0 after reset, every frame started, 16 bits,
wrapping. The frame number and framing-error flag of every trailer are exact.
A frame that ends early at a row boundary, with every row complete, carries
the flag but its records are exact (an early frame start after 40 complete
rows gives the records of centre rows 3 to 36). Records, count and drop count
are not specified for a frame in which a row ended otherwise than on beat 66
with ``pix_eol``, or which started in the middle of a row.

5.2 Threshold and static inputs
-------------------------------

``cfg_threshold`` is registered at the input. The engine takes the registered
value in the cycle in which it takes a beat with ``pix_sof`` and tests every
centre of that frame against it. The last centres of the previous frame keep
the previous threshold. The top changes ``cfg_threshold`` only at its own
frame start, at least four cycles before the engine takes the first beat of
that frame. ``band_reverse`` and ``band_edge`` are registered at the input and
never change while the engine runs.

5.3 Candidate link
------------------

The engine keeps up to 64 records of each frame and sends them in slot
order, each as word 0 then word 1, followed by the frame's trailer with
``cand_last`` at 1. A candidate within 9 pixels of a held record is
discarded or replaces that record (specification 3.6), so a slot holds the
strongest candidate of its neighbourhood and the slots are in the order in
which they were first taken. Frames are sent in order. A record can be sent
while its frame is still open, once no later candidate can replace it or a
lower slot. The trailer is sent once the frame is closed.
``cand_data`` and ``cand_last`` do not change while ``cand_valid`` is 1 and
``cand_ready`` is 0. ``cand_valid`` is 0 during reset and for two cycles
after its release.

The following table gives the link words. Unused bits are 0. Which centres are
candidates, and their moments, are defined in specification 3.4 and 3.5.

========  ========  ============================================================
Word      Bits      Field
========  ========  ============================================================
0         15:0      Centre pixel ``q(0, 0)``
0         37:16     S, unsigned
0         46:38     Column, band-local 0 to 127 in sensor orientation. The sink
                    adds ``128*b``.
0         55:47     Row, 3 to 508
1         22:0      X, two's complement, in sensor orientation
1         45:23     Y, two's complement
Trailer   6:0       Record count, 0 to 64
Trailer   22:7      Drop count, saturating at 65,535
Trailer   38:23     Frame number
Trailer   39        Framing error
========  ========  ============================================================

6 Configuration ring
====================

6.1 Shifting
------------

The ring is a 240-bit shift register R on ``ring_clk``. At a rising edge with
``ring_en`` at 1 and no update pending, R takes ``{ring_in, R[239:1]}``.
``ring_out`` shows ``R[0]``, and 1 while an update is pending. The first bit
shifted in therefore reaches ``R[0]`` after 240 shifts, and the bits of the
old R appear at ``ring_out`` from bit 0 upwards, one per shift. R is not
reset. Only its status field is loaded by the core, at each update.

6.2 Update
----------

A ``ring_clk`` cycle with ``ring_upd`` at 1 and no update pending requests an
update. R does not shift in that cycle, even with ``ring_en`` at 1. From then
on ``ring_en`` and ``ring_upd`` are ignored, ``ring_out`` is 1, and
``R[239:40]`` stays as it is. The core copies ``R[239:40]`` into its pending
set, takes a status snapshot and clears the sticky status flags. The ring
then loads the snapshot into ``R[39:0]``, and the update is no longer pending
once the handshake has returned to idle (specification 4.7). The snapshot's
bit 0 is always 0, so ``ring_out`` reads 0 once the update has ended. An
update ends within 10 cycles of ``ring_clk`` while both clocks run. Because
``ring_upd`` is read as a level, a ``ring_upd`` still at 1 when an update ends
requests the next one.

The pending set becomes the active set at the next frame start at the top. A
frame start in the cycle in which the core copies the shadow still takes the
previous pending set. A second update before that frame start replaces the
pending set, and its snapshot shows ``waiting``. An update made between scans
applies to the first frame of the next scan. Each engine tests a frame against
the threshold that was active when that frame started, and refine and fit use
the origin and basis of the frame they work on.

6.3 Ring map
------------

The following table gives the fields of R. The defaults are loaded into the
core's pending and active sets by the core reset.

=========  ============  ===========  ============  ============================================
Bits       Field         Default      Format        Meaning
=========  ============  ===========  ============  ============================================
39:0       status                     section 6.4   Loaded by every update
61:40      threshold0    1,500        unsigned 22   Engine 0 threshold on S
83:62      threshold1    1,500        unsigned 22   Engine 1 threshold on S
105:84     threshold2    1,500        unsigned 22   Engine 2 threshold on S
127:106    threshold3    1,500        unsigned 22   Engine 3 threshold on S
151:128    origin_x      1,048,576    s24.12        Origin ``ox`` in pixels (256.0)
175:152    origin_y      1,048,576    s24.12        Origin ``oy`` in pixels (256.0)
191:176    m11           1,638        s16.16        Inverse reference basis, per pixel (1/40)
207:192    m12           0            s16.16        Inverse reference basis
223:208    m21           0            s16.16        Inverse reference basis
239:224    m22           1,638        s16.16        Inverse reference basis, per pixel (1/40)
=========  ============  ===========  ============  ============================================

In the format column, ``sW.F`` is a signed two's-complement number of ``W``
bits with ``F`` fraction bits.

6.4 Status
----------

The snapshot is taken on the ``clk`` side at each update, and the sticky flags
are cleared by it. An event in the cycle of the snapshot is kept for the next
one, and the counters are taken as they stood before that cycle. A frame's
flags are set by the first rising edge at which its record can be taken, and
``discarded`` and the top's framing errors by the edge after the beat. The
snapshot register is not reset, so a core reset cannot change it while the
ring loads it. An update cut short by a ring reset loses its snapshot and the
sticky flags that it cleared. The following table gives the fields.

=======  ===============  ============================================================
Bits     Field            Meaning
=======  ===============  ============================================================
0        done             0, so that ``ring_out`` reads 0 once the update has ended
16:1     frames           Frames started at the top since the core reset
32:17    results          Records taken by ``res_ready`` since the core reset
33       framing_error    Sticky. A framing error at the top or in an engine.
34       dropped          Sticky. An engine dropped records.
35       no_fit           Sticky. A record had ``no_fit`` set.
36       discarded        Sticky. A beat was taken outside a frame, at the top or in
                          an engine.
37       waiting          An earlier update had not yet become active, as it stood
                          before the cycle of the snapshot.
39:38    reserved         0
=======  ===============  ============================================================

6.5 Write and read sequence
---------------------------

A host writes settings and reads status in one pass:

#. With ``ring_en`` at 1, shift in the 240 bits of the new R, bit 0 first.
   Before each shift ``ring_out`` shows the next bit of the old R, so the first
   40 bits read are the status of the previous update.
#. Hold ``ring_en`` at 0 and set ``ring_upd`` to 1 for one ``ring_clk`` cycle.
#. Poll ``ring_out`` until it reads 0, which it does once the update has
   ended, within 10 ``ring_clk`` cycles.
#. The snapshot of this update is now in ``R[39:0]`` and is read by the next
   pass.

7 Resets
========

Each clock domain has its own reset. The following table gives what each
reset does as seen at the ports (specification 3.9 and 6.2). Minimum lengths
are counted in cycles of the domain's own clock.

================  ==========  ==================================  ==================================
Reset             Minimum     While asserted                      After release
================  ==========  ==================================  ==================================
``rst_n``         8 cycles    ``pix_ready`` and ``res_valid``     A request that the ring side
                              are 0. All ``clk`` state is         raised before or during the reset
                              cleared, the pending and active     and whose acknowledge it has not
                              sets take their defaults and the    yet seen is served. An update
                              engines are reset. The ring, its    whose acknowledge it had seen may
                              shadow, the snapshot register and   be lost, so the host repeats it.
                              a request already raised are        Status counters start from 0.
                              kept.                               ``pix_ready`` rises in cycle 4,
                                                                  counted from the first rising edge
                                                                  that samples ``rst_n`` high
                                                                  (specification 6.2). ``pix_ready``
                                                                  is 1 in cycles 4 and 5 even with
                                                                  ``pix_valid`` at 0, and follows
                                                                  3.2 from cycle 6.
``ring_rst_n``    3 cycles    The ring does not shift. The        The core holds either its previous
                  (120 ns)    request, the acknowledge            pending set or the complete new
                              synchronizer and the shift control  one. An update cut short loses its
                              are cleared. The shadow, the        snapshot. R shifts from the third
                              status bits of R and all ``clk``    rising edge of ``ring_clk`` that
                              state are kept.                     samples ``ring_rst_n`` high, and
                                                                  from the first in ``test_mode``.
engine ``rst_n``  2 cycles    ``pix_ready`` and ``cand_valid``    Both stay 0 for the two cycles of
                              are 0. Counters, frames, store      the engine's reset synchronizer.
                              halves, trailers and the link are   ``pix_ready`` rises in the third
                              cleared.                            cycle, and the first beat offered
                                                                  then is taken.
================  ==========  ==================================  ==================================

In ``test_mode`` the reset synchronizers and the units' reset stages are
bypassed, so that scan controls the resets.

8 Requests that meet
====================

Wherever two requests can meet on one address or resource, the following
table gives the outcome, or states that the order is free.

+------------------------+----------------------------------------------------------+----------+
| Meeting                | Outcome                                                  | Spec.    |
+========================+==========================================================+==========+
| Line-buffer write and  | Port A reads address ``k`` of every SRAM when beat ``k`` | 3.3      |
| read on one SRAM       | arrives. Port B of the live SRAM writes that beat at     |          |
|                        | least one cycle after the read of the same address,      |          |
|                        | because the macro has no collision handling.             |          |
+------------------------+----------------------------------------------------------+----------+
| Record write and       | A record is written in the cycle after it is made, as    | 3.6      |
| live-row write         | four 32-bit words through port B of SRAMs                |          |
|                        | ``(t + 1 + w) mod 6``, where ``t`` is the live SRAM of   |          |
|                        | that cycle (0 if none). It never uses the live SRAM and  |          |
|                        | never waits.                                             |          |
+------------------------+----------------------------------------------------------+----------+
| Store read and the     | A store read uses port B of an SRAM only in a cycle in   | 3.3, 3.6 |
| B-port writes          | which that port writes neither the live row nor a        |          |
|                        | record. The live-row write comes first, then record      |          |
|                        | writes, then reads. A word in the live SRAM waits at     |          |
|                        | most until the row changes. A slot is read only after    |          |
|                        | its record was written.                                  |          |
+------------------------+----------------------------------------------------------+----------+
| Store half reuse       | A frame uses store half ``n mod 2``. A beat with         | 3.6, 3.8 |
|                        | ``pix_sof`` taken while the half that the new frame      |          |
|                        | needs holds a frame whose trailer has not been taken is  |          |
|                        | held in stage 1, and ``pix_ready`` is 0 from the next    |          |
|                        | cycle. It moves on, and ``pix_ready`` is 1, two cycles   |          |
|                        | after that trailer is taken. No other beat is held.      |          |
+------------------------+----------------------------------------------------------+----------+
| Bank write and refine  | The sink's write goes first. A pending refine read makes | 4.2, 4.4 |
| read                   | ``cand_ready`` 0 for one cycle and takes the bank in the |          |
|                        | cycle without a write. The sink writes frame ``n`` while |          |
|                        | refine reads frame ``n - 1``, so they never use the same |          |
|                        | bank half and the data do not depend on the order.       |          |
+------------------------+----------------------------------------------------------+----------+
| Bank half reuse        | The sink writes half ``n mod 2`` only after refine has   | 4.2      |
|                        | released it at the end of pass 2 of frame ``n - 2``.     |          |
+------------------------+----------------------------------------------------------+----------+
| Late keys and the      | The copy waits until all four trailers of the frame are  | 4.2, 4.3 |
| sorter's copy          | in, every key FIFO is empty and the peak list is free. A |          |
|                        | key is pushed on word 0 of its record, before that       |          |
|                        | engine's trailer, so every key of the frame is in the    |          |
|                        | list. Words of the next frame are held in the engines by |          |
|                        | ``cand_ready`` at 0 until the copy.                      |          |
+------------------------+----------------------------------------------------------+----------+
| Sorter ties            | Keys rank by ``{S, ~pointer}``. Equal S ranks the lower  | 4.3      |
|                        | pointer ``{b, k}`` first. The order is total, so the     |          |
|                        | kept set and its order do not depend on arrival order.   |          |
+------------------------+----------------------------------------------------------+----------+
| Held result            | ``res_data`` holds while ``res_valid`` is 1. The fit     | 4.5,     |
|                        | writes the next record only into a free result register, | 4.6, 4.8 |
|                        | and starts a frame only after its previous record has    |          |
|                        | entered the result register. The wait reaches            |          |
|                        | ``pix_ready`` through the held buffers.                  |          |
+------------------------+----------------------------------------------------------+----------+
| Context FIFO full at a | The top takes no beat at a row start while the           | 4.8      |
| row start              | frame-context FIFO holds 4 frames.                       |          |
+------------------------+----------------------------------------------------------+----------+
| Top framing error and  | The flag of the newest frame-context entry collects the  | 4.8      |
| the frame context      | top's framing errors until that frame ends, so an error  |          |
|                        | is never charged to an earlier frame.                    |          |
+------------------------+----------------------------------------------------------+----------+
| Threshold and the      | The engine takes the threshold with the ``pix_sof`` beat | 3.8      |
| frame boundary         | and switches at the peak test when that beat arrives     |          |
|                        | there. Centres of the previous frame keep its threshold. |          |
+------------------------+----------------------------------------------------------+----------+
| Update and frame start | A pending set copied before the cycle of a frame start   | 4.7      |
|                        | becomes active at that frame start. A frame start in the |          |
|                        | cycle of the copy still takes the previous pending set,  |          |
|                        | and the new one waits for the next frame start.          |          |
+------------------------+----------------------------------------------------------+----------+
| Two updates before one | The second replaces the pending set. Only the second     | 4.7      |
| frame start            | becomes active.                                          |          |
+------------------------+----------------------------------------------------------+----------+
| ``ring_en`` with       | With no update pending, the update is requested and R    | 4.7      |
| ``ring_upd``           | does not shift. While an update is pending, both are     |          |
|                        | ignored.                                                 |          |
+------------------------+----------------------------------------------------------+----------+
| Update and ``rst_n``   | The reset restores the default sets. If the ring side    | 5.5, 6.2 |
|                        | has not yet seen the acknowledge, the request is still   |          |
|                        | up and is served after release into the default pending  |          |
|                        | set. An update whose acknowledge it had seen may be      |          |
|                        | lost, so the host repeats it. The snapshot register is   |          |
|                        | not reset, so the ring never loads a changing value.     |          |
+------------------------+----------------------------------------------------------+----------+
| Update and             | The request falls. The shadow is neither reset nor       | 6.2      |
| ``ring_rst_n``         | shifted while the core may still copy it, so the core    |          |
|                        | keeps either its previous pending set or the complete    |          |
|                        | new one.                                                 |          |
+------------------------+----------------------------------------------------------+----------+
| Sticky event and       | An event in the cycle of the snapshot that clears its    | 5.5      |
| snapshot               | flag is kept for the next snapshot. Counters are taken   |          |
|                        | as they stood before that cycle.                         |          |
+------------------------+----------------------------------------------------------+----------+
| Gate opening and first | The gate of engine ``b`` opens when its band FIFO holds  | 4.9      |
| beat                   | a beat, and the first beat is forwarded only after the   |          |
|                        | gate has been open for one cycle. Valid and ready of a   |          |
|                        | port whose clock is stopped read as 0.                   |          |
+------------------------+----------------------------------------------------------+----------+
