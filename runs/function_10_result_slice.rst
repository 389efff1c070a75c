.. ==========================================================================
.. function_10_result_slice.rst: result stream register slice at the top
.. ==========================================================================

=========================================
F10: register slice on the result stream
=========================================

1 Cause and change
==================

The read of release 1.5 at 0.909 ns (``speed_01_read_0909.rst``, result
port) found ``result_tready`` steering the reducer's queue entries through a
buffer tree of fan-out 37 and 23. The path used 293 ps of the 254 ps
available, and ``entry_count`` to ``result_tlast`` and ``result_tvalid``
failed as outputs. Revision C places ``sie_result_slice`` between the
reducer's queue and the ports (Tuamotu-SIE architecture, section 18.2,
order 1):

* a port entry (valid, user, 57 data bits) and a skid entry behind it;
* ``result_tready`` reaches only the port entry's registers and the two
  valid registers, and the reducer pops on the registered skid-empty flag;
* ``result_tdata`` and ``result_tuser`` leave from the port entry, and
  ``result_tvalid`` and ``result_tlast`` are its valid register ANDed with
  ``u_result_reset_sync`` as in release 1.5 (design review, H2);
* bits 62 to 56 of ``result_tdata`` are tied to 0 at the slice's output and
  have no register;
* both data banks are behind ``sie_clock_gate`` instances whose enables
  come from registers only.

The slice's valid registers take the domain reset ``core_rst_n``. In the
functional mode ``u_result_reset_sync`` falls at the second or third edge
after ``rst_core_n``, so ``result_tvalid`` is low from there, and the valid
register clears an edge after the domain's own synchronizer falls. In test
mode both synchronizers are bypassed and the port term cuts
``result_tvalid`` at once.

2 Bench at 0.909 ns
===================

Sign-off's bench check was run on commit ff7d64f and on the change with
``signoff run signoff/sie_top.toml --only lock,design,bench,coverage,mutants``.
Every bench run passed in both. The bench item that fails in both is the
locked pending row ``*:bench``, under which nothing fails.

============================  ===========  ===========  ===========
Figure                        Release 1.5  ff7d64f      Slice
                              at 1.0 ns    at 0.909 ns  at 0.909 ns
============================  ===========  ===========  ===========
``bench_cycles`` (workload)   3,611        3,945        4,019
probe round trip, cycles      6            6            6
shared hub, cycles            548          549          550
coverage                      n/a          PASS         PASS
mutants, all and control      n/a          100%, 95%    100%, 95%
============================  ===========  ===========  ===========

The workload drew 141 tasks at ff7d64f and 158 with the slice, because the
bench's random draws follow the port's timing in the sign-off simulator, so
its two figures do not compare. The project's simulator keeps the same
draws at a given seed, and there the workload takes one or two cycles more
with the slice:

=====  ==================  =========  =====
Seed   Tasks, beats        ff7d64f    Slice
=====  ==================  =========  =====
1      147, 2,634          4,001      4,002
2      147, 2,634          3,947      3,948
3      151, 2,621          4,005      4,006
4      137, 2,616          4,077      4,078
5      146, 2,624          3,944      3,945
6      157, 2,624          3,922      3,924
=====  ==================  =========  =====

Two of the 50 mutants fell in the slice (``skid_user`` stuck at 1 and
``!out_load`` stuck at 0 in the skid valid), and the epochs run caught
both. The one survivor is the reducer's carry term stuck at 1, the same as
at ff7d64f, which ``make own-reducer-gates-fault`` covers.

3 Planted fault
===============

``tests/faults/result_slice_valid_ungated.patch`` drives ``result_tvalid``
from the valid register alone. ``make fault-bench
FAULT=tests/faults/result_slice_valid_ungated.patch FAULT_BENCH=top
FAULT_RUN=+test=core_reset`` passes the reference and fails the planted
copy at the bench's first reset, where the valid register is still unknown::

    ERROR at 2.275 ns, test core_reset, section start: result_tvalid is unknown
    PASS  fault result_slice_valid_ungated caught by top +test=core_reset

From a random two-state start of the engine's registers the same run fails
in mid-traffic in the functional mode, and with ``+only=test mode reset``
in test mode, while the reference passes both::

    ERROR at 6969.235 ns, test core_reset, section core reset sweep:
    result_tvalid high at core edge 3 after rst_core_n fell
    ERROR at 1619.290 ns, test core_reset, section test mode reset:
    result_tvalid high at core edge 1 after rst_core_n fell

The fault is listed in ``signoff/sie_top.toml`` with ``fails = "bench"``.
``signoff run signoff/sie_top.toml --only lock,design,bench,faults`` caught
all 12 listed faults, this one in the core_reset, both_resets and random
runs (core_reset at 8,033.935 ns, core edge 3).

4 Synthesis
===========

The top was synthesized on the placed lane's abstracts at both commits.

==================  ===========  ===========  ========
Item                ff7d64f      Slice        Change
==================  ===========  ===========  ========
standard cells      10,033       10,495       +462
cell area           1,541.1 um2  1,602.5 um2  +61.5 um2
flops               3,177        3,297        +120
clock gates         88           90           +2
worst setup         -209.4 ps    -120.6 ps    +88.8 ps
==================  ===========  ===========  ========

The worst path is ``result_tready`` in both, into ``g_entry[0].data[43]``
at ff7d64f and into ``u_result_slice.out_valid`` with the slice. Synthesis
times unbuffered fan-outs with ideal clocks, so these slacks only rank the
paths.

5 Not run
=========

Layout, the timing read at 0.909 ns, gate-level simulation and equivalence
were not run on the change. The slice's placement beside the result pins
(section 18.2, order 4) is left to the top's layout.
