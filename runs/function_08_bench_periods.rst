.. ==========================================================================
.. function_08_bench_periods.rst: the top bench at any core period
.. ==========================================================================

===================================================
F8: the top bench at 1.0 and 0.909 ns core periods
===================================================

1 Change
========

Release 1.6 closes ``clk_core`` at 0.909 ns (Tuamotu-SIE architecture,
section 18.5). The top bench of release 1.5 derived ``clk_fab`` from the
core period (1.333 times it) and held each reset for 16 core cycles, so
with ``+period_ns=0.909`` it ran ``clk_fab`` at 1.212 ns and resets of
14.5 ns, under the interface's 16 ns minimum (design review, H1).

``tb/sie_top_tb.sv`` now sets each clock and the reset length from a value
of its own:

=========================  ==================================================
Value                      Source
=========================  ==================================================
``clk_core`` period        ``+period_ns`` (sign-off's), default 1.0 ns
``clk_fab`` period         ``+fabric_period_ns``, default 1.333 ns, never
                           derived from ``clk_core``
``clk_fab`` high and low   low = the period's half rounded to 1 ps, high =
                           the rest (0.666 and 0.667 ns at 1.333 ns)
first ``clk_fab`` edge     drawn over the fabric period:
                           ``$urandom_range(1332) / 1000 * (T_fab / 1.333)``
each reset                 16 ns, the interface's minimum
shift mode clocks          10 ns (``shift_period``), both clocks
=========================  ==================================================

Each run prints one line at time 0 with the values that it applies, for
example at 0.909 ns::

    0.000 ns start: clocks: clk_core 0.909 ns, clk_fab 1.333 ns (high 0.666 ns,
    low 0.667 ns, first rising edge at 1.014 ns), resets 16.000 ns, shift
    clocks 10.000 ns, reset sweeps scaled by 1.000

(one line in the log; folded here). Nothing else in the bench changed: no
check, run, section or random draw was added or removed.

2 How the tests with a reset in a transfer step
===============================================

The tests that put a reset into a transfer between the clocks were laid out
for 1.0 and 1.333 ns. Their offsets are now multiplied by
``sweep_scale = max(T_core / 1.0, T_fab / 1.333)``, so that each spans at
least as many cycles of each clock as it did there. At 1.0 and 1.333 ns the
factor is exactly 1.0 and every offset is the same number as before. At
0.909 and 1.333 ns it is also 1.0, since the fabric clock is the slower
against its reference, and the spans in ns stay as they were.

==============================  ===================  =========================================================
Test                            Run                  Stepping
==============================  ===================  =========================================================
reset sweep (R3): a reset       core_reset,          start at ``(i * 9.0 * s) / n + u(0..0.370) * s`` ns after
at the minimum length, swept    fabric_reset,        a chosen beat is taken, i = 0 .. n-1 (n = 24, 24, 20).
over a beat's crossing into     both_resets          The span of 9 ns covers 9 core cycles and 6.75 fabric
the core clock, the FIFO                             cycles at 1.0/1.333 ns, and 9.9 core cycles and 6.75
clear handshake and the                              fabric cycles at 0.909/1.333 ns. Steps of 0.375 ns (24
pointer crossings                                    runs) and 0.45 ns (20 runs) stay under both periods, so
                                                     each cycle of either clock is reached.
core reset at fill beats        core_reset           a random start ``u(0..6.000) * s`` ns after each of ten
(R3, R4)                                             fill beats: up to 6.6 core cycles and 4.5 fabric cycles
                                                     at 0.909/1.333 ns (6.0 and 4.5 before)
REVISION after a reset          core_reset,          start at ``k * T_core / 4 + u(0..0.200) * T_core`` after
                                fabric_reset,        a core edge, k = 0..3: the core cycle in quarters, as
                                both_resets          before (unchanged; it already used the actual period)
test-mode reset                 core_reset           the 10 ns tester clocks, a reset from 1 ns after a core
                                                     edge (unchanged at 1.0 ns; 10 ns at any period)
random resets                   random               ``pick(50, 600) * T_core + u(0..0.999)`` ns into a
                                                     segment (unchanged)
fabric reset at a stream point  fabric_reset         after 300 core cycles of quiet (unchanged)
==============================  ===================  =========================================================

``s`` is ``sweep_scale``, ``u(a..b)`` a draw of the bench's random
generator in steps of 1 ps.

3 Runs
======

``make bench-periods`` runs the bench list of each configuration three
times with the simulator at seed 1:

* ``released``: release 1.5's bench and engine model at ``+period_ns=1.0``,
  read from release 1.5's commit (d111e4d, tag ``v1.5``). For ECO 2's
  configuration, release 1.5's ECO 2 bench patch from the same commit is
  applied to them.
* ``at 1.0 ns``: this tree's bench at ``+period_ns=1.0``. Its log, less
  the one clocks line, must equal the released log line for line, and the
  clocks line must read 1.000, 1.333, 16.000 and 10.000 ns.
* ``at 0.909 ns``: this tree's bench at ``+period_ns=0.909``, which must
  end in ``BENCH PASS`` with a clocks line of 0.909, 1.333, 16.000 and
  10.000 ns.

Result on commit 4cc783e, in the working tree where it was made, and again
in the fresh clone of the sign-off run below (same table):

=====================  ==============  ==============  ============
Configuration and run  released        at 1.0 ns       at 0.909 ns
=====================  ==============  ==============  ============
sie_top, 10 runs       10 PASS         10 same         10 PASS
sie_top_eco2, 11 runs  11 PASS         11 same         11 PASS
=====================  ==============  ==============  ============

The runs of each list are ``workload``, ``lists``, ``config``,
``framing``, ``backpressure``, ``core_reset``, ``fabric_reset``,
``both_resets``, ``random`` with seeds 1 and 2, and for ECO 2 ``epochs``.

``make bench-periods-fault`` applies the top's first planted fault
(``tests/faults/silent_writes.patch``) to a copy of the RTL and runs the
``config`` run of this tree's bench on it, against the released bench's
log on the clean RTL. The comparison reported the difference, as it must::

    test=config at 1.0 ns differs at line 4: released {404.500 ns range base
    rewrite: start}, now {ERROR at 294.500 ns, test config, section register
    writes: message 37 after the last core reset: expected error report code
    5 type 3 ...}

and the target passed because the comparison failed. Both targets are in
``make check``, so CI runs them on every submission.

4 Sign-off's bench check at 0.909 ns (trial outside the project)
================================================================

Sign-off takes the bench's ``+period_ns`` from the design file's
``clk_core`` clock, which stays at 1.0 ns in this step, as the locked
limits do. To see the check at the new period, a copy of the tree (commit
fe481c9, exported outside the repository) was given ``clk_core`` at
0.909 ns in ``signoff/sie_top.limits.toml`` and ``designs/sie_top.json``,
and ``signoff run signoff/sie_top.toml --only design,bench`` was run on it
twice:

=============  =====================================  ===================================
Bench          bench check                            clocks the runs applied
=============  =====================================  ===================================
this tree's    PASS, 14 of 14 items                   clk_core 0.910 ns, clk_fab 1.333 ns
release 1.5's  FAIL, 13 of 14 items: ``clock/clk_fab  clk_core 0.910 ns, clk_fab 1.212 ns
               period_ns is 1.333; the runs applied
               1.212 ns``
=============  =====================================  ===================================

The measured core period reads 0.910 ns because the half period of
0.4545 ns is rounded to the bench's 1 ps resolution; it is within the
check's 1%. The workload run took 3,945 core cycles at 0.909 ns against
3,611 at 1.0 ns, since the fetch stream keeps its 1.333 ns clock; the
probe round trip stayed at 6 cycles and the shared-hub figure moved from
548 to 549 cycles. The power check was not run in the trial: it needs the
layout's constraints at the same period, which come with revision C.

5 Not done here
===============

* The trial of section 4 ran on a copy; the committed limits and design
  file keep ``clk_core`` at 1.0 ns until the speed grade's step.
* The lane bench is unchanged and was not run at 0.909 ns in this step.
* The comparison at 1.0 ns holds at the simulator's seed 1 only, the seed
  that sign-off and the project's targets use.
