.. ==========================================================================
.. top_03_placed.rst: placed top, scan port budgets and setup repair
.. ==========================================================================

=====================================
T3: placed top
=====================================

1 Run
=====

The flow ran from the lane's views through detailed placement: synthesis of
``sie_top`` with the lane as a hardened block (its LEF and its SS, TT and FF
Liberty written from the placed lane, a corner a session), the L floorplan
of T1 with the lanes, banks and FIFO memories, 366 pins, the grid from the
rails to M9, the scan swap, timing-driven global placement, four chains
stitched by location, port buffers, electrical and setup repair, and
detailed placement. The floorplan check passed every item.

2 Scan ports
============

After T2 the clk_core group still missed by -332.4 ps (TNS -1,275 ps). The
worst paths ran from the lanes' last scan flops to ``scan_out[3]`` and
``scan_out[5]`` on the west edge, from lane 1, up to 460 um away, and from
``scan_in[4]`` and ``scan_in[5]`` into lane 1. The ports carry a chain only
in the shift mode, where they have 7 ns. In the functional mode ``scan_en``
holds every scan flop on its functional input and ``scan_out`` is not
observed, so the functional constraints take them out of timing; the
constraints for layout keep their hold. One path remained, from the cache's
one-hot bit select to the crossbar's hit register, at -52.5 ps, and the
stage had no setup repair yet.

With the scan ports out and ``repair_timing`` before detailed placement, one
reducer path still missed by -9.1 ps. The constraints for layout also timed
``scan_en`` at 1.0 GHz into the lanes' scan-enable pins (-175.5 ps), which
no mode has, and the repair spent itself there. With only the hold of
``scan_en`` timed in layout, all paths met.

==============================================  ==========  ==========  ==========
Figure (func, SS, ideal clocks)                 T2          scan ports  final
==============================================  ==========  ==========  ==========
clk_core worst slack                            -332.4 ps   -9.1 ps     +89.5 ps
clk_core total negative slack                   -1,275 ps   -9.1 ps     0
clk_fab worst slack                             met         met         +554.3 ps
worst hold slack                                +19.5 ps    +18.1 ps    +19.7 ps
worst slack against the constraints for layout  n/a         -175.5 ps   +89.5 ps
==============================================  ==========  ==========  ==========

The shift mode has over 3.5 ns of setup slack on both clocks.

3 Worst paths
=============

The table below gives the worst path of each clock and of the paths that
the plan named as critical, all met.

=======  ========  ======  ====================================================
Slack    Arrival   Cells   Path
=======  ========  ======  ====================================================
+89.5    837.3 ps  22      ``u_decoder.header_len_b[2]`` to
                           ``u_decoder.decoded_beats[13]``, a ripple of 13
                           full-adder carries (clk_core)
+554.3   278.7 ps  4       ``u_fab_reset_sync.stage2`` to ``fetch_tready``
                           (clk_fab, 470 ps outside)
+111.5                     bank ``g_slot[0].u_bank_odd`` read data to
                           ``u_crossbar.hit_q[1]``, the probe's read stage
+137.8                     ``g_slot[3].read_low[0]`` to ``hit_q[1]``
+183.9                     ``u_lane0`` ``probe_req_valid`` to the crossbar's
                           request FIFO
+231.7                     ``u_lane1`` ``probe_req_index[11]`` to its FIFO
+132.6                     ``u_reducer.entry_data`` to ``result_tdata[18]``
                           (550 ps outside)
+100.7                     ``result_tready`` to ``u_reducer.entry_data``
=======  ========  ======  ====================================================

4 Cells
=======

Synthesis gave the top 10,829 standard cells (1,594.9 um2), 3,177 of them
flops and 10 clock gates, with no SLVT. After placement the top holds 15,416
(2,242.5 um2): 344 port buffers and about 4,000 repair buffers were added.
The polygon rows, cut round 16 macros, take 9,585 taps and end caps.

A trial global route of the placed top on M2 to M7, outside the flow, left
8 overflowing gcell edges on M4 and M6 at the south corridor's east end
under FIFO memory 0 (usage 10.8%, 371,845 um of wire), and the worst slack
against the routed estimate was +87.0 ps.

5 Check on a bad input
======================

The floorplan check was run once on a copy of the placed DEF with lane 3
turned from MX to R0, and once on a copy with lane 0 moved 3 um west. Both
failed, with exit status 1.

::

   lane         FAIL  u_lane3 south arm, R0, at 117.960 0.000
   check_floorplan: 1 failed

   lane         FAIL  u_lane0 north arm, R0, at 227.976 139.860
   channel      FAIL  u_lane0 to u_lane1: 14.610 um, at most 12.0
   check_floorplan: 2 failed

6 Early sign-off
================

``signoff run signoff/sie_top.toml --early`` on the placed DEF passed lock,
placement (taps), sdc, constrained and exceptions in both modes: 18,329
timed endpoints, 22 exceptions covering 1,382 endpoints.

7 Not checked
=============

Clock trees are ideal. The lane's views come from the placed lane with an
ideal clock, so all figures that cross a lane are estimates. The banks' and
FIFO memories' clock pins are still on the register clock nets, and their
hold buffers are not in; both belong to the clock tree stage. Hold at FF,
drop analysis, equivalence of the placed netlist and a full sign-off run
have not been done on the top.
