.. ----------------------------------------------------------------
.. 05_clock_tree.rst    Clock tree on the frozen RTL's placement
.. ----------------------------------------------------------------

=====================================
Run 05: clock tree of the frozen RTL
=====================================

The placement of the frozen RTL (commit be4db7e, +193 ps at SS with
ideal clocks) went through ``make cts``. Three trials before it, on
earlier placements, had shown why the stock tree does not serve:

* The tree builder hung the read clocks of lanes 6 to 10 from buffers by
  the reset synchronizer at the root, 344 ps after the registers that talk
  to them. The SRAM clock pins now leave the net during the tree and join
  the register tree at the buffer that serves their own registers.
* 624 port registers lay more than 30 ps from their mean. Port register
  groups that arrive late now get a buffer of their own, tapped higher in
  the tree, and a retap is taken back if it makes the group worse.
* A buffer that legalization dragged away pushed one port register 45 ps
  late, so the balance buffers are legalized together, once.

The tool's own lines after repair, from ``build/flow/cts/summary.txt``::

    corner      setup WNS      setup TNS     hold WNS       hold TNS
    slow             98.2            0.0          9.4            0.0
    fast            373.4            0.0          6.5            0.0
    clock     corner      mean       min       max  ports  port early   port late
    core_clk  slow       436.7     372.5     505.3   1236       -23.6        20.4
    core_clk  fast       252.4     215.8     288.4   1236       -15.1        19.2
    port registers more than 30 ps from the mean: 0

Every SRAM clock pin arrives within 28 ps of the registers that talk to
it. Hold repair added 5,180 delay cells (HB4), most of them at SRAM input
pins, whose Liberty hold is 50 ps, and at scan inputs. A tree that clocked
each SRAM about 50 ps before its registers would remove most of those
cells, but the plan keeps the SRAMs clocked with their registers, so it
was not taken.

Global routing of an earlier trial tree had no overflow until hold
repair after global routing added 1,840 buffers, which overflowed the
southwest corner (354, around the port registers of lanes 14 and 15 below
the west bank). The global-route stage now reroutes after each repair.
Detailed routing, the final database, GDS and the full sign-off have not
been run on this tree.
