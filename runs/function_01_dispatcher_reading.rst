.. ==========================================================================
.. function_01_dispatcher_reading.rst: the dispatcher's flattened reading
.. ==========================================================================

==========================================
F1: the dispatcher's flattened reading
==========================================

1 Failing run
=============

The sign-off command's mutant check simulates the top as Yosys reads and
flattens it. With no mutant on, that reading hung the top bench's config run
in its slot remap section, while the source, the synthesized netlist and the
routed netlist passed it::

   FAIL  mutants  0 of 1 items passed
         run test=config of sie_top_tb does not pass on the RTL as Yosys
         reads it: watchdog: the run did not end

Until this run the dispatcher was simulated from its source in the mutant
runs, so no mutant tested the unit that holds the lane choice and the slot
in-use counts.

2 First difference
==================

The config run (seed 1) was simulated on the source and on the flattened
reading, with the dispatcher's ports and state printed every cycle. They
first differ at cycle 2143, in the range base rewrite section, one cycle
after a task was allocated to lane 2, half 0, in slot 1: ``record_slot``
holds ``0100`` in the source and ``0000`` in the reading. Earlier tasks had
all used slot 0, so they matched by chance. At cycle 2646 the task's release
took one from slot 0 instead of slot 1, so slot 1 never went idle and the
slot remap waited until the watchdog.

3 Cause and fix
===============

The write ``record_slot[2 * {chosen_lane, chosen_half} +: 2] <= slot_index``
becomes, in the reading, a select of ``slot_index`` with a negative start,
the only one in the flattened top. The simulator cuts that start to one bit,
so it wraps to 0 and the write mask drops the data. A six-line case shows it:
a select ``data[$signed(start) +: 16]`` of a 2-bit vector at start -8 gives
``0000000000000001`` in the simulator that the sign-off command uses, where
the language gives ``xxxxxx01xxxxxxxx``. Synthesis maps the write correctly,
which is why both netlists passed.

Each record is now written at a constant position under its own condition.
The change is one of form. The old and new dispatcher were proved equal by
induction with Yosys's equivalence commands (4,871 of 4,871 points, the
clock-gate cells taken as equal), and a copy with the slot value inverted
failed that proof. The per-cycle trace of the config run is the same in the
source, the old source and the new reading.

4 Result
========

The dispatcher's keep entry was removed from the top's configuration. The
mutant check then passed with the dispatcher drawn (27 of 30 caught, one set
aside, and 19 of 20 in control logic), and the bench passed 14 of 14 runs.
