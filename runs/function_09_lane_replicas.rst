.. ==========================================================================
.. function_09_lane_replicas.rst: lane register copies and their own checks
.. ==========================================================================

==============================================================
F9: copies of the window select and the waiting flag in a lane
==============================================================

1 Change
========

The read at 0.909 ns found two lane paths behind a narrow register with a
wide fan-out (Tuamotu-SIE architecture, section 18.2, order 1). In each
window, ``hold_pointer[0]`` selected all 297 bits of the window register
through a seven-stage tree. In the control unit, ``waiting`` drove 29
loads through one BUFx5 on its way to the staging memories' clock-gate
enables. Both registers now have copies, each driving its own share of
the loads.

=================================  ===========================================  =====================================
Original                           Copies                                       Loads of each copy
=================================  ===========================================  =====================================
``u_window_a/b.hold_pointer[0]``   ``parity_ids[0]`` to ``parity_ids[3]``       64 ID bits of the window register
                                   ``parity_fields``                            mask, tail and last
``u_control.waiting``              ``waiting_start``                            valid, half, probe and the lengths
                                                                                that decide the start
                                   ``waiting_length``                           the lengths that the units load
=================================  ===========================================  =====================================

The original window select still drives the read address and the landing
window, and the original ``waiting`` drives slot, base, epoch and the hold.
Every copy sits in the same always block as its original, with the same
clock, gate, reset and load condition, and loads the value that the original
loads, so it equals the original on every edge and each select chooses the
same data. No stage was added. The window advance is still a loop of one
cycle, the staging gate enables are still the accesses themselves, and the
task-start term was not registered, because the placed lane below leaves
the enables with slack. The lane bench measures a merge excess of 6 cycles
and the probe-path bench a round trip of 6 cycles, as before.

2 Synthesis and placement at 0.909 ns
=====================================

Both columns were built by make, the first in a clone at the parent
commit. Synthesis figures are the synthesizer's own, with ideal clocks and
no repair. Placement figures are from
``build/sie_lane/reports/9_placed_func.rpt`` and the same session's
queries, with ideal clocks and parasitics estimated from placement.

=================================================  ==================  ==================
Figure                                             Before              After
=================================================  ==================  ==================
registers                                          3,025               3,037
standard-cell area at synthesis                    1,593.14 um2        1,581.36 um2
flop area at synthesis                             882.09 um2          885.87 um2
layout estimate of synthesis (worst slack)         +5.2 ps             +2.5 ps
staging gate enable, worst, synthesis              +50.8 ps            +45.4 ps
window register, worst, synthesis                  +465.2 ps           +293.2 ps
worst path from a waiting register, synthesis      -17.1 ps            -47.1 ps
placed setup WNS, TNS                              -54.8, -513.0 ps    -25.2, -64.3 ps
placed hold                                        +14.1 ps            +13.5 ps
staging gate enable, worst, placed                 +25.3 ps            +66.1 ps
gate enable from a waiting register, placed        +25.3 ps            +110.1 ps
worst path from a waiting register, placed         -0.9 ps             +58.8 ps
window register from its select, placed            +230.3 ps           +276.4 ps
lane utilization at placement                      55.0%               54.9%
=================================================  ==================  ==================

The 12 added flops take 4.4 um2 as SDFHx1 scan flops, within the 20 um2
that this change may use of the 37 um2 budget. The synthesizer rebuilt the
select and mux logic, so its total fell by 11.8 um2, and the placed lane
fell by 5 um2 (2,010 to 2,005 um2).

The synthesis row for the waiting registers is worse because the
synthesizer leaves a net of about 20 loads unbuffered at x1 drive before
repair: ``waiting_length`` (DFFHQNx1, 171 ps) and one INVx1 (210 ps)
into the length decrement of ``last_window``. Its layout estimate, which
buffers as repair does, and the placed lane both read that path with slack
(+58.8 ps placed). After the change the worst gate enable path starts at
``window_tail``, the advance term, which closes with the window loop
(orders 2 and 3). The placed WNS is the probe unit's outstanding counter
and range check, and the staging address (-7.6 ps), which this change
does not touch. Utilization stays outside 53% +/- 1.5 points on both sides.

3 Own checks
============

``checks/lane_rules.mk`` runs the lane bench with monitors bound into
``sie_lane``. Every copy is compared with its original at each
``clk_core`` edge, from the second edge after the reset pin is first seen
low. Each staging macro's ``ce_in`` must be matched by an edge at its own
clock pin on the same edge. The netlist runs take the cells and macro pins
from ``LANE_NETLIST``, and fail if a copy is missing. The runs ``merge``,
``probe``, ``reset``, ``random`` and ``workload`` passed on the RTL, on the
synthesized lane and on the placed lane's netlist (``random`` and
``workload``).

``make own-lane-rules-fault`` plants four faults of ``tests/faults`` in
copies of ``rtl/``, each run on the RTL and synthesized and run as a netlist:

==================================  ========================================================  ==========
Fault                               Report on the RTL and the netlist                         Lane bench
==================================  ========================================================  ==========
``replica_missed_update``           replica ``parity_ids[3]`` is 0 where ``hold_pointer[0]``  FAIL
                                    is 1
``replica_reset_value``             replica ``waiting_start`` is 1 where ``waiting`` is 0     FAIL
``replica_fields_reset_value``      replica ``parity_fields`` is 1 where ``hold_pointer[0]``  PASS
                                    is 0
``staging_gate_write_dropped``      ``g_memory[0]`` chip enable high on an edge its clock     FAIL
                                    gate removed
==================================  ========================================================  ==========

The third fault is the top's surviving mutant 97, the reset value of
``parity_fields`` inverted. Only the first window load of a task reads it,
and the second fill step overwrites that load, so no bench sees it.

4 Sign-off
==========

``signoff run --only lock,design,bench,coverage,mutants`` passed lock,
design, coverage and mutants at both levels. Every bench run passed, and
the bench check failed only on the locked pending row ``*:bench``, which
now covers nothing. Lane: 361 of 361 lines, 137 of 137 branches, 30 of 30
mutants, merge excess 6. Top: 30 of 30 mutants, 18 of 20 control mutants
with survivors 97 (above) and 102 (the reducer's carry), round trip 6.

5 Not checked
=============

Routing, clock tree, sign-off timing, flat timing and equivalence were not
run, and the own checks have not yet run on the final netlists.
