.. ----------------------------------------------------------------
.. 16_release_1_1.rst    Release 1.1: SRAM clock gates and hold cells
.. ----------------------------------------------------------------

=====================================================================
Run 16: release 1.1, SRAM clock gates, chains in tree order, hold
=====================================================================

Release 1.0's sign-off reports showed two wastes. The workload at TT drew
130.5 mW, 121.0 mW of it in the SRAMs, since their 35 clock pins took
1.345 pJ on every edge while their ports were used in 5.6 to 30% of the
cycles. The routed base carried 6,785 hold delay cells, 11% of the
instances, 4,147 of which reach scan inputs: the chains were stitched by
place before the clock tree existed, so neighbours on a chain sat on
different clock leaves. Release 1.1 rebuilds both revisions with the
function, pins, outline and budgets of release 1.0, and two new goals in
the limits: ``power_mw`` at most 70 and ``hold_slack_ns`` at least 6 ps.

Changes
=======

RTL (commit 9508ac3, refrozen; specification, sections 6.4 and 12).
Each SRAM clock pin has its own ``ICGx1`` with its test enable on
``scan_en``, enabled from registers by a superset of its port's access,
and the macros' own enables stay exact. The fresh review of the change
found one lesser fault: the read gate of a record buffer also opened for
a lone credit, which cannot start a read (16% of its openings). The gate
now takes only a grant. The review cases are P1 to P3 and G1 to G8 in
the review table. ``sram-gates`` proves from reset that each pin pulses
only in its allowed cycles and at every access, and fails on five
broken copies. The mutation check leaves two mutants of the read gate
enable that only widen it, and ``gate-mutants`` proves both equal to the
design at the lane's ports and SRAM inputs.

Clock-tree stage (commits 21ce3e3 and 3175c54). Each SRAM gate leaves
the clock net before the tree is built and joins it afterwards through
the ``BUFx12`` by its pin, at the tap that puts the pin at the mean of
the registers that talk to the SRAM at SS and FF. The tree builder had
hung the register tree's delay chain on the clock port beside the gated
tree's root, so paths between the two trees shared no clock cell; the
chain is now fed from the root buffer's output, and the register-tree
step takes the added delay back. The port balancing takes a late group's
new tap from the group's own tree, and an early clock gate whose port
registers are a small part of its load gets the buffer behind it for
those registers alone. The chains are then stitched again in the order of
a depth-first walk of the tree, before the stage's hold repair, keeping
the scan port buffers. Cells left without a load are removed after the
stage's last timing report, since the timer of that session stopped with
signal 11 on cells removed under it.

Hold repair (spec 6.5). Hold repair after the tree and after global route
may not take a load's setup slack below 40 ps, so its delay cells go on
the short branch at the end point. The RVT swap on the routed layout aims
at 10 ps at FF: 6 ps for a parent's flat timing and 4 ps for the
difference between the flow's extraction and sign-off's. With that
target it found 200 paths, and reading a path after a later query
stopped the timer on an assertion, so it now reads every path's pins
first (commit be24717); flops with bracketed names needed the database's
escaped names (commit 9e71667).

Routed slew (commit c700329). The first routing put the far loads of one
net of 44 loads at 329 ps of slew at SS and 335 ps at FF, against the
320 ps limit, where global route had met it with a 20% margin. Sign-off's
``electrical`` check failed there. Giving the driver its SLVT twin took
off 2.5 ps and was dropped. The routed repair stage of run 10
(``flow/fix.tcl``) now buffers such nets on the extracted wires with a
10% margin and reroutes only them.

Figures
=======

The base revision's sign-off figures of release 1.0 (run 13, equal in
run 15) and release 1.1 (run 16) are listed in the following table, as
printed by ``scripts/release_table.py`` from the two reports. Power is the
workload at TT, with the SRAMs at the IR figures of the specification plus
their Liberty clock-pin power.

.. code-block:: text

    ========================================  =======  =======
    Figure                                    Before   After
    ========================================  =======  =======
    power, workload at TT (mW)                130.5    56.0
    SRAM power (mW)                           121.0    46.8
    clock network power (mW)                  5.16     4.89
    cells after routing                       59,310   56,367
    cell area (um2)                           8,062.8  7,754.0
    setup slack SS (ps)                       +114.4   +77.9
    setup slack TT (ps)                       +318.4   +320.1
    setup slack FF (ps)                       +390.7   +382.4
    hold slack SS (ps)                        +14.9    +35.0
    hold slack TT (ps)                        +13.2    +20.8
    hold slack FF (ps)                        +6.0     +10.1
    port-register skew (ps)                   25.2     40.6
    clock latency at the port registers (ps)  395.9    367.9
    clock slew at TT (ps)                     37.8     38.3
    IR drop (%)                               2.10     0.89
    wire length (um)                          420,266  425,013
    record latency (edges)                    7        7
    hit rate, workload                        0.9991   0.9991
    hit rate, uneven blocks                   1.0000   1.0000
    ========================================  =======  =======

``signoff run signoff/hor.toml -j 6 --record`` on a clean checkout of
commit 42fd533, with the build of that commit, ended with ``SIGNOFF OPEN
hor (not signed off): 27 passed; open: electrical``. Both new goals
passed: ``power_mw`` 56.0 against 70, ``hold_slack_ns`` +10.1 ps against
6 ps. The port registers' mean clock arrival is 367.9, 270.9 and
216.2 ps at SS, TT and FF (release 1.0: 395.9, 290.4 and 231.2), 28 ps
earlier at SS, because the register tree now hangs on the gated tree's
root and its delay chain was shortened by the step that balances it. The
widest port register, ``g_lane[3].u_lane.prefetch_record[0][24]_reg``, lies
40.6 ps late at SS, inside sign-off's 58.8 ps but over the project's own
aim of 30 ps.

The late change was not made again. ``make eco`` on the new base's final
database stopped in its route step, since the detailed router moved the
wire of one clock net, ``port_balance_clock_29``, which carries no
non-default rule and is therefore not held by the step's copy of the ruled
clock wires. The step fails on any changed clock wire, because the late
change keeps the clock tree as routed. The release 1.0 record of
``hor_eco`` (run 14) stays in ``runs/signoff.csv``.

Hold delay cells
================

The hold cells were counted by ``make hold-cells`` by the kinds of end
point that each reaches (release 1.0 from run 15's build, which equals
run 13's). After the tree the count fell from 4,938 to 2,537, and the
cells that reach scan inputs from 2,761 to 64. Global route then added 720
(release 1.0 added 1,847), and the routed design carries 3,257, 48.0% of
release 1.0's, against the aim of at most half.

.. code-block:: text

    ========================================  =======  =======
    Figure                                    Before   After
    ========================================  =======  =======
    hold cells, flop_data                     1,032    981
    hold cells, flop_data+other               1        1
    hold cells, flop_other                    0        1
    hold cells, flop_other+clock_gate         1        2
    hold cells, other                         824      720
    hold cells, scan_input                    3,754    424
    hold cells, scan_input+other              253      7
    hold cells, scan_input+sram               11       2
    hold cells, scan_input+sram+other         129      4
    hold cells, sram                          280      778
    hold cells, sram+other                    500      337
    hold cells, total                         6,785    3,257
    ========================================  =======  =======

Most of the rest are real: the input ports' registers need a delay cell
each, since a port's minimum input delay is 0 from the mean arrival at
the port registers (``flop_data``), and the SRAM inputs need 50 ps of
hold at every corner (``sram``). The SRAM cells rose because the gated
SRAM clocks now sit at the mean of their registers at both corners. An
early SRAM clock, tried in run 11, was not tried again. Larger clock
leaves were weighed and not tried: with the chains in tree order a leaf
boundary no longer costs a hold cell on each shift path, and the sink
slew stays below the 45 ps target.

Paths
=====

The worst setup path at SS and the worst hold path at FF are in
``runs/16_paths.txt``. Both end at the P vector SRAM. The setup path
(+77.9 ps) carries two hold delay cells (204.6 ps at SS), each on a
branch of one load at its end point, so they delay that SRAM input
alone; the cone that release 1.0's worst path shared with its hold cells
has none. Release 1.0's worst path class, from the merge front's credit messages
to a lane's ``rec_ready_reg``, now has +131.1 ps at its worst
(``u_merge.g_channel[1].message_valid[15]_reg`` to
``g_lane[15].u_lane.rec_ready_reg``), against +114.4 ps in release 1.0. The setup slack is 36.5 ps below release 1.0's, at a
path through those two cells, which the repair allowed since it keeps 40 ps
of setup at global route.

What failed or went unchecked
=============================

- Sign-off ``electrical`` is open in the base: the far loads of one net of
  44 loads (driver ``place3589``, ``BUFx6f``) see 0.329 ns of slew at SS
  (8 pins), 0.324 at TT and 0.335 at FF (12 pins) against 0.32 ns.
  Global route had met it with its 20% margin. An SLVT driver took off
  2.5 ps. A routed repair stage (run 10's script, buffering the net on
  the extracted wires with a 10% margin and rerouting it) cleared it, but
  the final stage then could not annotate its own extracted SPEF (1,000
  instances reported not found, then out of memory), and the stage was
  taken out again without finding the cause. Hence ``SIGNOFF OPEN hor``.
- The late change was not remade (above): ``hor_eco`` of release 1.1 has
  no build, views or sign-off, and ``compare-macros``,
  ``compare-clock-wires`` and the late change's LEF notch test did not run
  on release 1.1.
- ``make signoff`` and ``make release`` were not run as whole targets. The
  base's sign-off ran by hand with ``--record`` on a clean checkout, and
  its own checks (scan shift through all 16 chains of the final netlist,
  Vt mix, LEF notch test, hold cell count, each with its failing case)
  ran by make on the same build. No release run was made, since an item
  is open.
- The port registers' spread of 40.6 ps at SS is over the project's aim
  of 30 ps (sign-off's limit is 58.8 ps), and their mean arrival is 28 ps
  earlier than release 1.0's at SS.
- The setup slack at SS fell from +114.4 to +77.9 ps.
