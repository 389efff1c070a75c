.. ==========================================================================
.. top_10_crosstalk.rst: crosstalk cures at the top's global route
.. ==========================================================================

==============================================
T10: crosstalk cures at the top's global route
==============================================

1 Run
=====

The router's crosstalk cures had been off at the top since T7, where they
put 5,981 buffers on 4,895 nets. To find which nets they take, the global
route stage of the top was run again from T8's database of the repair
stage. One run was as the flow has it, with the layout tool's
crosstalk cures off, and one had them on. Every other trial below also had
the cures on. The database was the current build's, read with the
constraints of the commit that it was built from, so the run with the
cures off gave the stage's logged figures exactly. Each run is a global
route, the repair on its wires and an incremental route, about ten seconds
on four threads.

With the cures on, the repair's slew and length buffering put 6,893
buffers on 3,896 nets, against 19 buffers on 18 nets with the cures off.
Hold repair added 623 buffers with the cures on and 421 without.

::

   cures off   Inserted 25 buffers in 24 nets.
   cures on    Found 1065 long wires.
               Inserted 6968 buffers in 4443 nets.

2 Nets that the cures buffer
============================

Each buffer was traced back to the net of the repair database on which it
was placed, and that net's drivers and loads were traced through the
existing buffer chains to the logic at both ends. Routed lengths are those
of the first global route guides. The table below gives the classes.

======================================================  =====  =======  ==========
Driver and loads                                        Nets   Buffers  Median um
======================================================  =====  =======  ==========
Top logic only                                          1,625  1,776    27
FIFO read data to cache banks and staging registers     214    1,344    200
FIFO read data to cache bank write data                 331    1,251    218
FIFO read data to the lanes' staging registers          474    969      97
Top to lane inputs (staging data, task, probe result)   445    552      56
Top logic to FIFO memory inputs                         264    312      47
Scan enable and scan chains                             251    293      23
Lane probe requests to the crossbar                     174    248      68
Lane results and status to the top                      70     97       74
Other cache bank pins                                   48     51       29
======================================================  =====  =======  ==========

The stream FIFO's read data, fanned out across the hub to the eight cache
banks and to the four lanes' staging registers, takes 3,564 buffers, half
of the total. The buses at the lane pins take 897 buffers on 689 nets.
These nets are short because the staging registers stand beside their
lanes, so the longest is 116 um and only 19 run 100 um or more in a
corridor. Of the 482 buffered nets that run 100 um or more in a corridor,
410 are FIFO read data to the staging registers.

Whether a net is buffered goes with its routed length, not with its layers
or its neighbours. The table below gives the share of all routed signal
nets that were buffered, by routed length.

============  ======  ========  ========
Length (um)   Nets    Buffered  Buffers
============  ======  ========  ========
0 to 10       11,870  2.7%      322
10 to 25      1,439   47.7%     691
25 to 50      1,119   71.1%     847
50 to 100     1,596   91.9%     2,100
100 to 200    343     98.0%     1,189
200 to 314    294     100%      1,744
============  ======  ========  ========

The buffered nets run on M6 (32% of their length), M4 (25%), M2 (16%),
M3 (11%), M5 (8%) and M7 (7%).

3 Spacing rules and layer ranges
================================

Each trial gave a set of nets a non-default rule of twice the spacing
(create_ndr and assign_ndr), or a layer range, before the first global
route, with the cures on. Buffers count the repair's slew and length
buffering, as in section 1. Setup is the worst slack of clk_core at SS and
hold the worst at SS and FF, after the repair. Overflow counts the gcell
edges short of tracks after the stage, and the last column the tracks over
115% in a trial detailed route of the result. The table below gives the
figures.

=====================================  =====  =======  =======  ======  ======  ========  ==============
Trial                                  Nets   Buffers  Setup    Hold    Hold    Overflow  Over 115%
                                                       SS (ps)  SS      FF
=====================================  =====  =======  =======  ======  ======  ========  ==============
Cures off (flow)                       18     19       +31.6    +43.4   +15.0   0         85
Cures on                               3,896  6,893    +27.6    +42.4   +15.0   0         111
Spacing x2, all 1,419 lane-pin nets    3,851  6,945    +31.0    +40.1   +15.0   1         67
Spacing x2, 482 corridor nets          3,902  7,563    +11.1    +42.2   +5.9    0         2,306, fails
Spacing x2, all 3,896 buffered nets    4,031  9,523    -123.2   +9.5    -22.0   1         4,593, fails
M5 to M7, all 1,419 lane-pin nets      3,875  6,873    +29.6    +39.2   +15.0   0         76
M6 to M7, 482 corridor nets            3,903  6,710    +18.1    +43.9   +15.0   0         42
M6 to M7, 2,233 nets over 50 um        3,864  6,764    +25.3    +42.1   +15.0   0         45
M4 to M7, 2,233 nets over 50 um        3,807  6,545    +13.4    +38.5   +15.0   0         46
=====================================  =====  =======  =======  ======  ======  ========  ==============

The layer ranges were kept, and the nets over 50 um went from 42% to 82%
of their length on M6 and M7. Still the best trial took the buffers down
by only 5% (6,545 against 6,893), and it had 14 ps less setup slack than the cures alone. The
spacing rules made the rerouted nets longer, so they added buffers. On the
corridor nets and on all buffered nets they also made the hub too crowded
to route. Three times the spacing on the corridor nets gave the same routes
as twice. The outline was not changed in any trial.

4 Decision
==========

The cures answer wire length, which neither a spacing rule nor a layer plan
shortens. The long nets are mostly the stream FIFO's read data, fanned out
across the hub, and only placement or the RTL could shorten them. Sign-off
does not analyse crosstalk, so the cures are turned back on for the top's
stages, as the tool sets them, since timing and the outline allow it.

The top of T9 was laid out again with the cures on, from the clock tree
on, and checked by the sign-off command with
``--only slack,electrical,crossings,exceptions,sdc,constrained,routing,power``.
All eight checks passed. The figures are given below against T9.

=================================  ==========  ==========
Figure                             T9, off     T10, on
=================================  ==========  ==========
Buffers of the global route stage  not logged  6,382 on 5,125 nets
Core utilization after the stage   53%         54%
Setup slack, worst (SS)            +55.7 ps    +42.3 ps
Hold slack, worst (FF)             +9.4 ps     +8.0 ps
Routing check                      not run     pass
=================================  ==========  ==========

5 Measured and not measured
===========================

The trial figures of sections 1 to 3 are the layout tool's, at global
route, with wire parasitics estimated from the routes and the SS and FF
views, on T8's database read with its own constraints. Detailed routing,
extraction and sign-off timing were not run on any trial. Sign-off does not
analyse crosstalk, and no crosstalk or noise analysis was run, so nothing
here shows whether the nets that the cures leave would pass one. The
stage's own slack line gave the first path group, the max-delay paths, and
not the worst: it logged +93.4 ps at SS with the cures off, while clk_core
had +31.6 ps. It now gives the worst over all groups.
