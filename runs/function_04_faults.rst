.. ==========================================================================
.. function_04_faults.rst: planted clock gate faults and surviving mutants
.. ==========================================================================

==============================================
F4: planted clock gate faults and mutants
==============================================

1 Planted faults
================

Three faults from the review of the clock gating plan (Tuamotu-SIE design
review, section 4) were planted on purpose, each in a copy, to show that a
bench or a check of the project fails on it. ``make fault-bench`` copies
``rtl/``, applies a patch of ``tests/faults`` with ``patch -p1``, first runs
the named bench run on the RTL as it stands, which must pass, and then on
the copy, which must fail. ``make own-gates-fault`` does the same for the
clock gate check with a copy of the lane's netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Fault
     - Run
     - Outcome
   * - P1, staging gates closed for probe reads
       (``staging_gate_merge_only`` patch), chip enables unchanged
     - ``make fault-bench FAULT=tests/faults/staging_gate_merge_only.patch
       FAULT_BENCH=lane FAULT_RUN=+test=probe``
     - ``sie_lane_tb +test=probe`` fails: "unknown valid output:
       count_valid 0 probe_req_valid x" from edge 31, BENCH FAIL; from a
       random two-state start the first probe count is 0 against 1
   * - P2, reset term dropped from the reducer's total gates
       (``reducer_reset_term`` patch)
     - ``make fault-bench FAULT=tests/faults/reducer_reset_term.patch
       FAULT_BENCH=top FAULT_RUN=+test=core_reset``
     - ``sie_top_tb +test=core_reset`` fails: "message 13 after the last
       core reset: expected total epoch 1 sum 14 error 0 ... seen ...
       error 1", BENCH FAIL
   * - P3, one gate's SE tied low in the lane's netlist
       (``se_tied_off.sed``)
     - ``make own-gates-fault``
     - the clock gate check fails: "SE of u_control.u_wait_gate.u_icg
       comes from constant 1'b0"

P2 also fails ``+test=both_resets`` and ``+test=random`` at seeds 1 and 2,
and the runs without a core reset in traffic pass, as they should. The
four-state run does not catch P2: from power-up the gate's enable is
unknown, so its latch passes edges that load the reset values anyway. With
the term dropped for either epoch alone, all four runs with core resets
still fail. The clock gate check was also seen to fail on a copy in which
one inverter on a gate's ``scan_en`` tree was made a buffer, which left an
odd number of inversions.

2 Mutants of release 1.1
========================

The whole runs L13 and T15 gave the mutant figures below, at the command's
fixed draw.

========================  ============  ============
Mutants caught            Top (T15)     Lane (L13)
========================  ============  ============
all modules               30 of 30      30 of 30
control logic             19 of 20      20 of 20
========================  ============  ============

Three mutants were set aside by the command's rule for memory pins, which
changes only a memory's pins while idle, reads that no output uses or one
address bit at every access: in the lane a bit of window b's landing
window, and at the top a bit of a lane probe unit's reset value for its
taken count and a cache bank gate's enable stuck at 1. One survived::

    101,control,survived,,"rtl/top/sie_count_reducer.sv:199: u_reducer.g_epoch[1].carry
    stuck at 1 in 'partial_count[e] != 3'd0 || total_carry[e]', in the logic of
    u_reducer.g_epoch[1].accumulate"

The term only opens the epoch 1 total's gate in cycles where nothing is
added. The total then loads its own value, so no output changes, and no
test at any port can see it. It stands in the README as a known survivor.
The ``wait_base`` survivor of release 1.0 was not drawn this time.
