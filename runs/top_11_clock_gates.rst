.. ==========================================================================
.. top_11_clock_gates.rst: gated top, power sign-off of the engine
.. ==========================================================================

==========================================
T14 and T15: clock-gated top, sign-off
==========================================

1 Runs
======

The top RTL of commit 3cc6e0e clocks the eight cache banks through gates
enabled by their chip enables, each FIFO memory's write and read port
through a gate on its own clock, and 72 register banks through gates of
their own (Tuamotu-SIE specification, section 8.1). Synthesis gave 9,925
cells against 10,773, with the same 3,177 flops. Each memory's gate was
moved beside its clock pin before detailed placement, at most 4.2 um from
it, and the gates' clock pins joined the register trees as sinks.

T14 is the first whole sign-off run of that top, on the lane of L12. It
passed every check but ``levels``, which needs a lane run that passed, and
``record``. T15 is the top of the same commit on the lane of L13, in the
same ``make signoff SIGNOFF_ARGS=--record`` as L13, and it ended::

    SIGNOFF PASS sie_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

2 Clock trees and gate enables
==============================

The tree builder balanced gated and free branches at the top too. At SS
after the tree of T15 the arrivals were as follows.

==========  ======  =========  ====================  ==========
Clock       Branch  Registers  Insertion, ps         Skew, ps
==========  ======  =========  ====================  ==========
clk_core    free    274        392.6 to 402.3        9.8
clk_core    gated   2,530      397.1 to 419.8        22.8
clk_fab     free    102        222.0 to 223.1        1.0
clk_fab     gated   271        223.9 to 230.8        6.9
==========  ======  =========  ====================  ==========

The cache banks' clock pins were 6.7 ps early to 9.8 ps late of the
``clk_core`` registers' mean, the FIFO read ports up to 5.3 ps late, and
the FIFO write ports 1.2 to 5.3 ps late of the ``clk_fab`` mean. The
tightest gate enables were the crossbar's request entries, from the other
slots' entry counts through the arbiter: 171 ps of slack at placement with
ideal clocks and 90 ps after the tree.

The leakage stage swapped 4,141 LVT cells to RVT and took 157 swaps back
at the 50 ps setup floor. Standard-cell leakage from the kit's tables fell
from 11.5 to 5.7 uW at TT and from 123.8 to 70.3 uW at SS, while setup at SS
went from +74.0 to +50.3 ps in the layout's own timing and hold at FF stayed
at +9.3 ps.

3 Power
=======

The table below splits the sign-off command's power figure at TT on the
top bench's workload into the parts of the architecture's table. The top
counts each lane at its own run's power (L10, L12 and L13). The memories'
stated power is fixed, and the view parts are estimates, because the views
are typical only and charge the clock pin on every edge that reaches it.

==========================================  ===========  ===========  ===========
Part, mW                                    T12 (1.0)    T14          T15
==========================================  ===========  ===========  ===========
memories, stated power                      60.00        60.00        60.00
cache banks, their views                    22.58        4.18         4.18
FIFO memories, their views                  19.50        16.08        16.12
clock tree and gates                        1.42         1.20         1.12
registers                                   2.40         1.27         1.26
combinational                               3.27         3.36         3.28
lanes, each at its own run's power          170.79       132.69       133.08
total                                       279.95       218.78       219.03
top's views and cells, no stated power      49.16        26.09        25.95
of which leakage, top's own rows            1.56         1.55         1.55
==========================================  ===========  ===========  ===========

The engine is 60.9 mW under release 1.0 and 31.0 mW under its 250.0 mW
goal. The lanes gave 37.7 mW, the cache bank gates 18.4 mW, the FIFO gates
3.4 mW and the register gates 1.4 mW. The FIFO memories save little,
because the workload streams a beat in most cycles on both clocks.

4 Results
=========

=================================  ===========  ===========  ===========
Figure                             T12 (1.0)    T14          T15
=================================  ===========  ===========  ===========
setup slack, SS                    +104.1 ps    +38.1 ps     +57.7 ps
hold slack, FF                     +7.9 ps      +9.4 ps      +9.9 ps
setup slack, shift, SS             +530.6 ps    +514.8 ps    +501.5 ps
clock latency, mean at SS          354.5 ps     384.9 ps     386.4 ps
clock skew                         44.4 ps      42.0 ps      47.2 ps
static drop, worst rail            2.10%        1.80%        1.80%
cell area                          2,859 um2    2,873 um2    2,835 um2
probe round trip, bench            6 cycles     6 cycles     6 cycles
power                              280.0 mW     218.8 mW     219.0 mW
=================================  ===========  ===========  ===========

The own checks on T15's files passed: flat timing across the levels at
+36.4 ps of setup (SS) and +9.9 ps of hold (FF), scan shift through all 16
chains, the four-state runs, the lane monitors on the RTL, the synthesized
top and the final netlists (round trip 6 cycles at the ports and the lanes'
pins), SLVT 0% at both levels, channels of 11.39 and 11.97 um, and the
clock gate checks (every gate's SE from ``scan_en`` at both levels, every memory clock
behind a gate). The lane's utilization stands open at 46.6%. The hand-off
check read both levels with no error and no unmatched name.

5 Not checked
=============

The memory and power figures rest on typical-only views. Crosstalk is not
analysed, and DRC ran on the sampled windows only. One control mutant of the
top survives (F4), and it changes only how often a gate opens.
