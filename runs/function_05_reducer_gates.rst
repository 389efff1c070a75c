.. ==========================================================================
.. function_05_reducer_gates.rst: own bench of the reducer's total gates
.. ==========================================================================

========================================================
F5: the reducer's total gate enables against their rule
========================================================

1 Cause
=======

One mutant of the top survived the sign-off command's mutant check in run
F4: in ``rtl/top/sie_count_reducer.sv`` it holds epoch 1's ``carry`` at 1 in
``partial_count[e] != 3'd0 || total_carry[e]``, the enable of that epoch
total's clock gate. The gate then opens in every cycle, the total reloads
its own value, and no port changes, so no bench that sees only the ports
can find it.

2 Test
======

``tests/reducer_gates_tb.sv`` drives ``sie_count_reducer`` alone: four
lanes with at most two tasks each and direct completions for both epoch
tags, counts from 0 to 512 (weighted to large values, so that the low
16 bits of a total carry into its upper part), flushes, decoder messages,
stalls of 10 to 50 cycles on the result stream, and resets of 1 to 4
cycles in traffic with every input random during reset. Its own cycle
model of what it drove gives, in every cycle, the enable that the rule of
the specification's section 8.1 asks of each total's gate: high exactly for
a count of that epoch in the partial sums, a carry from the last load, the
send of the flushed total, or the reset. The bench compares that with the
``enable`` input of each ``u_total_gate`` instance, requires an edge of the
gated clock in every cycle in which a total bank changes, and checks the
result beats and epoch ports against plain sums. It never reads the RTL's
own carry, accumulate or clear signals.

3 Results
=========

``make own-reducer-gates`` (seed 1) on the RTL as it stands::

    PASS  reducer total gates: 20047 cycles, 40094 gate enables, 78 totals, 1080 messages, 25 resets, 0 errors

``make own-reducer-gates-fault`` applies
``tests/faults/reducer_carry_stuck.patch``, which adds the mutant's stuck
term for epoch 1 to a copy of the RTL, runs the bench on the unchanged copy
first and then on the planted one::

    FAIL  reducer total gates: 20047 cycles, 40094 gate enables, 78 totals, 1080 messages, 25 resets, 16331 errors, see build/faults/reducer_carry_stuck/planted.log
    ERROR edge 5: epoch 1 total gate enable 1, expected 0 (reset 0, counts 0, carry 0, send 0)
    PASS  planted fault: epoch 1's carry term held at 1 is caught at its gate enable

The bench also failed on copies with the reset term, the carry term or the
send term taken out of the enable, and with a total bank moved to the free
clock. It passed at seeds 1 to 30, and built and passed in Verilator at
seed 1. ``own-reducer-gates`` is one of the own checks of ``make
signoff``.

4 Not checked
=============

The bench reads a signal inside the design, which the sign-off bench may
not, so the sign-off command's mutant check still counts the mutant as a
survivor. The bench's model follows the reducer's pipeline timing (the load
a cycle after the partial sums), so a retimed reducer needs a new model. A
count of 0 without an error opens the gate without changing the total, as
the design's rule allows; a stricter rule would fail the RTL. ``scan_en`` is
held at 0, and the epoch gate and the result entry gates are not checked.
