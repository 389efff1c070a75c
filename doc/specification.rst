.. ==========================================================================
.. specification.rst: Tuamotu-SIE engine specification
.. ==========================================================================

==============================
Tuamotu-SIE specification
==============================

1 Design
========

Tuamotu-SIE is one of the eight set-intersection engines of the graph
analytics accelerator, one for each graph tile. For each task it counts the
common neighbors of a vertex pair, which is the triangle-count contribution of
that edge. The engine is built on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) from the
kit's fakeram macros, less the 256x256 and 256x128 single-port shapes that
the memory releases withdraw. Its ports, packets, registers and result messages
are specified in Tuamotu-SIE interface.

1.1 Data flow
-------------

The fetch engine sends task descriptors, sorted neighbor lists, hub bitmap
fills and configuration packets on a 256-bit AXI4-Stream on ``clk_fab``. The
fetch input registers each beat and writes it into the stream FIFO, which is
made of four two-clock 64x64 memories side by side and carries the beats into
``clk_core``. The packet decoder reads the beats, checks each packet's length
against ``fetch_tlast``, and sends configuration to the configuration
registers, fills to the hub bitmap cache and tasks to the dispatcher.

The dispatcher hands each task to a lane with a free ping-pong half, stages the
task's lists into that half and starts it. A merge task, on two ordinary
vertices, is merged in the lane one 8-ID window at a time. A probe task, whose
first vertex is a hub, reads the hub's bitmap in the cache once for each ID of
its list b, through the 4x4 probe crossbar. Each lane returns a count with the
task's epoch tag, and the count reducer adds the counts of each epoch and sends
the total once the epoch is flushed and all its tasks are counted. Totals,
read-back answers and error reports leave on the 64-bit result stream on
``clk_core`` in the order of the packets that caused them.

A task uses one half of its lane. While the lane works from one half, the
dispatcher stages the next task into the other, which hides staging behind
merging. A half holds 64 words of eight IDs for each list, which limits a
staged list to 0 to 512 IDs.

1.2 Names
---------

The names below are used unchanged by the RTL, the constraints, the scripts and
the documents.

==========================  ==============================================
Item                        Name
==========================  ==============================================
top level                   ``sie_top``
lane partition              ``sie_lane``, instances ``u_lane0`` to ``u_lane3``
core clock                  ``clk_core``, 1.000 ns
fabric clock                ``clk_fab``, 1.333 ns, asynchronous to ``clk_core``
resets, active low          ``rst_core_n``, ``rst_fab_n``
modes                       ``func``, ``shift``
top port prefixes           ``fetch_``, ``result_``, ``scan_``, and ``test_mode``
lane port prefixes          ``stage_``, ``task_``, ``probe_``, ``count_``,
                            ``scan_``, and ``clk_core``, ``rst_core_n``,
                            ``test_mode``
sign-off configurations     ``signoff/sie_lane.toml``, ``signoff/sie_top.toml``
window width parameter      ``WINDOW_IDS``
==========================  ==============================================

2 Units
=======

The cell counts in the unit tables are the first estimates. They include
about five hold buffers on each macro input net, which the layout flow adds
and the RTL does not hold. The first synthesis measured the levels as follows,
and these measured sizes are the corrected planned sizes. The lane is built
with ``WINDOW_IDS`` = 8, the largest legal width, and is still below the
estimate. The design is neither padded nor cut to meet it.

=========================  ==============  ===================  ===================  ================
Level                      Estimate        Synthesis, 1.0       Synthesis, 1.1       Of them, flops
=========================  ==============  ===================  ===================  ================
lane (each of four)        22,000          12,769               9,593                3,025
top, its own logic         16,000          10,773               9,925                3,177
=========================  ==============  ===================  ===================  ================

Release 1.1 clocks the register banks through gates (section 8.1), which
takes out their hold multiplexers, so it has fewer cells with the same flops.

2.1 Top
-------

The top holds the following units.

======================  ====================  ========  ==========================================  =======
Unit                    Module                Clock     Function                                    Cells
======================  ====================  ========  ==========================================  =======
fetch input             sie_fetch_input       clk_fab   input register, FIFO write side,              1,500
                                                        ``fetch_tready``, in-packet bit
stream FIFO             sie_stream_fifo,      both      four 64x64 memories, ``fetch_tlast``            800
                        sie_fifo_clear                  column, Gray pointers, clear handshake
packet decoder          sie_packet_decoder    clk_core  header decode, length check, configuration    2,500
                                                        writes and reads, flush, error reports
dispatcher              sie_dispatcher,       clk_core  lane choice, staging buses, slot in-use       3,500
                        sie_stage_register              counts, epoch tags, error completions
hub bitmap cache        sie_hub_cache         clk_core  sixteen banks, fill path, bit select         1,700
probe crossbar          sie_probe_crossbar    clk_core  request FIFOs, round-robin grant, answers    3,000
count reducer           sie_count_reducer,    clk_core  epoch accumulators, result FIFO,              2,000
                        sie_result_slice                two-entry result slice, ``result_*``
configuration           sie_config            clk_core  registers of the interface, section 3         1,000
reset and clock gating  sie_reset_sync,       both      synchronizers, clock gates                      500
                        sie_clock_gate
memory hold buffers     none                  both      about five on each of about 606 macro         3,000
                                                        input nets
total                                                                                                19,500
======================  ====================  ========  ==========================================  =======

The hub bitmap cache and the probe crossbar are wrapped together in
``sie_probe_path``, so that a testbench can drive the probe path at the lanes'
side.

The dispatcher picks among the lanes with a free half in round-robin order. It
drives one staging bus for each arm of the floorplan (lanes 0 and 1 share one,
lanes 2 and 3 the other), with a register stage in front of each lane. It keeps
a record of probe flag, slot and epoch for each lane half, an in-use count of
probe tasks in flight for each slot, and a count of tasks in flight. It looks
up a probe task's slot as the lowest-numbered valid slot whose ``SLOT_HUBs``
equals the hub, and finishes a task itself with count 0 and the error flag when
a list is longer than ``DEGREE_THRESHOLD``, when no valid slot holds the hub,
or when a fabric-caused clear cuts the task.

The count reducer keeps an accumulator and an outstanding-task count for the
open epoch and for the epoch being flushed. The one-bit epoch tag on the lane
ports is the low bit of the epoch number, which is enough because only those
two epochs can have tasks in flight. The packet decoder stalls any packet that
sends a message while a flush total is outstanding, which keeps results in
packet order.

The reducer's message queue feeds a two-entry register slice
(``sie_result_slice``) beside the result pins, which alone takes
``result_tready`` and drives the result ports from its registers. The queue
pops on the slice's registered ready. ``result_tvalid`` is the slice's valid
register ANDed with the result port's own reset synchronizer, so the port
meets the reset rule of the interface's section 9 in both modes.

2.2 Lane
--------

Each lane holds the following units.

==========================  ================================  =========================================  =======
Unit                        Module                            Function                                   Cells
==========================  ================================  =========================================  =======
staging                     sie_lane_staging                  four 64x256 memories, write decode,          3,000
                                                              read ports for merge and probe
window merge                sie_lane_merge,                   prefetch, window loop, 8x8 compare, match   13,000
                            sie_lane_window,                  count, accumulate
                            sie_lane_compare
probe unit                  sie_lane_probe                    ID to bit index, range check, credits,       2,500
                                                              hit count
task control                sie_lane_control                  task start and order, buffer release,        2,000
                                                              ``count_*``
boundary registers          sie_lane                          a register on every lane port                1,500
memory hold buffers         none                              about five on each of the 288 staging        1,400
                                                              input nets
total                                                                                                     23,400
==========================  ================================  =========================================  =======

The engine is therefore estimated at 4 x 23,400 + 19,500 = 113,100 cells. Of
these, 10,000 are hold buffers, and the remaining 103,100 cells are close to
the first estimate of about 104,000.

Task control holds up to two started tasks, one in each half, and runs them in
start order. A task whose list is longer than 512 IDs is answered at once with
count 0 and ``count_error``, without reading staging.

3 Window merge
==============

3.1 Window loop
---------------

Each list has a window register (eight IDs with their valid mask, tail and last
flag), a two-entry prefetch and a word pointer. The window advance is a loop of
one cycle. The tails of the two windows, which are the last valid IDs, are
compared as 32-bit unsigned numbers. The list with the smaller tail advances,
and both advance on equal tails. A merge ends when a list advances past its
last window, or at once when a list is empty.

The loop holds only the tail compare, the advance select, the window and
pointer registers and the staging memory address. The valid mask, tail and last
flag are computed as a word enters the prefetch, not in the loop. The loop is
estimated at about 740 ps at SS with LVT cells.

No match is missed or counted twice. When one list advances, every ID of its
window is at most its tail, which is below the other window's tail and so below
every later ID of the other list. The dropped window can therefore meet no
later window of the other list, and its matches have all been counted in the
current pair. On equal tails the same holds for both windows.

3.2 Prefetch and memory address
-------------------------------

The staging memory takes its address combinationally from the loop's
next-pointer value, not from the pointer register. The memory then captures the
address of the next word at the same edge at which the window advances. The
prefetch entry that the advance frees is refilled as follows.

====  ================================================================
Edge  Event
====  ================================================================
E     the window loads prefetch entry 0, the memory captures the address
      of the word that refills the prefetch
E+1   the word enters the prefetch with its valid mask, tail and last flag
E+2   the new entry can be loaded into the window
====  ================================================================

An entry is therefore usable two cycles after the advance that freed it, and
two entries sustain one advance a cycle on one list. With the pointer
register as the address the refill would take three cycles, and a list
advancing alone would move two windows in three cycles. A merge of a = 512
and b = 8 with all of list a below list b's tail would then take about 98
cycles against the 75 that the rate allows.

The address path, from the tail compare through the advance select and the
next pointer to the memory's address pin, is estimated at about 590 ps at SS.
If it fails timing, the fallback is a three-entry prefetch with the address
taken from the pointer register.

3.3 Compare, count and accumulate
---------------------------------

The all-pairs compare runs behind the loop on a registered copy of the two
windows. Because the copy registers are outside the loop, the 512 window bits
fan out to the 64 comparators from registers that the loop does not load. This
fan-out is estimated at about 380 ps at SS. The copy registers are clock gated
through ``sie_clock_gate`` while no merge runs.

The pipeline behind the loop has three stages.

=====  ========================================================================
Stage  Work
=====  ========================================================================
1      8 x 8 equality of 32-bit IDs, masked by the valid bits and reduced for
       each row of list a (a row has at most one match, because each list is
       strictly increasing)
2      count of the rows with a match, 0 to 8
3      accumulate into the task count, 0 to 512
=====  ========================================================================

3.4 Rate
--------

Once both lists are staged, a merge of lists a and b finishes within
ceil(a/8) + ceil(b/8) cycles plus a fixed pipeline of at most 10 cycles, from
``task_valid`` at the lane's pin to ``count_valid`` at its pin.

4 Probe path
============

4.1 Probe unit
--------------

A probe task reads its list b one word at a time and handles one ID a cycle.
For each ID the bit index is i = ID - ``task_base`` (32-bit, modulo 2^32). An
ID with i below 65,536 gives a request of slot and i[15:0] when the lane holds
a credit. Other IDs are counted as misses without a request. The lane starts
with eight credits after reset, spends one on each request and gets one back
with each ``probe_credit``. The count is the number of answers with
``probe_rsp_hit`` high, and the task is done when all its IDs are handled and
no request is open.

Neither the range check nor the open-request count has a carry through all
its bits in one cycle. An ID is in range when its high half equals the
base's high half plus the borrow of the low halves' difference, modulo 2^16,
which is the rule above, and that difference is i[15:0]. The test for the
base's high half plus one needs no adder: the bits in which the two halves
differ must be a run from bit 0, and the ID must have a one only at the top
of that run. A run of all 16 bits may also leave the ID's high half at zero,
which is the wrap of 0xFFFF. The open-request count is split at bit 5. The
low five bits count requests and answers, and their wrap is registered and
taken by the high five bits one cycle later. The count reads zero only when
both parts and a pending carry are zero, so a task never gives its count
before its last answer.

4.2 Crossbar and round trip
---------------------------

Each lane has an 8-entry request FIFO at the hub end of its corridor. Each slot
grants one request a cycle, round-robin over the FIFO heads that address it,
and a credit returns to the lane when its request leaves the FIFO head. A
lane's requests are served in the order sent, because its FIFO is served head
first, and its answers come back in the same order and are never refused. Eight
credits cover the credit loop, which lets one lane alone probe once a cycle.

The probe round trip is counted in ``clk_core`` edges, from the edge at which
the lane's request register launches a probe (edge 0) to the edge at which the
lane's result register captures the answer. Without contention it takes the
following six edges.

====  ====================================================================
Edge  Stage
====  ====================================================================
1     request transport register at the hub end of the corridor (the FIFO
      entry)
2     round-robin grant into the bank address register
3     the bank captures the address
4     the slot's 256:1 bit and bank select over its four banks, and the
      slot-to-lane select, into the hit register
5     return register at the hub end of the corridor
6     lane result register
====  ====================================================================

The limit is 9 edges, which leaves three spare. They stay unused unless the
far-lane corridor needs a repeater register in each direction, or the read
stage from edge 3 to edge 4 (estimated at about 840 ps at SS with LVT) needs a
register after the memory. Such a register goes on the path of each lane, and
all see one latency. At the pins of ``sie_probe_path``, a request presented
from a register before edge 1 gives ``lane_rsp_valid`` from edge 5, which the
lane captures at edge 6.

Because the crossbar is 4x4, a slot answers one probe a cycle. Four lanes
probing one hub share that cycle round-robin, one probe in four cycles each.

5 Memories
==========

The design uses 36 macros: 32 single-port SRAMs and 4 two-clock register files.
Each sits behind a wrapper module in the common RTL. The shapes and their uses
are given below, with the power that IR analysis uses for each.

======================  ===============  =====  =======================================  =====
Shape                   Size, um         Count  Use                                      IR mW
======================  ===============  =====  =======================================  =====
fakeram7_64x256         33.25 x 46.8     16     lane staging, four for each lane: list   6
                                                a ping, list a pong, list b ping, list
                                                b pong, 512 IDs each, one 8-ID word a
                                                read
fakeram_256x64          16.72 x 42.0     16     hub bitmap cache, slot s in banks 4s     4
                                                to 4s+3
fakeregfile_64x64       8.36 x 28.0      4      stream FIFO, beat bits 64k+63 to 64k in  3
                                                memory k, written on ``clk_fab`` and
                                                read on ``clk_core``
======================  ===============  =====  =======================================  =====

IR analysis takes 6 mW only for the 64x256 and the 256x128, and 4 mW for any
smaller single-port macro, which includes the 256x64 (section 21.6).
``fetch_tlast`` is kept in a 64 x 1 register column at the same addresses as
the FIFO memories.

The project has a simulation model for each shape, which its simulations and
the sign-off command use. The kit's model of fakeram7_64x256 is
an empty black box, its fakeregfile_64x64 model has ports other than the LEF's,
and its fakeram_256x64 model, like the withdrawn 256x128's, ORs the written
word into the old one and starts at X, which would keep a refilled slot's old
ones as false hits. The project's models write the word plainly, return the old
word on a read that meets a write, and hold their outputs while disabled.

Note that the lane's probe unit relies on the staging memory holding its read
data while disabled: it uses the output word as its current window and reads
the next word on the edge that takes the last ID of the current one. The
kit's Liberty view says nothing on this point, so a memory that drives its
output unknown while disabled would need a holding register in the probe unit.

Figures that rest on these macros' timing are estimates, because the kit
gives them one typical view only.

5.1 Withdrawn shapes
--------------------

The first memory release withdraws fakeram7_256x256 (33.25 x 84 um, 65,536
bits) for yield, and the second withdraws fakeram_256x128 (16.72 x 84 um,
32,768 bits) for the same cause. A build-time withdrawal script
(``flow/kit/withdraw_macros.tcl``) writes the project's run-time macro list
from the installed kit's macros, less both shapes, and synthesis and layout
read macros only from that list. An instance of either shape therefore fails
synthesis. The withdrawn-shape test (``make test-withdrawn``) has one case for
each withdrawn shape, each of which must fail synthesis on that shape, and
synthesizes fakeram7_64x256 and fakeram_256x64 as listed shapes, which must
pass and stay in the netlist.

6 Hub bitmap cache
==================

The cache holds four slots, each the 65,536-bit neighbor bitmap of one hub
over the 64K-vertex range that starts at ``RANGE_BASE``. The architecture
held one slot in one fakeram7_256x256, and releases 1.0 to 1.6 in two
fakeram_256x128 banks. Since revision D each slot takes four fakeram_256x64
banks, slot s in banks 4s to 4s+3, for 16 x 256 x 64 = 262,144 bits, the same
capacity as before (section 21).

6.1 Index mapping
-----------------

For an ID the bit index is i = ID - ``RANGE_BASE`` (32-bit, modulo 2^32). IDs
with i of 65,536 or more are misses without a probe. The 16 bits of i select a
bit as follows.

===========  ==========================================
Index bits   Select
===========  ==========================================
i[7:6]       bank 4s + i[7:6]
i[15:8]      word of the bank, 0 to 255
i[5:0]       bit of the word, 0 to 63
===========  ==========================================

6.2 Fill
--------

A fill packet carries 256 data beats, and beat k holds bit index 256k + j in
``fetch_tdata[j]``. Beat k writes word k of all four banks of its slot in
one cycle, ``fetch_tdata[64b+63:64b]`` into bank 4s+b. Bit i of a slot is
therefore bit i[7:0] of beat i[15:8], as in the fill format of Tuamotu-SIE
interface, section 2, and a slot fills in 256 beats.

6.3 Slot valid rules
--------------------

A slot is valid only from the last beat of its fill to the next event that can
change its bits or their meaning. The valid bit of slot s changes only on the
following events.

=============================  =============================  ==================
Event                          Waits until                    Valid bits
=============================  =============================  ==================
fill header for slot s         slot s has no probe task in    s cleared
                               flight
fill data beat 255 written                                    s set
write of ``SLOT_HUBs``         slot s has no probe task in    s cleared
                               flight
write of ``RANGE_BASE``        no task is in flight           all cleared
core reset                                                    all cleared
fill of slot s cut short                                      s stays cleared
=============================  =============================  ==================

A fill is cut short by an early ``fetch_tlast`` or by a fabric-caused clear.

The ``SLOT_HUBs`` rule keeps a remapped slot from answering for its new hub
with the old hub's bitmap. The table entry is therefore written before the
slot's fill. A core reset leaves the bitmap contents in the banks, and they
stay invalid until refilled. A probe task whose hub has no valid slot is
finished with count 0 and the error flag.

7 Window width
==============

``WINDOW_IDS`` is a parameter of ``sie_lane`` and of the merge unit. Its legal
values are 4 and 8, and the build value is 8. The top instantiates the lanes
without a parameter override.

A staging word holds eight IDs, so a window must divide the word. With 4 a
word gives two windows. The values 5 to 7 do not divide the word and are
rejected at elaboration, because a window would then straddle two staging
words, which the prefetch, loaded one word per read, cannot deliver in one
cycle.

The merge rate scales with the width, and only 8 meets the rate of
section 3.4. At 4 a merge takes ceil(a/4) + ceil(b/4) cycles, about twice the
target. The compare grows with the square of the width, 64 comparators of
32 bits at 8 against 16 at 4.

8 Clocks and modes
==================

``clk_core`` clocks the hub, the cache, the FIFO read side and the lanes.
``clk_fab`` clocks only the fetch input and the FIFO write side. The two are
asynchronous. The only crossings are the Gray pointers and the clear request
and acknowledge of the stream FIFO, each through a two-flop synchronizer
(``sie_sync2``), and the reset ports, each through its reset synchronizer. The
FIFO memories and the ``fetch_tlast`` column are written on ``clk_fab`` and
read on ``clk_core``, and an entry is read only after its write pointer has
crossed. The fabric side also takes a copy of ``rst_core_n`` through a two-flop
synchronizer to hold ``fetch_tready`` low.

The two modes are set as follows.

=====  ==============  ==============  ==============  =============
Mode   ``clk_core``    ``clk_fab``     scan_en         test_mode
=====  ==============  ==============  ==============  =============
func   1.000 ns        1.333 ns        0               0
shift  10 ns           10 ns           timed, 3.0 ns   1
                                       outside
=====  ==============  ==============  ==============  =============

In shift mode the tester drives both clock ports at 100 MHz and holds
``scan_en`` at 1 while the chains shift and at 0 for capture. The shift
mode's constraints leave ``scan_en`` free with the scan ports' 3.0 ns outside
budget, so that its setup and hold to every SE pin are checked. Clock gates are
ICGx1 cells (``sie_clock_gate``) with SE on ``scan_en``, which keeps the gated
clocks running while the chains shift. The clock latencies are measured after
the clock tree is built.

With ``test_mode`` at 1 and ``scan_en`` at 0 (capture) the reset ports act on
the first clock edge, and ``result_tvalid`` and ``fetch_tready`` are low from
that edge. No stream traffic is defined while ``test_mode`` is 1. A core reset
alone in that mode can end before the fabric side sees the FIFO clear, so a
beat accepted then may be dropped; the tester resets both domains together.

8.1 Clock gates
---------------

Every clock gate is an instance of ``sie_clock_gate``, an ICGx1 cell whose SE
pin is on ``scan_en``. Synthesis infers none. The gate's latch takes the
enable while its clock is low, so its loads get a rising edge in exactly the
cycles in which the enable is high at that edge. In shift mode ``scan_en``
forces every gate open. In capture (``scan_en`` at 0, ``test_mode`` at 1) the
gates act as in the functional mode.

Each memory wrapper gates its macro's clock with the access itself. The
gate's enable is the net that drives the macro's chip enable, or each port's
enable for the FIFO memories, which gate each port on its own clock. The
enables are given below.

=========================  ==============  ====================================================
Memory                     Gated clock     Enable
=========================  ==============  ====================================================
staging, list a, half h    ``clk_core``    a staging write of list a, half h, or a merge read
                           (lane)          of window a (task start or advance) in half h
staging, list b, half h    ``clk_core``    a staging write of list b, half h, a merge read of
                           (lane)          window b in half h, or a probe read in half h
cache bank 4s+b            ``clk_core``    a fill beat of slot s (all four banks), or a probe
                                           address in the bank address register of slot s
                                           whose bank bits (i[7:6]) equal b
FIFO memory k, write port  ``clk_fab``     a beat written, ``fetch_tvalid`` with
                                           ``fetch_tready`` and no FIFO clear under way
FIFO memory k, read port   ``clk_core``    a beat read: the FIFO not empty, the read side
                                           ready and the beat register free or being taken
=========================  ==============  ====================================================

These enables cover every access, because the macro acts only on an edge
where its chip or port enable is high, and the gate passes exactly those
edges. An edge that the gate removes is one on which the macro would have
held its contents and its read data. No state crosses a reset in a gate: its
latch follows the enable in every low phase. Every enable term comes from
registers that its domain's reset clears, so no memory is enabled in reset,
and the first access after a reset opens its own edge in that cycle. While
the stream FIFO clear runs, both FIFO port enables are held low, as the
clear requires.

Every register bank with a load enable and eight or more bits is clocked
through a gate of its own. Registers that share one enable count as one bank,
and an array gets a gate for each entry. The enable is the bank's load
condition, or the load condition or the reset for a bank that has a reset,
so that a reset clears the bank whether or not a load comes. The bank then
loads on every edge of its gated clock and has no hold multiplexer. Banks
under eight bits and registers that load in every cycle stay on the free
clock, as do the synchronizers. The gates and the share of flops behind them
are as follows, as counted by the own clock gate check on the placed
netlists.

=========  ============  ===========  =========================  =========================
Level      Memory gates  Bank gates   Flops behind a gate        Flops on a free clock
=========  ============  ===========  =========================  =========================
lane       4             21           2,615 of 3,025 (86.4%)     410
top        16            72           2,801 of 3,177 (88.2%)     274 on ``clk_core``,
                                                                 102 on ``clk_fab``
engine     32            156          13,261 of 15,277 (86.8%)
=========  ============  ===========  =========================  =========================

The table counts the eight cache banks of releases 1.0 to 1.6. Revision D's
cache has a gate in each of its sixteen bank wrappers, which gives the top 24
memory gates and the engine 40, with the same bank gates.

The lane's bank gates are on the window registers and the two prefetch
entries of each list, the read pointers and task shape, the window copy, the
compare's result, the probe unit's task, fetch, select, handled, hit and
result banks, the waiting task record, the probe request and the count.
The top's are on the fetch beat register, the FIFO pointers, the decoder's
header, decode, progress and message fields, the configuration registers,
the dispatcher's task and lane records, the stage registers, the crossbar's
request entries, the cache's address and select registers, and the
reducer's epoch, totals and result entries, and the result slice's two
entries. The reducer's result entries use a registered superset (an entry is
held or written). The slice's port entry is open whenever a beat waits, and
``result_tready``, which arrives 550 ps into the cycle, steers only its hold
mux. The skid entry is open while it is empty and the queue holds a message.

An enable is timed to its gate's clock pin, which the tree reaches before
the gate's loads, so an enable has less time than a data path of the same
depth. The enables from the window-advance decision, the probe unit's task
start and the staging memories are the deepest.

9 Resets
========

The logic uses synchronous, active-low resets, because the ASAP7 scan flops
have no asynchronous reset. Every valid bit and control state register has a
reset. Data registers behind a valid bit have none. The port behaviour in reset
is given in Tuamotu-SIE interface, section 9.

9.1 Core reset alone
--------------------

``rst_core_n`` resets the lanes, the dispatcher, the reducer, the configuration
registers and the slot valid bits. The bitmap contents stay in the banks but
are invalid. The epoch number restarts at 0. ``result_tvalid`` is gated by the
synchronized core reset. The stream FIFO pointers are not on the domain reset.
The core side raises a clear request instead (section 10). The fabric side
holds ``fetch_tready`` low from its copy of ``rst_core_n`` until the clear has
finished, and if the clear cut a packet that it was taking, it drops beats
through the next ``fetch_tlast``, so the core restarts at a header.

Each lane takes the synchronized core reset and registers it once more before
use. The lanes therefore enter and leave reset one cycle after the hub. The hub
sends them nothing in that cycle, because the dispatcher can start no task
before the stream FIFO clear has finished.

9.2 Fabric reset alone
----------------------

``rst_fab_n`` resets the fetch input. Its in-packet bit is then 0, because the
fetch engine is reset with ``rst_fab_n`` too and restarts at a header. The
fabric side raises a clear request (section 10). The core side drops every beat
in the FIFO, cancels a read in flight and tells the decoder that a
fabric-caused clear has happened. The decoder abandons the packet in progress.
Every dispatched task that is not fully staged is finished with count 0 and the
error flag, which frees its lane half, its slot in-use count and its place in
its epoch, and a cut fill leaves its slot invalid. The lanes, the cache, the
reducer and the result stream go on running.

9.3 Reset synchronizers
-----------------------

Each reset port passes through a two-flop synchronizer of its domain
(``sie_reset_sync``), which synchronizes assertion as well as release. The port
is sampled as data and does not drive a flop's reset directly. If the port went
straight into the synchronous reset logic, a fall near a clock edge would reach
some flops of a result transfer before the edge and others after it, and a
result beat could leave with ``result_tvalid`` high while part of its data or
the reducer's FIFO pointer had already been cleared. The price is two more
cycles before the reset takes effect, which the minimum length in section 11
includes. With ``test_mode`` at 1 the synchronizers and the lane's reset
register are bypassed and the reset ports act directly for the tester. The
bypass in ``sie_reset_sync`` is an inverter and an AO22 cell of the kit,
instantiated so that synthesis cannot fold it into the loads' reset logic.
With ``test_mode`` at 0 the port's term of the AO22 is held at 0, so the port
reaches nothing past the first stage.

10 Stream FIFO clear
====================

The stream FIFO holds 64 beats. Its write and read pointers are 7-bit Gray
counts, each passed to the other side through ``sie_sync2``. The pointers are
not on the plain domain resets, because a pointer that jumps to zero while the
other side samples it changes several Gray bits at once. They are cleared only
by a clear handshake between the domains.

10.1 Handshake
--------------

The handshake uses two independent four-phase request and acknowledge
channels. Each level is held until the other side has seen it. The rule for
both channels is that a side zeroes its pointer only when it knows that the
other side is ignoring that pointer. A side that is clearing holds its
synchronized copy of the other side's pointer at zero. The initiator, whose
domain was reset, keeps its pointer until it sees the acknowledge and then
zeroes it. The responder zeroes its pointer as soon as it sees the request,
because the initiator is then clearing and ignores it, and then raises the
acknowledge.

The two channels run as follows.

=======  =============  =============================================================
Channel  Initiator      Sequence
=======  =============  =============================================================
A        core           The core raises ``core_req`` and keeps it high while the core
                        domain is in reset and until it sees ``fab_ack``. On seeing
                        ``core_req`` the fabric side holds ``fetch_tready`` low,
                        zeroes its write pointer, holds its copy of the read pointer
                        at zero and raises ``fab_ack``. The core sees ``fab_ack``
                        only after its reset has been released, since its
                        synchronizers are reset with it; it then zeroes its read
                        pointer and drops ``core_req``. The fabric side drops
                        ``fab_ack`` when it sees ``core_req`` low.
B        fabric         The fabric side raises ``fab_req`` and keeps it high while
                        the fabric domain is in reset and until it sees
                        ``core_ack``. On seeing ``fab_req`` the core side forces the
                        FIFO empty, cancels a read in flight, zeroes its read pointer
                        and its copy of the write pointer, and raises ``core_ack``.
                        The fabric side sees ``core_ack`` only after its reset has
                        been released; it then zeroes its write pointer and drops
                        ``fab_req`` at the same edge. The core side drops
                        ``core_ack`` when it sees ``fab_req`` low.
=======  =============  =============================================================

A side is clearing while any channel that involves it is not idle. Once it is
no longer clearing, each side waits three cycles of its clock before it
trusts the other side's pointer again. In these cycles its synchronized copy,
held at zero until then, reloads through the two synchronizer stages.
``fetch_tready`` stays low and the core read side stays empty throughout.
``fetch_tready`` falls at the second or third ``clk_fab`` edge after
``rst_core_n`` falls, from the fabric copy of the core reset, before the
request of channel A has crossed. Both channels can run at once when both
domains are reset.

10.2 Why the clear is safe
--------------------------

No multi-bit pointer jump is ever sampled. A pointer goes to zero only while
the side that samples it holds its copy at zero. The responder zeroes its
pointer after the request shows that the initiator is clearing, and the
initiator zeroes its pointer after the acknowledge shows that the responder is
clearing. When a side stops clearing, the pointer that it reloads is already
zero and stable, and the three-cycle wait covers the reload.

No stale beat is read. The read side is forced empty for the whole clear and
cancels a read in flight. Both pointers end at zero, and the FIFO is therefore
empty when the clear ends. ``fetch_tready`` is low until then, and no beat can
be written into a FIFO that is partly cleared. The old contents of the memories
are not read, because the read pointer equals the write pointer until new beats
are written.

11 Reset length
===============

Each reset must be held low for at least 16 ns, which is 16 ``clk_core``
cycles at 1.000 ns, 18 at 0.909 ns, and 12 ``clk_fab`` cycles. Both clocks
must run while either reset is held, because the resets act through
synchronizers and synchronous logic.

The bounds below count each register step as at most one period of its
clock, and each synchronizer as at most three periods of the clock that
receives it, since its first stage may miss the first edge after its input
changes (Tuamotu-SIE interface, section 9: "the second or third edge"). A
synchronizer whose input is already steady when its own reset ends takes two
periods. In
the tables c is one ``clk_core`` period and f one ``clk_fab`` period of
1.333 ns; each step is given as a count of periods and in ns with
``clk_core`` at 1.000 ns and at 0.909 ns.

Each side's synchronizers of the clear handshake are reset by that side's own
synchronized reset. A domain in reset raises its request, but it sees nothing
from the other side until its reset has been released. During a reset of one
domain, therefore, only the other side answers. Everything that the reset
domain does in the handshake runs after the release.

11.1 Core reset alone
---------------------

The times during the reset count from the fall of ``rst_core_n``.

==========  =========  =========  ==================================================
Latest      1.000 ns   0.909 ns   Step during a core reset
==========  =========  =========  ==================================================
3c          3.0        2.7        core synchronizer output low; the core reads the
                                  FIFO as empty
3f          4.0        4.0        fabric copy of ``rst_core_n`` low, ``fetch_tready``
                                  low
4c          4.0        3.6        hub logic in reset, ``core_req`` raised, lane reset
                                  register low
5c          5.0        4.5        lane logic in reset, core's copy of the write
                                  pointer at zero
4c + 3f     8.0        7.6        fabric side sees ``core_req``
4c + 4f     9.3        9.0        fabric zeroes its write pointer and raises
                                  ``fab_ack``
4c + 5f     10.7       10.3       fabric's copy of the read pointer at zero
==========  =========  =========  ==================================================

The core does not see ``fab_ack``, zero its read pointer or drop ``core_req``
during the reset. The times after the release count from the rise of
``rst_core_n``.

==========  =========  =========  ==================================================
Latest      1.000 ns   0.909 ns   Step after a core reset is released
==========  =========  =========  ==================================================
3c          3.0        2.7        core synchronizer output high
3f          4.0        4.0        fabric copy of ``rst_core_n`` high
5c          5.0        4.5        core sees ``fab_ack``
6c          6.0        5.5        core zeroes its read pointer and drops ``core_req``
6c + 3f     10.0       9.5        fabric side sees ``core_req`` low
6c + 4f     11.3       10.8       fabric drops ``fab_ack`` and stops clearing
6c + 5f     12.7       12.1       fabric releases its copy of the read pointer
9c + 4f     14.3       13.5       core sees ``fab_ack`` low and stops clearing
10c + 4f    15.3       14.4       core releases its copy of the write pointer
6c + 8f     16.7       16.1       fabric wait ends
6c + 9f     18.0       17.5       ``fetch_tready`` high
13c + 4f    18.3       17.2       core wait ends
==========  =========  =========  ==================================================

11.2 Fabric reset alone
-----------------------

The times during the reset count from the fall of ``rst_fab_n``.

==========  =========  =========  ==================================================
Latest      1.000 ns   0.909 ns   Step during a fabric reset
==========  =========  =========  ==================================================
3f          4.0        4.0        fabric synchronizer output low, ``fetch_tready``
                                  low
4f          5.3        5.3        fabric logic in reset, ``fab_req`` raised
5f          6.7        6.7        fabric's copy of the read pointer at zero
4f + 3c     8.3        8.1        core side sees ``fab_req``, reads the FIFO as empty
                                  and cancels a read in flight
4f + 4c     9.3        9.0        core zeroes its read pointer and raises
                                  ``core_ack``
4f + 5c     10.3       9.9        core's copy of the write pointer at zero
==========  =========  =========  ==================================================

The fabric side does not see ``core_ack``, zero its write pointer or drop
``fab_req`` during the reset. The times after the release count from the rise
of ``rst_fab_n``.

==========  =========  =========  ==================================================
Latest      1.000 ns   0.909 ns   Step after a fabric reset is released
==========  =========  =========  ==================================================
3f          4.0        4.0        fabric synchronizer output high
5f          6.7        6.7        fabric sees ``core_ack``
6f          8.0        8.0        fabric zeroes its write pointer and drops
                                  ``fab_req``
6f + 3c     11.0       10.7       core side sees ``fab_req`` low
6f + 4c     12.0       11.6       core drops ``core_ack`` and stops clearing
6f + 5c     13.0       12.5       core releases its copy of the write pointer
6f + 8c     16.0       15.3       core wait ends
9f + 4c     16.0       15.6       fabric sees ``core_ack`` low and stops clearing
10f + 4c    17.3       17.0       fabric releases its copy of the read pointer
13f + 4c    21.3       21.0       fabric wait ends
14f + 4c    22.7       22.3       ``fetch_tready`` high
==========  =========  =========  ==================================================

11.3 Both resets
----------------

With both domains in reset, both requests are raised and neither side sees
the other. After the later release both channels run. The longest chain to
``fetch_tready`` is: core synchronizer output high (3c), core sees ``fab_req``
(2c) and raises ``core_ack`` (1c), fabric sees it (3f) and drops ``fab_req``
(1f), core sees ``fab_req`` low (3c) and drops ``core_ack`` (1c), fabric sees
that (3f), stops clearing, and after its hold, its wait and the
``fetch_tready`` register (5f) ``fetch_tready`` is high. That is 10c + 12f,
26.0 ns at 1.000 ns or 25.1 ns at 0.909 ns after the later release. The other
chain, through ``core_req`` and ``fab_ack``, is 4c + 15f, 24.0 or 23.6 ns.
When one reset ends earlier, its side takes the steps that need nothing from
the other side before the later release, so neither chain is longer.

11.4 Why 16 ns
--------------

The minimum length covers every step that happens during a reset, in the
worst phase of both clocks. The last of them comes at 10.7 ns for a core
reset, when the fabric side has zeroed its write pointer, answered and
cleared its copy of the read pointer, and at 10.3 ns for a fabric reset, when
the core has forced the FIFO empty, zeroed its read pointer, answered and
cleared its copy of the write pointer. The lanes are in reset behind their
reset register by 5.0 ns. At 16 ns at least 5.3 ns, about four ``clk_fab``
cycles, remain before the earliest release. The synchronized
resets stay low for at least 15 ``clk_core`` cycles at 1.000 ns, 16 at
0.909 ns, and 11 ``clk_fab`` cycles. A pipeline clears at its first edge in
reset, because its valid bits are reset, so the lane's extra register and the
pipelines are covered many times over.

After the release the rest of the handshake and the three-cycle waits run
on, for at most the times above: ``fetch_tready`` rises within 6c + 9f after
a core reset, 4c + 14f after a fabric reset and 10c + 12f after the later
release of both. Throughout that time ``fetch_tready`` is low and the core
side reads the FIFO as empty, so no port accepts a transfer before the logic
behind it is ready, and a stream master waits for ``fetch_tready``.

12 Scan
=======

The design is full scan. Muxed-D scan flops are swapped in after the floorplan,
and the chains are stitched by location after the first global placement. In
the RTL, ``scan_in`` is unread and ``scan_out`` is tied to zero, and the layout
connects both.

Each lane has three chains on ``clk_core``. The top has four more chains,
three on ``clk_core`` and one on ``clk_fab``. The top's 16 scan inputs and
outputs are assigned as follows.

====================================  ==================================
``scan_in`` and ``scan_out`` bits     Chains
====================================  ==================================
3n to 3n+2, for n = 0 to 3            lane n, its ``scan_in`` and
                                      ``scan_out`` bits 0 to 2
12 to 14                              top, ``clk_core``
15                                    top, ``clk_fab``
====================================  ==================================

No chain crosses a clock domain, which would need a lockup latch between trees
that are not balanced against each other. No chain ends on a synchronizer's
first stage, to avoid unloading a capture that may be metastable straight to a
``scan_out`` pin. Within a level the flops of a domain are shared evenly among
its chains. The chain lengths are known after stitching.

In shift mode ``scan_en`` is 1, the clock gates pass the clock because SE is on
``scan_en``, and ``test_mode`` at 1 bypasses the reset synchronizers and the
lanes' reset registers.

13 Floorplan
============

The outlines below are derived from the macro sizes and the placed cell
area. Release 1.2 re-derived them from release 1.1's placed area, and they
are fixed with it (section 13.3).

13.1 Lane
---------

The lane is 101.034 by 99.900 um, sized for 53% standard-cell utilization
at placement, which is counted as standard-cell area over core area less
macro area. The list a memories stand in a column at the west edge and the
list b memories in a column at the east edge, ping below pong. The fakeram
pins lie on one edge of the macro, so the west column is mirrored and both
pin edges face the merge logic between the columns. The ping memories are
also upside down, so that the read data of both halves leave a column in
one band round the gap between ping and pong (y = 39.7 to 64.9 um) and the
band under the ping memories carries only the write data.

==========  =======  =========  ==============================
Memory      Half     Column     Orientation
==========  =======  =========  ==============================
0           ping     west       R180
1           pong     west       MY
2           ping     east       MX
3           pong     east       R0
==========  =======  =========  ==============================

All lane ports are on the south edge, in the order of the top's corridor.
The lane routes on M1 to M6.

The height is set by the memory column. The columns stand flush with the
north edge of the core, ping 0.54 um below pong, and leave about 2.7 um of
rows below them, through which the pins under the columns escape. The
width is taken in whole sites from placed and globally routed trials: of
the widths whose global route left no gcell edge over its adjusted
capacity, the one whose placed utilization is nearest 53% (run L16). The
derivation is as follows.

==============================================  ==============================
Item                                            Value
==============================================  ==============================
fakeram7_64x256                                 33.25 x 46.8 um,
                                                1,556.1 um2
four staging memories                           6,224.4 um2
core height, 366 rows of 0.270 um               98.82 um
memory column, two memories and a gap           94.14 um, with a 0.54 um gap
standard-cell area, placed (release 1.1)        1,936 um2
area for cells at 53%                           3,653 um2
core area, cells and memories                   9,877 um2
core width, first estimate                      99.95 um, 1,851 sites
                                                of 0.054 um
widths tried, 1,840 to 1,870 sites              two route with no overflowed
                                                edge: 1,851 (53.0%) and
                                                1,860 (52.1%)
outline, 1,851 sites with a 0.54 um margin      101.034 x 99.900 um
merge region between the memory columns         33.45 um
==============================================  ==============================

Along each column face, 2 um past the halo and over the read band, the
placer keeps cells out by a soft blockage, because every read multiplexer's
data pins straddle the gap between ping and pong and its wires would
otherwise crowd the faces there.

The south edge carries 369 lane pins (333 inputs and 36 outputs), one for
each 0.268 um of the edge, alternately on M5 and M3. From west to east they
run in groups: clock, reset and scan, then ``stage_*``, ``task_*``,
``probe_*`` and ``count_*``.

13.2 Top
--------

The top is an L in a bounding rectangle of 438.456 by 240.340 um. The fetch
engine fills a notch of 224.220 by 119.900 um at the lower right, and it
abuts both of the notch's edges, so the notch keeps the size of releases 1.0
and 1.1 and its pins keep their places relative to the inside corner. The
west half holds two lanes and a channel: 2 x 101.034 + 12 = 214.068 um,
rounded up in steps of the fetch pins' 48 nm track pitch from the notch's
release 1.1 position, and widened until the M9 straps beside the notch keep
0.22 um from it, which gives 214.236 um. A lane with its corridor is
99.90 + 20 = 119.90 um high. Two rows (0.54 um) are added under the north
edge, so that the result pins leave the top row's rails joined to the
straps. The regions are used as follows.

=============  ==============================================================
Region         Contents
=============  ==============================================================
northwest      hub: the four slots' bank columns at even spacing along the
               north edge, two columns per slot facing a 10 um channel that
               holds the slot's select, the reducer between slots 2 and 3
               under the result pins, and the crossbar and dispatcher below
               the banks
northeast      lanes 0 and 1 in R0, lane 0 against the hub, with a 12 um
               channel at most between them, above a 20 um corridor along
               the notch's north edge, and a 10.25 um strip at the east end
southwest      lanes 2 and 3 in MX with their ports up, lane 3 nearer the
               inside corner, with a 12 um channel at most between them,
               below a 20 um corridor along the hub's south edge
inside corner  fetch input registers, the four FIFO memories in a row west of
               the corner just above the notch, and the packet decoder
=============  ==============================================================

The northeast arm is as wide as the notch, so its two lanes leave a strip of
about 10 um. Every port of those lanes runs west along the corridor to the
hub, so the lanes stand against the hub and the strip is left at the far
east end, where no signal passes. Placed both ways, the lanes against the
hub gave 1.5% less total wire length and 4 ps more setup slack on the
global routes than the strip at the hub's side.

Lanes 1 and 2 are the far lanes of the probe round trip. Each slot has a
west column, mirrored (MY), of banks 4s (upper) and 4s+1 (lower), and an east
column, not mirrored (R0), of banks 4s+2 (upper) and 4s+3 (lower), so that
every bank's pin edge faces the slot's channel. The two banks of a column
stand two M4 tracks apart (section 21.4). The FIFO memories are mirrored
(MY) so that their pins face east toward the fetch input registers, and
memory 0 is nearest the corner. The notch gets no rows, straps or routing.

The L's area is accounted for below.

=====================================  ===========
Region                                 Area, um2
=====================================  ===========
four lanes, 101.034 x 99.90 each       40,373
two channels, 11.862 x 99.90 each      2,370
two corridors, about 20 um high        8,760
northeast strip and slivers            1,189
hub quadrant, 214.236 x 120.44         25,803
total L                                78,495
=====================================  ===========

The hub quadrant holds 11,236 um2 of banks and 936 um2 of FIFO memories.
Sixteen 256x64 banks take exactly the area and the width of the eight 256x128
banks before them. Beyond the bank columns and the four select channels the
hub has 40.5 um of width for the reducer and the spaces, against 50.5 um in
release 1.1.

A corridor carries its arm's staging bus (265 signals, shared by the two
lanes) and about 100 other signals for each lane, about 470 in all. In 20 um,
M4 (48 nm pitch) and M6 (64 nm pitch) give 416 + 312 = 728 horizontal tracks,
of which the corridor uses about 65%.

13.3 Outlines
-------------

The RTL is frozen at its state in commit 8a9bac6, and from then on an RTL
change needs a reason from a report, a review or a failing test. The
outlines of release 1.1 were those of the RTL freeze. Release 1.2
re-derived them from release 1.1's placed area, and they are fixed again
and never grow. The sign-off command's die-area ceilings (10,200 and
105,850 um2) are those of a lane of 1,870 sites, the widest that holds
release 1.1's placed area within 53% +/- 1.5 points, and of a top built on
it with the notch kept.

========  =================================  =================================
Level     Release 1.1                        Release 1.2
========  =================================  =================================
lane      106.110 x 99.900 um, 1,945 sites,  101.034 x 99.900 um, 1,851 sites,
          10,600.4 um2                       10,093.3 um2
top       L in 448.440 x 240.340 um          L in 438.456 x 240.340 um
          (107,778.1 um2) less the notch     (105,378.5 um2) less the notch
          of 224.220 x 119.900 um, 80,894    of 224.220 x 119.900 um, 78,495
          um2                                um2
========  =================================  =================================

Release 1.1's lane was sized for 53% on release 1.0's placed area of
2,204 um2, and held the gated lane's 1,936 um2 at 46.6%. Release 1.2's lane
holds 1,937 um2 at 53.0% at placement, and after the clock tree and the hold
buffers its routed cells fill 60.0% of its core less the memories (run L16).
The top's outline follows from the lane's abstract and the L plan (section
13.2); the floorplan check holds the lane's width in sites, the notch's size
and the fetch pins' offsets.

13.4 Top pins
-------------

The top's pins are placed as follows.

=========================  =====================  ===========================================
Edge                       Position               Pins
=========================  =====================  ===========================================
west                       y = 103 to 153 um      ``scan_in``, ``clk_core``, ``clk_fab``,
                                                  ``rst_core_n``, ``rst_fab_n``,
                                                  ``test_mode``, ``scan_en``, ``scan_out``
notch west, x = 214.236    y = 100 to 120 um      ``fetch_tdata[63:0]``, ``fetch_tvalid``,
                                                  ``fetch_tlast``, ``fetch_tready``
notch north, y = 119.900   x = 216 to 263 um      ``fetch_tdata[255:64]``
north                      between slots 2        ``result_tdata``, ``result_tuser``,
                           and 3                  ``result_tlast``, ``result_tvalid``,
                                                  ``result_tready``
=========================  =====================  ===========================================

Pins on the west edge and the notch's west edge are on M4, and those on the
north edges on M5. Each window holds its pins in the order listed, from south
to north or from west to east, with buses from bit 0 up except in the north
fetch window. The west pins lie between the top of lane 2 and the bottom of
slot 0's west column, and the result pins lie above the reducer, between slot
2's east column and slot 3's west column. Each fetch pin stands at the same
offset from the inside corner as in release 1.1.

The west fetch window lies at the mouth of the southwest corridor, between the
southwest lanes (y = 0 to 100 um) and the hub, where no lane's M1 to M6 block
the pin layers. Bit 0 is lowest, as are the data pins of FIFO memory 0, and
the handshake pins are at the north end. The north window lies within 50 um of
the inside corner at the mouth of the northeast corridor. It holds the groups
of FIFO memories 1, 2 and 3 in that order from the corner, each from its top
bit down (bits 127 to 64 first), so that each group turns west into its memory
without crossing itself.

14 Power grid
=============

The lane's grid has M1 and M2 rails along the rows, M5 straps on a 2.7 um
pitch and M6 straps, and its supply pins are on M6. The M5 straps cross the
memories to reach their M4 rails. The M2 rails keep the router's signal vias
clear of the grid's V1 cuts, and the close M5 pitch carries the current of the
hold buffers beside the memory columns. The top adds M7, M8 and M9 straps and joins the lanes from M7. M8 and
M9 carry only power. The chip feeds the top from VDD and VSS bumps on a 50 um
pitch for each rail, with 16 um pads, and the M9 straps of each rail run under
its bumps. IR drop is analysed with a source at the M9 straps under each pad.

The top's memories have macro grids of their own, whose masters the grid
script finds by query. The FIFO memories' M4 rails are met by M5 straps of
0.312 um on a 1.2 um pitch. The cache banks' grid has M5 straps of 0.312 um on
a 0.96 um pitch, and M6 (0.288 um, 2.7 um pitch) and M7 (0.544 um, 5.4 um
pitch) straps at twice the core grid's density, joined to the core grid's M8
(section 21.5). The lanes' M6 pins are met by M7 straps of their own.

Static IR drop must stay within 3% of the supply on each rail. The drops of the
top's grid and of a lane's grid add at a lane's cells, so the 3% is shared as
2.5% at the top and 0.5% in the lane. The split is derived from a drop of 1.3%
at 1.6 W/mm2 on this bump pitch, scaled linearly with power density.

============  ===========  ===================================================
W/mm2         Drop, %      Case
============  ===========  ===================================================
2.5           2.0          lanes, 24 mW of memories and their logic, about
                           32 mW over 12,700 um2
3.3 to 4.3    2.7 to 3.5   eight banks in one abutted row, 48 mW over
                           133.8 x 84 um, with and without the logic around
                           them
2.1           1.7          four bank pairs spread across the hub, 48 mW over
                           266 x 84 um
============  ===========  ===================================================

With the banks in one row the top alone would exceed a 2.0% share, so the bank
pairs are spread across the hub, one for each slot. The lanes then set the
top's drop at about 2.0%, and 2.5% leaves 0.5% for the hub's logic and for the
error of the estimate. The drop within a lane, from its M6 pins, is estimated
near 0.3%, within its 0.5%. These figures are estimates until the IR check has
run at both levels. Revision D's sixteen banks state 64 mW in place of 48 mW
over the same area, and section 21.5 derives their grid.

14.1 Power goals
----------------

The power goals are at most 38.0 mW for a lane and 250.0 mW for the engine,
at least 10% below release 1.0's 42.7 mW and 280.0 mW. Both are the sign-off
command's power figure at TT on the bench's workload run: a lane on the lane
bench's workload, and the top on the top bench's workload with each lane
counted at its own workload's power. The figure adds each memory's stated
power (6 mW for each fakeram7_64x256, 4 mW for each fakeram_256x64, 3 mW for
each fakeregfile_64x64, as for IR analysis) to its view's own power. Releases
1.0 to 1.6 stated 6 mW for each of their eight fakeram_256x128 banks. The kit's
memory views charge their clock pin on every rising edge whatever the chip
enable, so the memory clock gates remove that charge in the cycles without
an access. The stated power, the views, the limits and the benches are
fixed, so only the gates and the cells move the figure. The memory savings
are estimates, because the views are typical only.

15 Timing
=========

Setup and hold are met at the SS and FF corners in both modes, with the
following constraints. Revision C runs ``clk_core`` at 0.909 ns; section 20
gives its period, bounds, lane budgets and threshold voltages, which replace
those below.

==================================  =======================================
Item                                Value
==================================  =======================================
setup uncertainty                   30 ps, both modes
hold uncertainty                    10 ps, both modes
derate                              5% OCV on cells and nets, 10% on the
                                    fakeram macros
fetch ports                         470 ps external delay on ``clk_fab``
result ports                        550 ps external delay on ``clk_core``
lane ports (lane SDC)               600 ps external delay on ``clk_core``
ports in shift mode                 3.0 ns of the 10 ns period
input driver                        BUFx2_ASAP7_75t_R
output load                         5 fF
SLVT cells                          at most 25% of the cells at each level
                                    (LVT unrestricted)
lane routing                        M1 to M6
top routing                         signals M1 to M7, M8 and M9 power only
==================================  =======================================

The macros get 10% because the kit gives them one typical view, which has to
stand in for the slow and fast corners. The macros' clock-to-output is about
0.22 ns, 0.242 ns with the derate.

15.1 Port budgets
-----------------

The port budgets leave the following time inside the block.

===============================  ========  ========  ===========  ========
Path                             Period    External  Uncertainty  Inside
===============================  ========  ========  ===========  ========
fetch pins to input registers    1333 ps   470 ps    30 ps        833 ps
``fetch_tready`` to its pin      1333 ps   470 ps    30 ps        833 ps
result register to pins          1000 ps   550 ps    30 ps        420 ps
``result_tready`` to register    1000 ps   550 ps    30 ps        420 ps
lane port, lane side             1000 ps   600 ps    30 ps        370 ps
any port in shift mode           10 ns     3.0 ns    30 ps        6.97 ns
===============================  ========  ========  ===========  ========

Both top budgets are loose, because the fetch input registers sit at the
inside corner within 50 um of all fetch pins and the reducer sits under the
result pins. The lane's 370 ps hold one boundary register and at most one
buffer.

The 600 ps outside a lane port belong to the top. On the longest corridor path,
from lane 1's far port to the hub end of its corridor (about 300 um), they are
shared as follows.

======  ====================================================================
ps      Term
======  ====================================================================
 30     setup uncertainty
 70     top register at the far end, clock-to-output or setup at SS with
        derate (estimate)
 50     clock arrival difference between the lane's and the top's port
        registers (estimate)
 50     OCV on the clock paths that the two registers do not share
        (estimate)
 50     margin
350     wire and repeaters
600     total
======  ====================================================================

The estimates are replaced by measured figures once the clock trees are built,
and the project's flat timing across the levels checks the whole path.

15.2 Critical paths
-------------------

The paths below were estimated at SS with LVT cells. The first synthesis gives
their real figures.

==========================================  ========  ==============================
Path                                        Estimate  Fallback if it fails
==========================================  ========  ==============================
window loop (section 3.1)                   740 ps    none planned
staging address from the next pointer       590 ps    three-entry prefetch
window copy to the 64 comparators           380 ps    none needed
cache read stage, edge 3 to edge 4          840 ps    register after the memory
==========================================  ========  ==============================

15.3 Exceptions
---------------

The two functional clocks are asynchronous. Each crossing carries a max delay
of 1.0 ns, the shorter period, with its hold check removed. The crossings are
the Gray pointer bits, the clear requests and acknowledges, the ``fetch_tlast``
column, which is read at least two ``clk_core`` cycles after its write pointer
crosses, and the paths from the reset ports to the first stages of their
synchronizers. For the pointers the bound keeps the skew between the bits of a
Gray pointer under one period, so the receiver does not sample two changes at
once. In the functional mode ``scan_en`` and ``test_mode`` are held at 0.

15.4 Crosstalk
--------------

Crosstalk is not analysed. Neither the layout's timing nor the sign-off
command computes coupling delay or noise. The router's crosstalk cures are on
at both levels and buffer long nets at the top, about nine in ten of those
over 50 um, but no check shows whether the remaining nets would pass a noise
analysis.

15.5 Threshold voltages
-----------------------

Synthesis maps to LVT and RVT cells, and the placement and clock tree use
LVT where timing needs it. After routing, a leakage stage swaps LVT cells
whose setup slack covers the margin and 41% of their own delay (the largest
RVT slowdown at SS among the cells in use) to their RVT twins, which have the
same footprint and pins, so no wire moves. It swaps in batches by slack and
gives back the slowest swap on each path that falls under its floor. The
floor is 50 ps of setup at SS at both levels, which keeps the lane's port
paths for flat timing, and the hold slack at FF may not fall. Clock tree
cells, clock gates and registers keep their masters. SLVT cells are not
used, so their share is 0% at both levels.

16 Verification
===============

A reference model of the engine comes before the RTL. The self-checking top
testbench (``sie_top_tb``) is written from this specification and the
interface by an engineer other than the RTL's author, and drives the stream
ports against the reference model. The checks below cover the design.

=================================  =========================================================
Check                              Content
=================================  =========================================================
lane bench (``sie_lane_tb``)       merge and probe tasks at the lane ports, list lengths of
                                   0, 1, 8, 9, 512 and 513 IDs, a = 512 with b = 8, and
                                   back-to-back epochs. It prints
                                   ``FIGURE merge_excess_cycles N``, the largest over its
                                   fully staged merges of the cycles from task start to
                                   count less ceil(a/8) + ceil(b/8), which must not
                                   exceed 10.
top bench (``sie_top_tb``)         all packet types against the reference model, framing
                                   errors, slot fills, refills and remaps, range base
                                   writes, four lanes on one hub, and a sustained workload
                                   that measures the rate and gives the activity for power
top bench, clocks and resets       each clock and the reset length come from a value of
                                   their own: ``clk_core`` from ``+period_ns`` (sign-off's),
                                   ``clk_fab`` from ``+fabric_period_ns`` (1.333 ns unless
                                   given, never derived from ``clk_core``), its first edge
                                   drawn over the fabric period, each reset held for the
                                   interface's 16 ns, and both clocks at 10 ns in the shift
                                   mode. Each run prints these values once at its start.
                                   The reset sweeps' offsets scale with the slower clock
                                   against 1.0 and 1.333 ns, so that they span at least as
                                   many cycles of each clock at any period. ``make
                                   bench-periods`` holds every run at 1.0 ns to release
                                   1.5's bench, line for line, and runs it at 0.909 ns.
top bench, round trip              single probes, every lane in every slot, one at a time.
                                   Each is timed at the result port against a probe of an
                                   ID outside the window on the same lane, which sends no
                                   request. A lane acts on an answer one cycle after its
                                   result register captures it, so the difference less one
                                   is the round trip of section 4.2. The worst is printed
                                   as ``FIGURE probe_round_trip_cycles N``.
top bench, lane monitors           for the project's own simulator runs, monitors bound to
                                   every ``sie_lane`` instance on its pins alone. One times
                                   each probe there, and the bench requires the same worst
                                   round trip as at the ports. The other checks the lane
                                   rules of Tuamotu-SIE interface, section 7.1: no
                                   ``task_valid`` while both halves hold a task or for a
                                   half that holds one, and no stage write into such a
                                   half. It reports from the end of the bench's reset on.
                                   The sign-off bench leaves the binds out, because the
                                   sign-off command reads a bind as reaching inside the
                                   design.
lane task rule bench               ``lane_task_rule_tb`` drives one lane with two tasks
                                   under the same checker. ``make lane-task-rule
                                   RULE_ARGS=+break_rule=NAME`` adds one input against a
                                   rule (``third_task``, ``held_half`` or ``held_stage``),
                                   and the run must then fail on the checker's report.
top bench, reset runs              each reset alone and both together, in mid-traffic, at
                                   the minimum length, from a random start state, in each
                                   cycle of a transfer between clocks, with random clock
                                   phase, and an access in the first cycle after each
                                   reset ends. In test mode both resets are pulsed at the
                                   shift clock, and the result port, ``fetch_tready`` and
                                   every register must show the reset from the first edge.
lane monitor runs                  ``make own-lane-monitors`` runs five runs of the top
                                   bench with the lane monitors bound, on the RTL, the
                                   synthesized top and the final netlists of both levels.
                                   Each must pass with all four lanes bound, no report,
                                   and, in the timed run, the same round trip at the
                                   lanes' pins as at the ports.
probe answer check                 a monitor bound to every lane instance counts the
                                   requests and answers of each probe task at the lane's
                                   pins, and reports a count that leaves while an answer
                                   is outstanding and an answer with none outstanding or
                                   after its task's count. ``make own-probe-answers-rtl``
                                   runs it in the lane bench and the top bench on the
                                   RTL, and ``make own-probe-answers-netlist`` with the
                                   lane's netlist from ``LANE_NETLIST``. ``make
                                   own-probe-answers-fault`` counts requests one edge
                                   late in a copy of the RTL and passes only when the
                                   check reports an early count.
lane rule checks                   monitors bound into the lane bench compare each of the
                                   lane's twelve register copies with its original on
                                   every ``clk_core`` edge, and flag a staging memory whose
                                   chip enable is high on an edge that its clock gate
                                   removed. ``make own-lane-rules-rtl`` runs them on the
                                   RTL and ``make own-lane-rules-netlist`` on the netlist
                                   in ``LANE_NETLIST``. ``make own-lane-rules-fault``
                                   plants four faults (a copy that misses an update, two
                                   copies with another reset value, a gate enable without
                                   its write term) and must see each fail on the RTL and
                                   on the synthesized netlist.
probe unit bench                   ``probe_unit_tb`` drives ``sie_lane_probe`` alone. Each
                                   high bit of the base is flipped in IDs whose low half
                                   lies below and above the base's, beside the range's
                                   ends and the wrap at 0xFFFF_FFFF, and answers come up
                                   to 280 cycles late, so that more than 128 requests
                                   are open. Every request, count and finish is compared
                                   with a model (``make probe-unit``).
probe-path bench                   ``sie_probe_path`` driven at the lanes' side. Each
                                   lane probes the first and last bit of each of the four
                                   banks and both ends of the word range, one probe at a
                                   time, and the bench measures the round trip without
                                   contention, which must not exceed 9 cycles.
clock gate check                   a project script fails on a clock gate whose SE does
                                   not come from ``scan_en`` and on a memory clock pin
                                   that no gate drives, and counts the flops behind a
                                   gate at each level (``make own-gates-lane
                                   own-gates-top``). ``make own-gates-fault`` ties one
                                   SE low in a copy of the lane netlist and passes only
                                   when the check fails on it.
planted faults                     ``make fault-bench`` applies a patch of
                                   ``tests/faults`` to a copy of the RTL and passes only
                                   when a bench run fails on it, after the same run
                                   passes on the RTL as it stands. A staging gate closed
                                   for probe reads must fail ``sie_lane_tb
                                   +test=probe``, and the reducer's total gate without
                                   its reset term must fail ``sie_top_tb
                                   +test=core_reset``.
reducer gate bench                 ``reducer_gates_tb`` drives ``sie_count_reducer`` alone
                                   with counts of both epochs up to 512, flushes, messages,
                                   back-pressure on the result stream and resets in
                                   traffic. In every cycle it compares each epoch total's
                                   gate enable with the rule of section 8.1, from its own
                                   model of what it drove: high exactly for a count of
                                   that epoch, a carry from the last load, the send of the
                                   flushed total or the reset. A total bank must never
                                   change without an edge of its gated clock. ``make
                                   own-reducer-gates`` runs it, and ``make
                                   own-reducer-gates-fault`` holds epoch 1's carry term at
                                   1 in a copy of the RTL and passes only when the bench
                                   reports that gate's enable.
withdrawal test                    ``make test-withdrawn``: an instance of
                                   fakeram7_256x256 and one of fakeram_256x128 each fail
                                   synthesis, in a case of its own, and fakeram7_64x256
                                   and fakeram_256x64 pass (section 5.1)
scan shift                         a project script shifts a pattern through every chain
                                   in shift mode
four-state simulation              a project script runs a short simulation in four
                                   states, after which no control output is unknown
flat timing                        a project script times the top with the lanes' routed
                                   netlists and parasitics, in both modes at both corners
SLVT share                         a project script counts SLVT cells at each level
floorplan check                    a project script holds the placed design and the flow's
                                   settings to sections 12 and 13: the lane's width in
                                   sites, utilization, channel widths, keep-outs, pin
                                   sides, macro orientation, chains and routing layers,
                                   and at the top the notch's size and every fetch pin's
                                   offset from the inside corner against release 1.1's.
                                   ``make top-floorplan-fault`` moves one fetch pin a track
                                   and passes only when the check names it. The top's
                                   items ``banks`` and ``macros`` find the sixteen cache
                                   banks and every macro by query and hold them to
                                   section 21.4, and ``make top-macro-faults`` must see
                                   the floorplan stop and both items fail on planted
                                   faults.
sign-off command                   testbench on RTL and netlists, coverage, mutants,
                                   equivalence, crossings, timing, electrical rules,
                                   layout, power grid, IR drop against each level's share,
                                   DRC and LVS, at each level
=================================  =========================================================

The findings of the design review and the tests that cover them are listed in
Tuamotu-SIE design review.

17 Release 1.3: configuration map
=================================

Release 1.3 changed the configuration map of release 1.2 by a functional
ECO on release 1.2's routed top, and revision B (section 18) takes the
change into the RTL. The register map and messages are those of Tuamotu-SIE
interface, sections 3 and 4.

Address 0x0A is ``REVISION``, read-only, with 0x0000_0103 (major release 1
in bits 15:8, minor release 3 in bits 7:0). A write to ``SLOT_VALID``,
``EPOCH`` or ``REVISION`` has no effect and draws an error report with code
5. Such a report follows the rules of a code 4 report: it waits while a
flush total is outstanding, leaves in packet order, and a write packet that
runs long sends code 5 and then code 3. The change is combinational and adds
no register.

The configuration unit matches 0x08 to 0x0A (``read_only``) and 0x0A, whose
read-back term carries the value and whose ``read_known`` term covers 0x0A.
In the decoder's write branch a report is sent when the address is unknown
or read-only, its code is 5 when ``read_only`` is set and 4 otherwise, and a
long write still owes code 3 after it. ``read_only`` acts in the write
branch only, so a read-back of 0x08 or 0x09 keeps its own bit 0. The report
condition drives the message load, the decoder's state and ``long_owed``
registers and the enable of the message clock gate.

In release 1.3 the change was an all-layer ECO that kept every released
cell in its place and size: 11 cells in fill beside the logic they join, 33
nets routed again, with its own sign-off configuration and frozen table.
Release 1.3's commit, d9f3c26c7e72d6332f454e24b15bb0a9bfdfb390 (tag
``v1.3``), holds its patches and scripts, and builds it as released
(Tuamotu-SIE releases, section 3).

18 Revision B
=============

Revision B (release 1.4) is a full build of both levels with release 1.3's
function. It adds a field of spare cells at each level and a
metal-programmable field in ``REVISION``, so that a later change of
function can be made in the metal layers alone, on revision B's routed
databases, and it fixes two layout defects of release 1.2.

18.1 Function
-------------

The configuration map of section 17 is in the RTL, and the lane's RTL is
unchanged. ``REVISION`` gives the release that last changed the engine's
function, so revision B reads 0x0000_0103. No port, register, message code
or timing rule changes. The top bench and the top reference model are
release 1.3's, and the lane bench and lane model release 1.2's.

18.2 Spare cells
----------------

Each level holds a field of spare-cell clusters, placed by the layout flow,
for a later ECO in the metal layers. Every cluster holds the cells below, in
two abutted rows of 58 sites (116 sites, 1.69 um2), with every input on the
cluster's tie-low net and every output open.

==========================  =====  ======================================
Cell                        Count  Use in an ECO
==========================  =====  ======================================
``INVx2_ASAP7_75t_R``       2      inversion, a repeater
``NAND2x1_ASAP7_75t_R``     2      AND and OR terms
``NOR2x1_ASAP7_75t_R``      2      AND and OR terms
``AOI22x1_ASAP7_75t_R``     1      two-term select
``OAI22x1_ASAP7_75t_R``     1      two-term select
``AO22x1_ASAP7_75t_R``      1      2:1 multiplexer with an inverter
``XOR2x1_ASAP7_75t_R``      1      compare, parity
``DFFHQNx1_ASAP7_75t_R``    2      a register
``TIELOx1_ASAP7_75t_R``     1      holds every input of the cluster low
==========================  =====  ======================================

Cells are named ``spare_NN_<cell><n>`` (cluster ``NN`` in two digits) and
the tie net ``spare_NN_low``. Every spare is RVT. The clusters are created
after global placement and after the scan swap, in a stage of their own
(``7_1_spares`` in the lane, ``6_1_spares`` at the top), and are fixed
there. The gates, the tie and the tie net are dont_touch, so repair never
sizes, buffers or removes them. The flops are not, because the clock tree
builder stops on a dont_touch flop, and the scan swap, the chains, the chain
counts and leakage recovery leave them out by name. A spare flop's clock is
tied low, so timing sees an unclocked register pin. No SDC exception names
the spares: the flow's own timing gates drop exactly the clock pins of spare
flops on their own cluster's tie net, print how many they dropped, and fail
on any other unclocked pin.

The grid is derived from the rows. Each region's row area over its cluster
count gives the pitch, the region's width over the pitch the number of
columns, and the count over the columns the number of grid rows. Each
cluster goes to the free place nearest the centre of its grid cell, on the
row and site grid and clear of macros and their halos, taps, fixed cells and
the places of the memories' clock gates. The reach is the largest distance
from a register to the centre of its nearest cluster.

The table gives each region's figures. The reach must be at most 20 um in
the lane and 30 um at the top.

==========================  ===============  =============  =======  ======  =========  ======
Region                      Size, um         Row area, um2  Planned  Placed  Pitch, um  Grid
==========================  ===============  =============  =======  ======  =========  ======
lane, merge region          29.45 x 98.82    2,908          16       16      13.48      2 x 8
lane, under each column     33.25 x 2.72     90             2        2       6.70       2 x 1
top, west half              214.24 x 137.86  13,382         31       32      20.78      10 x 4
top, corridor by the notch  224.19 x 17.96   3,921          9        9       20.87      9 x 1
==========================  ===============  =============  =======  ======  =========  ======

In the west half of the top, grid cells over the hub's banks hold no free
place and are passed over, so the top holds 41 clusters against 40
planned; the flow accepts 40 within 4. The lane's 20 clusters take 34 um2,
0.9 points of its placed utilization, which is 53.5% with them. The farthest
register is 11.4 um from a cluster in the lane and 20.0 um at the top.

The lane's clusters stand at the lower-left corners below, in the lane's
coordinates: 00 to 15 across the merge region, 16 and 17 under the west
column, 18 and 19 under the east column. Every lane instance carries them,
and the top's floorplan check gives their places in the top for each
instance.

=======  =======  =======  =======  =======  =======
Cluster  x, um    y, um    Cluster  x, um    y, um
=======  =======  =======  =======  =======  =======
00       43.794   6.480    10       41.580   68.310
01       54.108   6.480    11       56.322   68.310
02       41.580   18.900   12       41.580   80.460
03       56.322   18.900   13       56.322   80.460
04       41.580   31.050   14       41.580   92.880
05       56.322   31.050   15       56.322   92.880
06       41.580   43.470   16       7.290    1.620
07       56.322   43.470   17       22.356   1.620
08       41.580   55.890   18       75.492   1.620
09       56.322   55.890   19       90.612   1.620
=======  =======  =======  =======  =======  =======

The top's own clusters stand at the lower-left corners below: 00 to 31 in
the west half, 32 to 40 along the corridor by the notch.

=======  =======  =======  =======  =======  =======  =======  =======  =======
Cluster  x, um    y, um    Cluster  x, um    y, um    Cluster  x, um    y, um
=======  =======  =======  =======  =======  =======  =======  =======  =======
00       9.126    118.800  14       94.824   153.090  28       77.436   222.210
01       30.564   118.800  15       116.262  153.090  29       133.650  222.210
02       52.002   118.800  16       133.650  154.170  30       159.084  222.210
03       74.952   118.800  17       159.084  154.170  31       184.572  222.210
04       94.824   118.800  18       184.572  154.170  32       225.126  128.520
05       116.262  118.800  19       204.336  144.990  33       250.020  128.520
06       137.700  118.800  20       26.514   187.920  34       274.968  128.520
07       159.084  118.800  21       52.002   187.920  35       299.862  128.520
08       180.522  118.800  22       77.436   187.920  36       324.756  128.520
09       201.960  118.800  23       133.650  187.920  37       349.650  128.520
10       9.126    153.090  24       159.084  187.920  38       374.598  128.520
11       30.564   153.090  25       184.572  187.920  39       399.492  128.520
12       52.002   153.360  26       26.514   222.210  40       424.386  128.520
13       74.952   153.090  27       52.002   222.210
=======  =======  =======  =======  =======  =======  =======  =======  =======

The floorplan checks compare every cluster with the grid on each run, and
the hand-off's spare maps give every spare cell with its place
(Tuamotu-SIE integration notes, section 10).

18.3 Metal-ID cells
-------------------

Bits 7:0 of ``REVISION`` come from ``sie_metal_id``, instantiated in the
configuration unit as ``u_metal_id`` with its value as a parameter (0x03).
Each bit has a ``TIEHIx1_ASAP7_75t_R`` (``g_bit[i].u_tie_high``) and a
``TIELOx1_ASAP7_75t_R`` (``g_bit[i].u_tie_low``), and the bit's net joins
the one that the value gives. Bits 31:8 stay constant logic.

Synthesis would fold the constants into the read-back and drop the unread
ties, so the synthesis script holds the sixteen cells as instantiated
(``SYNTH_DONT_TOUCH``), and the read-back takes each bit from its tie's
output. After global placement the pairs are placed in bit order, high tie
first, abutted in one row at the free span nearest the centre of the
read-back cells that read them, and are fixed and dont_touch from there on
(``flow/top/metal_id.tcl``). The floorplan check counts the ties in the
synthesized netlist and in the layout, and checks that they stand in one
row, fixed, within 10 um of their readers' centre, and that each bit is read
from the tie that the RTL value gives (items ``metal_id_*``).

A metal-only ECO changes a bit by moving its net's connection from one tie
to the other. The wire to the used tie's output pin is cut, and a short
branch on the lower metals reaches the other tie's pin in the abutted cell
beside it. The base layers do not change. The ECO also changes the bench's
expected ``REVISION`` and the RTL's value by patches of its own, as section
17's ECO did. ECO 2 (section 19) is the first such change.

18.4 Layout defects fixed
-------------------------

Two defects of release 1.2 are fixed in revision B. The table gives each
with its cause and fix.

=======================  ==================================  ==================================
Defect                   Cause                               Fix
=======================  ==================================  ==================================
lane global route        about 1,000 wires cross the         write-data drivers one row above
overflows at most        channel at the height of the gap    their ping pins, so each run takes
placement seeds          between ping and pong; drivers      the nearer face; 10% of the tracks
                         held below the ping pins sent       held back on M3 to M6 and 20% on
                         nearly every write run up the       M2; delay cells for hold; the
                         west face                           first global route by congestion
                                                             alone
two VSS bumps feed       the bump pattern was laid over      VSS array half a strap pitch west
nothing                  the bounding rectangle, and two     of the VDD array, which starts on
                         VSS pads crossed the notch's west   the westmost strap from which no
                         edge where the VSS strap stops      pad crosses the notch's edge
=======================  ==================================  ==================================

With the tracks held back as the table gives
(``flow/lane/route_settings.tcl``), the release seed and seeds 2 to 6
reach the global route with no edge over its adjusted capacity (run L21),
where release 1.2 left 2 to 6 edges at four of five seeds. Nothing of
revision B is open in ``signoff/pending``. Every bump
source now lies on an M9 strap of its own rail (35 VDD and 26 VSS bumps),
and an own check reads each source against the layout's straps.

18.5 Sign-off
-------------

Revision B is signed off by ``signoff/sie_lane.toml`` and
``signoff/sie_top.toml`` with their limits unchanged, in the outlines of
release 1.2. Every target of release 1.3 holds, and the own checks run as
before with the bump source check added. The top's sign-off configuration
plants six faults in the RTL, one for each rule of section 17 and one for a
metal-ID value of 0x04, each of which must fail the bench. The floorplan
checks' spare and metal-ID items and the timing gate are shown failing on
planted layouts by ``make own-spares-fault``, ``own-timing-gate-fault`` and
``top-metal-id-fault``.

19 Release 1.5: ECO 2, epoch number in error reports
====================================================

Release 1.5 lets software tie each error report to the epoch whose total
it affects, and moves ``REVISION`` to the release that made the change.
It is made as a metal-only ECO, named ``eco2``, on revision B's routed
top. Every cell keeps its place and size, fill included, and only M1 to M4
and V1 to V3 change. The lane is revision B's. The messages and registers
are specified in Tuamotu-SIE interface, sections 3 and 4. The ECO's files
and make targets that this section names are those of release 1.5's
commit, d111e4deabfd400aa535c67a24b357f4d868ef45 (tag ``v1.5``), which
builds the ECO as released (Tuamotu-SIE releases, section 3); revision C
takes the change into the RTL, and later commits do not hold them.

19.1 Function
-------------

Bits 15:8 of an error report hold the epoch of the packet that drew it,
which is the value of ``EPOCH`` when the decoder took the packet's header.
It counts the flushes that the decoder took before the packet, modulo 256,
and is 0 after a core reset. A fabric reset alone leaves it as it was.
``REVISION`` reads 0x0000_0105. Read-backs, epoch totals, message order
and every other rule of release 1.4 are unchanged.

Only a flush moves the epoch, and it does so when its own header acts.
The decoder loads every report before it takes the next header, so each
report carries the epoch that was open at its packet's header. The table
gives, for each code, the packets that draw it and the point at which the
decoder loads the report. Tuamotu-SIE interface, section 4.1, gives the
rule as it is seen at the ports.

=====================  ===============================  ==========================================
Code                   Packets                          Report loaded
=====================  ===============================  ==========================================
1, unknown type        header of type 0 or 6 to 15      when the header acts
2, ends early          task, fill                       when the header acts, or at the data beat
                                                        that carries the early ``fetch_tlast``
3, runs long           task, fill                       at the last expected beat, or when the
                                                        header acts for a task without list beats
3, runs long           write to a writable register     when the header acts
3, runs long           read, write to an unknown or     after the packet's read-back or code 4 or
                       read-only address                5 report has left
3, runs long           flush                            when the header acts, in the cycle in
                                                        which the flush closes its epoch
4, unknown address     configuration write              when the header acts
5, read-only           configuration write              when the header acts
=====================  ===============================  ==========================================

A flush that runs long therefore reports in the epoch that it closes. Its
report waits, as every message does while a flush total is outstanding,
and leaves after that epoch's total.

19.2 Implementation
-------------------

The change is combinational and adds no cell. In the RTL patch the packet
decoder takes the count reducer's ``open_epoch`` register, and each of
bits 15:8 of the message register's load gains the term
``(load_user == USER_ERROR) & open_epoch[i]``, ORed into its present
input. The term goes where a report is loaded, and not into the reducer's
queue entries, whose paths are the top's worst. The layout builds it from
``load_user[1]``, the input of ``pending_user[1]`` (the kind net), which a
formal proof on the decoder showed to be equal (run F7). ``REVISION`` bits
7:0 become 0x05. No register is added and no spare flop is used, so the
scan chains and the clock tree are unchanged.

The connections stage (``eco/eco2/logic.tcl``) finds the inputs of
``u_decoder.pending_data[8]`` to ``[15]``, the kind net, the epoch bits and
the free spares by query. The epoch registers are scan flops with a QN
output only, so each epoch bit is taken from the buffer and inverter tree
behind its register. Near the reducer bits 2, 3, 5 and 7 exist in true
form, on inverter outputs, and bits 0, 1, 4 and 6 only inverted. The old
input of every register bit but bit 9 also exists inverted, as the output
of the complex gate ahead of its inverter.

Each bit ORs the kind AND its epoch bit into its old input in one of the
four forms below.

====================  ==================================================  ===========
Form                  Cells                                               Bits
====================  ==================================================  ===========
AO22                  AO22 (old, old, kind, epoch), and an INVx2 that     9
                      makes the epoch from its inverse
AOI22                 AOI22 (old, old, kind, epoch) and an INVx2 on its   10, 11, 15
                      output
NAND                  NAND2 (kind, epoch) and NAND2 (that output, the     13
                      old input's inverse)
NAND with inverter    the NAND form, with an INVx2 that makes the epoch   8, 12, 14
                      from its inverse
====================  ==================================================  ===========

Bit 9's old input has no inverse, so only the AO22 can serve it. A
cluster holds two inverters, one AOI22 and two NAND2. The AOI22, which
needs an inverter on its output, therefore takes a bit whose epoch is at
hand in true form, and a bit whose epoch exists only inverted takes the
NAND form with the cluster's other inverter. The AO22 is used in cluster
19 only, the one cluster with no other net's M2 over it. Elsewhere the tie
net's M2 and other nets' M2 across an AO22 left its four inputs too few
tracks.

Every used cluster must lie within 30 um of the register bits that it
serves. The table gives the used spares by cluster, and the places of the
clusters are those of section 18.2.

=======  ===  ==================  ================================================
Cluster  Bit  Form                Cells
=======  ===  ==================  ================================================
19       9    AO22                ``spare_19_ao0``, ``spare_19_inv0``
19       10   AOI22               ``spare_19_aoi0``, ``spare_19_inv1``
19       13   NAND                ``spare_19_nand0``, ``spare_19_nand1``
18       14   NAND with inverter  ``spare_18_nand0``, ``spare_18_nand1``,
                                  ``spare_18_inv0``
18       15   AOI22               ``spare_18_aoi0``, ``spare_18_inv1``
08       8    NAND with inverter  ``spare_08_nand0``, ``spare_08_nand1``,
                                  ``spare_08_inv0``
08       11   AOI22               ``spare_08_aoi0``, ``spare_08_inv1``
32       12   NAND with inverter  ``spare_32_nand0``, ``spare_32_nand1``,
                                  ``spare_32_inv0``
=======  ===  ==================  ================================================

The 19 gates are listed pin by pin, with net, bit and role, in the
committed table ``eco/eco2/spares_used.csv``, which the floorplan check,
the hand-off's spare map and the record read. ``make eco2-spares-table``
fails when the connections stage writes anything else. The kind net gains
eight loads. A spare inverter pair may buffer it if its slew or timing
needs that. Where a bit takes the NAND form, the cell that drove its old
input now drives an open net and stays in place, since no cell may be
removed.

Bits 1 and 2 of the metal-ID field move to their other ties, which turns
0x03 into 0x05. For each bit the stage swaps the nets of its two ties, so
the read-back net moves to the other tie's output and the unused tie keeps
a net with one pin. The value is read from the patched copy's RTL.

The stage lifts dont_touch only on the cells and nets that it connects and
sets it again once they are connected. A DEF carries no dont_touch, so the
route stage sets it again on every cell and net that had it after the DEF
is read back.

19.3 Wiring
-----------

Every net keeps its revision B wiring, the touched nets included. The
``open_epoch`` nets and the kind net run partly on M5 to M7, and a net
routed again as a whole would lose those wires and change frozen layers.
The route stage (``eco/eco2/branches.py``, ``route.tcl`` and
``route_db.tcl``) takes the steps below.

1. Cut. At each pin whose net changes, the old net's wiring that overlaps
   the pin is removed, and then any M1 to M4 wiring that led only there,
   until no dead end is left. Wiring on M5 and above, and M4 wiring that
   reaches M5, is never removed.
2. Hold. Every other wire of the top is written into a scratch DEF as
   special wiring, which neither router changes.
3. Branch. Each existing net that gained pins is replaced in the scratch
   DEF by a branch net from its driver's output pin to the new pins. For a
   metal-ID net, whose driver is now the other tie, the branch starts at
   the read-back pin.
4. Route. The branches and the new nets are routed on M2 to M4 with pin
   access on M1. The router's own layer arguments set that range, and the
   block's routing layers stay those of the flow (M2 to M7).
5. Splice. Each branch's wiring is appended to its net and the new nets'
   wiring is copied into the cut DEF, of which nothing else changes. The
   result is read back into a database.

The route check fails on any violation in the routing session's report
that names a routed net. The others lie between held wires and are counted
by kind. ``make eco2-route-check-fault`` plants a short on a routed net
and passes only when the check fails on it.

After the splice the stage sets dont_touch again, declares the grid
stage's supply rules again and extracts the routed wires. It stops on a
setup miss, a slew or capacitance violation, or a hold end thinner than
10 ps at either corner, because no cell can be added. A hold miss on a new
path is mended with a spare inverter pair or a longer branch.

19.4 Sign-off
-------------

The ECO is signed off by ``signoff/sie_top_eco2.toml`` (``sie_top_eco2``),
which includes the locked ``signoff/sie_top_eco2.limits.toml``, the top's
limits with the same outline ceiling. Its design, bench and reference model
are those of the patched copy that ``make eco2-source`` writes. The
released RTL, benches, models, constraints and scripts stay as they are,
and make still builds revision B's lane and top.

The ``[frozen]`` table starts from revision B's routed top as make builds
it. It keeps the ports, pins, pin order, outline, clock tree, placement
and base layers, and it holds the layers M5 to M9 and V4 to V9. The ECO's
own goals are no cell added, removed, moved or resized, and at most 60
nets routed again. Every target of release 1.4 holds on the ECO's layout,
among them hold at the top's FF corner no thinner than +7.9 ps and flat
timing with revision B's lanes.

The bench patch adds tests and changes only the expected report bits and
``REVISION``. It removes and weakens no check. The new run
``test=epochs`` sends reports of every code in epochs 0, 1, 2, 4 to 128
and 255 and across the wrap to 0, a report right after a flush whose total
is outstanding, a flush that runs long, reports that wait for queue space
with ``result_tready`` low, the first report after each reset, and reads
of every register in epoch 255. The random runs add bursts of flushes, and
the reset runs read ``REVISION`` in the first cycle after each reset. The
configuration plants one fault for each changed rule, as listed below, and
each must fail the ECO's bench.

===============================  ================================================
Fault                            Changed rule
===============================  ================================================
``eco2_epoch_zero``              bits 15:8 left at 0
``eco2_epoch_bits_swapped``      ``open_epoch[5]`` and ``[4]`` into bits 12 and 13
``eco2_epoch_ungated``           the term not gated by the report kind
``eco2_long_flush_epoch_late``   the epoch one flush late for a flush that runs
                                 long
``eco2_revision_metal_id``       ``REVISION`` left at 0x0000_0103
===============================  ================================================

Revision B's faults ``silent_writes``, ``revision_unknown``,
``address_0b_read_only`` and ``long_write_code3_only`` stay in the list.
``make eco2-released-bench`` runs revision B's bench on the ECO's RTL, and
every run that fails must fail first on a changed rule, as
``eco/eco2/released_bench.txt`` lists.

``make own-checks-eco2`` runs the own checks on the ECO's top, flat timing
with revision B's lanes included. Its floorplan check holds the unused
spares as revision B's and the used ones as ``eco/eco2/spares_used.csv``
connects them, every spare and metal-ID cell fixed and dont_touch, and the
metal-ID bits on the ties of the patched copy's value (0x05). A planted
used spare that the table omits must fail it. Revision B's top is still
checked against its own value, 0x03.

The hand-off gives ECO 2's top with revision B's lane, the spare map with
the used spares marked and the pool that remains, the metal-ID cells at
0x05, and the list of changed masks from a layer-by-layer comparison of
revision B's and ECO 2's GDS. The record says which of the ECO's changed
places fell in the windows that the sign-off DRC drew.

20 Revision C: the 1.1 GHz speed grade
======================================

Revision C is a full build of both levels with ``clk_core`` at 0.909 ns
(1.1 GHz) at SS, 0.63 V, 100 C. Its function is release 1.5's: ECO 2's
change is part of the RTL, ``REVISION`` reads 0x0000_0105, and the spare
clusters and the metal-ID row are built again with every spare free. A part
closed at 1.1 GHz also serves the 1.0 GHz grade, so no 1.0 GHz build is
kept. Every other target of release 1.5 stands.

20.1 Clocks and bounds
----------------------

Every period comes from ``constraints/periods.sdc``, which each constraint
file of both levels sources, and every bound below is worked out there.
The sign-off design and limits files must give the same periods (``make
own-periods``).

====================================  ==========  =========================================
Item                                  Value       Derivation
====================================  ==========  =========================================
``clk_core``, functional              909 ps      the speed grade
``clk_fab``                           1,333 ps    unchanged
shift, every clock                    10 ns       unchanged
crossings between the clocks          909 ps      the shorter functional period
reset ports to their synchronizers    1,818 ps    two core periods
reset ports, shift mode               4,818 ps    3.0 ns outside and two core periods
====================================  ==========  =========================================

The crossing bound keeps two Gray bits launched one core cycle apart in
order at either clock. The reset ports' arrival already holds their 500 ps
budget after the mean clock arrival, about 380 ps at the top, so one period
would leave no time for the wire; a reset is held for at least 16 ns.

20.2 Fixes
----------

Release 1.5 read at 0.909 ns failed by 47.8 ps in the lane, 40.5 ps at
revision B's top and 81.1 ps flat. Each path group was fixed at its cause.

=================================  =============================================================
Group                              Fix
=================================  =============================================================
result port                        two-entry register slice (section 2.1); ``result_tready``
                                   loads only its registers
window loop                        five copies of the advance select register, four for the ID
                                   quarters and one for mask, tail and last
staging memory clock gates         two copies of the waiting flag, and the waiting task's
                                   length flags stored with it; the enables stay the accesses
lane probe unit                    the range check and the open-request count without a carry
                                   through all their bits (section 4.1)
staging address, compare           SLVT on the failing paths in setup repair
pipeline, reducer, hub cache,
crossbar FIFO, decoder
lane port paths                    budgets from the top's measured times (section 20.3)
=================================  =============================================================

Every copy keeps its reset and scan. The lane's additions, twelve copies,
two counter flops and four flags, fit without moving its placed
utilization out of its band. The round trip stays at 6 cycles and the merge
excess at 6. No third prefetch entry, lookahead compare, cache register or
corner stage was needed. Three own checks hold the new internal rules on the
RTL and the final netlists (section 16): each copy equals its original on
every edge, no staging memory's chip enable is high on an edge that its gate
removed, and no probe answer follows its task's count.

20.3 Lane port budgets
----------------------

The lane's budgets are the latest and earliest outside times that the top
was measured to give at each lane pin, flat at SS and FF against the lane's
mean clock arrival, over five builds, with some margin.

====================================  ==========  ==========  ==========
Pins                                  Latest      Budget      Minimum
====================================  ==========  ==========  ==========
``stage_*``, ``task_*``               545.7 ps    570 ps      10 ps
``probe_rsp_*``, ``probe_credit``     609.9 ps    660 ps      10 ps
``rst_core_n``                        678.7 ps    660 ps      0 ps
``count_*`` (output)                  567.7 ps    600 ps      0 ps
``probe_req_*`` (output)              646.4 ps    660 ps      0 ps
scan ports                            n/a         600 ps      0 ps
====================================  ==========  ==========  ==========

The top is repaired against the lanes' timing views, so its share moves
between builds, up to 315 ps at the reset. One build's reset time is above
the 660 ps budget, which is the largest that left the lane's reset pin
register a window between setup and hold. The reset keeps a minimum of 0,
because in shift mode the tester drives it straight into that register.
Flat timing checks the whole path in every build. In the layout's
constraints ``scan_en`` and ``scan_in`` carry no setup check, as at the top.
The cut is safe because both carry data only in shift mode, and sign-off's
shift mode times them at 10 ns with the scan ports' 3.0 ns outside: setup
and hold from ``scan_en`` to the SE pin of every scan flop and clock gate,
and from ``scan_in`` to the first flop of each chain, at both levels and on
both tops, each top's ``scan_en`` load against its own clock. In the
functional mode ``scan_en`` is held at 0. The timing views of both levels
are written without the cut, so they carry the scan ports' setup arcs for
the level above.

20.4 Threshold voltages and repair
----------------------------------

Synthesis maps to LVT and RVT. Setup repair, from the placement on, may
swap or size a cell on a failing path to SLVT, while the clock tree, hold
repair and the placer keep to LVT and RVT. The placer's own timing buffers
and sizes are not kept, because at 0.909 ns they took the lane's placement
to 55.0%. A lane stage after detailed routing swaps the cells of setup paths
under the flow's 20 ps margin to SLVT, up to 10% of the cells, leaving
hold delay cells and cells with under 25 ps of hold slack alone, and runs
one repair round with an incremental route where an end is still short.
The leakage stage then swaps LVT cells with slack to RVT as before. The
SLVT share is at most 25% at each level; the release build has 0.2% in the
lane and 5.0% at the top.

20.5 Placement and routing
--------------------------

The outlines, pins, macro places, channels, bumps, spare clusters and
metal-ID row are revision B's. In the lane the placer swells cells until
routes need at most 85% of the tracks (90% before), the strip kept clear
along each memory column's face is 3.0 um wide (2.0 um), and the global
router holds back 5% of the tracks above M2 (10%). Each change answered an
edge over capacity by one track in a build at 0.909 ns, and the lane routes
with no overflowed edge at the release seed and at seeds 2 to 6.

20.6 Results
------------

The sign-off runs of the release build (runs L29 and T38) give the
following figures at 0.909 ns.

==============================  ====================  ====================
Figure                          Lane                  Top
==============================  ====================  ====================
setup slack, SS                 +38.7 ps              +52.2 ps
hold slack, FF                  +6.2 ps (shift),      +13.7 ps
                                +11.8 ps (func)
flat setup (SS) / hold (FF)     n/a                   +47.6 / +13.9 ps
power, workload                 33.8 mW (goal 38.0)   221.4 mW (goal 250.0)
static IR drop                  0.22% (share 0.5%)    1.81% (share 2.5%)
placed utilization              52.4%                 n/a
SLVT share                      0.2%                  5.0%
probe round trip, merge excess  merge excess 6        round trip 6
==============================  ====================  ====================


21 Revision D: the hub cache on the 256x64 shape
================================================

The second memory release withdraws fakeram_256x128 for the yield cause that
withdrew the 256x256 (section 5.1). Revision D holds the hub bitmap cache in
sixteen fakeram_256x64 banks with the same 262,144 bits and the same probe
round trip, and is a full build of both levels with ``clk_core`` at
0.909 ns. Its function is release 1.6's exactly, and ``REVISION`` still reads
0x0000_0105, because nothing seen at the ports changes. The lane's RTL,
constraints and flow are revision C's, and every target of release 1.6
stands.

21.1 Choice of shape
--------------------

The candidates among the listed single-port shapes compare as follows, with
the banks that a slot and the whole cache take.

===============  =============  ====  =====  ==============  ===============
Shape            Size, um       Slot  Cache  Bank select     Stated power
===============  =============  ====  =====  ==============  ===============
fakeram_256x64   16.72 x 42.00  4     16     4:1, bits 7:6   16 x 4 = 64 mW
fakeram7_256x32  8.36 x 42.00   8     32     8:1             32 x 4 = 128 mW
fakeram7_128x64  16.72 x 21.60  8     32     8:1, and a      32 x 4 = 128 mW
                                             7-bit word
===============  =============  ====  =====  ==============  ===============

The 256x64 is used. It keeps the depth of 256 words, so the word index
i[15:8] and the 256 beats of a fill stay as they were, and it needs the fewest
macros, the narrowest bank select and the least stated power. Its footprint is
half that of the 256x128, so sixteen banks take exactly the area of the eight
that they replace. The kit's Liberty views give the 256x64 the 256x128's
leakage (128.9 uW) and clock-pin energy (1.345 pJ on each edge) for each
macro.

21.2 Function and bank map
--------------------------

Slot s is held in banks 4s to 4s+3. Bank 4s+b is the instance
``u_probe_path.u_cache.g_slot[s].g_bank[b].u_bank.u_macro``, behind the
wrapper ``sie_mem_256x64`` with a clock gate of its own, and the project's
model of the shape is ``rtl/models/fakeram_256x64.sv``. For the bit index
i = ID - ``RANGE_BASE``, bank 4s + i[7:6] holds the bit at position i[5:0]
of its word i[15:8]. Fill beat k writes word k of all four banks of its slot
in one cycle, each bank taking 64 bits of the beat as listed below.

====  ======  =========================  ============  ===========
Bank  i[7:6]  Fill beat bits             Column        Place
====  ======  =========================  ============  ===========
4s    0       ``fetch_tdata[63:0]``      west, MY      upper
4s+1  1       ``fetch_tdata[127:64]``    west, MY      lower
4s+2  2       ``fetch_tdata[191:128]``   east, R0      upper
4s+3  3       ``fetch_tdata[255:192]``   east, R0      lower
====  ======  =========================  ============  ===========

Bit i of a slot is therefore still bit i[7:0] of beat i[15:8], and the fill
format does not change. A probe enables only the bank that it addresses, and
a fill enables the four banks of its slot. A fill still never meets a probe
of its own slot, because it waits until the slot has no probe task in
flight. Each bank's clock gate is enabled by the bank's own access, so the
cache has 16 memory clock gates in place of 8 (section 8.1). Resets, scan
and the slot valid rules of section 6.3 are unchanged, and a reset cannot
leave a fill beat written to only some of a slot's banks, because all four
are written on one edge.

21.3 Probe round trip and timing
--------------------------------

The round trip keeps the six edges of section 4.2. The slot's bank address
register, loaded at edge 2, drives the address of all four banks, and the
addressed bank captures it at edge 3. At the same edge the read stage takes
two one-hot fields of 16 bits, ``read_high`` decoded from index bits 7:4
(the bank and the 16-bit group in its word) and ``read_low`` from bits 3:0.
Edge 4 is then one AND-OR tree over the slot's 256 output bits, followed
by the slot-to-lane select, so that no select net fans out to all 256 bits.
Revision C selected 128:1 in each bank and then 2:1 between the two banks,
and the single tree over four banks is about one level deeper.

Both Liberty views give 218 ps from clock to output and 50 ps of input
setup, so the bank itself adds no delay against revision C, whose hub cache
read group closed at +51.3 ps with SLVT in setup repair (run T37). What
changes is about 46 um more wire from the upper banks' outputs to the
select, some 8 fF and a few picoseconds, and an address register that loads
four banks in place of two. A miss in this group is fixed in the following
order.

1. Placement of the slot's select logic in the channel between its four
   banks.
2. SLVT cells in setup repair, as in revision C.
3. Only then a register after the memory, in every slot at once, which takes
   the round trip to 7 of 9 cycles.

The crossbar, the credits and the request FIFOs do not change. The RTL holds
no register after the memory, and the round trip is 6 cycles in the
probe-path bench and in the top bench's figure
``bench_probe_round_trip_cycles``. The top bench's shared-hub run takes 550
cycles and its workload 4,019 cycles, as in revision C. The top's constraints
give the memories' 10% derate to every cell that matches ``fakeram_*`` or
``fakeregfile_*``, so that no constraint names a withdrawn shape.

21.4 Floorplan
--------------

The outline, notch, pins, lanes, FIFO memories, corridors and bumps are
revision C's. Each slot has two bank columns centred on the slot's eighth of
the hub's width, with the 10 um channel between them that holds the slot's
select and the banks' hold buffers. The west column is mirrored (MY) and the
east column is not (R0), so that every bank's pin edge faces the channel.
The two banks of a column stand two M4 tracks (96 nm) apart, and the 2 um
memory halo runs around the column only. The columns stand at the following
places.

====  ==============  ==============
Slot  West column, x  East column, x
====  ==============  ==============
0     5.022 um        31.806 um
1     58.590 um       85.374 um
2     112.158 um      138.942 um
3     165.726 um      192.510 um
====  ==============  ==============

The heights and the clearance above the FIFO row are derived below.

=======================================  ===================================
Item                                     Value
=======================================  ===================================
fakeram_256x64                           16.72 x 42.00 um
column, two banks 96 nm apart            84.096 um
upper banks, flush with the top row      y = 197.760 um
lower banks                              y = 155.664 um
top of the FIFO row                      y = 151.936 um
clearance above the FIFO row             3.728 um (3.824 um in revision C)
=======================================  ===================================

A halo between the two banks of a column is not used. It would make the
column 88 um tall and put its foot below the FIFO row's top, so that slot 2's
and slot 3's columns would land on three FIFO memories (Tuamotu-SIE design
review, J1). The plan had the two banks abut. A bank's M4 blockage is wide
metal, which needs 72 nm to any other M4 shape, and the upper bank's lowest
pin (``rd_out[0]``) lies 48 nm above its edge. With the banks abutted, the
wires on those eight pins broke that spacing, and sign-off's routing check
failed on them (run T40). One track apart, the two blockages broke it. Two
tracks keep both, and the column stays within 0.1 um of 84 um. The floorplan script therefore tries each macro against those
already placed before it places it, and stops on two macros that overlap or
a macro inside another's halo. It also stops on a bank outside its column or
with its pin edge away from the channel.

The top holds 24 macros (4 lanes, 16 banks and 4 FIFO memories). With the
lanes' 16 staging memories the design holds 36 memory macros. The floorplan
check has two items for them. ``banks`` finds the sixteen banks by query and
holds them to four a slot, their orientation, a pin edge facing the channel
and the two banks of a column at most 0.2 um apart. ``macros`` counts the top's 24 macros and finds
no overlap and no macro inside another's halo. ``make top-macro-faults``
plants the faults below, and passes only when each is caught.

======================================  ======================================
Planted fault                           Outcome
======================================  ======================================
a 4 um halo between the banks of every  the floorplan stops, with FIFO memory
column                                  0 and slot 3's lower east bank
                                        overlapping by 8.360 x 0.208 um
the west columns unmirrored (R0)        the floorplan stops on the banks'
                                        orientation
a placed copy with slot 3's lower west  ``banks`` and ``macros`` both fail
bank 4 um down onto FIFO memory 1 and
slot 0's upper east bank mirrored
======================================  ======================================

21.5 Grid and IR drop
---------------------

The bank block's stated power rises from 48 to 64 mW over about 214 x 84 um,
from 2.7 to 3.6 W/mm2. Revision C's top drop of 1.81% (run T38) scaled by
that ratio is about 2.4%, and the linear rule of section 14 (1.3% at
1.6 W/mm2) gives about 2.9%, both against the top's 2.5% share. Release
1.2's worst drop lay at FIFO memory 1, under slot 3's banks. The grid over
the banks is therefore designed for the new density from the start, and the
banks get a macro grid of their own, joined to the core grid's M8. The
straps are listed below by width and pitch.

=====  ===================  ===================  ===================
Layer  Core grid            Cache banks          FIFO memories
=====  ===================  ===================  ===================
M5     0.120 um, 5.4 um     0.312 um, 0.96 um    0.312 um, 1.2 um
M6     0.288 um, 5.4 um     0.288 um, 2.7 um     none of their own
M7     0.544 um, 10.8 um    0.544 um, 5.4 um     none of their own
=====  ===================  ===================  ===================

The grid script finds the masters of the banks and of the FIFO memories by
query, the banks as the hardened blocks under the cache. The grid of the
lanes and of the hub's logic is revision C's, and so are the bumps. The aim
is a drop of at most 2.2% at the top against the 2.5% share. Sign-off read
1.84% at the top in run T41, with its worst places outside the bank block,
and the run record shows the IR map of the northwest.

21.6 Power
----------

Sign-off adds each macro's stated power to its view's own power, so the
stated cache power rises from 8 x 6 = 48 mW to 16 x 4 = 64 mW in the power
figure as well as in the IR analysis. The eight more banks add about 1.0 mW
of leakage, and a fill beat clocks four banks in place of two, about 1.4 nJ
more for each fill of 256 beats. A probe clocks one bank, as before. The
engine is therefore expected at about 240 mW at 0.909 ns against its
250.0 mW goal (221.4 mW in run T38), and the lane's power does not change.

The 4 mW rests on a reading of the requirements, which give 6 mW only to the
64x256 and the 256x128 and 4 mW to any smaller single-port macro. The 256x64
has half the bits and half the area of the 256x128, and half the area of the
64x256 with a quarter of its word width, so it takes 4 mW, although its bit
count equals the 64x256's. The top's locked limits state
``macro_mw.fakeram_256x64 = 4.0`` with that reason
(``signoff/sie_top.limits.toml``). Both goals are sensitive to the reading.
At 6 mW each the cache would state 96 mW, and the engine would be about
272 mW against 250.0 mW. The plan scaled the top's drop to about 3.4% at
6 mW; a drop analysis of the release layout with 6 mW banks, made to compare
grids and not kept, read 1.91%, since the top's worst drop lies outside the
bank block. The power goal is therefore what the reading decides.

21.7 Results
------------

Revision D's figures come from the sign-off runs L32 and T41 of a fresh
clone at 0.909 ns, beside revision C's L29 and T38. The lane's layout is
L29's. Figures that rest on the memories' typical views are estimates.

=================  ===========  ===========  ===========  ===========
Figure             Lane, L29    Lane, L32    Top, T38     Top, T41
=================  ===========  ===========  ===========  ===========
setup slack, SS    +38.7 ps     +38.7 ps     +52.2 ps     +53.8 ps
hold slack, FF     +6.2 ps      +6.2 ps      +13.7 ps     +13.5 ps
flat setup (SS)    n/a          n/a          +47.6 ps     +50.3 ps
flat hold (FF)     n/a          n/a          +13.9 ps     +13.5 ps
power, workload    33.8 mW      33.8 mW      221.4 mW     239.9 mW
static IR drop     0.22%        0.22%        1.81%        1.84%
cell area, routed  2,111.2 um2  2,111.2 um2  2,899.6 um2  3,059.3 um2
probe round trip   n/a          n/a          6 cycles     6 cycles
macros             4            4            16           24
=================  ===========  ===========  ===========  ===========

The goals are 38.0 and 250.0 mW for power, 0.5% and 2.5% for the IR drop,
and 9 cycles for the round trip. The lane's hold slack is its worst in
either mode. The top holds 24 macros and the lane 4.

22 Release 1.8: the engine in a rectangle
=========================================

The accelerator's next tile places the fetch engine along the engine's west
edge instead of in a notch, so the engine's slot there is a rectangle.
Release 1.8 adds that derivative as a level of its own, ``sie_top_rect``,
beside ``sie_lane`` and the L, ``sie_top``. Both tops are built by one flow
from one synthesized netlist of the module ``sie_top`` and the same hardened
lane, with revision D's RTL, function, constraints, port budgets and
``REVISION`` (0x0000_0105). Each top has its own outline, floorplan, pins,
grid, bumps, spare clusters, metal-ID row and hand-off views, set by its own
settings (``flow/top/settings.tcl`` for the L, with
``flow/top/sie_top_rect.tcl`` read after it for the rectangle). Every target
of release 1.7 stands for both.

22.1 Names
----------

The RTL module is ``sie_top`` in the rectangle too, and so is every file
that sign-off reads, because the locked top bench instantiates it. The
rectangle's hand-off views are renamed from its signed-off files, so that a
chip that reads both tops keeps two masters.

=====================  ==========================================================
Item                   Name
=====================  ==========================================================
level                  ``sie_top_rect``, configuration ``signoff/sie_top_rect.toml``
module                 ``sie_top``, in the RTL, netlist, DEF and GDS that sign-off reads
hand-off views         ``sie_top_rect``: LEF macro, Liberty library and cell, GDS top
                       cell, netlist module, DEF design and SPEF design
results folder         ``build/sie_top_rect``, a level of its own and not an ECO
lane                   ``sie_lane`` as released, one build for both tops
=====================  ==========================================================

22.2 Outline
------------

The rectangle is the L's three arms set in one column: the south arm, the
hub band and the north arm. Its width is the L's west half and its height
three arms of 119.90 um and the 0.54 um margin under the north edge. The
outline is the tile's slot and never grows, and the locked ceiling of
77,230.0 um2 is under one row more than the slot.

===========================  ==================================
Item                         Value
===========================  ==================================
die                          214.236 x 360.240 um (77,176.4 um2)
core                         214.236 x 359.700 um
south arm, lanes 2 and 3     y = 0 to 99.900 um, MX
south corridor               y = 99.900 to 119.900 um
hub band                     y = 119.900 to 239.800 um
north corridor               y = 239.800 to 259.740 um
north arm, lanes 0 and 1     y = 259.740 to 359.640 um, R0
lane channels                11.862 um (x = 101.034 to 112.896 um)
===========================  ==================================

Each arm's lanes stand a channel apart and flush with the east edge, and
their ports face the corridor next to the hub band. The floorplan check
holds the rectangle to the size above within one database unit, the
channels to at most 12 um and the corridors to at least 19.4 um.

22.3 Floorplan
--------------

The hub band is the L's hub quadrant. Revision D's bank block stands
against the north corridor at the L's places (section 21.4): eight columns
of two fakeram_256x64 banks, centred on the eighths of the die's width,
upper banks at y = 197.760 um and lower banks at y = 155.664 um. The four
FIFO memories move from the inside corner to the west end of the FIFO row,
at y = 123.936 um, unmirrored (R0) with their pins west. Memory 0 faces the
fetch pins across 12 um, and each of the others faces the 10 um channel that
the memory before it leaves.

==============  =============  ===========
FIFO memory     x              Orientation
==============  =============  ===========
0               12.042 um      R0
1               30.402 um      R0
2               48.762 um      R0
3               67.122 um      R0
==============  =============  ===========

The north arm's wires cross the bank block on M7 and through the slot
channels and the gaps between slot pairs, since M6 runs east to west and the
banks' M5 straps leave few tracks over a bank. The result slice stands in
the channel between lanes 0 and 1, under the result pins (121 of its 122
cells after placement). The top holds 24 macros, and the design 36 memory
macros. The floorplan stops on a macro overlap or a macro inside another's
halo, as for the L. The fallback of the plan, the bank block split into two
rows of eight, was not needed.

The spare clusters are laid over the hub band with both corridors, and two
stand in the channel between lanes 0 and 1 for the result slice. The band's
grid is eleven cells across, so that one cell's centre falls in the gap
between slots 1 and 2, where the placer puts reducer registers. The build
holds 42 clusters, and every register of the top is within 23.3 um of one
(the limit is 30 um). The metal-ID row and the memory gates' keep-outs
follow the same rules as the L's.

22.4 Pins
---------

The requirements' pin sides hold: results on the top edge, clocks and scan
on the left edge, and the fetch stream where the fetch engine abuts, here
the west edge. The clock pins therefore stand on the west edge beside the
hub band's logic, with the fetch pins.

===========================  =====  ===============================  ==========  ==============================================
Edge                         Layer  Span                             Pitch       Pins, first to last
===========================  =====  ===============================  ==========  ==============================================
west, x = 0                  M4     y = 100.236 to 149.772 um        0.192 um    ``fetch_tdata[192]`` to ``[255]``, ``[128]`` to
                                                                                 ``[191]``, ``[64]`` to ``[127]``, ``[0]`` to
                                                                                 ``[63]``, ``fetch_tvalid``, ``fetch_tlast``,
                                                                                 ``fetch_tready``, from south to north
west, x = 0                  M4     y = 150.012 to 155.340 um        0.144 um    ``scan_in[15:0]``, ``clk_core``, ``clk_fab``,
                                                                                 ``rst_core_n``, ``rst_fab_n``, ``test_mode``,
                                                                                 ``scan_en``, ``scan_out[15:0]``
north, y = 360.240 um        M5     x = 102.060 to 111.852 um        0.144 um    ``result_tdata[63:0]``, ``result_tuser[1:0]``,
                                                                                 ``result_tlast``, ``result_tvalid``,
                                                                                 ``result_tready``, from west to east
===========================  =====  ===============================  ==========  ==============================================

The fetch groups run from group 3 at the south to group 0 at the north, each
from bit 0 up like its memory's data pins. Each group runs east along the
south corridor and turns north into its memory's channel, and the lower
groups go farther, so no two groups cross. The floorplan check holds every
port to its edge and window and the groups to this order.

22.5 Grid, bumps and IR drop
----------------------------

The grid of the lanes, the hub's logic, the banks and the FIFO memories is
revision D's (section 21.5), laid over the rectangle. On the 50 um pitch
with 16 um pads, four bump columns fit in the width and seven rows in the
height, against the L's 35 VDD and 26 VSS bumps.

======  =====  ==============================  ==================
Rail    Bumps  First bump centre               Columns x rows
======  =====  ==============================  ==================
VDD     28     (28.0, 22.0) um                 4 x 7
VSS     28     (23.0, 47.0) um                 4 x 7
======  =====  ==============================  ==================

The VDD columns start on the VDD strap that centres them best across the
width, and the VSS array keeps the L's offset, half a strap pitch west and
half a bump pitch north, so that every pad lies over an M9 strap of its own
rail. Each VDD bump carries about 25% more current than in the L, and
T41's 1.84% scaled by 35/28 gives about 2.3% against the top's 2.5% share.

The layout tool's drop analysis on the grid stage (``make top-grid-drop``)
reads the grid before placement, with each part's power from T41's sign-off
and the top's cells spread over the rows. It read the L at 1.82% on VDD
against sign-off's 1.84%, and the rectangle at 1.88% on VDD at FIFO memory
2, under the 2.2% at which straps would be added, so the rectangle's grid
needs none. The worst spot moves west with the FIFO memories, midway between
the bump columns at x = 28 and 78 um. The scaling above was too pessimistic,
because the L's worst spot was set by the notch's corner rather than by the
bump count.

22.6 Results
------------

The figures below come from the sign-off runs L34, T43 and R1 of one fresh
clone at 0.909 ns, with the project's own checks in the same run. The lane's
layout is L29's and the L's is T41's. Figures that rest on the memories'
typical views are estimates.

=================  ============  ============  ============
Figure             Lane, L34     L, T43        Rectangle, R1
=================  ============  ============  ============
setup slack, SS    +38.7 ps      +53.8 ps      +55.0 ps
hold slack, FF     +6.2 ps       +13.5 ps      +13.0 ps
flat setup (SS)    n/a           +50.3 ps      +50.3 ps
flat hold (FF)     n/a           +13.5 ps      +13.0 ps
power, workload    33.8 mW       239.9 mW      239.4 mW
static IR drop     0.22%         1.84%         1.88%
cell area, routed  2,111.2 um2   3,059.3 um2   2,974.1 um2
die, bounding box  10,093.3 um2  105,378 um2   77,176 um2
probe round trip   n/a           6 cycles      6 cycles
=================  ============  ============  ============

The goals are 38.0 and 250.0 mW for power, 0.5% and 2.5% for the IR drop,
9 cycles for the round trip, and 105,385.0 and 77,230.0 um2 for the dies'
bounding boxes; the L's own area, less the notch, is 78,494.5 um2. The
lane's hold slack is its worst in either mode.
