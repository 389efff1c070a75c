.. ==========================================================================
.. top_06_grid.rst: upper grid and bumps for the top's drop share
.. ==========================================================================

=====================================
T6: upper grid for the drop share
=====================================

1 Cause
=======

T5 dropped 5.6% on VDD and 5.8% on VSS against the top's 2.5%. The
current file of the analysis put most of the loss in M8 and then M9: each
rail had one 1.6 um strap every 25 um on both layers, and a bump's 12 mA
spread along those straps to the M7 straps and the lanes. The stream FIFO
memories were the worst VDD point, because they draw 3 mW each through the
few 0.12 um M5 straps that cross their 8 um width.

A grid rebuilt on the routed database and fed with sign-off's instance
powers and sources reproduced sign-off's figures exactly (5.59% and
5.81%) and took 45 s, so the changes below were measured that way, one at
a time.

========================================================  ======  ======
Change, added to those above                              VDD     VSS
========================================================  ======  ======
T5 grid: M7 0.544 at 10.8, M8 and M9 1.6 at 25 um         5.59%   5.81%
M8 and M9 at 2.0 um (the widest allowed) and 12.5 um      4.06%   3.87%
M7 at 1.088 um                                            3.82%   3.56%
M5 at 0.312 um and 1.2 um over the memories               2.93%   3.56%
M7 at 5.4 um over the lanes                               2.80%   2.71%
first bump row at 22 um instead of 10 um                  2.60%   2.53%
M8 and M9 at 10 um, M7 2.0 um over the lanes              2.27%   1.89%
M7 back to 0.544 um, over the lanes at 2.7 um             1.95%   2.12%
========================================================  ======  ======

The last line is the grid now built. M7 came back to 0.544 um because the
deck allows no M7 wider than 0.64 um (section 3).

2 First row under the fetch pins
================================

With the stronger grid the worst VDD point was the first row above the
notch, under the north fetch pins, at 15.9 mV where the next row read
4 mV. The M5 pin stubs there cover the row's VDD rail, so pdngen stops the
M5 straps one rail higher in that window, and the port buffers of that row
drew their supply along 50 um of M2 rail. The floorplan now cuts that row
under the pins.

3 DRC of the first stronger grid
================================

Sign-off's DRC of the first layout with the new grid failed on two rules.

::

   fail rule/M7.W.2: 222 of 'Max. horizontal width of M7 : 640nm' at (207.20, 170.13) ...
   fail rule/V1.S.3: 30 of 'Min. corner-to-corner spacing between two V1 ...' at (241.63, 140.96) ...

M7.W.2 marked the 1.088 um and 2.0 um M7 straps, hence the last line of the
table. Every V1.S.3 marker lay inside a lane, in the lane's own GDS, whose
own run showed the same rule; the lane's next GDS passed. After both, DRC
passed on the 225 windows that it drew.

4 Lane views
============

The top moved to the routed lane's views and GDS in this run. Its Liberty
gives the ``clk_core`` pin 3.1 fF and 146 to 224 ps of insertion delay at
SS, and the tree hangs the lanes' pins 160 to 167 ps before the registers'
mean, which that delay makes up. Sign-off's timing of the first layout on
these views passed in both modes at SS, TT and FF, with +68.4 ps of setup
slack (func, SS) and +10.3 ps of hold slack (func, FF).

5 Results
=========

The table below compares sign-off's figures of T5 and of this run.

===========================  ==============  ==============
Figure                       T5              T6
===========================  ==============  ==============
Drop, VDD                    5.59%           1.95%
Drop, VSS                    5.81%           2.10%
Power                        279.5 mW        280.2 mW
DRC rules failed             not run         0 (225 windows)
===========================  ==============  ==============

The drop figures rest on the kit's memories at the power that the limits
give them, and on each lane at its own run's power, so they are estimates.
