.. ----------------------------------------------------------------
.. 17_release_1_1_signoff.rst    Release 1.1: routed slew, late change, sign-off
.. ----------------------------------------------------------------

=====================================================================
Run 17: release 1.1, routed slew repair, late change, sign-off
=====================================================================

Run 16 left release 1.1 with two open items: the slew of one net of 44
loads in the base, and no late change on the new base. Run 17 closes both
on the build of run 16 (the same synthesis, placement, clock tree and
routes), from the detailed route on for the base and from the start for
the late change.

Routed slew repair
==================

The far loads of the net driven by ``place3589`` (``BUFx6f``, 44 loads)
saw 0.335 ns of slew at FF and 0.329 ns at SS after extraction, against
0.32 ns, where the global-route estimate had met it with a 20% margin.
The routed repair stage (``flow/fix.tcl``, between detailed route and the
RVT swap) buffers such nets on the extracted wires with a 10% margin and
reroutes only the nets it splits. Run 16's first try of that stage left a
database whose final stage dropped 1,000 instances when it read its own
SPEF and then ran out of memory. The cause, found here: the stage removed
the spacer cells next to the new buffer and legalized it with
``detailed_placement``. A database read back after that lost 745
instances from its name table as soon as the final stage's
``filler_placement`` placed cells where spacers had been (a probe that
counted the instances that ``findInst`` no longer finds: 0 before the
fill, 745 after). The late change had met the same fault in release 1.0
and places its cells with its own ``place_in_rows`` and its own fill.

The stage now

- extracts the routed wires in a session of its own, since extraction
  rewrites every wire in memory (the first try copied every wire aside
  and back, which left the old wires in the database, 151 MB against
  107 MB);
- places the new buffer with ``place_in_rows`` and closes the gaps with
  plain fill (``fill_row_gaps``, shared with the late change's final
  step), so the final stage's ``filler_placement`` places nothing;
- destroys the router's wire of each ruled clock net before giving the net
  its own wire back.

It added one buffer, removed one spacer, placed two fill cells and
rerouted two nets with 0 DRC markers. Its slew report before the repair
lists the 12 pins over 0.32 ns at FF; after it, none. Timing is unchanged
(setup +77.9 ps at SS, hold +10.1 ps at FF after the swap).

Late change
===========

Run 16's ``make eco`` stopped because the detailed router moved the wire
of ``port_balance_clock_29``, which clocks hit registers beside the hit
output nets that the late change reroutes: it redrew one jog near
``u_merge.spare_data[3]_reg`` to make room. The route step lifted the
clock nets' non-default rule, but a routed wire is still a net that the
router may rip up. The router takes a net whose wire starts with a
``FIXED`` path as a fixed shape: it routes around it and never rips it
up. The route step now writes each clock wire again as a one-point
``FIXED`` path followed by its own encoding, and after the route gives
each net its own wire back. A trial route on run 16's pins step held
1,407 clock nets, changed none and ended with 0 DRC markers; the late
change on the new base did the same (132 nets routed, 4 other signal
nets changed, 0 clock nets changed, 0 DRC markers, 20.1 minutes at 12
threads). The hold step added no cell. 66 of 56,387 placed instances
moved (0.12%, limit 3%).

Figures
=======

The base revision's sign-off figures of release 1.0 (run 13) and release
1.1 (run 17) are listed in the following table, as printed by
``scripts/release_table.py`` from the two reports. They equal run 16's
but for the one buffer and two fill cells of the slew repair (cell area
+0.3 um2, wire length +13 um, worst slew 0.269 ns at SS in place of
0.329).

.. code-block:: text

    ========================================  =======  =======
    Figure                                    Before   After
    ========================================  =======  =======
    power, workload at TT (mW)                130.5    56.0
    SRAM power (mW)                           121.0    46.8
    clock network power (mW)                  5.16     4.89
    cells after routing                       59,310   56,368
    cell area (um2)                           8,062.8  7,754.2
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
    wire length (um)                          420,266  425,026
    record latency (edges)                    7        7
    hit rate, workload                        0.9991   0.9991
    hit rate, uneven blocks                   1.0000   1.0000
    ========================================  =======  =======

The late change's figures of release 1.0 (run 14) and release 1.1
(run 17):

.. code-block:: text

    ========================================  =======  =======
    Figure                                    Before   After
    ========================================  =======  =======
    power, workload at TT (mW)                130.5    56.0
    SRAM power (mW)                           121.0    46.8
    clock network power (mW)                  5.16     4.89
    cells after routing                       59,310   56,368
    cell area (um2)                           8,062.8  7,754.2
    setup slack SS (ps)                       +114.4   +77.9
    setup slack TT (ps)                       +231.2   +243.5
    setup slack FF (ps)                       +286.4   +297.3
    hold slack SS (ps)                        +14.9    +35.0
    hold slack TT (ps)                        +12.3    +20.8
    hold slack FF (ps)                        +6.0     +10.1
    port-register skew (ps)                   25.2     40.6
    clock latency at the port registers (ps)  395.9    367.9
    clock slew at TT (ps)                     37.8     38.3
    IR drop (%)                               2.10     0.89
    wire length (um)                          420,900  425,624
    record latency (edges)                    7        7
    hit rate, workload                        0.9991   0.9991
    hit rate, uneven blocks                   1.0000   1.0000
    instances changed by the ECO (%)          0.111    0.117
    ========================================  =======  =======
Hold delay cells by end-point kind (``make hold-cells-base`` and
``hold-cells-eco``): the late change adds none in either release, so
each revision carries the base's count, 6,785 in release 1.0 and 3,257
in release 1.1 (437 of them reach scan inputs, against 4,147). The
table by kind is run 16's (``runs/16_release_1_1.rst``), unchanged.

``make signoff SIGNOFF_ARGS=--record THREADS=14`` on a clean checkout of
commit 5e752f8, whose ``build`` held this build, ran the own checks of
both revisions (each with its failing case) and then both sign-offs one
after the other, recording them in ``runs/signoff.csv``:

.. code-block:: text

    SIGNOFF PASS hor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The late change's frozen check, ``compare-macros`` (19 macros in place)
and ``compare-clock-wires`` (every clock wire unchanged) passed, and the
LEF notch test passed on both revisions. The worst paths, with slacks
equal to the sign-off's, are in ``runs/17_paths.txt``: setup +77.9 ps at
SS and hold +10.1 ps at FF in both revisions, both ending at the P vector
SRAM, as in run 16. Through the changed ports the late change's final
step gives +145.6 ps of setup at SS on the hit outputs (612 ps budget)
and +252.2 ps on the descriptor inputs (588 ps), and +48.0 and +30.7 ps
of hold at FF.

``make release`` on a clean checkout of commit 9ff3027, which holds this
record, ran the own checks of both revisions again and both sign-offs
side by side with the release bars, each comparing its figures with
``runs/signoff.csv``:

.. code-block:: text

    SIGNOFF PASS hor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hor_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``.ci/run`` passed on a clean clone of commit 9ff3027 with an empty HOME
in 14 min 39 s, beside the release run's own checks.

What failed or went unchecked
=============================

- The port registers' spread of 40.6 ps at SS stays over the project's
  aim of 30 ps (sign-off's limit is 58.8 ps), and setup at SS stays
  36.5 ps below release 1.0's, on a path through two hold delay cells at
  an SRAM input (run 16's record).
- A first ``make signoff SIGNOFF_ARGS=--record`` ran from a clean
  checkout in a folder where the sign-off could not reach the locked
  limits, so it reported ``lock`` as not applicable (``SIGNOFF PASS hor:
  27 passed``). It was stopped during the late change's sign-off, and
  its record was not kept; the record above is the second run's.
- The probe that found the lost instances is not a project check: no own
  check counts the instances that the name table cannot find, and the
  flow does not stop on the SPEF warnings that such a loss brings.
- Power and IR drop rest on the SRAM figures of the specification and
  the kit's typical-only SRAM views, as in run 16.
