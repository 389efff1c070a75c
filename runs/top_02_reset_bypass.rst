.. ==========================================================================
.. top_02_reset_bypass.rst: reset ports through the folded test-mode bypass
.. ==========================================================================

=====================================
T2: reset ports and the test bypass
=====================================

1 Run
=====

The first complete run bounded every path from the reset ports by
1,000 ps, the bound of the crossings, and took the paths from the reset
ports to the outputs out of timing. At SS with ideal clocks the functional
mode missed by -218.2 ps in the path-delay group.

2 Failing paths
===============

Every failing path of the group started at ``rst_core_n`` and ran through
an OA222 that also takes ``test_mode``, as in this one to a cache bank.

::

   500.0   534.9 ^ input external delay, rst_core_n
    43.1   578.1 ^ BUFx6f, BUFx12f, INVx4, INVx6, BUFx6f
    75.8   725.9 ^ OA222x2         test-mode bypass, folded into the reset gate
          ...    AND3, AND3, NAND2, OR2, AO32: grant and address select
    47.7  1168.2 v u_probe_path.u_cache.g_slot[0].u_bank_even addr_in[0]
          required 950.0 (1,000 ps bound less setup), slack -218.2

3 Cause and fix
===============

The reset synchronizer selects the port itself under ``test_mode``.
Synthesis folds that select into the reset gates of the registers, so the
port reaches 647 endpoints through complex gates in which ``test_mode`` = 0
closes the port's input, but the timer does not see it: case analysis stops
an arc only where a constant fixes the gate's output. Keeping the
synchronizer's hierarchy gave the same 647 endpoints.

Only the synchronizers' first stages sample the ports in the functional
mode, and the bound needs only to keep a reset well inside its 16 ns
minimum length. The constraints now bound every path from the reset ports,
to the outputs too, by 2,000 ps (two clk_core periods) with
``-ignore_clock_latency`` and no hold check, and the folded paths meet it.
The shift mode, in which the bypass is real, times those paths as they are
and bounds only the synchronizer inputs (5,000 ps, the 3.0 ns outside
included).

The figures of the two runs are given below.

=====================================  ==============  ==============
Figure (func, SS, ideal clocks)        1,000 ps bound  2,000 ps bound
=====================================  ==============  ==============
path-delay group, worst slack          -218.2 ps       +445.4 ps
clk_core group, worst slack            -276.8 ps       -332.4 ps
clk_core group, total negative slack   -2,164 ps       -1,275 ps
=====================================  ==============  ==============

The clk_core misses of the second run were paths to and from the scan ports
and one probe read path, covered in T3.

4 Not checked
=============

A netlist in which the bypass stays a multiplexer, so that case analysis
could cut it, would need a synthesis setting that the flow does not have.
