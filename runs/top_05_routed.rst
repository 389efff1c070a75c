.. ==========================================================================
.. top_05_routed.rst: first routed top, on the placed lane's views
.. ==========================================================================

=====================================
T5: first routed top
=====================================

1 Run
=====

The stages behind placement ran for the first time, on the abstracts of the
placed lane: clock trees, repair at SS and FF, global and detailed routing,
the antenna check, fill, the repair rounds on extracted wires and the final
database, GDS and picture. Every stage from the clock tree on times SS and
FF in one session, with the lane's view of each corner.

2 Lane abstracts
================

The placed lane has an ideal clock, so its first Liberty gave the
``clk_core`` pin 1,222 fF, the load of every flop, and an insertion delay
of 0. The tree builder drove that pin through 24 levels, with slews of
1,465 ps at the registers. The abstract session now builds a tree on the
lane before it writes the views (in that session only), which gave a pin
of 15.9 fF and 142 to 180 ps of insertion delay at SS. The routed lane's
own views replace these in T6.

3 Memory clocks
===============

The memories were first taken off the clock nets before the tree and hung
on the nearest ungated leaf afterwards. The flops beside the bank pairs are
all behind the slot select gates, so the nearest ungated leaf of bank 0 was
158 um away, and its clock came 820 ps after the tree's start against a
register mean of 357 ps. With the memories left on the nets, the tree
builder gave each one a leaf buffer of its own on the register tree, and
their clocks came within 20 ps of the mean, so they stay on the tree as
sinks. The lanes hang 145 to 170 ps before the mean, which their own
insertion delay makes up.

4 Fill and the notch
====================

Fill with one- and two-site fillers alone took 592,356 instances, because
the hub's rows are mostly empty. The decaps of the kit first, largest
first, brought that to 74,246, and the router's checker found no new
marker after fill.

The router ends with 518 markers, all end-of-line spacing and shorts
between the fetch pins on the notch's edges and the notch, which the
router takes as an obstruction (DRT-9950). The sign-off routing check
passed on the same DEF, 6 of 6 items.

5 Drop
======

Sign-off's power and drop analysis, with the bumps as sources, failed.

::

   FAIL  ir   drop/VDD: 5.586 % (at most 2.5), 39.1 mV at u_stream_fifo.g_memory[3]
              drop/VSS: 5.8087 % (at most 2.5), 40.7 mV at u_lane1
   figures: power_mw=279.52

Each lane counts with the 42.6 mW of its own run, against the plan's
32 mW, so the top carries 3.5 W/mm2 rather than 2.5. The fix is in T6.

=====================================  ==========  ==========
Figure (func, extracted)               T4          T5
=====================================  ==========  ==========
Worst setup, clk_core, SS              +82.5 ps    +39.2 ps
Worst setup, clk_fab, SS               +540.6 ps   +526.5 ps
Worst hold, FF                         n/a         +14.4 ps
Router markers                         n/a         518
Drop, VDD and VSS                      n/a         5.59%, 5.81%
=====================================  ==========  ==========

T4's figures are at placement with ideal clocks.

6 Not checked
=============

DRC, LVS and a whole sign-off run were not run on this layout.
