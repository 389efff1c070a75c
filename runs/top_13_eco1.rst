.. ==========================================================================
.. top_13_eco1.rst: ECO 1 on release 1.2's routed top
.. ==========================================================================

=====================================================
T21: ECO 1 on release 1.2's routed top
=====================================================

1 Start
=======

ECO 1 (specification, section 17) starts from release 1.2's routed top as
make builds it. A fresh clone of tag ``v1.2`` ran ``make``, and the final
DEF files of both levels had the same SHA-256 as those of the release 1.3
tree's build, whose released RTL and scripts are unchanged::

   e69ab13339955936c2cd293b303451c983a2211964d02eb5ea58fa935472424a  sie_lane/final.def
   866a897d7691e88c65701fbe8d9cef941bfa42b4bb565feb00df7eea6bad59ce  sie_top/final.def

The patched RTL, synthesized with the released script, has 10,021 cells
against release 1.2's 9,975. That netlist is only the reference for
equivalence, because a new synthesis moves gates all through the design.

2 Logic change
==============

The change joins the released netlist at five gates.
``eco/eco1/find_points.py`` found them by simulating the released netlist
with the kit's cell functions, from random register values with the
address register swept through every value and a quarter of the patterns
in each branch of the decoder. Each term matched one net only::

   term read_branch_n    nets _06713_ net12476 net13168 net13805 net4415
   term unknown_address  nets _06323_
   term write_branch     nets _06390_
   PASS  point _13153_/Y on _06323_ is unknown_address
   PASS  point _13154_/B on _06323_ is unknown_address
   PASS  point _17761_/B on _06323_ is unknown_address
   PASS  point _13220_/Y on _06390_ is write_branch
   PASS  point _13543_/Y on _06713_ is read_branch_n

The write branch's released gate also waits on busy writable registers,
which no read-only address is, so it serves the code 5 term as it stands.
``make eco1-points-fault`` gives another gate that gate's name in a copy
of the netlist, and the check then fails on it.

Eleven cells make the change: an address decode of 0x08 to 0x0B (two
cells), ``read_only`` and the inverse of 0x0A, the new report condition and
unknown bit, the code 5 and ``REVISION`` terms, and an OR into each of
message data bits 0, 1 and 8. A scratch script, which the project does not
keep, compared every register's next state and every clock gate's enable
between the changed netlist and the patched RTL's synthesis over 4,096
random patterns, with the address biased towards 0x08 to 0x0B, and found
no difference. The same comparison with the released netlist showed
the eight expected ones: ``long_owed``, ``pending_data[0]``, ``[1]``,
``[2]`` and ``[8]``, ``pending_flag``, ``state[2]`` and the message gate's
enable. The proof is the sign-off command's ``equiv`` check.

3 First layout: taps and placement
==================================

The first layout took each address bit from its header register's own
output. Setup at SS on the layout's extracted wires fell from +50.2 to
+22.7 ps. The worst path ran from ``u_decoder.header_word1[0]`` through the
address decode to a register clock gate's enable, and the register's output
(an SDFHx1) now drove 3.7 fF for 0.7 fF, which cost 21 ps there and 10 ps
in its buffer::

   before    1    0.7   24.2   64.2  455.1 v u_decoder.header_word1[0]$_DFF_P_/QN
   after     3    3.7   51.6   84.9  476.2 v u_decoder.header_word1[0]$_DFF_P_/QN

Each address bit is now taken from its register's buffer tree, where it has
the most setup slack and the strongest driver, never from the register
itself. A second cause followed: the OR into ``pending_data[0]`` was placed
at the middle of its pins, 15 um from the register, and drove that wire with
101 ps of slew. A cell that takes over a released load now goes beside that
load, so the released wire still ends where it did. Setup on the layout's
wires was then +47.1 ps.

4 Route: neighbours held
========================

The first route destroyed the touched nets' wires and ran the router on the
whole top. It closed, but the sign-off command counted 417 nets routed
again against the goal of 300. The router started with 377 violations from
the new wires and cleared them by moving neighbours in the dense decoder
area, whose wiring changed only locally (for example ``net3767``, one M3
segment 0.18 um lower). Setting every other net's do-not-touch flag left the
result unchanged. The router keeps fixed wires as they stand, so the route
now runs from a DEF in which ``eco/eco1/hold_wires.py`` writes every routed
net as fixed but the signal nets with M1 or M2 wire over a new cell, which
may make way for its pins. Clock nets are always held. With 21 such nets
free the router closed after 7 rounds on 116 violations, with only the 518
markers between the notch's pins and the notch that release 1.2's route
leaves too. The held wires are then written as routed again and the stage
reads the DEF back into a database.

A DEF carries no supply rules, so the first fill after that route left six
new fillers on no supply net, and ``grid`` failed. The route stage now
declares the grid stage's two rules again.

No end missed after the change, at the top's hold floor of 10 ps included,
so no repair cell was needed. The route stage now stops on a miss.

5 Results
=========

Run T21 is the sign-off command's whole run of ``sie_top_eco1`` on the
working tree, with the lane's run beside it. Every check passed but
``record``, which had no row for the configuration yet. It ran before the
clock nets were held, with one clock leaf among the free nets, so its
rerouted nets held that leaf and 23 other neighbours. The figures below
are T21's against release 1.2's T19::

   PASS  frozen       5 of 5 items passed, 91 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 43 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL sie_top_eco1 (not signed off): 31 passed; failed: record; not applicable: antenna, rebuilt

=====================================  ===================  ===================
Figure                                 T19 (release 1.2)    T21 (ECO 1)
=====================================  ===================  ===================
setup slack, worst (SS)                +43.5 ps             +44.5 ps
hold slack, worst (FF)                 +11.2 ps             +11.1 ps
flat setup (SS) / hold (FF), own       +20.7 / +11.2 ps     +20.2 / +11.2 ps
IR drop, worst rail                    1.78%                1.78%
power (goal 250.0)                     217.9 mW             217.9 mW
cell area, routed                      2,749 um2            2,750 um2
cells added / moved / resized          n/a                  11 / 0 / 0
nets routed again (goal 300)           n/a                  33
clock skew, SS                         42.8 ps              44.1 ps
=====================================  ===================  ===================

Every own check passed on T21's files with the ECO's RTL and bench
(``make own-checks-eco1``): scan shift through all 16 chains, four-state
runs, the lane monitors on the RTL, the patched synthesis and the final
netlists, flat timing, SLVT, utilization, channels, the probe round trip,
clock gates, the reducer gate bench, the floorplan check of the final top,
the points check and its planted fault, and the released bench on the ECO's
RTL.

The paths that the change reaches, read by ``make eco1-timing``
(``reports/changed_paths.rpt``) on the layout's extracted wires, all meet
with room. The message clock gate's enable is checked against the gate's
own clock pin::

   changed u_decoder.long_owed$_SDFFE_PP0P_/D               setup    54.2 ps
   changed u_decoder.long_owed$_SDFFE_PP0P_/D               hold     66.2 ps
   changed u_decoder.state[1]$_SDFFE_PP0P_/D                setup    64.8 ps
   changed u_decoder.state[0]$_SDFFE_PP0P_/D                hold     52.2 ps
   changed u_decoder.pending_data[0]$_DFF_P_/D              setup   124.7 ps
   changed u_decoder.pending_flag$_SDFF_PP0_/D              setup   331.1 ps
   changed u_decoder.u_message_gate.u_icg/ENA               setup    96.1 ps
   changed u_decoder.u_message_gate.u_icg/ENA               hold     94.4 ps
   changed through eco1_u_report                  setup    61.8 ps to u_decoder.long_owed$_SDFFE_PP0P_/D

Run T23, the ECO's whole run in the fresh build of release 1.3
(``release_1_3.rst``), on the layout with every clock net held, gave the
same figures, with 33 nets routed again (11 new, 15 touched released nets
and 7 neighbours), and passed every check. ``doc/figures/sie_top_eco1_cells.png``
shows the decoder's area with the new cells marked.

6 Not checked
=============

The project's own equivalence run was tried on the top twice, on a netlist
of the first layout, and gave no answer (INCONCLUSIVE, after 6.5 and 30
minutes), so it stays on the lane only and the top rests on the sign-off
command's ``equiv``. The scratch comparison above was run on the first
layout's netlist and again on the final one. The router's 518 notch
markers are those of release 1.2's route.
