.. ==========================================================================
.. interface.rst: ports, packets, registers and results
.. ==========================================================================

==============================
Tuamotu-SIE interface
==============================

1 Engine ports
==============

The engine ``sie_top`` takes a 256-bit AXI4-Stream on ``clk_fab`` and returns
64-bit result messages on ``clk_core``. The two clocks are asynchronous. The
ports are listed in the following table.

==================  =====  =====  =========  =========================================
Port                Dir    Width  Clock      Function
==================  =====  =====  =========  =========================================
``clk_core``        in     1                 core clock, 1.000 ns
``clk_fab``         in     1                 fabric clock, 1.333 ns
``rst_core_n``      in     1      async      core domain reset, active low
``rst_fab_n``       in     1      async      fabric domain reset, active low
``fetch_tdata``     in     256    clk_fab    stream beat, eight 32-bit words
``fetch_tvalid``    in     1      clk_fab    beat valid
``fetch_tlast``     in     1      clk_fab    last beat of a packet
``fetch_tready``    out    1      clk_fab    beat accepted when high with tvalid
``result_tdata``    out    64     clk_core   result message
``result_tvalid``   out    1      clk_core   message valid
``result_tlast``    out    1      clk_core   always 1 with tvalid (one-beat messages)
``result_tuser``    out    2      clk_core   message kind (section 4)
``result_tready``   in     1      clk_core   message taken when high with tvalid
``scan_en``         in     1                 scan shift enable
``test_mode``       in     1                 test mode (reset bypass)
``scan_in``         in     16                scan chain inputs
``scan_out``        out    16                scan chain outputs
==================  =====  =====  =========  =========================================

Word ``k`` of a beat is ``fetch_tdata[32k+31:32k]``. Both streams follow
AXI4-Stream: a beat moves on a rising edge where valid and ready are both high,
and valid, once high, holds its data until the beat moves.

2 Packets
=========

Every packet starts with a header beat. Word 0 of the header gives the type in
bits 3:0 and the hub flag in bit 4. All other header bits not named below are
ignored.

=====  ================  ===============================  =========================
Type   Packet            Header words                      Beats, header included
=====  ================  ===============================  =========================
1      task              1 vertex u, 2 vertex v,           merge: 1 + ceil(la/8) +
                         3 la (bits 15:0),                 ceil(lb/8);
                         4 lb (bits 15:0)                  probe: 1 + ceil(lb/8)
2      fill              1 slot (bits 1:0)                 257
3      configuration     1 address (bits 7:0),             1
       write             2 data
4      configuration     1 address (bits 7:0)              1
       read
5      flush             none                              1
=====  ================  ===============================  =========================

A task with the hub flag clear is a merge task. Its list a (the neighbors of u,
``la`` IDs) follows the header, then its list b (the neighbors of v, ``lb``
IDs). A task with the hub flag set is a probe task: u is the hub, and only list
b follows. Its ``la`` field is ignored. IDs are 32-bit unsigned and strictly increasing within a list. List
beats carry eight IDs each in word order, and the unused words of a list's last
beat are ignored. A list of 0 IDs takes no beat.

A fill writes the 65,536-bit bitmap of one cache slot. Data beat ``k`` (0 to
255) holds bit index ``256k + j`` in ``fetch_tdata[j]``.

The fetch engine is reset with ``rst_fab_n``, so the first beat after that
reset is a header.

2.1 Length check
----------------

The decoder compares the header's beat count with ``fetch_tlast``.

* A packet whose ``fetch_tlast`` comes early is cut. A cut task is finished
  with count 0 and the error flag, a cut fill leaves its slot invalid, and a
  cut configuration packet has no effect. An error report (code 2) is sent.
* A packet that runs long takes effect as if it had ended at its expected
  length. The extra beats up to ``fetch_tlast`` are dropped and an error
  report (code 3) is sent.
* A header of an unknown type (0, 6 to 15) is dropped with the beats up to
  ``fetch_tlast``, and an error report (code 1) is sent, with no other report.

A packet that sends its own message and also runs long sends that message
first and the code 3 report after it. A stream FIFO clear (section 9) draws
no report, so a packet that it cuts draws no code 2. Reports that the decoder
had decided before the clear still leave, including a code 3 found at the
header of a one-beat packet or at the last expected beat.

2.2 Task errors
---------------

A task is finished with count 0 and the error flag, without using a lane, when
``la`` (merge) or ``lb`` exceeds the degree threshold register, or when a probe
task's hub u has no valid slot (even with ``lb`` = 0). Its list beats are read
and dropped. Such a task counts toward its epoch like any other. A task is
checked, and looks up its slot, when the decoder acts on its header, after
every earlier packet.

3 Registers
===========

Configuration packets reach the registers below. Addresses not listed are
unknown: a read returns data 0 with the error bit, and a write is dropped with
an error report (code 4).

=======  ====================  ====  =======  =========================================
Addr     Register              Kind  Reset    Function
=======  ====================  ====  =======  =========================================
0x00     ``DEGREE_THRESHOLD``  RW    512      longest list accepted, bits 9:0; a write
                                              whose 32-bit data exceeds 512 stores
                                              512
0x01     ``RANGE_BASE``        RW    0        first vertex of the bitmaps' 64K range
0x04-07  ``SLOT_HUB0-3``       RW    0        hub vertex of slot 0 to 3
0x08     ``SLOT_VALID``        RO    0        bit s: slot s holds a valid bitmap
0x09     ``EPOCH``             RO    0        number of the open epoch, bits 7:0
0x0A     ``REVISION``          RO    0x105    bits 15:8 major release (1), bits 7:0
                                              minor release (5) of the last change
                                              of function
=======  ====================  ====  =======  =========================================

A write of ``RANGE_BASE`` waits until no task is in flight (dispatched and not
yet counted) and then clears every slot valid bit. A write of ``SLOT_HUBs``
waits until slot s has no probe task in flight and then clears the valid bit of
slot s, so the table entry is written before the slot's fill. A write to
``SLOT_VALID``, ``EPOCH`` or ``REVISION`` has no effect and draws an error
report (code 5), which follows the rules of a code 4 report. A read returns the
register's value when the decoder takes the packet. ``REVISION`` reads with the
unknown bit clear, also in the first cycle after either reset ends.

``REVISION`` gives the release that last changed the engine's function, not
the release of the layout. Release 1.5 changes the error report (section
4.1) and reads 0x0000_0105. Releases 1.3 and 1.4 read 0x0000_0103, since
revision B (release 1.4) changed no function. Bits 31:8 are constant logic.
Bits 7:0 come from eight pairs of tie cells, one high and one low for each
bit, so a metal-only ECO can change the minor release by moving a bit's
wire from one tie to the other (Tuamotu-SIE specification, section 18.3).
Release 1.5 moved bits 1 and 2 in this way.

The map above is that of releases 1.3 to 1.5, which differ only in the
value of ``REVISION``. Release 1.2 differs at the addresses below.

=========================================  ==================  ==================
Access                                     Release 1.2         Release 1.3
=========================================  ==================  ==================
read of 0x0A                               data 0, unknown     0x0000_0103,
                                           bit set             unknown bit clear
one-beat write to 0x08 or 0x09             no effect, no       no effect, code 5
                                           report
write to 0x08 or 0x09 that runs long       code 3              code 5, then code 3
one-beat write to 0x0A                     code 4              code 5
write to 0x0A that runs long               code 4, then 3      code 5, then code 3
=========================================  ==================  ==================

Every other address and packet is unchanged: 0x02, 0x03 and 0x0B to 0xFF are
unknown in both releases.

4 Result messages
=================

Each message is one beat with ``result_tlast`` high. Messages leave in the order
of the packets that caused them.

============  ======  =================================================================
Kind          tuser   tdata
============  ======  =================================================================
epoch total   0       47:0 sum of the epoch's task counts, 55:48 epoch number,
                      63 error flag (a task of the epoch finished with the error flag)
read-back     1       31:0 register value, 39:32 address, 63 unknown address
error report  2       3:0 code, 7:4 packet type, 15:8 epoch of the packet (section 4.1)
============  ======  =================================================================

Bits not named are 0. Error codes: 1 unknown type, 2 packet ends early,
3 packet runs long, 4 write to an unknown address, 5 write to a read-only
register (release 1.3 on). The packet type of an error report is the header's
type field.

4.1 Epoch of an error report
----------------------------

In release 1.5 bits 15:8 of an error report give the epoch of the packet
that drew it, which is the value of ``EPOCH`` when the decoder took the
packet's header. It counts the flushes that the decoder took before the
packet, modulo 256. It is 0 after a core reset, and a fabric reset alone
does not change it. The table gives the epoch for each code and kind of
packet.

====  ======================================  ==============================================
Code  Packet                                  Epoch in bits 15:8
====  ======================================  ==============================================
1     header of an unknown type (0, 6 to 15)  the header's
2     task or fill that ends early            the header's
3     task, fill, configuration write or      the header's, also where the code 3 report
      read that runs long                     follows the packet's read-back or code 4 or
                                              5 report
3     flush that runs long                    the epoch that the flush closes, which is the
                                              header's. The report leaves after that
                                              epoch's total.
4     write to an unknown address             the header's
5     write to a read-only register           the header's
====  ======================================  ==============================================

A report keeps its epoch while it waits behind an outstanding flush total
or for queue space with ``result_tready`` low. A report of a packet that
follows a flush therefore carries the new epoch, and it leaves after the
total of the epoch before. Read-backs and epoch totals do not change.

The table compares what releases 1.3 and 1.4 send with release 1.5.

======================================  ======================  ======================
Item                                    Releases 1.3 and 1.4    Release 1.5
======================================  ======================  ======================
error report, ``result_tdata[15:8]``    0                       epoch of the packet
read of ``REVISION`` (0x0A)             0x0000_0103             0x0000_0105
======================================  ======================  ======================

Every other message bit, register and rule is the same in the three
releases.

4.2 Result stream latency
-------------------------

In release 1.6 a two-entry register slice stands between the count reducer's
message queue and the result ports, so that ``result_tready`` reaches only the
slice and ``result_tdata``, ``result_tuser`` and the valid register leave from
registers. Every message therefore reaches the port one ``clk_core`` cycle
later than in release 1.5, and the stream still moves one beat a cycle while
``result_tready`` is high. Messages keep their order and content. The table
compares the two releases.

=============================================  ===========  ===========
Item                                           Release 1.5  Release 1.6
=============================================  ===========  ===========
edges from the queue taking a message to the   1            2
first edge at which its beat can move
beats a cycle with ``result_tready`` high      1            1
messages that the queue and the slice hold     3            5
while ``result_tready`` is low
=============================================  ===========  ===========

The reset rule of section 9 holds in both releases.

5 Epochs and flush
==================

Tasks are counted in the open epoch, which starts at number 0 after a core
reset. A flush closes the open epoch and opens the next (number + 1, modulo
256). The closed epoch's total is sent once every one of its tasks is counted.
A flush that arrives while an earlier flush's total is still outstanding waits,
and so does every packet that sends a message (configuration read, or any
packet that draws an error report), so results keep packet order.

6 Hub bitmap cache
==================

The cache holds four slots of 65,536 bits, 262,144 bits in all, in sixteen
``fakeram_256x64`` banks of 256 words of 64 bits. For a vertex ID the bit
index is ``i = ID - RANGE_BASE`` (32-bit, modulo 2^32), and IDs with
``i >= 65536`` are misses without a probe. Slot s uses banks 4s to 4s+3, and
index i is held in bank ``4s + i[7:6]``, word ``i[15:8]``, bit ``i[5:0]``.
Fill beat k writes word k of the slot's four banks in one cycle, bank 4s+b
taking ``fetch_tdata[64b+63:64b]``, so the fill format of section 2 holds
unchanged. Releases 1.0 to 1.6 held the same bits in eight
``fakeram_256x128`` banks, and release 1.7 changes nothing seen at the ports.
The probe round trip stays at 6 ``clk_core`` cycles without contention
(section 8).

A probe task uses the lowest-numbered valid slot whose ``SLOT_HUBs`` equals its
hub u. A fill waits until its slot has no probe task in flight, clears the
slot's valid bit at its header, and sets it after data beat 255 is written.

7 Lane ports
============

``sie_lane`` sits between the dispatcher, the probe crossbar and the count
reducer. Every input and output passes through a register inside the lane,
so an input acts one cycle after it is seen at the pin. All are on
``clk_core``. In the functional mode an input in the first cycle in which
``rst_core_n`` is seen high is ignored.

=====================  =====  =====  ===============================================
Port                   Dir    Width  Function
=====================  =====  =====  ===============================================
``clk_core``           in     1      clock
``rst_core_n``         in     1      synchronous reset, active low
``test_mode``          in     1      reset taken from the pin, not its register
``scan_en``            in     1      scan shift enable
``scan_in``            in     3      scan chain inputs
``scan_out``           out    3      scan chain outputs
``stage_valid``        in     1      write one 8-ID beat into staging
``stage_half``         in     1      ping (0) or pong (1) half
``stage_list``         in     1      list a (0) or list b (1)
``stage_addr``         in     6      word in the list, IDs 8w to 8w+7
``stage_data``         in     256    eight IDs, word order
``task_valid``         in     1      start the task staged in ``task_half``
``task_half``          in     1      half of the task
``task_probe``         in     1      0 merge, 1 probe
``task_len_a``         in     10     IDs in list a (merge)
``task_len_b``         in     10     IDs in list b
``task_slot``          in     2      cache slot (probe)
``task_base``          in     32     ``RANGE_BASE`` for the task (probe)
``task_epoch``         in     1      epoch tag, returned with the count
``probe_req_valid``    out    1      one probe request
``probe_req_slot``     out    2      slot of the request
``probe_req_index``    out    16     bit index i
``probe_credit``       in     1      one request credit returned
``probe_rsp_valid``    in     1      answer to the oldest open request
``probe_rsp_hit``      in     1      the bit was 1
``count_valid``        out    1      a task finished
``count_half``         out    1      its half, now free
``count_value``        out    10     matches or hits, 0 to 512
``count_error``        out    1      error flag
``count_epoch``        out    1      epoch tag of the task
=====================  =====  =====  ===============================================

7.1 Lane rules
--------------

* A half is busy from the first ``stage_valid`` of its task to ``count_valid``
  for it. The dispatcher writes only a free half, and gives ``task_valid``
  only after the last beat of the task's lists. Staging writes to one half
  never meet the merge's reads of the other, because each half has its own
  memories.
* Tasks run in the order of their ``task_valid``. At most two are held, one
  in each half.
* A merge counts the IDs common to lists a and b. Once started on an idle
  lane it gives ``count_valid`` within ceil(la/W) + ceil(lb/W) + 10 cycles,
  W being ``WINDOW_IDS``.
* A probe task reads list b in order. Each ID with ``i < 65536`` gives one
  request, one a cycle while the lane holds a credit. The lane starts with 8
  credits after reset. Other IDs are misses. The count is the number of
  answers with ``probe_rsp_hit`` high. On an idle lane, at either width,
  ``count_valid`` follows the last answer within 4 cycles and the last
  request within n + 2 cycles, n being the IDs of list b after it,
  whichever is later, and follows ``task_valid`` within lb + 6 cycles when
  the task makes no request.
* A task with ``task_len_a`` (merge) or ``task_len_b`` above 512 gives count 0
  with ``count_error`` high and reads nothing, at either width within 6
  cycles of ``task_valid`` or of the count of the task before it, whichever
  is later.
* Answers come in request order and are never refused. ``count_valid`` is
  never refused either.
* ``count_half``, ``count_value``, ``count_error`` and ``count_epoch`` hold
  their values between ``count_valid`` pulses, and ``probe_req_slot`` and
  ``probe_req_index`` between requests. A reset sets them to 0.
* The epoch tag is the low bit of the epoch number.

8 Rates
=======

Once both lists are staged, a merge of la and lb IDs takes
ceil(la/8) + ceil(lb/8) cycles plus at most 10. Each slot answers one probe a
cycle, so four lanes probing one hub share that rate round-robin, one probe in
four cycles each. The probe round trip, from the edge at which a lane's request
register launches to the edge at which its answer register captures, is 6
clk_core cycles without contention.

9 Resets
========

Each reset is asserted and released through a two-flop synchronizer of its own
domain. Each must be held low for at least 16 ns.

``rst_core_n`` clears the lanes, the dispatcher, the reducer, the configuration
registers and the slot valid bits. The bitmap contents stay but are invalid.
``result_tvalid`` is low from the second or third ``clk_core`` edge after
``rst_core_n`` falls until the reset is released. ``fetch_tready`` falls at the
second or third ``clk_fab`` edge after ``rst_core_n`` falls and stays low until
the stream FIFO clear has finished. A packet that the fabric side was taking
when the clear began is dropped through its ``fetch_tlast``, so the core
restarts at a header.

``rst_fab_n`` clears the fetch input. The core side drops every beat in the
FIFO, finishes each dispatched task that is not fully staged with count 0 and
the error flag, and leaves a cut fill's slot invalid. A task whose lists the
clear cut is finished with count 0 and the error flag, also one whose header
still waited for a lane. ``fetch_tready`` falls at the second or third
``clk_fab`` edge after ``rst_fab_n`` falls, and stays low while the fabric
domain is in reset and until the clear has finished.
