.. ==========================================================================
.. top_09_reset_cells.rst: reset bypass as kit cells in the synchronizer
.. ==========================================================================

=============================================
T9: reset bypass as kit cells
=============================================

1 Cause
=======

In T2 to T8 synthesis folded each reset synchronizer's test-mode select
into the reset logic of the registers it drives, as OA222 gates whose
consensus term takes the reset port whatever ``test_mode`` is. Case
analysis cannot cut such a term, so in the functional mode the raw reset
ports reached 1,382 endpoints, bounded only by a 2,000 ps max delay from
the ports to everything, and the sign-off configuration carried a
crossing of scheme ``other`` for them. Keeping the synchronizer's
hierarchy did not help (T2): synthesis chose an OA222 with the same term
inside it.

2 Fix
=====

The select is now an inverter and an AO22 cell of the kit, instantiated in
``sie_reset_sync``, which synthesis keeps as written. With ``test_mode`` at
0 the AO22's port term has a 0 on its other input, so the timer cuts the
port's arc there. The functional and layout constraints bound only the
paths from the ports to the four first stages, and the shift mode lists
the result synchronizer's first stage as well. The ``other`` crossing of
the functional mode is gone.

The top was laid out again from synthesis, with the crosstalk cures still
off, and checked by the sign-off command with
``--only slack,electrical,crossings,exceptions,sdc,constrained,structure,rtl``.
All eight checks passed. The figures are given below against T8.

=====================================  ==========  ==========
Figure                                 T8          T9
=====================================  ==========  ==========
Synthesis, standard cells              10,849      10,773
Setup slack, worst (SS)                +83.5 ps    +55.7 ps
Hold slack, worst (FF)                 +7.2 ps     +9.4 ps
Excepted endpoints                     1,382       124
Crossings of scheme ``other``, func    1           0
=====================================  ==========  ==========

The worst setup path of T9 is the reducer's entry count to
``result_tvalid``, not a reset path. The crossings check found every
remaining path from the reset ports ending at a first stage::

   PASS  crossings    8 of 8 items passed
         note: listed with a reason, and not verified: other/rst_core_n, static/scan_in

The remaining ``other`` entry is the shift mode's, where the bypass is
real.

3 Not checked
=============

T9 is a partial run. Bench, mutants, layout, IR and DRC checks were left to
the whole runs of the clean rebuild.
