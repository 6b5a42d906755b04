.. ----------------------------------------------------------------
.. 08_synthesis_names.rst    Rebuild after the synthesis naming fix
.. ----------------------------------------------------------------

=============================================
Run 08: rebuild after the synthesis name fix
=============================================

Commit 5381282 keeps the straddle FIFO's words at 15 bits in synthesis
(run 07), repairs slew at global route with a 20% margin and hold with a
15 ps margin. The design was rebuilt from synthesis to the final stage.
Synthesis gave 46,059 cells. The run was stopped after the final stage,
for the two faults below, and was not signed off.

Hold repair at global route reached its margin, but legalizing the 1,846
new cells and routing again took most of it back::

        0 |       0 |       0 |            0 |    +0.0% |  -8.629 | -80.926 | g_lane[2].u_lane.prefetch_record[2][15]_reg/SI
    final |       0 |    1846 |            0 |    +1.2% |  15.009 |   0.000 | u_boundary.entry_slot[1][3]_reg/SI
    after repair
      corner      setup WNS      setup TNS     hold WNS       hold TNS
      slow            125.4            0.0         17.0            0.0
      fast            350.9            0.0          2.8            0.0

After detailed routing (0 markers, 34 minutes) the final stage's
extraction gave::

    func mode
      corner      setup WNS      setup TNS     hold WNS       hold TNS
      slow            157.6            0.0         -4.1           -4.1
      fast            352.3            0.0          0.7            0.0

The port registers had moved too. Two registers of the running base in
the index unit lay 29.4 ps late after the tree and 31.8 ps late at global
route, against the sign-off's 30 ps. They sat at the edge of a group
whose mean the tree step had balanced::

    u_index.running_base\[7\]_reg   slow   31.8 fast   22.6  net clknet_leaf_57_u_index.table_clock
    u_index.running_base\[10\]_reg  slow   31.5 fast   22.3  net clknet_leaf_57_u_index.table_clock

Two changes followed (commit 003e3bf). Global route repairs hold in two
rounds, each followed by legalization and a new route, so that the second
round repairs what the first one's legalization lost. After the clock
tree's repair, a port register still more than 20 ps late gets a buffer
of its own, fed from the buffer behind the same clock gate whose arrival
brings it nearest the mean, in up to three rounds.

=================================  ==========  ==========
Figure                             Run 08      Run 09
=================================  ==========  ==========
Hold WNS at FF after global route  +2.8 ps     +9.1 ps
Worst late port register, tree     +29.4 ps    +26.7 ps
=================================  ==========  ==========

The buffer of its own moved the two registers by only 2.7 ps, against
the 18 ps foreseen. The choice of the feeding buffer takes that buffer's
arrival but not the wire from it to the new buffer, which was about
15 ps at these distances, so the step is weaker than intended. A trial
in a scratch folder with a different second round reached +22.4 ps; the
committed script gives +26.7 ps.
