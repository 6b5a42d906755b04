.. ----------------------------------------------------------------
.. 02_first_placement.rst    First placement on the planned floorplan
.. ----------------------------------------------------------------

===================================
Run 02: first placement, trial flow
===================================

The netlist of run 01 went through the floorplan, power grid, scan
replacement, global placement with the chains stitched by location, port
buffering, repair and detailed placement at commit fd9257a. The floorplan
took the side of the bounding square from the synthesized area: 5,788 um2
of cells and 7,675 um2 of macros at 52% of the L-shaped core give
S = 176.0 um, with the notch from (105.8, 114.5) um.

The tool's own lines, from ``build/flow/place/summary.txt``::

    setup WNS, slow (ps)                 -143.4
    setup TNS, slow (ps)                -1990.8
    cells (no taps, no macros)            49144
    SLVT fraction of cells                0.005
    utilization of the core               0.564

The two slack figures were read after an unconnected global route, without
parasitics. Read again with placement parasitics, the worst slack of this
run was -187 ps. The summary of later runs gives both.

The worst paths all started at ``scan_en`` and ``test_mode``, for
example::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_stitch.result_0[399]_reg
    ...
    -181.8   slack (VIOLATED)

The flow leaves both ports free, so that the shift paths get hold repair,
and its SDC gave them the functional input delay of 470 ps. Through a
fanout of 8,739 scan enables that is not a real path in ``func``, where
sign-off holds both ports at 0, nor in ``shift``, whose period is 10 ns.
The figure of this run therefore overstates the miss. The fix, recorded in run 03, holds ``test_mode`` at 0 and bounds
``scan_en`` by the shift budget in the flow alone.

The routability estimate of global placement showed 14.9% of the tiles
overflowed at a congestion of 1.09, which the next run must read from the
congestion map before detailed routing is considered.

A clock-tree trial on this database gave a register tree of 207 to 551 ps
insertion at SS, with the SRAM read clocks of lanes 6 to 10 hung from
buffers by the reset synchronizer, 344 ps late. That joining step is being
reworked.
