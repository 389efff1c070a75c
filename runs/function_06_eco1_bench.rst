.. ==========================================================================
.. function_06_eco1_bench.rst: ECO 1 bench, planted faults, released bench
.. ==========================================================================

=========================================================
F6: the bench of ECO 1 and the released bench on its RTL
=========================================================

1 Change
========

ECO 1 (release 1.3) changes the configuration map of the top. Address 0x0A
becomes ``REVISION``, read-only with the value 0x0000_0103, and a write to
``SLOT_VALID`` (0x08), ``EPOCH`` (0x09) or ``REVISION`` has no effect and
draws an error report with code 5 (packet type 3). A code 5 report follows
the rules of a code 4 report. It waits while a flush total is outstanding,
keeps packet order, and a write that runs long sends code 5 first and code
3 after it. Addresses 0x02, 0x03 and 0x0B to 0xFF stay unknown
(Tuamotu-SIE specification, section 17.1, and Tuamotu-SIE
interface, sections 3 and 4).

The released bench and reference model stay locked. The ECO's bench and
model are ``eco/eco1/bench.patch``, which ``make eco1-source`` applies with
``eco/eco1/rtl.patch`` to the copy in ``build/sie_top_eco1/src``. In the
model a write to 0x08, 0x09 or 0x0A now requires a code 5 report, where
release 1.2 accepted an optional code 4 report for 0x08 and 0x09, and a
read of 0x0A returns 0x0000_0103 with the unknown bit clear. In the
configuration run's list of unknown addresses, 0x0C takes the place of
0x0A. No check was removed or relaxed, and no run was added.

2 Tests added
=============

The model checks every message. The new sections add their own checks
where the model leaves something open, because it accepts the messages of
one packet in any order. The sections are listed in the table below.

===============================  ============  ==============================================
Section                          Run           Checks
===============================  ============  ==============================================
read-only writes                 config        One-beat and long writes to 0x08, 0x09, 0x0A
                                               and 0x0B, each followed by a read. The reports
                                               must come in order, code 5 (code 4 at 0x0B)
                                               and then code 3 for a long write.
read-only bit 0                  config        Slot 0 is made invalid, and writes with data
                                               bit 0 set go to 0x08 and 0x09. Reads of
                                               ``SLOT_VALID`` and ``EPOCH`` around a flush
                                               must include one of each with bit 0 at 0.
read-only write behind a flush   config        An ``EPOCH`` write and a long ``REVISION``
                                               write, each behind a flush whose total waits
                                               for a merge of 512 and 512 IDs. No report may
                                               leave before the first total, which must
                                               come at least 50 cycles after the write.
revision after core reset        core_reset    Four core resets, their starts stepped over
                                               a core cycle, each followed by a read of
                                               ``REVISION`` in the first fabric cycle after
                                               the reset.
revision after fabric reset      fabric_reset  The same with fabric resets.
revision after both resets       both_resets   The same with both resets together.
random traffic                   every run     A fifth of the random reads go to
                                 with random   ``REVISION``, and half of the writes to
                                 packets       random addresses go to 0x08 to 0x0B.
===============================  ============  ==============================================

The new random draws come from a generator of their own (``map_seed``,
set from ``+seed``), which changes only the address of a packet that
release 1.2 drew. The random traffic therefore keeps release 1.2's
sequence, and the new sections come last in their runs for the same
reason. The random runs reach the new rules. With the sign-off command's
simulator, seed 1 saw 11 read-backs of ``REVISION`` and 8 code 5 reports,
and seed 2 saw 8 and 6. The clean copy passes (run ``eco1_clean``)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        14 of 14 items passed, 22 s
   figures: bench_cycles=3611 bench_probe_round_trip_cycles=6 bench_shared_hub_cycles=548

All ten runs take 2.1 s of simulation together. The figures equal release
1.2's, because the workload run draws no random configuration packets.

3 Released bench on the ECO's RTL
=================================

``make eco1-released-bench`` runs the locked bench and model on the design
files of ``designs/sie_top_eco1.json``, once for each plusargs entry of
``designs/sie_top.json``, with the simulator of ``tools/`` at seed 1, and
writes ``build/sie_top_eco1/released_bench/table.txt``. It fails unless
every outcome matches ``eco/eco1/released_bench.txt``. The first error of
each failed run must also match that file's pattern and concern 0x08, 0x09,
0x0A or a code 5 report. The bench stops at its first error, so each failed
run is judged on one message. The outcomes are given in the table below.

==================  =======  ==========================================================
Run                 Outcome  First error, and its cause
==================  =======  ==========================================================
test=workload       PASS
test=lists          PASS
test=config         FAIL     Reset values, expected read-back address 0x0a value
                             0x00000000 unknown 1, seen value 0x00000103 unknown 0.
                             The run stops at its first read of 0x0A, before its
                             write sections.
test=framing        FAIL     Short packet framing, expected error report code 3 type
                             3, seen code 5 type 3. A long write to ``SLOT_VALID``
                             sends code 5 before code 3.
test=backpressure   FAIL     Ready held low, expected error report code 4 type 3,
                             seen code 5 type 3, from a write to 0x0A among the writes
                             to addresses 10 to 40.
test=core_reset     FAIL     Core reset sweep, expected code 4 type 3, seen code 5
                             type 3, from a random write to 0x0A.
test=fabric_reset   PASS
test=both_resets    FAIL     Both resets sweep, expected code 4 type 3, seen code 5
                             type 3, from a random write to 0x0A.
test=random,seed=1  FAIL     Random segment 6, expected error report code 2 type 1,
                             seen code 5 type 3. A random write to 0x09 sends code 5,
                             so the model passes over its optional code 4 and meets
                             the next packet's report.
test=random,seed=2  PASS
==================  =======  ==========================================================

The addresses behind the reports of the backpressure, reset and random runs
were read from a copy of the released model that printed each write to 0x08
to 0x0A. Every failure is on a changed rule, and the target ends with::

   PASS  released bench on the ECO's RTL: 10 runs as expected

The target was seen to fail on a bad expectation. A copy of the file in
``build/eco1_released_bad`` expected ``test=fabric_reset`` to fail and
code 4 in place of code 3 in the framing pattern. With
``ECO1_RELEASED_EXPECT`` pointing at it, the target stopped with::

   FAIL  released bench test=framing: first error does not match {section short packet framing: .*expected error report code 4 type 3 .*seen error report code 5 type 3}
   FAIL  released bench test=fabric_reset: PASS, expected FAIL

The test for a changed rule was seen to fail too. The script ran on a copy
of the ECO's RTL with the reset term taken out of the reducer's total gates
(``tests/faults/reducer_reset_term.patch``), with ``test=random,seed=2``
expected to fail on any line. It reported ``first error is not on a
changed rule`` for that run, whose first error was a wrong epoch total.

4 Planted faults
================

Each changed rule has a planted fault, a patch of ``tests/faults`` that
``make eco1-source ECO1_FAULT=...`` applies to the copy after the ECO's
own patches. Each is a ``[[fault]]`` of ``signoff/sie_top_eco1.toml``.
After each build, ``signoff run signoff/sie_top_eco1.toml --only
design,bench`` ran into ``build/signoff/eco1_fault_NAME``, and every one
failed ``bench``. The table below gives the first error of the
configuration run for each.

=======================================  ======  ================================================
Fault                                    Runs    First error of ``test=config``
                                         failed
=======================================  ======  ================================================
``eco1_silent_writes``, only 0x0A is     7       Register writes, expected error report code 5
read-only, so writes to 0x08 and 0x09            type 3, seen read-back address 0x08 value
draw no report                                   0x00000000 unknown 0
``eco1_revision_value``, ``REVISION``    8       Reset values, expected read-back address 0x0a
reads 0x0000_0102                                value 0x00000103 unknown 0, seen value
                                                 0x00000102 unknown 0
``eco1_revision_unknown``, a read of     8       Reset values, expected read-back address 0x0a
``REVISION`` has the unknown bit                 value 0x00000103 unknown 0, seen value
                                                 0x00000103 unknown 1
``eco1_address_0b_read_only``, 0x0B is   7       Register writes, expected error report code 4
taken as read-only                               type 3, seen error report code 5 type 3
``eco1_long_write_code3_only``, a long   1       Read-only writes, expected error report code 5
write to 0x09 sends code 3 only                  type 3, seen read-back address 0x09 value
                                                 0x0000000f unknown 0
=======================================  ======  ================================================

In the reset runs the two ``REVISION`` faults are first met by a random
read in the sweeps. Each of the three sections after a reset was also run
alone (``+only=revision after core reset`` and so on) on copies with these
faults, and all six runs failed at the section's first read. Only the new
``read-only writes`` section catches the long write fault. The copy was
rebuilt clean with ``make eco1-source`` afterwards, and run ``eco1_clean``
is on it.

5 Mutants
=========

``signoff run signoff/sie_top_eco1.toml --only mutants`` (run
``eco1_mutants``, 167 s) caught 30 of 30 mutants over all modules and 19 of
20 in control logic. Two control mutants were set aside by the command's
rule for memory pins and scan mode. The one survivor is that of release
1.1, outside the ECO's logic (run F4)::

   101,control,survived,,"rtl/top/sie_count_reducer.sv:199: u_reducer.g_epoch[1].carry
   stuck at 1 in 'partial_count[e] != 3'd0 || total_carry[e]', in the logic of
   u_reducer.g_epoch[1].accumulate"

Seven mutants of that draw fell in the patched decoder and configuration
unit, all caught, but none on an expression that the ECO edited. Two more
draws were run for review (``--seed 2`` and ``--seed 3``), and the released
configuration ``signoff/sie_top.toml`` with the locked bench was run at the
same seeds for comparison. The figures are given in the table below.

=========================  ============  ============  ============  ============
Mutants caught             ECO, seed 2   ECO, seed 3   1.2, seed 2   1.2, seed 3
=========================  ============  ============  ============  ============
all modules                29 of 30      27 of 30      29 of 30      27 of 30
control logic              17 of 20      17 of 20      17 of 20      17 of 20
=========================  ============  ============  ============  ============

The draw of seed 2 put two mutants on ``read_only`` (the ``EPOCH`` term
stuck at 0, and the whole match inverted), and both were caught. The ten
survivors of seeds 2 and 3 lie in logic that the ECO leaves as released,
and each also survives the released bench at the same seed (runs
``sie_top_mutants_seed2`` and ``sie_top_mutants_seed3``). In the lanes
they are a land mask bit of a window, the reset terms of a shape gate's
and a fetch gate's enable, and a shape gate's clock inverted at its cell.
The others are a term of the dispatcher's lane release, a shift select of
the reducer's result entries, an arbiter's priority update and a request
FIFO entry's write in the crossbar, and two terms of the stream FIFO
clear.

A first form of the bench drew the new addresses from the common random
generator, which shifted every later draw of the random traffic. At seed
2 the dispatcher mutant ``release_valid[2]`` stuck at 1 in slot 0's in-use
decrement then survived, where the released bench catches it in
``test=random,seed=1``. With the generator of its own, run
``eco1_mutants_seed2`` catches it again.

The edited expressions were also changed by hand, fifteen times, and each
copy ran all ten runs with the simulator of ``tools/``. Every change failed
at least one run. They covered each term of ``read_only``, ``read_only``
at 1, two bits of ``REVISION``, the ``REVISION`` read term and its value,
the report condition, the code select swapped or taken from 0x0A alone,
the code 3 owed after a long write, bit 0 of a read-back set by
``read_only``, a code 5 report that does not wait for a flush total, and
no message waiting at all.

6 Not run
=========

The sign-off command's ``faults`` check, coverage, gate-level simulation
and every check of the ECO's layout were not run here. The released bench
on the ECO's RTL was run only on the simulator of ``tools/``. Its outcomes
for the reset and random runs follow that simulator's random numbers, and
another simulator or seed can draw a write to 0x08 to 0x0A in other runs.
The model still accepts the messages of one packet in any order, so the
order of code 5 and code 3 is checked only in the new sections, not in
random traffic. The read after a reset is the first beat at the fetch port,
which the decoder takes some cycles later, after the stream FIFO.
