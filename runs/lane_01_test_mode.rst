.. ==========================================================================
.. lane_01_test_mode.rst: first lane synthesis, test_mode in the flow SDC
.. ==========================================================================

=====================================
L1: test_mode in the layout's SDC
=====================================

1 Run
=====

The lane RTL was synthesized at SS with LVT and RVT cells against the
constraints for layout, which then left both ``scan_en`` and ``test_mode``
free so that one layout would serve both modes. Synthesis met its own estimate
of the clock, but the timing of the netlist with ideal wires missed by 200 ps
on several hundred endpoints, all with the same start.

2 Failing paths
===============

Every failing path started at the ``test_mode`` port, as in this one to a
probe-unit register.

::

   600.0   600.0   input delay and latency
     7.9   607.9 ^ test_mode (port)
    13.6   621.4 v NOR2x1                 reset bypass select
    41.0   662.4 v AO21x2
    66.3   728.6 ^ INVx4       fanout 44  internal reset tree
   105.7   834.3 ^ AO32x1      fanout 14
   112.3   946.7 v INVx1       fanout 24
    83.2  1029.8 v OA21x2
    59.1  1088.9 ^ INVx1
    51.7  1140.6 ^ AO32x1
          1140.6   arrival at u_probe.hits[0] D, required 940.1, slack -200.5

3 Cause and fix
===============

``test_mode`` selects the lane's internal reset between the reset pin and its
register. Left free at 1.0 GHz with the 600 ps port budget, it puts that
budget in front of the whole reset tree of 3,346 registers, a path that no
mode has: the functional mode holds ``test_mode`` at 0, and only the 10 ns
shift mode sets it. The layout's SDC now holds ``test_mode`` at 0 with that
reason beside it. ``scan_en`` stays free, so that shift paths still get hold
repair. The sign-off modes keep their own case analysis.

The figures before and after the change are given below.

========================  ===============  ===============
Figure                    test_mode free   test_mode held
========================  ===============  ===============
worst slack, ideal        -200.5 ps        -2.2 ps
total negative slack      -24,472 ps       -4.3 ps
standard cells            13,617           13,613
========================  ===============  ===============

The remaining 2 ps ran from the task control's ``held`` register to the probe
unit's ``handled_count``, and placement closed it (L3).

4 Not checked
=============

The shift mode's hold on the reset bypass, from ``rst_core_n`` through the
bypass to the registers, is no longer repaired by the layout flow. It is a
10 ns path and is left to sign-off's shift mode.
