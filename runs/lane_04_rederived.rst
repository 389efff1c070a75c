.. ==========================================================================
.. lane_04_rederived.rst: lane outline after the control change
.. ==========================================================================

=====================================
L4: lane outline derived again
=====================================

The lane's task control was reduced to one waiting record, and synthesis
now gives 12,769 standard cells (1,842.8 um2) against 13,613 in L3. At the L3
outline of 2,005 sites the placed lane came to 49.2% utilization, and the
floorplan check failed::

    utilization  FAIL  49.2% (2203 um2 of 4475 um2), target 53% within 1.5 points

The core width was derived again from the placed cell area:
2,203 / 0.53 + 6,224.4 = 10,381 um2 over 98.82 um gives 105.05 um, or 1,945
sites. The die is now 106.11 x 99.90 um, and the top's lane outline follows.

A gate script after scan stitching was added in the same round. Its first
run stopped on 6,050 supply pins of the new scan flops that no net reached,
because the swap creates new instances after the grid's global connection::

    GATE FAIL supply pin count_valid$_DFF_P_/VDD unconnected
    GATE FAIL 6040 more unconnected supply pins

The swap stage and the detailed placement stage now run the global
connection again before they save.

============================  ==========  ==========
Figure                        L3          L4
============================  ==========  ==========
Standard cells at synthesis   13,613      12,769
Core width                    108.27 um   105.03 um
Utilization                   53.2%       53.1%
Worst setup slack, func       +42.5 ps    +70.0 ps
Worst hold slack, func        +14.3 ps    +17.2 ps
Unconnected supply pins       not read    0
============================  ==========  ==========

Not run: clock tree, routing, FF corner.
