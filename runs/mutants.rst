.. ============================================================================
.. mutants.rst : surviving mutants of both levels and their tests
.. ============================================================================

=============================
Surviving mutants, M1 to M3
=============================

1 Cause
=======

Sign-off's mutant check was run again on both levels after the sorter gained
its pick stage (run M1). The draw did not move, and the same mutants survived
as before:

.. code-block:: text

   bse_top     mutants  PASS, 667 s   survivors 10, 22, 91, 99, 106, 107
   bse_engine  mutants  PASS, 242 s   survivors 5, 98

Both levels pass their bars, but each survivor marks a rule that no run
checked. Mutant 10 of the top had been proved equivalent before and was
undecided this time, because its proof ran out of its 20 s of CPU under the
load of other runs. It is left to sign-off's proof.

Sign-off simulates every mutant in a netlist that Yosys has flattened into one
module with generated names. A testbench that names a register or a macro pin
inside the design therefore does not build there, and sign-off's rules for a
bench forbid it. Only a check at the ports can kill a mutant in sign-off's
own run.

2 Fix
=====

The top's testbench now checks in every run that ``pix_ready`` is 0 once the
block is quiet (every frame's record taken and ``pix_valid`` at 0 for 64
cycles), as interface section 3.2 and specification section 4.9 give it. This
is a port check and kills top mutant 107 in sign-off's run.

Four rules show at no port. The run scripts build both testbenches with
``DUT_CHECKS`` defined, which adds checks that read the gate enables, the
engines' ports inside the top and the SRAM pins. Sign-off builds the benches
without the define. The checks are:

* engine: port A of an SRAM never reads the word that port B writes in the
  same cycle, and beat ``k`` of row ``r`` is written into SRAM ``r mod 6`` at
  address ``k`` (specification 3.3),
* top: an engine's ``cfg_threshold`` has stood for four cycles when the
  engine takes a frame start (specification 3.8),
* top: every root gate enable is 0 in the quiet state (specification 4.9,
  where the quiet state is now stated).

Each of these mutants was applied to a copy of the RTL under
``build/tb-mutants/NAME`` and the copy's run script was run in full (run M2).
The design itself is unchanged. Sign-off's mutant check then ran again on
both levels with the new testbenches (run M3), and its bench check passed on
both (15 of 15 items at the engine, 16 of 16 at the top):

.. code-block:: text

   bse_top     mutants  PASS, 687 s   survivors 10, 22, 91, 99, 106
               107,control,caught,"test=dr5_fit,seed=6",...credit_held
   bse_engine  mutants  PASS, 264 s   survivors 5, 98

3 Results
=========

The following table gives each survivor, the rule it broke, the check that
kills it and the run that showed the kill.

+-------+------------------------------+--------------------------+--------------------------+-------------------------------+
| Id    | Mutation                     | Rule broken              | Check                    | Killed in                     |
+=======+==============================+==========================+==========================+===============================+
| top   | ``credit[b] != 0`` inverted  | ``pix_ready`` is 0 while | ``pix_ready`` in the     | M3 (sign-off), and M2: 8 of   |
| 107   | in ``credit_held`` of        | the pixel distribution's | quiet state, every run   | 12 runs                       |
|       | ``pix_dist``                 | clock is stopped         |                          |                               |
|       |                              | (interface 3.2, spec.    |                          |                               |
|       |                              | 4.9)                     |                          |                               |
+-------+------------------------------+--------------------------+--------------------------+-------------------------------+
| top   | ``u_clk_rst.building`` stuck | refine's gate is open    | every gate enable 0 in   | M2: 8 of 12 runs (refine's    |
| 22    | at 1                         | only while the list is   | the quiet state          | gate open)                    |
|       |                              | held or a result is      |                          |                               |
|       |                              | built (spec. 4.9)        |                          |                               |
+-------+------------------------------+--------------------------+--------------------------+-------------------------------+
| top   | ``start_wait != 0`` stuck at | the threshold changes at | engine threshold stood   | M2: dr3_resets, ring_update,  |
| 99    | 0 in band 2's FIFO pop       | least four cycles before | four cycles at each      | random (engine 2 takes its    |
|       |                              | the engine takes the     | frame start              | start after 3 cycles)         |
|       |                              | frame's first beat       |                          |                               |
|       |                              | (spec. 3.8)              |                          |                               |
+-------+------------------------------+--------------------------+--------------------------+-------------------------------+
| top   | engine 3's ``last_pixel``    | centre pixel of a record | engine bench, every      | M2 of the engine's bench: 11  |
| 106   | never loads                  | (spec. 5.1)              | record against the model | of 12 runs; equivalent at the |
|       |                              |                          |                          | top's ports                   |
+-------+------------------------------+--------------------------+--------------------------+-------------------------------+
| top   | ``S_POINTER`` case match     | none                     | none                     | equivalent, M2 passes 12 of   |
| 91    | inverted for ``requested``   |                          |                          | 12                            |
+-------+------------------------------+--------------------------+--------------------------+-------------------------------+
| eng.  | ``beat_read`` stuck at 1     | no read of the word      | port A against port B at | M2: 6 of 12 runs              |
| 5     |                              | port B writes in the     | every SRAM               |                               |
|       |                              | same cycle (spec. 3.3)   |                          |                               |
+-------+------------------------------+--------------------------+--------------------------+-------------------------------+
| eng.  | ``in_sof`` stuck at 0 in     | row ``r`` into SRAM      | SRAM and address of      | M2: 11 of 12 runs             |
| 98    | ``live_now``                 | ``r mod 6`` (spec. 3.3)  | every line write         |                               |
+-------+------------------------------+--------------------------+--------------------------+-------------------------------+

Some lines from M2:

.. code-block:: text

   top 107  check failed: pix_ready is 1 with no beat offered for 64 cycles and no frame in flight
   top 22   check failed: gates open in a quiet block: engines 0000, pix_dist 0, sorter 0, refine 1, result 0
   top 99   check failed: engine 2 takes a frame start 3 cycles after its threshold changed to 500
   top 106  frame 0 word 0: got 0001814063da0000 (... centre 0), expected 0001814063da01fb (... centre 507)
   eng. 5   SRAM 3: port A reads address 0 while port B writes it
   eng. 98  beat 0 of a row of SRAM 0 written to SRAM 2 address 0

4 Mutants that cannot be killed
===============================

Top mutant 91 is equivalent at every output. ``requested`` counts the two
bank reads of a peak and is read in ``S_READ`` alone (the request, the grant
and its own increment) and, as bit 0, in the bank address. The only way into
``S_POINTER`` is from ``S_RANK``. The design clears ``requested`` in
``S_POINTER`` and holds it in the other states but ``S_READ``. The mutant
holds it in ``S_POINTER`` and clears it in those other states, ``S_RANK``
among them, so it is 0 on entry to ``S_READ`` in both. Outside ``S_READ`` it
is 0 or 2 in both, and bit 0 of either is 0. Every run of M2 passes on it.

Top mutant 106 stops the centre pixel (word 0, bits 15 to 0) of engine 3's
records. The sink stores it in the bank unchanged and refine never reads it
(specification 4.4 uses S, X, Y, row and column), so no output of the top
depends on it. The engine's own testbench checks that field in every record,
and kills the same change in 11 of its 12 runs.

Top mutant 10 (``!trailer_done`` stuck at 1 in the sink's ``pending_next``)
is equivalent at every output and every register. It changes ``pending_next``
only in a cycle in which ``trailer_done`` is 1. In that cycle ``count_next``
has already moved to the next frame's parity while the sorter still collects
the frame just ended (specification 4.3), so the sorter-parity term of
``ready_next`` is 0 and ``cand_ready`` is 0 in both. The top bench now checks
the four conditions of specification 4.2 whenever a sink's ``cand_ready`` is
1 (under ``DUT_CHECKS``). Forcing the sorter-parity term or the refine-grant
term of ``ready_next`` fails all 12 runs there, forcing the key-FIFO term
fails 2 of them, and mutant 10 passes every run with link traces identical
to the design's. The bank-release term cannot fail alone, because the pulse
that copies the peak list out also releases the bank half.

With the suppression table of release 1.2 the draw changed, and the top's
whole run at commit e0d94df caught 27 of 30 and 16 of 20. Its survivors are
23, 30 and 31 of the first set and 91, 101, 108 and 109 of the control set.
Top 23, 101 and 108 are the earlier 22, 99 and 106 under new numbers, and 91
is unchanged. Three survivors lie in ``bse_suppress`` of engine 2. Mutant 109
(``live[6]`` stuck at 0, so entry 6 never holds a record) needs 7 live
entries, and the engine bench kills it in 4 of its 12 runs (``lowdose``,
``backpressure``, ``bands``, ``bright``). Mutant 31 (``~live[4]`` inverted
in the lowest-free search, so a new record may take a live entry 4) needs 5
live entries, which no top run reaches; the engine bench kills it in 7 of its
12 runs (the records of a full table in ``bands``, ``lowdose`` and the release
check in every run). Mutant 30 (``take_new`` inverted where a new entry takes
its slot) is equivalent on every reachable state and passes all 12 engine
runs. With it, the lowest free entry copies the next slot in every cycle
without a new record, and misses it only in a cycle with one. The lowest free
entry changes only at a row end or a frame's close, and no candidate comes in
the 3 beats after a row end or for 400 cycles after a close. Two new records
in consecutive cycles lie within 3 columns, so the second finds the first's
entry, or the table was full and no entry takes a slot.

5 Not checked
=============

Top mutants 22 and 99 and engine mutants 5 and 98 stay survivors in sign-off's
check, because the checks that kill them cannot be built against its
flattened netlist. Top 22 moves the fit's start by one cycle and no port rule
gives that timing. Top 99 brings engine 2's first beat one cycle earlier,
still three cycles after the new threshold, so the threshold it latches is
right. Engine 5 and 98 change only the SRAM pins, and the kit's simulation
model returns the old word on a same-cycle read and write. The second
simulator built the engine's testbench with the new checks and passed its
model and starts runs. Its other runs, and the top's testbench in it, were not
run.
