.. ----------------------------------------------------------------
.. 06_global_route.rst    Global route of the frozen RTL and a routing trial
.. ----------------------------------------------------------------

===============================================
Run 06: global route and a detailed-route trial
===============================================

The clock-tree database of run 05 went through ``make grt`` (commit
21c766b). The tool's own lines, from ``build/flow/grt/summary.txt`` and the
global router's log::

    after repair
      corner      setup WNS      setup TNS     hold WNS       hold TNS
      slow             51.5            0.0         16.1            0.0
      fast            354.7            0.0          5.3            0.0
      core_clk  slow       447.7     380.8     521.4   1236       -27.0        19.4
      core_clk  fast       258.7     220.1     299.3   1236       -16.2        18.4
    Total          3439937        749111           21.78%             0 /  0 /  0

Global routing has no overflow on any layer, M2 and M3 carry the most
(37% and 40%), nothing is routed above M7, and the antenna check finds
nothing. Setup lost 47 ps from the clock-tree estimate to global-route
parasitics and still has 51.5 ps at SS. Port registers stay within 30 ps
of their mean at both corners.

Detailed routing of the frozen RTL was not started in this pass, since it
takes about 35 minutes on 8 threads and could not finish with a sign-off
run inside the working window. A trial on the previous placement (before
the last two RTL and scan-stitch edits, with an earlier tree) converged::

    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

in 34 minutes. Its summary step then stopped on a script fault (a wire
length read through the database bindings came back as a pointer), which
is fixed. That trial database is not the frozen design and is not used
for any figure of the README.
