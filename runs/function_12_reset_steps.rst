.. ==========================================================================
.. function_12_reset_steps.rst: reset steps and lane response times, read
.. ==========================================================================

=====================================================
F12: reset steps and lane response times, read again
=====================================================

1 Cause
=======

The reset tables of Tuamotu-SIE specification, section 11, counted each
synchronizer as two periods of the clock that receives it and took the
first half of the stream FIFO clear to finish inside the reset. The RTL
does neither: a synchronizer whose first stage misses an edge takes three
periods, and each side's synchronizers of the clear handshake are reset by
that side's own synchronized reset, so the reset domain sees nothing of the
other side until its reset has been released. The integration notes,
section 4, gave ``fetch_tready`` back 12 ns after a core reset and 13.7 ns
after a fabric reset, and the minimum length as 16 ``clk_core`` cycles,
which holds only at 1.000 ns. Several port rules were also unstated in the
interface. No RTL, bench, constraint or layout changed; the documents did.

2 Reset steps
=============

The steps were counted from ``rtl/top/sie_fifo_clear.sv``,
``sie_stream_fifo.sv``, ``sie_fetch_input.sv``, ``sie_top.sv``,
``rtl/common/sie_reset_sync.sv``, ``sie_sync2.sv`` and the lane's reset
register in ``rtl/lane/sie_lane.sv``: one period for each register step,
three for each synchronizer whose input changes, two for one whose input is
steady when its reset ends. The counts are those of the specification's
tables. ``fetch_tready`` rises at most 6c + 9f after a core reset alone,
4c + 14f after a fabric reset alone and 10c + 12f after the later release
of both, c and f being the ``clk_core`` and ``clk_fab`` periods.

The counts were then compared with a cycle model of the same registers,
written for this read and not kept in the repository: both reset
synchronizers, the fabric copy of ``rst_core_n``, the four handshake
synchronizers, the request and acknowledge registers, the holds, the
three-cycle waits and the ``fetch_tready`` register. Each synchronizer's
first stage took its input as it stood one period before the edge
(always missing), at the edge (never missing), or either at random. Each
case ran 400 draws of the two clock phases for 16 ns resets, with
``clk_core`` at 1.000 and 0.909 ns and ``clk_fab`` at 1.333 ns. The latest
rise of ``fetch_tready`` after the release, over all draws:

========================================  =========  ============  =========  ============
Case                                      1.000 ns   bound         0.909 ns   bound
========================================  =========  ============  =========  ============
core reset alone                          17.96 ns   18.0 ns       17.36 ns   17.5 ns
fabric reset alone                        22.25 ns   22.7 ns       21.33 ns   22.3 ns
both, released together or 5 or 12 ns    24.63 ns   26.0 ns       24.02 ns   25.1 ns
apart, from the later release
========================================  =========  ============  =========  ============

The latest steps inside a reset came at 9.25 ns (``fab_ack`` after a core
reset; bound 9.3 ns) and 9.23 ns (``core_ack`` after a fabric reset; bound
9.3 ns) at 1.000 ns. At 16 ns the synchronized resets were low for at least
15 ``clk_core`` edges at 1.000 ns, 16 at 0.909 ns, and 11 ``clk_fab``
edges. The model has no delays inside a cycle and no metastability beyond a
missed edge; it checks the counting, not the silicon.

3 Lane response times
=====================

A bench written for this read and not kept drove ``sie_lane`` at
``WINDOW_IDS`` 4 and 8 from its pins, with each probe answer and credit
five cycles after its request (also one, two, three and ten cycles for
the probe case at width 4). It counted edges from ``task_valid`` or from the
last answer to ``count_valid``. The figures are the same at both widths,
since ``WINDOW_IDS`` reaches only the merge unit:

===============================================  ===========================
Case, idle lane                                  Edges to ``count_valid``
===============================================  ===========================
probe task, lb = 1, 8, 20, 64, all in range      4 after the last answer
probe task, lb = 1, 8, 20, 64, none in range     lb + 6 after ``task_valid``
over-length task (la 600, lb 513), merge, probe  6 after ``task_valid``
over-length task behind a merge                  1 after the merge's count
over-length task behind a probe task             4 after its count
===============================================  ===========================

The interface, section 7.1, states these as bounds: within 4 cycles of the
last answer, within lb + 6 cycles of ``task_valid`` for a task that makes no
request, and within 6 cycles of ``task_valid`` or of the count before it
for an over-length task. The merge bound is written with the width,
ceil(la/W) + ceil(lb/W) + 10. Four merges at width 4 took at most 7
cycles beyond ceil(la/4) + ceil(lb/4), and at width 8 at most 7 beyond
ceil(la/8) + ceil(lb/8).

4 Rules read in the RTL
=======================

``DEGREE_THRESHOLD`` compares all 32 bits of the written data with 512
(``rtl/top/sie_config.sv``). The lane resets ``count_half``,
``count_value``, ``count_error``, ``count_epoch``, ``probe_req_slot`` and
``probe_req_index`` to 0, and in the functional mode its input registers are
still in reset at the edge at which ``rst_core_n`` is first seen high, since
the reset register follows the pin at that edge, so that cycle's input is
dropped (``rtl/lane/sie_lane.sv``). The other rules that the
interface now states (reports decided before a stream FIFO clear, a task
cut while waiting for a lane, when a task is checked, and clocks that stop
outside reset) were taken as the design's behaviour from the same reading
of the RTL; no new test was written for them.
