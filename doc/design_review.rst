.. ==========================================================================
.. design_review.rst: review findings, fixes and covering tests
.. ==========================================================================

==============================
Tuamotu-SIE design review
==============================

1 Review findings
=================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported only faults that they could
show with a failing case. The findings are listed below with their fixes and
the tests or runs that cover them. The sections named in the fixes are those
of Tuamotu-SIE specification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A hub-to-hub probe task stages a 2,000-ID list. Beats 64 to 249
       overwrite the 64-word half and the probe unit reads it four times. A
       merge with a threshold of 1,000 stages 700 IDs, the half is no longer
       sorted and matches are skipped. Neither count carries an error.
     - serious
     - A list holds 0 to 512 IDs. A longer one is answered with count 0 and
       the error flag, and its beats are dropped. ``DEGREE_THRESHOLD``
       saturates at 512, and the fetch engine splits longer lists into tasks
       of one epoch.
     - * ``sie_lane_tb +test=merge`` and ``+test=probe`` (0, 1, 8, 9, 512 and 513 IDs)
       * ``sie_top_tb +test=lists`` (the same lengths and a split hub-to-hub edge)
   * - R2
     - Slot 0 is filled for hub H with base 0 and the base is rewritten to
       65,536. Probe task (H, v) with N(v) = {100, 200} counts both IDs as out
       of range and returns 0 instead of 2, without an error.
     - serious
     - A base write waits until no task is in flight and clears every slot
       valid bit. A probe task whose hub has no valid slot gets count 0 and
       the error flag.
     - ``sie_top_tb +test=config``, range base rewrite section
   * - R3
     - On a core reset alone ``fetch_tready`` falls two to three fabric edges
       late and the beats accepted meanwhile are erased. On a fabric reset
       alone with both pointers at 45, the write pointer jumps to 0 (five Gray
       bits) while the reset travels on another synchronizer, so the read side
       can see 83 or 115 beats and decode stale entries.
     - serious
     - The pointers are cleared only by the two-channel clear handshake
       (section 10). Each side forces empty or not ready first and waits three
       of its own cycles before trusting the other pointer. ``fetch_tready``
       falls within three fabric cycles of ``rst_core_n``, and the fabric side
       drops beats through the next ``fetch_tlast``.
     - ``sie_top_tb +test=core_reset``, ``+test=fabric_reset`` and ``+test=both_resets``, swept over the clocks' phases
   * - R4
     - A core reset cuts a 257-beat fill after beat 100, and the decoder reads
       beat 103 as a header, so every later header is read at the wrong
       offset. A list packet whose header gives 64 beats but whose
       ``fetch_tlast`` comes at beat 10 swallows the next headers as IDs.
     - serious
     - ``fetch_tlast`` is stored in a 64 x 1 register column beside the FIFO
       memories. The decoder checks each header's length against it, drops a
       packet that ends early with an error report, and discards to
       ``fetch_tlast`` after one that runs long.
     - ``sie_top_tb +test=core_reset`` (core reset at fill beats) and ``+test=framing`` (truncated
       and overlong packets of each type)
   * - R5
     - Probe task T is dispatched to lane 2 and 20 of its 38 list beats are
       staged when ``rst_fab_n`` pulses. T waits for its lists forever, slot
       1's in-use count stays 1, the next fill of slot 1 stalls the decoder
       and ``fetch_tready`` stays low. A fill cut after beat 100 leaves slot 2
       half old, half new and valid.
     - serious
     - A fabric-caused clear finishes every dispatched task that is not fully
       staged with count 0 and the error flag. A fill clears its slot's valid
       bit at its header and sets it after beat 255.
     - ``sie_top_tb +test=fabric_reset``, in mid-list, between a descriptor and its
       lists and in mid-fill, each followed by a fill of the same slot and a
       flush
   * - R6
     - With the pointer register driving the staging address, the prefetch
       refills three cycles after an advance and a list advancing alone moves
       two windows in three cycles. A merge of a = 512 and b = 8 with all of a
       below b's tail takes about 98 cycles against the 75 allowed.
     - serious
     - The memory takes its address from the loop's next-pointer value, which
       gives a two-cycle refill (section 3.2). A three-entry prefetch is the
       fallback if that path fails timing.
     - ``sie_lane_tb +test=merge`` (a = 512, b = 8), and ``merge_excess_cycles`` from ``+test=workload`` on the
       workload
   * - R7
     - The kit's model of the cache bank writes the new word ORed into the old
       one and starts at X. A 0 in a fill leaves X, and a refill for another
       hub keeps the old ones as false hits.
     - serious
     - The project has its own models of all three shapes, with a plain
       write.
     - ``sie_top_tb +test=config``, slot remap section, and the probe-path bench's refill cases
   * - R8
     - Eight 6 mW banks in one abutted row reach 3.3 to 4.3 W/mm2. Scaled
       from a drop of 1.3% at 1.6 W/mm2, that is 2.7 to 3.5% against a 2.0%
       top share. The lanes at 2.5 W/mm2 alone drop about 2.0% at the top.
     - serious (estimate)
     - The bank pairs are spread across the hub, one for each slot. The 3% is
       shared as 2.5% at the top and 0.5% in the lane (section 14).
     - IR check at both levels, with the bumps as sources at the top
   * - R9
     - Consecutive edges of one hub go to all four lanes. The slot grants one
       probe a cycle, so each lane gets one cycle in four.
     - minor
     - None. The requirements fix a 4x4 crossbar with round-robin
       arbitration. The interface states the shared rate.
     - ``sie_top_tb +test=lists``, shared hub section, and the probe-path bench's contended cases
   * - R10
     - Two flushes in a row while lane 0 holds tasks of both epochs.
       ``count_*`` must report an epoch, but ``task_*`` carries none.
     - minor
     - ``task_*`` carries the epoch tag, and ``count_*`` returns it.
     - * ``sie_lane_tb +test=merge`` (two epochs in flight)
       * ``sie_top_tb +test=lists`` (back-to-back flushes)
   * - R11
     - Every fakeram input needs about five hold buffers: 288 nets in a lane
       (1,440 buffers) and about 606 at the top (3,030). The cell estimates
       left them out.
     - minor
     - A line for them in both unit tables and in the lane's utilization
       sizing (sections 2 and 13.1).
     - cell counts in the run records
   * - R12
     - The southwest lane beside the notch spans y = 0 to 100 um, so a fetch
       pin window at y = 80 to 120 um on the notch's west edge lies partly on
       the lane, whose M1 to M6 block the pin layers.
     - minor
     - 64 data bits and the handshake at y = 100 to 120 um on that edge, the
       other 192 data bits on the notch's north edge within 50 um of the
       inside corner (section 13.4).
     - floorplan check script, pin sides

The reviewers also worked through the following and found them sound: the
window advance rule, the cache mapping, fill order and 262,144-bit capacity,
the six-edge probe round trip (eight with repeaters), the eight-credit loop,
staging and merging on separate memories, the sixteen scan chains, the lane
outline against its four memories, the L's quadrants, the corridor and
south-edge tracks, the window loop (about 740 ps), the 512-bit fan-out (about
380 ps), the fetch and result port budgets, and the 600 ps and 350 ps split
between the lane and the top.

2 Cases found in the specification
==================================

Five more cases were found when the plan was worked out in detail as the
specification. They are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - ``SLOT_HUB0`` is rewritten from hub H to hub G while slot 0 holds H's
       bitmap and is valid. A probe task for G then counts against H's
       neighbors, without an error.
     - serious
     - A write of ``SLOT_HUBs`` waits until slot s has no probe task in flight
       and clears its valid bit, so the table entry is written before the
       slot's fill (section 6.3).
     - ``sie_top_tb +test=config``, slot remap section
   * - S2
     - After a fabric reset alone the FIFO clear zeroed both pointers, but the
       core side kept trusting its synchronized copy of the old write pointer
       and read stale entries up to it.
     - serious
     - The two-channel clear handshake zeroes a pointer only when the other
       side is known to ignore it, and each side waits three of its own cycles
       after clearing before it trusts the other pointer (section 10).
     - ``sie_top_tb +test=fabric_reset`` and ``+test=both_resets``, swept resets
   * - S3
     - A fabric reset in mid-packet cleared the fabric side's in-packet bit,
       so the rest of the packet would have been taken as new packets.
     - serious
     - Settled by specification. The fetch engine is reset with
       ``rst_fab_n`` and restarts at a header.
     - ``sie_top_tb +test=fabric_reset``, resets in mid-packet
   * - S4
     - A task packet whose ``fetch_tlast`` came early left a dispatched task
       waiting for its lists, holding its lane half and its epoch, so the
       epoch total was never sent.
     - serious
     - A cut task is finished with count 0 and the error flag, and an error
       report is sent.
     - ``sie_top_tb +test=framing`` (truncated task packets, then a flush)
   * - S5
     - ``rst_core_n`` falls near a ``clk_core`` edge while a result beat is
       held. Asserted straight into the synchronous reset logic, it reaches
       some flops of the transfer before the edge and others after it, and the
       beat can leave with ``result_tvalid`` high and part of it cleared.
     - serious
     - Both reset synchronizers synchronize assertion as well as release. The
       two extra cycles are part of the minimum reset length of 16 ns
       (section 11).
     - ``sie_top_tb +test=core_reset`` and ``+test=backpressure``, resets during result transfers

3 Cases found in closure
========================

Five more cases were found after both levels had first signed off, when the
design was read as an integrator would read it. They are listed below in
the same form, with the runs of Tuamotu-SIE run records that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - With no mutant on, the top as the sign-off command reads and flattens
       it hangs the config run in its slot remap. A variable-position write
       of the dispatcher's slot record becomes a select with a negative
       start, which the simulator wraps into range, so the write is lost and
       slot 1 never goes idle. The dispatcher was therefore left out of the
       mutant runs, and no mutant tested the unit that decides the remap.
     - minor
     - Each slot record is written at a constant position under its own
       condition, a change of form proved equal to the old RTL. The
       dispatcher is drawn in the mutant runs again.
     - run F1; the sign-off command's mutant check with the dispatcher drawn
   * - C2
     - Five of 50 mutants survived the top bench, in the lane control, the
       crossbar arbiter and the packet decoder, so a fault there could pass
       every test.
     - minor
     - New bench sections: waiting tasks with a long list, slot sharing
       among equal tasks, a fabric reset while a fill header waits, long
       packets that must wait, and lanes side by side. A mutant that the
       top's ports cannot show is named with its reason in the bench.
     - run F3; ``sie_top_tb`` sections named in the fix
   * - C3
     - The lane's rule of at most one waiting task was no longer checked
       anywhere after its RTL assertion, which fired before reset in
       gate-level runs, was removed.
     - minor
     - A checker bound to every lane instance, armed once the bench has
       seen its reset end, checks the rule at the lane's pins on the RTL
       and on both netlists. A small lane bench breaks the rule on request.
     - run F2; ``make lane-task-rule``
   * - C4
     - Synthesis folded the test-mode reset bypass into the registers'
       reset logic as OA222 gates with a consensus term. In the functional
       mode the raw reset ports then reached functional registers through
       logic that case analysis cannot cut, bounded only by a 2 ns max delay
       on every path from the ports and a crossing of scheme ``other``.
       The term is masked by logic, but no check could show it.
     - minor
     - The bypass is an inverter and an AO22 cell of the kit in the
       synchronizer's wrapper. With ``test_mode`` at 0 the ports reach only
       the first stages, and the exceptions cover only those paths.
     - run T9; the sign-off command's crossings and exceptions checks
   * - C5
     - The router's crosstalk cures were off at the top and sign-off does
       not analyse crosstalk, so nothing guarded the long nets across the
       hub and into the lanes against coupling.
     - minor
     - The cures are on again. They follow wire length, mostly on the
       stream FIFO's read data, and a spacing rule or a layer range on the
       long nets removed at most 5% of their buffers. Crosstalk remains
       unanalysed, as the specification states.
     - run T10

4 Release 1.1 review
====================

Release 1.1 adds memory clock gates, register clock gates and leakage
recovery to the signed-off design. Before design work the plan for it was
reviewed by one reviewer who had only the requirements and the plan, and
who worked cases through it. The five findings below were all taken as
serious, and the plan was fixed before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - With a staging gate enabled while its half is merged or written, a
       probe task on a fully staged half gives the memory no clock edge.
       The probe unit then reads a stale word, or X after power-up, for
       every word of list b, and every probe count is wrong.
     - serious
     - Each memory's gate enable is its access itself, the same net as the
       chip enable, so probe reads open the gate (section 8.1). A registered
       superset was not needed, because every enable met its setup at
       placement.
     - run F4: ``make fault-bench`` with a patch that closes the staging
       gates for probe reads fails ``sie_lane_tb +test=probe``; the locked
       probe runs pass on the gated RTL and netlists (L12)
   * - P2
     - The reducer's accumulator holds 1,234 when ``rst_core_n`` falls. If
       its gate opens only when a count arrives, no edge reaches the bank
       during reset, and the next flush sends 1,234 plus the new counts.
     - serious
     - A bank with a reset has the enable "load or reset", so a reset
       clears it whether or not a load comes (section 8.1).
     - run F4: the reducer's gate without its reset term fails
       ``sie_top_tb +test=core_reset``, ``+test=both_resets`` and
       ``+test=random``
   * - P3
     - A gate inferred by synthesis has its SE pin tied off. In shift a
       64-bit accumulator whose decoded enable reads 0 holds instead of
       shifting, and its chain fails. Such gates also stand outside the
       clock gate wrapper.
     - serious
     - Every gate is a ``sie_clock_gate`` instance in the RTL with SE on
       ``scan_en``, and synthesis infers none.
     - run F4: the own clock gate check fails on a netlist with one SE tied
       low (``make own-gates-fault``); the scan shift simulation through
       every chain (L12, T14)
   * - P4
     - Lists of 256 and 256 staged at a beat a cycle while the other half
       merges keep each half "filled or merged" 93% of the time against
       43% accessed, so a superset enable saves only 0.8 mW of a lane's
       11.4 mW of memory clock power and misses the 38.0 mW goal.
     - serious
     - The enable is the access itself. The lane's memory views drop from
       11.4 to 4.5 mW on the lane's workload.
     - run L12, power table by part
   * - P5
     - The sign-off power figure adds each memory's stated power, given for
       IR analysis, to its view's clock charge, and the top counts each lane
       at its own bench's power, which is busier than the top's stream can
       make it. The goals therefore rest on a figure of fixed parts.
     - serious
     - The goals stay on the sign-off command's power figure, with the basis
       stated. The records give the views-and-cells part beside the total.
       The top's view charge in release 1.0 is 42.0 mW.
     - runs L12 and T14, power tables by part

The reviewer also worked through the following and found them sound: the
window-advance loop with gated window and prefetch banks, the probe round
trip at six edges with the bank enable from the address register, hold at
the gate enables, the stream FIFO gated on each port's own clock, gate
behaviour in shift and capture, the lane's utilization (which only falls),
the SLVT share and the IR shares.

5 Release 1.2 review
====================

Release 1.2 re-derives the outlines after the clock gates of release 1.1
took the lane's placed cell area from 2,204 to 1,936 um2. Before layout
work the plan for it was reviewed by one reviewer who had only the
requirements and the plan. Four findings were serious and two minor, and
the plan was fixed before the outlines changed.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - The first outline of 1,851 sites holds 1,936 um2 at exactly 53% with
       no margin, so 84 um2 of repair in the narrower merge region gives
       55.3%, and the ceilings first proposed (10,250 and 104,500 um2) did
       not bind: a 10,250 um2 lane holds 1,936 um2 at 50.8%.
     - serious
     - The width is chosen in whole sites from placed trials, within 53% +/-
       1.5 points at placement. The lane's ceiling is the largest outline
       that holds release 1.1's area in the band (1,870 sites, 10,200 um2),
       and the built outline is fixed in the specification and held by the
       floorplan check.
     - run L16, outline trials (``runs/lane_11_outline.rst``); the floorplan
       check's outline and utilization items
   * - A2
     - The routed cells fill about 60.5% of the narrower core less the
       memories, above the 57.2% at which release 1.0's global route left
       59 overflowed edges, with 13% fewer vertical tracks across the merge
       region. Nothing showed that zero overflow is reachable.
     - serious
     - Every candidate width is routed globally before the outline is
       fixed, and the one nearest 53% among those without an overflowed
       edge is taken. The ping memories were flipped and the read band kept
       clear at the faces to reach it.
     - run L16: 1,851 sites, 53.0%, no overflowed edge; the lane's global
       route stage stops on any overflow
   * - A3
     - The first draft narrowed the notch to 214.07 um. The fetch engine
       abuts both notch edges, so it would lose about 1,200 um2 and stand
       10.15 um past the L.
     - serious
     - The notch keeps 224.22 x 119.90 um and its pins keep their places
       relative to the inside corner; only the west half shrinks. The top's
       ceiling is 105,850 um2.
     - the top floorplan check's ``notch_size`` and ``fetch_offsets``
       items against release 1.1's pins (``make top-floorplan-fault``
       shows them failing on a moved pin); run T18 with the 470 ps input
       budget
   * - A4
     - The plan's floorplan section gave its first estimates (a 127 um
       lane, a 532 um L), while the new outline started from the frozen
       outlines, so the hub margin and the drop could not be checked
       against one baseline.
     - serious
     - The specification's outline section gives release 1.1's and release
       1.2's outlines side by side with their derivation.
     - specification section 13.3
   * - A5
     - The hub quadrant's width beyond its banks and channels was 50.5 um
       in release 1.1, not 50.4 um, and the die-area ceiling is the
       bounding rectangle, not the L's own area.
     - minor
     - Both corrected in the plan.
     - the sign-off command's ``die_area_um2`` figure (bounding rectangle)
       in runs L16 and T18
   * - A6
     - The lane's power density rises by the width ratio, about 5%, so its
       drop must be measured again against the 0.5% share.
     - minor
     - The drop is measured again.
     - run L16: 0.22% of the lane's 0.5% share

The reviewer also worked through the following and found them sound: the
lane arithmetic, the pins on the shorter south edge, the channels and
corridors, the probe round trip, the top's drop against its 2.5% share,
and the clock gates, scan chains and power goals, whose structure does not
depend on the outline.

6 Release 1.3 review
====================

Release 1.3 changes the configuration map by a functional ECO on release
1.2's routed top (specification, section 17). Before the change was made,
its plan was reviewed by one reviewer who had the requirements, the plan,
release 1.2's interface and the two units that the change touches. One
finding was serious and two minor, and the plan was fixed before the RTL
patch was written. The targets and files named below are those of release
1.3's commit, d9f3c26c7e72d6332f454e24b15bb0a9bfdfb390 (tag ``v1.3``;
Tuamotu-SIE releases, section 3), since revision B takes the change into
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A one-beat write to 0x09 or 0x0A sends no report under the first
       draft, because release 1.2's write branch reports only unknown
       addresses and the draft made 0x0A known too. A long write to 0x08
       then sends code 3 only, and a code bit set by ``read_only`` outside
       the write branch turns bit 0 of a ``SLOT_VALID`` or ``EPOCH``
       read-back to 1. The draft also placed the change between the
       address and the message data, while the report condition drives the
       message load, the decoder's state and ``long_owed`` registers and
       the message clock gate's enable.
     - serious
     - The report condition becomes unknown or read-only, code bit 0 is
       set by ``read_only`` in the write branch only, a long write still
       owes code 3, and the registers and gate enable that the change
       reaches are timed after the ECO.
     - * ECO bench, ``test=config``: sections read-only writes (one-beat
         and long writes to 0x08, 0x09, 0x0A and 0x0B) and read-only bit 0
       * ``make eco1-timing``: the paths to those registers and to the
         gate's enable against its clock pin, at SS and FF (run T21)
   * - E2
     - One planted fault (code left at 4) and the mutant draw, which seldom
       lands on the six edited expressions, leave most new rules unproven:
       a condition of "unknown or 0x0A" passes them while writes to 0x08
       and 0x09 stay silent.
     - minor
     - One planted fault for each changed rule, each of which must fail
       the ECO's bench.
     - the five ``[[fault]]`` entries of ``signoff/sie_top_eco1.toml``
       (run F6), checked by the sign-off command's faults check
   * - E3
     - The released bench stops at its first error, so "it fails only on
       the changed rules" rests on one message a run: the configuration
       run stops at its read of 0x0A before its write sections.
     - minor
     - Each run of the released bench on the ECO's RTL that fails must
       fail first on a changed rule, and the record lists the runs that
       fail and those that pass.
     - ``make eco1-released-bench`` against ``eco/eco1/released_bench.txt``
       (run F6)

The reviewer also worked through the following and found them sound: the
cell, net and die-area figures, the frozen table's keep list, equivalence,
scan, clock gating and hold at FF.

7 Release 1.4 review
====================

Revision B (specification, section 18) is a full build of both levels with
release 1.3's function, spare cells at each level and a metal-programmable
field in ``REVISION``. Its plan was reviewed by one reviewer who had the
requirements, the plan and the project as built. Four findings were serious
and one minor, and the plan was fixed before the flow was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - Spares inserted at the floorplan stage are there when every
       ``DFFHQN`` is swapped for a scan flop and every scan flop is
       stitched, so each spare flop joins a chain with its clock tied low
       and breaks shift. Inserted after the swap, they fail the floorplan
       check's count of plain flops.
     - serious
     - The spares are created after global placement and after the swap,
       and the swap, the chains and the chain counts leave out cells named
       ``spare_``, whose flops the spare items count instead.
     - * scan shift simulation through every chain (``make own-scan-lane``,
         ``own-scan-top``)
       * floorplan check's spare items, with a spare flop stitched into a
         chain as a planted fault (``make own-spares-fault``)
   * - B2
     - A spare flop's tied clock makes its clock pin an unclocked register
       pin, 40 in a lane and about 80 at the top, and the flow's gates stop
       on any finding of the timing setup check, so every landing fails. An
       SDC exception naming the spare flops matches no path through
       constant pins and itself fails sign-off's exceptions check.
     - serious
     - No SDC exception. The flow's own gates drop exactly the clock pins of
       ``spare_`` flops on their cluster's tie net, print the count, and
       fail on any other finding.
     - * CI's gate on the placed lane and top (``make lane-gate``,
         ``top-gate``)
       * a planted unclocked pin on a cell that is not a spare (``make
         own-timing-gate-fault``)
   * - B3
     - Synthesis folds instantiated cells whose effect is constant and
       sweeps cells that drive nothing, so the sixteen metal-ID ties reach
       the layout as eight at most, likely none, and ``REVISION`` cannot be
       changed in metal.
     - serious
     - The synthesis script holds the wrapper's sixteen cells as
       instantiated, the layout keeps them fixed and dont_touch, and the
       floorplan check counts them in the synthesized netlist and at
       placement.
     - floorplan check items ``metal_id_*``, seen failing on a planted
       netlist and layout (``make top-metal-id-fault``, in CI)
   * - B4
     - The draft took both reference models out of the lock so that
       ``REVISION`` could read 0x0104. Every message rule of the top bench
       lives in the model, so a code or count rule changed in the model and
       the RTL together would pass every locked bench run and the lock.
     - serious
     - Both models stay locked, the top's as release 1.3's patched model.
       ``REVISION`` gives the release that last changed the function and
       stays 0x0000_0103, with bits 7:0 metal-programmable. A later ECO
       changes it by a patch of its own.
     - * ``signoff lock`` in every run
       * the bench's ``REVISION`` reads (``test=config``)
       * planted metal-ID value 0x04 (``tests/faults/metal_id_value.patch``,
         faults check of ``signoff/sie_top.toml``)
   * - B5
     - Clusters across the merge region alone leave the port registers in
       the rows under the memory columns 30 um or more from a spare, since
       the region starts near x = 35.8 um.
     - minor
     - Sixteen clusters across the merge region and two under each column,
       20 in all, so that every register is within 20 um of one. Placed
       utilization rises to about 53.9%, inside the band.
     - floorplan check's reach item and the own utilization check
       (``make own-utilization``)

The reviewer also worked through the following and found them sound: the
116-site cluster (1.69 um2 from the LEF), the 1.7% and 2.5% area shares,
about 40 clusters at the top, the die-area ceilings and the notch, the bump
fix, the SLVT share and the power goals.

8 Release 1.5 review
====================

Release 1.5 (specification, section 19) puts each error report's epoch in
bits 15:8 and moves ``REVISION`` to 0x0000_0105 by a metal-only ECO on
revision B's routed top. Its plan was reviewed by one reviewer who had the
requirements, the plan and revision B as built, and who worked cases
through it. Two findings were serious and one minor, and the plan was
fixed as the table gives. The targets and files named below are those of
release 1.5's commit, d111e4deabfd400aa535c67a24b357f4d868ef45 (tag
``v1.5``; Tuamotu-SIE releases, section 3), since revision C takes the
change into the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Reports in epochs 0, 1 and 255 cannot show epoch bits in the wrong
       order, because 0x00, 0x01 and 0xFF do not change when any two of
       bits 1 to 7 are swapped. An RTL patch that feeds bits 12 and 13
       from ``open_epoch[5]`` and ``open_epoch[4]`` passes such a bench,
       and sign-off's equivalence compares the layout with that patch,
       not with the specification. A term left ungated by the report kind
       shows only in a read-back outside epoch 0.
     - serious
     - Reports of every code in each epoch of a walking one (1, 2, 4 to
       128) as well as in epochs 0 and 255 and across the wrap, reads of
       every register in epoch 255, and the swap planted as a fault on
       bits 12 and 13.
     - * ECO bench, ``test=epochs`` (run F7)
       * the five ``eco2_`` faults of ``signoff/sie_top_eco2.toml``, each
         caught by the bench (runs F7, T29 and T31)
   * - G2
     - Routing a touched net again breaks the frozen layers.
       ``open_epoch[0]`` runs from the reducer to the dispatcher, the
       ``EPOCH`` read-back and the reducer's counters, partly on M5 to M7,
       where about half of the top's long-net wire length lies (run T10).
       Routed again on M1 to M4 it loses its M5 to M7 wires and V4 vias,
       and routed on M2 to M7 it changes those layers anyway. With V4
       frozen, a branch cannot leave the net where it passes on M5 to M7.
     - serious
     - Every net keeps its revision B wiring, the touched nets included.
       Each touched net's shapes are read first, and each branch starts
       from a shape of its net on M1 to M4, is routed alone on M1 to M4
       with every other wire held, and is spliced in. Only wiring at a
       pin whose connection changes is removed, with the M1 to M4 wiring
       that led to that pin alone; M5 and above never.
     - sign-off's ``frozen`` check with layers M5 to M9 and V4 to V9 (0
       changes), and 46 nets routed again against the goal of 60 (runs
       T29 and T31); the hand-off's layer comparison of the two GDS files
       (changes on M1 to M4 and V1 to V3 only)
   * - G3
     - Revision B's own checks fail on a correct ECO. The metal-ID check
       reads the value 0x03 from the RTL in the tree. The script must lift
       dont_touch to connect spares and ties, which the spare and metal-ID
       items then find missing. Narrowing the block's routing layers to M4
       fails the floorplan check's layer item.
     - minor
     - The ECO's checks take the patched copy's value, the script sets
       dont_touch again on what it connected, and only the router's own
       layer arguments are narrowed.
     - ``make own-checks-eco2`` (passed in run T31), with the floorplan
       check of the ECO's top (49 items) and a planted used spare left out
       of the table, caught by ``spare_ties`` and ``spare_open``, and a
       metal-ID bit on its old tie, caught by ``metal_id_value``

The reviewer also noted, without showing it either way, that hold at FF on
the new paths from ``open_epoch`` to the message register could be thin.
No cell can be added, so a miss would have to be mended with a spare
inverter pair or a longer branch. The ECO's path report
(``reports/changed_paths.rpt``, ``make eco2-timing``) gives +50.7 ps or
more from the epoch register on every bit in run T29.

The reviewer also worked through the following and found them sound: the
report's epoch for every code and packet kind, the wrap, a core reset
alone, a report that waits for queue space or behind a total, scan and
capture modes, the eight message register bits present in revision B,
three clusters for the eight bits and one more for an inverter pair within
20 um of the registers, about 37 to 42 nets routed again against 60, and
bits 1 and 2 alone changing for 0x05.

9 Release 1.6 review
====================

Release 1.6 is revision C, closed with ``clk_core`` at 0.909 ns (Tuamotu-SIE
architecture, section 18). Its plan was reviewed by one reviewer who had
the requirements, the plan, the proposed limits and release 1.5 as built,
and who worked cases through it: three serious findings and four minor
ones. The first step, on release 1.5 before any change, covers H1, and
revision C covers H2 to H7. A second reviewer, given the requirements, the
plan, the timing read at 0.909 ns and release 1.5 as built, worked cases
through the read's fixes: four serious findings, I1 to I4.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The top bench set ``clk_fab`` to 1.333 times the core period and
       held each reset for 16 core cycles. At ``+period_ns=0.909`` it ran
       ``clk_fab`` at 1.212 ns and the resets for 14.5 ns, under the
       interface's 16 ns minimum, so sign-off's bench check (each clock
       within 1% in some run) and power check (no clock faster than the
       constraints') would fail, and the clock ratio of 1.467 was never
       simulated.
     - serious
     - Each clock and reset from its own value (specification, section
       16): ``clk_core`` from ``+period_ns``, ``clk_fab`` from
       ``+fabric_period_ns``, 16 ns resets, 10 ns shift clocks; the
       tests with a reset in a transfer between the clocks scale with
       the slower clock. The same output at 1.0 ns as release 1.5's
       bench, in every run, on release 1.5's RTL and on ECO 2's copy.
     - * ``make bench-periods``: 21 runs line for line at 1.0 ns and
         passing at 0.909 ns; ``make bench-periods-fault``: the
         comparison fails on a planted fault's log (run F8)
       * sign-off's bench check at 0.909 ns on a copy with the clock at
         0.909 ns: 14 of 14 items, and release 1.5's bench failing it on
         ``clk_fab`` at 1.212 ns (run F8). Sign-off's power check at
         0.909 ns waits for revision C's constraints.
   * - H2
     - A result slice whose ``result_tvalid`` comes straight from its valid
       register is high at the first ``clk_core`` edge after ``rst_core_n``
       falls in test mode, and until the third edge in the functional
       mode, where the interface and the bench require it low.
     - serious
     - ``result_tvalid`` is the slice's valid register ANDed with the result
       port's reset synchronizer, as in release 1.5 (specification,
       section 2.1).
     - * the locked top bench's core reset runs in both modes
       * planted fault ``result_slice_valid_ungated``, caught by the top
         bench in ``core_reset``, ``both_resets`` and ``random`` (run F10)
   * - H3
     - The fallback for the window loop's address path, a third prefetch
       entry, is 594 flops, about 216 um2 as scan flops, which would take
       the lane from 53.5% to about 59% at placement.
     - serious
     - No third entry and no lookahead compare: the staging address group
       closes with SLVT on its paths and the loop's select copies
       (specification, section 20).
     - * the own utilization check: 52.4% placed
       * the period read at 0.909 ns: staging address +41.0 ps (run L28)
   * - H4
     - Raising the credits with the round trip would overflow the 8-deep
       FIFOs and fail the locked lane bench.
     - minor
     - Credits and FIFO depth stay 8, and no corner stage was added, since
       the probe and credit pins pass with +38.1 ps in the lane alone and
       +109.9 ps through the probe pins flat (run L28).
     - * the locked lane bench's credit check
       * the top bench's shared-hub rate: 550 cycles (run F10)
   * - H5
     - Crossing bounds of 1,000 ps, longer than the new core period, let two
       Gray bits launched one core cycle apart be sampled out of order by
       ``clk_fab``.
     - minor
     - The crossings are bounded by the shorter period, 909 ps, derived in
       ``constraints/periods.sdc``. The reset ports' paths into their
       synchronizers take two core periods, 1,818 ps, because their arrival
       already holds the 500 ps port budget after the mean clock arrival
       (specification, section 20.1).
     - * sign-off's crossings and timing checks on the revised constraints
       * ``make own-periods`` and ``own-periods-fault``
   * - H6
     - A locked pending row ``*`` names no check and covers no bench item.
     - minor
     - The locked row is ``*:bench``. No bench item failed under it, so the
       project's copy drops it, as sign-off asks.
     - * ``signoff lock``: no row off the locked list
   * - H7
     - Flat timing counts the port budgets from a clock about 45 ps earlier
       than the top alone, so a result path closed at +20 ps reads about
       -25 ps flat.
     - minor
     - The top keeps its 50 ps setup margin on port paths.
     - * period read at 0.909 ns: every top path above +50 ps alone, the
         result port +62.8 ps alone and +44.9 ps flat (run T37)
       * the own flat timing check
   * - I1
     - The monitors watch only the lanes' pins and the benches are locked,
       so an early gate enable that misses a task taken from the port can
       leave every bench passing.
     - serious
     - Own checks outside the lock, on the RTL and on netlists: each
       register copy equals its original on every edge, no staging
       memory's chip enable is high on an edge its gate removed, and no
       probe answer follows its task's count.
     - * ``make own-lane-rules``, four planted faults each failing on the
         RTL and the synthesized netlist (run F9)
       * ``make own-probe-answers``, planted fault ``probe_finish_early``
         (run F11)
   * - I2
     - A registered gate enable cannot cover the advance read, so it would
       become the superset enable that P4 priced, about 3.7 mW more.
     - serious
     - The enables stay the accesses themselves. The task-start term was
       not registered: the waiting task's length flags are stored with it
       instead, so the merge excess stays at 6.
     - * the lane bench's merge excess, 6 of 10
       * the lane's power in the sign-off run
   * - I3
     - A copy of the compare pipeline's 528-flop window copy is about
       192 um2, five times the lane's room.
     - serious
     - Only narrow registers are copied: five copies of the advance select
       and two of the waiting flag, twelve flops in all. The compare
       pipeline closes with SLVT where needed.
     - * the own utilization check, 52.4% placed
       * the period read: compare pipeline +52.9 ps (run L28)
   * - I4
     - A counter rebuilt with a stage can still read zero in the cycle
       after the last request, so the task finishes one answer early.
     - serious
     - The count reads zero only when both parts and a pending carry are
       zero. The range keeps the modulo-2^32 rule without an adder on the
       high half. The round trip stays at 6.
     - * the lane bench's wrapped-range case
       * ``make probe-unit`` and ``make own-probe-answers-fault`` (run F11)

10 Release 1.7 review
=====================

Release 1.7 is revision D, the hub cache on sixteen fakeram_256x64 banks
after the second memory release withdrew fakeram_256x128 (Tuamotu-SIE
architecture, section 19). Its plan was reviewed by one reviewer who had the
requirements and the plan with that section, and who worked cases through
the rebanked cache against revision C as built. One finding was serious and
three minor, and the plan was fixed as the table gives. The sections named
below are those of Tuamotu-SIE specification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - J1
     - With a halo between the two stacked banks, a column is 42 + 4 + 42 =
       88 um tall and its foot falls below the FIFO row's top at
       151.936 um. Slot 3's east column then lands on FIFO memory 0, slot
       3's west column on FIFO memory 1 and slot 2's east column on FIFO
       memory 3. The review expected an exact macro placement to accept
       it; the layout tool's placement refused it when tried, but the
       floorplan no longer relies on that.
     - serious
     - The two banks of a column stand with no halo between them, and the
       memory halo runs around the column only, so a column stays within 0.1 um
       of 84 um and keeps 3.7 um above the FIFO row. The plan had them abut;
       they stand two M4 tracks (96 nm) apart, because the banks' wide-metal
       blockages need 72 nm to the wires on the upper bank's lowest pin and to
       each other (sign-off's routing check failed on eight such places with
       the banks abutted, run T40). The floorplan tries each macro against
       those already placed and stops on an overlap, on a macro inside
       another's halo, and on a bank out of its column or facing away from its
       channel (section 21.4).
     - * the floorplan check's items ``banks`` and ``macros`` on the placed
         top
       * ``make top-macro-faults``: the floorplan stops on a halo between
         each column's banks (FIFO memory 0 and slot 3's lower east bank
         overlap by 8.360 x 0.208 um) and on unmirrored west columns, and
         both items fail on a placed copy with one bank moved onto FIFO
         memory 1 and another mirrored
       * sign-off's placement, macro and routing checks on the routed top
         (run T41; run T40 failed the routing check with the banks
         abutted)
   * - J2
     - The plan's estimate of 223 mW left out the stated macro power, which
       sign-off adds to each instance. The stated power grows by
       16 x 4 - 8 x 6 = 16.0 mW, leakage by 1.0 mW and each fill by about
       1.4 nJ, which gives about 240 mW, 10 mW under the 250.0 mW goal
       rather than 27.
     - minor
     - The engine is stated at about 240 mW (section 21.6).
     - * sign-off's power figure, recorded by part beside run T38's
         221.4 mW: 239.92 mW in run T41 (record
         ``runs/cache_01_revision_d.rst``, section 5)
   * - J3
     - The plan's drop near 2.0%, with a grid change only above 2.2%, was
       too kind. The bank block goes from 2.7 to 3.6 W/mm2. Run T38's
       1.81% scales to about 2.4%, and the linear rule of section 14 gives
       about 2.9%, against the top's 2.5% share, and release 1.2's worst
       drop lay at FIFO memory 1, under slot 3's banks.
     - minor
     - The banks' grid is designed for the new density from the start,
       with M5 straps at 0.96 um in place of 1.2 um and M6 and M7 straps at
       twice the core grid's density, joined to M8. The aim is at most
       2.2% at the top (section 21.5).
     - * sign-off's IR check at the top: 1.84% (VDD, FIFO memory 3) and
         1.81% (VSS, lane 2) against 2.5% in run T41, at most 1.03% over
         the banks
       * the IR map of the northwest in the run record
         (``doc/figures/sie_top_ir_northwest.png``, ``make top-ir-map``)
   * - J4
     - The 4 mW stated for each 256x64 rests on a reading of the
       requirements, because the 256x64 has the 64x256's bit count. At
       6 mW the cache states 96 mW, the engine about 272 mW and the top's
       drop about 3.4%, both over their limits.
     - minor
     - The requirements give 6 mW only to the 64x256 and the 256x128, and
       4 mW to any smaller single-port macro. The 256x64 has half the
       256x128's bits and area, and half the 64x256's area with a quarter
       of its word width, so it takes 4 mW (section 21.6).
     - * the locked top limits, ``macro_mw.fakeram_256x64 = 4.0`` with its
         reason
       * the sensitivity in section 21.6 and in the run record

Of these covers, ``make top-macro-faults`` has run and caught all three
planted faults as the table gives. The withdrawn-shape test (``make
test-withdrawn``) passes with a case for each withdrawn shape, and a
planted run with fakeram_256x128 put back in the macro list failed as it
must. On the RTL the probe-path bench and the top bench give a round trip
of 6 cycles, the shared-hub run 550 cycles and the workload 4,019 cycles,
as in revision C. The sign-off runs L32 and T41, from a fresh clone,
passed at both levels with every own check, and with them sign-off's
placement, macro, routing, power and IR checks that cover J1 to J3.

The reviewer also worked through the following and found them sound: the
bit numbering and the unchanged fill format (bank i[7:6], bit i[5:0], beat
bit i[7:0]), the six edges of the round trip and the clock gate of each
bank, the equal clock-to-output (218 ps) and setup (50 ps) of the two
shapes, a reset in a fill, since a beat writes all four banks in one cycle,
scan shift, the withdrawn-shape test, and the empty pending list.

11 Release 1.8 review
=====================

Release 1.8 adds the engine in a rectangle, ``sie_top_rect``, as a
derivative of revision D with another outline (Tuamotu-SIE architecture,
section 20). Its plan was reviewed by one reviewer who had the requirements
and the plan with that section, and who worked cases through the derivative
against revision D as built. Two findings were serious and four minor, and
the plan was fixed as the table gives. The sections named below are those
of Tuamotu-SIE specification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K1
     - The plan kept the module ``sie_top`` for the rectangle and put both
       tops' views in one hand-off folder. Both LEF files would declare
       ``MACRO sie_top``, both Liberty files the cell ``sie_top`` and both
       GDS files the top cell ``sie_top``, so a tool that reads both keeps
       one master and chip LVS fails on the other's instances. The
       hand-off rules would have overwritten the L's views, and
       ``build/sie_top_rect`` matched the ECO folders' pattern.
     - serious
     - The RTL and every file that sign-off reads keep ``sie_top``, which
       the locked bench instantiates. The rectangle's hand-off views (LEF
       macro, Liberty library and cell, GDS top cell, netlist module, DEF
       and SPEF design) are renamed ``sie_top_rect`` from its signed-off
       files, and the make rules treat ``build/sie_top_rect`` as a level
       (section 22.1).
     - * the hand-off check, which times the rectangle's views and reads
         every level's names side by side
       * ``make handoff-names-fault``: the names check fails on ``sie_top``
         defined by both tops once the rectangle's LEF, Liberty and GDS are
         named back to it
   * - K2
     - A ceiling of 78,495 um2 against a planned 77,176 um2 let the
       rectangle grow about 6 um and still pass: 214.236 x 366.33 um
       (78,481 um2) passes ``die_area_um2``, and only the project's own
       check would hold the outline.
     - serious
     - The outline is the tile's slot, 214.236 x 360.240 um, and the locked
       ceiling is 77,230.0 um2, under one row more. Room for the north arm's
       wires is found inside the rectangle (section 22.2).
     - * sign-off's ``die_area_um2`` goal (77,176 um2)
       * the floorplan check's ``outline`` item, and
         ``make rect-top-floorplan-fault``, where a die one row taller fails
         it
   * - K3
     - The plan put the clock roots in the middle of the hub band's east
       edge, beside slot 3's east column, with about 3 um of rows for the
       root buffers, and gave a wrong reason for it.
     - minor
     - The clock pins stay on the west edge beside the hub band's logic
       strip, with the fetch pins, about 300 um from the farthest lane clock
       pins (section 22.4).
     - * the clock tree report and sign-off's timing of both tops (the
         rectangle's record, section 4)
       * the floorplan check's ``pin_side`` items
   * - K4
     - With 16 um pads on the 50 um pitch, only four bump columns fit in
       214 um and seven rows in 360 um, about 28 bumps a rail against the
       L's 35 VDD. T41's 1.84% scales to about 2.3%, not the plan's "near
       1.84%", with 2.5% as the share.
     - minor
     - The specification states the bump counts and the estimate, and the
       layout tool's drop analysis on the grid stage, kept as a flow step,
       reads the grid before the first full build (section 22.5). It read
       1.88%, so no straps were added.
     - * sign-off's IR check of ``sie_top_rect``
       * ``make top-grid-drop`` on both tops, which stops on a rail over the
         share and failed on a planted thinned grid (3.88%)
       * the drop map in the rectangle's record
   * - K5
     - The plan had the north arm's wires cross the bank block on M5 to
       M7. M6 runs east to west, and over a bank the memory grid's M5 straps
       leave one or two free tracks in twenty, so only M7 crosses.
     - minor
     - The text says M7 and the slot channels (section 22.3).
     - * the report of the global routes across the bank block's north and
         south edges (``reports/11_crossings.rpt``), read in the
         rectangle's record
   * - K6
     - The plan moved the result pins, clocks and scan to the east edge,
       against the requirements' pin sides.
     - minor
     - Results leave on the north edge over the channel between lanes 0 and
       1, with the result slice in that channel, and clocks, resets, test
       and scan stay on the west edge beside the fetch pins (section 22.4).
     - * the floorplan check's ``pin_side`` and ``fetch_order`` items, and
         ``make rect-top-floorplan-fault`` with a result pin on the east
         edge and a fetch pin above the lowest bank
       * the result port's timing alone in the period read
