.. ==========================================================================
.. top_07_first_signoff.rst: first whole sign-off run of the top
.. ==========================================================================

=====================================
T7: first whole sign-off of the top
=====================================

1 Run
=====

The layout of T6, with the layout tool's buffering against crosstalk turned
off (section 3), went through a whole sign-off run after the lane's own
whole run had passed. It ended with four checks failed.

::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: result_tready
   ERROR mutants      run test=config of sie_top_tb does not pass on the RTL as Yosys
                      reads it: watchdog: the run did not end
   FAIL  gatesim      0 of 20 items passed
         %Error: sie_lane_control.sv:151: Assertion failed in
         sie_top_tb.dut.u_u_lane0.u_control: task_valid while a task waits and none starts
   FAIL  levels       build/signoff/sie_lane_full/report.json says PASS, but changed
                      since: rtl/lane/sie_lane_control.sv
   SIGNOFF FAIL sie_top (not signed off): 24 passed

Timing, drop, routing, DRC on its 225 windows and LVS passed, as did
equivalence with the synthesized netlist and with the RTL.

2 Port buffer
=============

The placement stage puts a buffer on each port but skips a port whose only
load is already a buffer. ``result_tready`` had such a buffer from the
repair at global placement, and the setup repair of the same stage removed
it with 1,765 others, so the port met an AND2 directly. Every port's buffer
is now kept as it stands once the ports are buffered, and the next layout
had ``rebuffer8`` on the port and passed the electrical check.

3 Buffering against crosstalk
=============================

The layout tool's repair at global route buffered 4,895 nets into and over
the lanes against crosstalk, with 5,981 buffers, which no limit asks for.
With that cure turned off the repair there added 54 buffers, the top's
cell area fell from 2,813 to 2,348 um2, and the worst setup slack at SS
moved from +68.4 to +83.5 ps.

4 Function
==========

The gate-level runs failed at the first clock edge in every test and every
start state. The lane's control held an assertion that fires whenever its
reset input is high, and in the top's netlist that input comes from the
top's reset synchronizer, whose random start state is high before the reset
reaches it. The assertion was dropped from the lane's RTL after this run,
which is why ``levels`` found the lane's run older than its RTL. The
mutant check's failure is of the bench on the RTL as Yosys reads it and
does not involve the layout.
