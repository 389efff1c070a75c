.. ==========================================================================
.. integration.rst: hand-off notes for chip integration
.. ==========================================================================

==============================
Tuamotu-SIE integration notes
==============================

1 Block
=======

Tuamotu-SIE is delivered as one hardened top, ``sie_top``, which holds four
instances of the hardened lane partition, ``sie_lane`` (``u_lane0`` to
``u_lane3``). The top is an L in a bounding rectangle of 448.44 by 240.34 um,
with a notch of 224.22 by 119.90 um at the lower right that the fetch engine
fills. The outline is fixed at RTL freeze. The design is specified in
Tuamotu-SIE specification, and its ports, packets, registers and results in
Tuamotu-SIE interface.

1.1 Deliverables
----------------

The Makefile builds every view below from a clean checkout with the installed
tools.

======================  ===============  =============================================
View                    Levels           Content
======================  ===============  =============================================
routed database         lane, top        the final placed and routed design
GDS                     top              merged with the lanes and the macros
LEF                     lane, top        outline, pins and obstructions
Liberty                 lane, top        timing at the SS and FF corners
netlist                 lane, top        final netlist with the scan chains stitched
SPEF                    lane, top        parasitics at each corner
SDC                     lane, top        one file for each mode, ``func`` and
                                         ``shift``
withdrawal script       build            writes the run-time macro list without
                                         fakeram7_256x256
======================  ===============  =============================================

2 Pins
======

All signal pins are on the outline edges listed below. The notch gets no
rows, straps or routing, and the fetch engine abuts the two notch edges.

=======================  =====================  ===========================================
Edge                     Position               Pins, in order
=======================  =====================  ===========================================
west                     y = 102 to 154 um      ``scan_in[15:0]``, ``clk_core``,
                                                ``clk_fab``, ``rst_core_n``, ``rst_fab_n``,
                                                ``test_mode``, ``scan_en``,
                                                ``scan_out[15:0]``
notch west, x = 224 um   y = 100 to 120 um      ``fetch_tdata[63:0]``, ``fetch_tvalid``,
                                                ``fetch_tlast``, ``fetch_tready``
notch north, y = 120 um  x = 224 to 274 um      ``fetch_tdata[127:64]``,
                                                ``fetch_tdata[191:128]``,
                                                ``fetch_tdata[255:192]``, each group from
                                                its top bit down
north                    between bank pairs     ``result_tdata[63:0]``,
                         2 and 3                ``result_tuser[1:0]``, ``result_tlast``,
                                                ``result_tvalid``, ``result_tready``
=======================  =====================  ===========================================

Pins run from south to north on the west edges, on M4, and from west to east
on the north edges, on M5. Buses run from bit 0 up except in the north notch
window. The fetch engine's pins must face the notch pins in
the same order. The top routes signals on M1 to M7, and M8 and M9 carry its
power grid, so chip signals are routed around the block.

The block is timed with the port budgets, drivers and loads of Tuamotu-SIE
specification, section 15, and the chip must meet them at the pins.

3 Clocks
========

The two functional clocks are asynchronous to each other. Their insertion
delays, from the pin to the registers, are measured on the routed design and
entered below.

============  ==========  ==========  ==================  ==================
Clock         func        shift       Latency at SS       Latency at FF
============  ==========  ==========  ==================  ==================
``clk_core``  1.000 ns    10 ns       not yet measured    not yet measured
``clk_fab``   1.333 ns    10 ns       not yet measured    not yet measured
============  ==========  ==========  ==================  ==================

4 Resets
========

``rst_core_n`` and ``rst_fab_n`` are active low and asynchronous to both
clocks. Each must be held low for at least 16 ns, alone or together, in either
order, and both clocks must run while either is held. The derivation is in
Tuamotu-SIE specification, section 11, and what each reset does at the ports
in Tuamotu-SIE interface, section 9.

After a release ``fetch_tready`` stays low while the stream FIFO clear
finishes. At the minimum length this takes up to 12 ns after a core reset and
up to 13.7 ns after a fabric reset. The fetch engine must be reset with
``rst_fab_n`` and must restart at a header.

5 Scan
======

The block has 16 scan chains. Lane n uses ``scan_in`` and ``scan_out`` bits 3n
to 3n+2. Bits 12 to 14 are the top's chains on ``clk_core``, and bit 15 is its
chain on ``clk_fab``. To shift, the tester drives both clock ports at 100 MHz
with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` bypasses the reset
synchronizers, so the reset ports then act on the next clock edge. The chain
lengths are known after stitching and are listed below.

==========  ==================
Chains      Length, flops
==========  ==================
0 to 11     not yet measured
12 to 14    not yet measured
15          not yet measured
==========  ==================

6 Power
=======

The block has one supply pair, VDD and VSS. The chip feeds the top from VDD and
VSS bumps on a 50 um pitch for each rail, with 16 um pads, and the top's M9
straps of each rail run under its bumps. The lanes join the top's grid at their
M6 supply pins from M7.

The static IR drop limit of 3% of the supply is shared as 2.5% in the top's
grid and 0.5% in a lane's grid. IR analysis uses 6 mW for each fakeram7_64x256
and fakeram_256x128 and 3 mW for each fakeregfile_64x64. The measured drops are
entered below.

======  ============  ====================
Level   Share         Measured drop
======  ============  ====================
top     2.5%          not yet measured
lane    0.5%          not yet measured
======  ============  ====================

7 Hub bitmap cache
==================

The memory release withdrew fakeram7_256x256, which held one cache slot. The
cache is rebanked on the remaining shapes at the same capacity, as follows.

==================================  ==============================================
Item                                Value
==================================  ==============================================
shape                               fakeram_256x128, 16.72 x 84 um
banks                               8, slot s in banks 2s and 2s+1
capacity                            4 slots of 65,536 bits, 262,144 bits
probe round trip, planned           6 ``clk_core`` cycles, limit 9
probe round trip, measured          not yet measured (probe-path bench)
==================================  ==============================================

The withdrawal script removes fakeram7_256x256 from the macro list that
synthesis and layout read, so any design that instantiates it fails synthesis.

8 Open items
============

The following figures and choices are still open.

===================================  ==================================================
Item                                 State
===================================  ==================================================
cell counts                          first estimates, until the first synthesis
outline sizes                        derived from the estimates, refined from the first
                                     synthesis and then fixed at RTL freeze
clock latencies                      measured after the clock tree is built
scan chain lengths                   known after stitching
probe round trip                     planned at 6 cycles and not yet measured, with the
                                     spare cycles used only if timing needs them
staging prefetch                     two entries, three if the address path fails
                                     timing
IR drop                              estimated, not yet measured at either level
macro timing                         estimates, because the fakeram macros have one
                                     typical view
sign-off                             not yet run at either level
===================================  ==================================================
