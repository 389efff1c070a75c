.. ==========================================================================
.. top_08_signoff.rst: top sign-off at the frozen RTL
.. ==========================================================================

=====================================
T8: top sign-off at the frozen RTL
=====================================

T7 failed on three checks. Gate-level simulation stopped on the lane's
task-control assertion before reset (fixed in the RTL, run L8). The levels
check found the lane's RTL changed since its pass (cleared by L8). The
mutant check hung with no mutant on::

    error run: with no mutant on, run test=config of sie_top_tb does not pass
    on the RTL as Yosys reads it: ... section slot remap: watchdog

The dispatcher is now simulated from its source in the mutant runs, with the
reason in the configuration. The source, the synthesized netlist and the
routed netlist pass that run, so the hang belongs to the flattened reading;
its cause is still open. The whole run then passed::

    SIGNOFF PASS sie_top: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

============================  ==========  ==========
Figure                        T7          T8
============================  ==========  ==========
Setup slack, worst            +83.7 ps    +83.5 ps
Hold slack, worst (FF)        +6.3 ps     +7.2 ps
IR drop, worst rail           2.10%       2.10%
Power                         279.4 mW    279.1 mW
Clock skew                    34.3 ps     38.9 ps
Mutant survivors              not run     5 of 50, within the bars
============================  ==========  ==========

Not checked: DRC beyond the sampled windows; memory timing and power rest
on typical-only views.
