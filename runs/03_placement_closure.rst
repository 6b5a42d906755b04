.. ----------------------------------------------------------------
.. 03_placement_closure.rst    Placement runs 2 to 7
.. ----------------------------------------------------------------

===================================
Run 03: placement to positive slack
===================================

Six placement runs followed run 02. Each changed one thing that the
previous run's paths or maps pointed at. Figures are the worst setup
slack at SS in ``func`` with ideal clocks, from ``summary.txt``.

The runs are listed in the following table.

=====  ===================================================  ========  =====  ===========  ========
Run    Change                                               WNS (ps)  TNS    Utilization  Overflow
=====  ===================================================  ========  =====  ===========  ========
1      first placement (run 02)                             -187      -1991  0.564        0
2      ``test_mode`` held at 0, ``scan_en`` bounded by the  +26.5     0      0.562        0
       shift budget in the flow only
3      routability mode off (its estimate sat at 1.1 and    +80.2     0      0.557        0
       fell back to its first snapshot), repair margin
       of 50 ps
4      RTL with a port copy of the core reset               +134.6    0      0.562        0
5      synthesis keep selection missed its module           +205.1    0      0.561        0
6      reset synchronizer flops kept apart in synthesis     +152.7    0      0.562        0
7      same settings, comment edits only                    +139.3    0      0.561        0
=====  ===================================================  ========  =====  ===========  ========

Run 2 also found that ``core_rst_n`` reached every register through the
test-mode bypass in ``shift`` under the one-period bound of the reset,
with a 4 ns input delay, for a shift slack of -7.18 ns. The shift SDC now
holds ``core_rst_n`` at 1, since the tester keeps the core reset off while
it shifts, and shift slack became +400.8 ps.

In run 6 the worst path went from the core reset synchronizer through an
AND gate inside the boundary unit to ``bnd_ready`` (+152.7 ps, 216 um of
wire). That AND was removed from the RTL, since the port copy of the reset
already gates the pin, and the next run is built from that RTL.

The congestion map of run 7 is hottest in the stitch channel between the
P and S SRAMs, along the P pin face, and warm along the boundary-link pins
and in the strip below the south bank. Global routing shows no overflow,
also at a stricter adjustment of 0.5 (38% usage).

Not checked in these runs: timing after the clock tree, and hold.
