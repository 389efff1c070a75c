.. ==========================================================================
.. function_11_probe_unit.rst: probe unit without full-width carry chains
.. ==========================================================================

===================================================
F11: the probe unit without full-width carry chains
===================================================

1 Cause
=======

The read at 0.909 ns (``speed_01_read_0909.rst``, lane probe unit) found two
carry chains in ``rtl/lane/sie_lane_probe.sv``. The range check took the
32-bit difference ``select_id - task_base`` and tested its high half for
zero, a chain of nine full adders (-47.8 ps in the lane alone). The open
request count added ``issue`` and subtracted ``response_valid`` over ten
bits, a chain of eight full adders behind the credit logic (-81.1 ps in
lane 3 of the flat read, where the timer adds up to 45 ps to full adders
whose inputs switch together).

2 Change
========

The range check compares the halves apart. The low halves are subtracted
over 16 bits, which gives the bit index and a borrow. The ID is in range
when its high half equals the base's high half (no borrow) or the base's
high half plus one (borrow), modulo 2^16. The second test needs no adder,
because y + 1 differs from y in a run of bits from bit 0, and the ID must
have a one only at the top of that run. A run through bit 15 is the wrap of
0xFFFF to 0x0000, which the lane bench's wrapped-range case (base
0xFFFF_F000) needs. The rule was checked on every pair of 8-bit halves, and
at 16 bits on every ID half against the base halves 0x0000, 0x7FFF, 0xFFFE
and 0xFFFF and on 200,000 random pairs. A checker bound into the unit for
one run compared it with the 32-bit difference in 36,342 cycles of the lane
bench (9,122 IDs in range with a borrow) and 57,871 of the top bench.

The open count is split at bit 5. The low five bits count requests and
answers, their wrap is registered, and the high five bits take it one edge
later. The count reads zero only when both parts and a pending carry are
zero, so every task finishes on the same edge as before and never before
its last answer. Both changes lie outside the probe round trip, and no
register was added to any path of the lane's pins.

3 Results
=========

Synthesis of the lane at 0.909 ns (``make build/sie_lane/synth/sie_lane.v``,
ideal clocks, wires estimated by fan-out) gives the probe unit's worst
paths below, before (ff7d64f) and after the change.

=====================  ===================================  ===================================
Endpoint               Before                               After
=====================  ===================================  ===================================
``check_in_range``     +15.5 ps from ``task_base[0]``,      +54.0 ps from ``select_id[0]``,
                       24 cells, 4 FA and 1 MAJ             22 cells, 6 FA and 4 MAJ (low
                                                            halves' borrow)
low part of the count  +92.3 ps from                        +227.8 ps from ``check_in_range``
                       ``probe_rsp_valid_q`` to             to ``outstanding_low[4]``, 8
                       ``outstanding[9]``, 14 cells, 7 FA   cells, 5 FA
high part of count     --                                   +304.4 ps from
                                                            ``outstanding_carry_down``, 7
                                                            cells, 5 FA
=====================  ===================================  ===================================

The added area was read from the unit synthesized alone, because the rest
of the lane's synthesis moves by more than the change from one netlist to
the next. The change adds 4.98 um2 of the 37 um2 that revision C may add to
the lane.

=====================  ==============  ==============
Figure                 Before          After
=====================  ==============  ==============
probe unit alone       106.08 um2      111.06 um2
its flip-flops         176             178
lane, all cells        1593.14 um2     1590.82 um2
lane, flip-flops       3025            3027
lane, worst slack      -17.1 ps        +47.7 ps
=====================  ==============  ==============

The lane's worst path in both netlists is ``u_control.waiting`` to the
probe unit's ``read_pointer``, which the change does not touch.

The lane bench (runs merge, probe, reset, random, workload) and the top
bench (lists, workload, random, core_reset, both_resets, fabric_reset,
epochs, config, framing, backpressure) print exactly what they print on ff7d64f at seed 1 and 0.909 ns. The round
trip is 6 cycles (``make probe-path`` and the top bench), the merge excess
is 6 cycles and the shared-hub figure is 549 cycles. The sign-off command
with ``--only lock,design,bench,coverage,mutants`` passes lock, design,
coverage and mutants at both levels. Its bench check passes every run and
fails only the locked pending row ``*:bench``, under which nothing now
fails. One mutant of the top survives in the unit, ``high_differ[14]``
stuck at 0, which the top bench's IDs never reach. The lane's mutants all
die, and ``make probe-unit`` kills this one.

4 Own checks
============

``make own-probe-answers-rtl`` and ``make own-probe-answers-netlist
LANE_NETLIST=build/sie_lane/synth/sie_lane.v`` pass every run, at most 15
requests open in the lane bench and 9 in the top bench::

    PASS  probe answers, netlist lane probe: BENCH PASS, lanes bound 1, probe counts 32, answers 2379, at most 15 open, no report
    PASS  probe answers, netlist top lists: BENCH PASS, lanes bound 4, probe counts 84, answers 13384, at most 9 open, no report

``tests/faults/probe_finish_early.patch`` counts each request one edge late.
A task whose last request leaves with nothing else open then finishes one
answer early, and the hit is added to the next task. ``make
own-probe-answers-fault`` catches it, and so does the netlist form on a
synthesized copy::

    FAIL  probe answers, rtl lane probe: 6 reports, first sie_lane_tb.dut.u_probe_answers.report: probe task of half 1 gave its count with answers outstanding (1), see build/faults/probe_finish_early/planted/rtl_lane_probe.log
    FAIL  probe answers, rtl top lists: 2 reports, first sie_top_tb.dut.u_lane2.u_probe_answers.report: probe task of half 0 gave its count with answers outstanding (1), see build/faults/probe_finish_early/planted/rtl_top_lists.log
    PASS  planted fault: a probe count that leaves before its last answer is caught

Of the locked benches, the lane bench's probe and random runs and the top
bench's lists run fail on the fault (``make fault-bench``). The lane
bench's reset run and the top bench's workload, random and core_reset runs
pass on it.

``make probe-unit`` drives the unit alone with more than 128 requests open
(281 at most), which no other bench reaches, so it is the only test of the
count's high part. It fails on the planted fault, on ``high_differ[14]``
stuck at 0 and on a copy whose high part never counts down.

5 Not checked
=============

Layout, flat timing and equivalence were not run, so the flat read's
-81.1 ps path has no new figure. Gate simulation by the sign-off command was
not run. The planted faults of section 4 other than
``probe_finish_early.patch`` were made by hand and are not kept.
