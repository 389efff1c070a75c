.. ==========================================================================
.. function_02_lane_task_rule.rst: the lane task-rule checker made to fail
.. ==========================================================================

===========================================
F2: the lane task-rule checker made to fail
===========================================

The lane's task rules (Tuamotu-SIE interface, section 7.1) are checked from
the bench side by ``tb/sie_lane_task_checker.sv``, bound to every lane
instance in the simulator's own runs of the top bench and armed once the
bench has seen its reset end. The lane's RTL assertion of the rule was
removed after T7, because in gate-level runs it fired before the reset had
reached the lane.

To see the checker fail, the lane task-rule bench drives one lane with two
tasks under the same checker, and ``make lane-task-rule
RULE_ARGS=+break_rule=NAME`` adds one input against a rule. The four runs
below were made on commit a59b92b with the project's simulator.

==============  =====================================================================  ==========
Rule broken     Checker report                                                         Result
==============  =====================================================================  ==========
none            none                                                                   BENCH PASS
``third_task``  ``task_valid while both halves hold a task`` (line 44)                 BENCH FAIL
``held_half``   ``task_valid for half 0, which holds a task`` (line 49)                BENCH FAIL
``held_stage``  ``stage write into half 1, which holds a task`` (line 37), twice       BENCH FAIL
==============  =====================================================================  ==========

Each failing run exits with status 2 from make. The run with no rule broken
is part of ``make check``.
