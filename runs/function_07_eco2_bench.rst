.. ==========================================================================
.. function_07_eco2_bench.rst: ECO 2 bench, planted faults, released bench
.. ==========================================================================

==========================================================
F7: the bench of ECO 2 and revision B's bench on its RTL
==========================================================

1 Change
========

ECO 2 (release 1.5) puts the epoch of a packet into bits 15:8 of its error
reports and moves ``REVISION`` to 0x0000_0105 (Tuamotu-SIE architecture,
section 17.1). A report carries the value of ``EPOCH`` when the decoder
took the packet's header. A flush that runs long reports in the epoch that
it closes. Read-backs and totals do not change.

``eco/eco2/rtl.patch`` gives the packet decoder an ``open_epoch`` input,
which the top connects to the count reducer's register. At the message
register each of bits 15:8 gains the term ``(load_user == USER_ERROR) &
open_epoch[i]``, ORed into its present input, and the metal-ID value
becomes 0x05. Nothing else changes, and the reducer's queue entries are
left as they are. A Yosys proof (``equiv_make`` and ``equiv_induct``)
showed that the patched decoder equals one whose term is ``load_user[1] &
open_epoch[i]``, which is the function that the layout ECO builds. The same
proof failed, with 8 unproven points, on a copy that used
``load_user[0]``.

The locked bench and model stay as revision B's. ``eco/eco2/bench.patch``
changes the copies that ``make eco2-source`` writes into
``build/sie_top_eco2/src``. In the model an error report takes the epoch
that was open at its packet's header, counted from the packet order alone,
and ``REVISION_VALUE`` is 0x0000_0105. The patch removes and relaxes no
check.

2 Tests added
=============

The new run ``test=epochs`` checks each report's code, type and epoch in
order, on top of the model. Its sections, and the change to the random
runs, are listed in the table below.

=============================  ============  ===============================================
Section                        Run           Checks
=============================  ============  ===============================================
report codes by epoch          epochs        Codes 1 to 5 and a flush that runs long, in
                                             epochs 0, 1, 2, 4 to 128, 255 and 0 after the
                                             wrap. The long flush reports in the epoch that
                                             it closes, after that epoch's total.
reports behind a flush         epochs        A code 4 report, a long flush and a code 1
                                             report behind a flush whose total waits for a
                                             merge of 512 and 512 IDs. The reports carry the
                                             next epochs and leave after the totals.
reports wait for queue space   epochs        Seven packets with ``result_tready`` held low
                                             for 300 cycles, one flush among them. No
                                             message may leave early, and the reports carry
                                             0xA5 and 0xA6.
read-backs in epoch 255        epochs        Every address from 0x00 to 0x0F, 0x80 and
                                             0xFF read in epoch 255. The registers hold
                                             values whose bits 15:8 are neither 0x00 nor
                                             0xFF where they can.
reports after resets           epochs        A write to 0x0B in the first fabric cycle
                                             after a core reset alone, a fabric reset alone
                                             and both resets. Its report comes first, in
                                             epoch 0, 0x33 (unchanged) and 0, and every
                                             code follows in that epoch.
random traffic                 random        Bursts of 1 to 48 flushes after 15% of the
                                             random packets, drawn from a generator of
                                             their own (``epoch_seed``).
=============================  ============  ===============================================

``REVISION`` in the first cycle after each reset is read by the
``revision after ... reset`` sections of revision B's reset runs, and the
model now expects 0x0000_0105 there. The flush bursts draw no value from
the common generator, so the random traffic keeps revision B's sequence.
Seed 1 saw error reports in 29 epochs and seed 2 in 28, against 8 each
with the bursts taken out of a copy of the bench.

The clean copy passes (``signoff run signoff/sie_top_eco2.toml --only
lock,design,bench,faults``, folder ``so_fn``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        15 of 15 items passed, 27 s
   PASS  faults       9 of 9 items passed, 186 s
   figures: bench_cycles=3611 bench_probe_round_trip_cycles=6 bench_shared_hub_cycles=548

All eleven runs take 2.6 s of simulation together. The figures equal
revision B's.

3 Revision B's bench on the ECO's RTL
=====================================

``make eco2-released-bench`` runs the locked bench and model on the files
of ``designs/sie_top_eco2.json``, once for each run of
``designs/sie_top.json``, with the simulator of ``tools/`` at seed 1. Each
outcome and the first error of each failed run must match
``eco/eco2/released_bench.txt``. The first error must also be on a changed
rule: the message that it names last, the one seen, is an error report
with bits 15:8 not 0, or a read-back of ``REVISION`` at 0x0000_0105.
Revision B sends neither. The outcomes are given in the table below.

==================  =======  ===================================================
Run                 Outcome  First error
==================  =======  ===================================================
test=workload       PASS
test=lists          PASS
test=config         FAIL     Reset values, ``REVISION`` read as 0x0000_0105
test=framing        FAIL     Task framing, code 2 type 1 in epoch 1
test=backpressure   FAIL     Ready held low, code 4 type 3 in epoch 2
test=core_reset     FAIL     Core reset sweep, ``REVISION`` read as 0x0000_0105
test=fabric_reset   FAIL     Fabric reset cases, code 3 type 1 in epoch 12
test=both_resets    FAIL     Both resets sweep, ``REVISION`` read as 0x0000_0105
test=random,seed=1  FAIL     Random segment 0, ``REVISION`` read as 0x0000_0105
test=random,seed=2  FAIL     Random segment 0, ``REVISION`` read as 0x0000_0105
==================  =======  ===================================================

The target ends with::

   PASS  released bench on the ECO's RTL: 10 runs as expected

It was seen to fail twice. With an expectation file in
``build/eco2_released_bad`` that expected ``test=workload`` to fail and
code 3 in the framing pattern, it stopped with::

   FAIL  released bench test=workload: PASS, expected FAIL
   FAIL  released bench test=framing: first error does not match {...}

On a copy with ``tests/faults/silent_writes.patch`` applied after the
ECO's patches, and every run expected to fail on any line, it reported
``first error is not on a changed rule`` for ``test=core_reset`` and
``test=both_resets``. Their first error was a missing code 5 report.

4 Planted faults
================

Each changed rule has a planted fault in ``tests/faults``, which ``make
eco2-source ECO2_FAULT=...`` applies to the copy after the ECO's own
patches. Each is a ``[[fault]]`` of ``signoff/sie_top_eco2.toml``, and the
``faults`` check of run ``so_fn`` caught every one in ``bench``. The table
below gives the runs that failed with the simulator of ``tools/``.

==================================  =========  ===================================
Fault                               Runs       Runs that still pass
                                    failed
==================================  =========  ===================================
``eco2_epoch_zero``, bits 15:8      9 of 11    workload, lists
left at 0
``eco2_epoch_bits_swapped``,        7 of 11    workload, lists, core_reset,
``open_epoch[5]`` and ``[4]`` into             both_resets
bits 12 and 13
``eco2_epoch_ungated``, the term    11 of 11
not gated by the report kind
``eco2_long_flush_epoch_late``,     2 of 11    all but framing and epochs
the epoch one flush late for a
flush that runs long
``eco2_revision_metal_id``,         9 of 11    workload, lists
``REVISION`` left at 0x0000_0103
==================================  =========  ===================================

Revision B's faults of the configuration map stay in the list where they
still apply to the copy: ``silent_writes``, ``revision_unknown``,
``address_0b_read_only`` and ``long_write_code3_only``. Each is planted in
the released RTL, and ``make eco2-source`` then makes the copy from it.
``revision_major`` and ``metal_id_value`` were dropped, because their
context holds the metal-ID value 0x03 and the ECO's RTL patch no longer
applies after them. All four kept faults were caught.

5 Mutants
=========

``signoff run signoff/sie_top_eco2.toml --only mutants`` (folder
``so_mut``, 200 s) caught 30 of 30 mutants over all modules and 19 of 20
in control logic. The one survivor is release 1.1's in the reducer (run
F4), which only opens a total's gate in a cycle where nothing is added,
so no port can show it::

   survivor 101 (control): rtl/top/sie_count_reducer.sv:199: u_reducer.g_epoch[1].carry
   stuck at 1 in 'partial_count[e] != 3'd0 || total_carry[e]', in the logic of
   u_reducer.g_epoch[1].accumulate

Seven mutants of that draw fell in the patched decoder and configuration
unit, all caught, but none on the ECO's expressions. Seeds 2 and 3 were
run for review (``so_mut_seed2``, ``so_mut_seed3``). They caught 29 of 30
and 17 of 20, and 27 of 30 and 17 of 20. Their survivors lie in the lanes,
the reducer's result entries, the crossbar, the dispatcher and the stream
FIFO clear, none in logic that the ECO touches. Revision B's configuration
leaves the same survivors at the same seeds (``so_b_mut_seed2``,
``so_b_mut_seed3``).

No seed drew a mutant on the new term, so the edited expressions were
changed by hand 28 times, and each copy ran all eleven runs with the
simulator of ``tools/``. Every one failed at least one run except the
term XORed in place of ORed, which is equal because the load data's bits
15:8 are 0 wherever the term is not. The changes covered each of the eight
bits stuck at 0 and at 1, the kind compare inverted, the term gated by the
load enable alone, the epoch less one, rotated, or placed in bits 23:16 or
7:0, and five other metal-ID values. Bits 6 and 7 stuck at 0 are caught
only by the random runs and ``test=epochs``.

6 Revision B
============

``signoff run signoff/sie_top.toml --only bench,faults`` on the unchanged
tree (folder ``so_b``) still passes::

   PASS  bench        14 of 14 items passed, 20 s
   PASS  faults       6 of 6 items passed, 99 s

7 Not run
=========

Coverage, gate-level simulation and every check of the ECO's layout were
not run, and the synthesized reference in ``build/sie_top_eco2/synth`` was
not yet compared with a layout. Revision B's bench on the ECO's RTL was
run only on the simulator of ``tools/``, whose random numbers decide the
first errors of the reset and random runs.
