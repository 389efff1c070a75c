.. ==========================================================================
.. function_13_probe_completion.rst: when a probe task gives its count, read
.. ==========================================================================

==========================================================
F13: when a lane's probe task gives its count, read again
==========================================================

1 Cause
=======

Tuamotu-SIE interface, section 7.1, said that on an idle lane a probe
task's ``count_valid`` follows the last answer within 4 cycles. That holds
only when the last ID of list b gives a request or few IDs follow it. IDs
of list b after the last in-range one are handled one a cycle after the
last request, and the task finishes only when every ID has been handled
and no request is open, so a long run of out-of-range IDs at the end of
list b holds the count back however early the answer comes: 41 IDs with
only the first in range give ``count_valid`` 37 cycles after the answer
when it comes 5 cycles after the request. Run F12 measured the rule with
lists whose IDs were all in range or none, which never have IDs after the
last request, and the interface gave its figures as the bound. The design
is right; the interface was wrong, and it now gives both terms. No RTL,
bench, constraint, flow or layout changed.

2 Completion read in the RTL
============================

Cycles are numbered, as in the interface, by the clock edge at which the
lane or the crossbar samples a signal. The steps are those of
``rtl/lane/sie_lane_probe.sv`` and the lane's pin registers in
``rtl/lane/sie_lane.sv``:

* The probe unit's ``issue`` is high in the cycle that ends at edge e. The
  lane's output register takes it at e as ``probe_req_valid``, which the
  crossbar samples at R = e + 1, the request's cycle. The ID of that
  request is counted as handled at e.
* The n IDs of list b after it are out of range. An ID stalls the ID
  pipeline only when it is in range and the lane holds no credit, and the
  fetch reads the next word at the edge that takes the last ID of a word,
  so these IDs are handled at e + 1 to e + n, one a cycle. After e + n the
  handled count equals the task length.
* The last answer is sampled by the lane's input register at A, the
  answer's cycle. The open-request count falls to zero at A + 1. A carry
  between its two parts cannot be pending then: the count is 1 just before
  the last answer, and a carry down leaves at least 31 open requests, each
  answered in a cycle of its own, while the carry is taken the next cycle.
* ``finish`` is the task being active, the handled count equal to the task
  length and the open count at zero, so it is high from the later of
  e + n and A + 1. ``result_valid`` follows at the next edge, the lane's
  ``count_valid`` register at the one after, and the outside samples it one
  edge later.

``count_valid`` is therefore seen at the later of A + 4 and e + n + 3 =
R + n + 2: 4 cycles after the last answer or n + 2 after the last request,
whichever is later. With n = 0 the request term is never the later one,
since an answer comes after its request. The probe unit has no parameter
of the merge's width, so both values of ``WINDOW_IDS`` behave the same.

The case that showed the fault, counted this way: request at V + 5, answer
at V + 10 and n = 40 give V + 47, 37 cycles after the answer; n = 200
gives 197 cycles after it, and n = 8 gives 5. The bound for a task without
a request, lb + 6 cycles after ``task_valid``, is unchanged and is not
touched by this reading.

No bench was run on the lane's pins for this record; the figures above are
counted from the RTL.

3 Probe of the probe unit's own test
====================================

``make probe-unit`` runs ``tests/probe_unit_tb.sv`` at seed 1. Among its
checks is the old rule at the probe unit's pins: its result at most 5
edges after the last answer. Its range tasks end with IDs drawn at random
around the base, about half of them in range, so the runs of misses at the
end of list b are short but not bounded.

The test was run here, unchanged and outside the build, at seeds 2 to 13.
Eleven of the twelve runs ended ``BENCH FAIL``, each on that check alone
(one to three errors a run, 6 to 9 edges after the last answer, in range
tasks); seed 3 passed. A copy of the bench that also counts, for each
task, the IDs after the last in-range one and prints that count with the
edges from the last answer to the result was run at seeds 1, 2, 5 and 6
(152 tasks). With answers one edge after their requests, the result came
2 edges after the last answer when at most one ID followed the last
in-range one, and n + 1 edges after it otherwise, for n from 2 to 8; every
task with n above 4 exceeded the check's 5 edges. At seed 1 no task has n
above 4, so ``make probe-unit`` passes.

The check is thus wrong in the same way as the interface was, and its
pass at seed 1 rests on that seed's draws. It is listed as weakness W28
(Tuamotu-SIE releases, section 6). The test, the copy and the seeds'
logs are not changed or kept; this record is their only trace.

4 What was not done
===================

No test was added or changed, and no layout run was made for this record.
The release runs of the release that carries the corrected rule are
recorded in Tuamotu-SIE releases, section 4.
