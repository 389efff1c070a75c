.. ==========================================================================
.. README.rst: table of layout runs
.. ==========================================================================

====
Runs
====

The table below lists the lane runs that decided something. Setup and hold
are the worst slacks at SS (0.63 V, 100 C) in the functional mode with ideal
clocks, 5% OCV and 30 ps of setup uncertainty, so a positive figure is time to
spare. Area is the standard-cell area over the core less the four staging
memories. Overflow comes from a trial global route of the placed lane, and no
run has reached detailed routing, so there is no DRC count yet.

===  ======================  ========  ========  ========  ========  =====  ===================  ==============================
Run  Stage reached           WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area                 Record
===  ======================  ========  ========  ========  ========  =====  ===================  ==============================
L1   synthesis               -200.5    -24472    n/a       n/a       n/a    1,995 um2 of cells   ``lane_01_test_mode.rst``
L2   detailed placement      +5.4      0         +14.3     n/a       n/a    2,394 um2, 38.5%     ``lane_02_outline.rst``
L3   detailed placement      +42.5     0         +14.3     5         n/a    2,379 um2, 53.2%     ``lane_03_placed.rst``
L4   detailed placement      +70.0     0         +17.2     n/a       n/a    2,204 um2, 53.1%     ``lane_04_rederived.rst``
T1   grid                    n/a       n/a       n/a       n/a       n/a    n/a                  ``top_01_outline.rst``
T2   detailed placement      -332.4    -1275     +19.5     n/a       n/a    n/a                  ``top_02_reset_bypass.rst``
T3   detailed placement      +89.5     0         +19.7     8         n/a    2,243 um2            ``top_03_placed.rst``
T4   detailed placement      +82.5     0         +19.6     n/a       n/a    2,231 um2            ``top_04_narrow_lane.rst``
===  ======================  ========  ========  ========  ========  =====  ===================  ==============================

L1 gives the synthesis estimate with ideal clocks and wires by fan-out, in the
constraints for layout before ``test_mode`` was held there.

T rows are runs of the top, ``sie_top``, with the lanes as hardened blocks.
Their figures are those of clk_core, and their area is the top's own
standard-cell area without taps and end caps.
