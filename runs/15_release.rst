.. ----------------------------------------------------------------
.. 15_release.rst    Release 1.0: both revisions from a clean checkout
.. ----------------------------------------------------------------

==================================================================
Run 15: release 1.0, both revisions from a clean checkout
==================================================================

Both revisions were built again on a replaced build machine (15 cores,
48 GiB), from an empty build folder, by one ``make signoff`` on a clean
checkout, and then judged against the release bars.

What ran
========

- ``make signoff`` started at 20:33 on commit 82d6cd2 with ``build``
  empty. Two commits landed while it ran, each before any step read a
  file that it changed: 2dd7cae changed only the CI target, and e90e1f8
  changed comments of the late change's route script (read at 22:51) and
  the run records. Every stage records the content of its inputs, and
  ``make -n signoff`` on commit e90e1f8 after the run rebuilds no stage,
  so the build is that of commit e90e1f8's files. It built the base
  through every stage, the project's own checks of the base, the late
  change by its ECO steps with its views, the late change's own checks,
  and then ran ``signoff run`` on ``signoff/hor.toml`` (8 cores) and
  ``signoff/hor_eco.toml`` (7 cores) side by side, without ``--record``.
- The release runs are the two commands of ``make release``, started by
  hand with their own ``--out`` folders so that they ran beside the
  build, each as soon as its revision's views were written:
  ``signoff run signoff/hor.toml -j 8 --release --out
  build/signoff/hor_release`` at 22:33, and ``signoff run
  signoff/hor_eco.toml -j 6 --release --out build/signoff/hor_eco_release``
  at 00:08. A release run compares its figures with ``runs/signoff.csv``
  (runs 13 and 14) and fails on any difference outside the record's
  tolerance. ``make release`` itself, which repeats every own check of
  both revisions before these two commands, was not run in full.
- CI (``.ci/run``) on a clean clone of commit 2dd7cae with an empty HOME,
  beside the flow's clock-tree and routing stages.

Stage times
===========

The stage figures equal those of runs 13 and 14 to the printed digit
(placement +193.9 ps, global route +55.8 ps after repair, final +114.4 ps
SS and +6.0 ps FF hold, 59,310 cells, port skew 25.2 ps; late change 66
cells moved of 59,329, hit outputs +134.5 ps at 612 ps), since every
stage pins its thread count.

=====================================  ================  ========
Step                                   Ended             Minutes
=====================================  ================  ========
Synthesis                              20:34             1
Floorplan, supply grid, placement      20:40             6
Clock tree                             20:49             9
Global route and repair                21:10             21
Detailed route (8 threads)             22:19             69
Vt swap, final, GDS, views             22:31             12
Own checks of the base                 22:39             8
ECO pins and measure                   22:51             12
ECO route (4 threads)                  23:38             47
ECO hold repair and its route          23:48             10
ECO final, GDS, views                  00:07             19
Own checks of the late change          00:17             10
Sign-off of both, side by side         00:53             36
=====================================  ================  ========

The base, the late change and each own check took 3 h 44 min, and the
two sign-off runs side by side 36 min more (20:33 to 00:53), on a machine
shared with the release runs and, until 21:12, with CI.

Sign-off by ``make signoff``
============================

The two runs printed the following lines (notes left out).

.. code-block:: text

    signoff 1.6d: hor (block, asap7); logs in /var/cache/hor-build/signoff/hor
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 54 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  parasitics   3 of 3 items passed, 302 s
    PASS  electrical   13 of 13 items passed, 303 s
    PASS  corners      11 of 11 items passed, 304 s
    PASS  slack        39 of 39 items passed, 308 s
    PASS  crossings    6 of 6 items passed, 395 s
    PASS  lvs          7 of 7 items passed, 426 s
    PASS  coverage     3 of 3 items passed, 695 s
    PASS  macros       15 of 15 items passed, 871 s
    PASS  power        4 of 4 items passed, 987 s
    PASS  routing      6 of 6 items passed, 1144 s
    PASS  bench        16 of 16 items passed, 1280 s
    PASS  rtl          7 of 7 items passed, 1543 s
    PASS  ir           2 of 2 items passed, 1653 s
    PASS  gatesim      24 of 24 items passed, 1696 s
    PASS  drc          3 of 3 items passed, 1878 s
    PASS  mutants      2 of 2 items passed, 1914 s
    PASS  constrained  19 of 19 items passed, 2350 s
    PASS  clocks       16 of 16 items passed, 2350 s
    PASS  exceptions   3 of 3 items passed, 2350 s
    PASS  sdc          23 of 23 items passed, 2352 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_hit_rate=0.9991 bench_cycles=16220 bench_record_latency=7 bench_hit_rate_uneven=1 synth_cells=46866 die_area_um2=31371 core_area_um2=30611 cell_area_um2=8062.8 wire_length_um=4.2027e+05 power_mw=130.54 period_ns=1.176 setup_slack_ns=0.11443 hold_slack_ns=0.006048 timed_endpoints=39088 exceptions=11 excepted_endpoints=2236 max_delays_ns=1.176
    SIGNOFF PASS hor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

    signoff 1.6d: hor_eco (block, asap7); logs in /var/cache/hor-build/signoff/hor_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 70 s
    PASS  size         2 of 2 items passed, 95 s
    PASS  structure    7 of 7 items passed, 114 s
    PASS  design       14 of 14 items passed, 170 s
    PASS  parasitics   3 of 3 items passed, 301 s
    PASS  electrical   13 of 13 items passed, 301 s
    PASS  corners      11 of 11 items passed, 312 s
    PASS  slack        39 of 39 items passed, 318 s
    PASS  grid         7 of 7 items passed, 320 s
    PASS  frozen       4 of 4 items passed, 340 s
    PASS  equiv        6 of 6 items passed, 340 s
    PASS  crossings    6 of 6 items passed, 427 s
    PASS  lvs          7 of 7 items passed, 497 s
    PASS  coverage     3 of 3 items passed, 1221 s
    PASS  macros       15 of 15 items passed, 1376 s
    PASS  routing      6 of 6 items passed, 1419 s
    PASS  bench        16 of 16 items passed, 1581 s
    PASS  power        4 of 4 items passed, 1581 s
    PASS  gatesim      24 of 24 items passed, 1958 s
    PASS  rtl          7 of 7 items passed, 1979 s
    PASS  ir           2 of 2 items passed, 2118 s
    PASS  drc          3 of 3 items passed, 2130 s
    PASS  mutants      2 of 2 items passed, 2182 s
    PASS  constrained  19 of 19 items passed, 2326 s
    PASS  exceptions   3 of 3 items passed, 2326 s
    PASS  clocks       16 of 16 items passed, 2326 s
    PASS  sdc          23 of 23 items passed, 2328 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_hit_rate=0.9991 bench_cycles=16220 bench_record_latency=7 bench_hit_rate_uneven=1 synth_cells=46866 die_area_um2=31371 core_area_um2=30611 cell_area_um2=8062.8 wire_length_um=4.209e+05 power_mw=130.54 period_ns=1.176 setup_slack_ns=0.11443 hold_slack_ns=0.006047 timed_endpoints=39088 exceptions=11 excepted_endpoints=2236 max_delays_ns=1.176 eco_changed_pct=0.11128
    SIGNOFF PASS hor_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs compared their figures with the record (runs 13 and 14), since
they did not write it: 19 of 19 and 20 of 20 items passed, each figure
equal to the recorded one to the printed digit. The late change's frozen
check gave ``ports``, ``logic``, ``clock_tree`` and ``outline`` each
``0 changes``, and its goals ``eco_changed_pct`` 0.11128 (at most 3).

Release runs
============

``signoff run signoff/hor.toml -j 8 --release`` and ``signoff run
signoff/hor_eco.toml -j 6 --release`` printed the same check lines and
figures as the two runs above (only their times differ) and ended:

.. code-block:: text

    SIGNOFF PASS hor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hor_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks
==========

Each of the project's own checks passed on its revision and failed on its
broken input, as the ``make signoff`` log shows:

=====================================  ==========================================  =========================================
Check                                  Base                                        Late change
=====================================  ==========================================  =========================================
Four-state reset check (``xprop``)     XPROP PASS; fails without reset             (RTL, shared)
Floorplan and scan rules               all rules pass; fails the broken copy       not judged (moved pins by design)
LEF notch test                         PASS; fails the blocked LEF                 PASS
SLVT share (``check-vt-mix``)          0.67% of 59,310 cells; fails at 35.67%      0.67% of 59,310 cells
Scan shift, 16 chains, gate level      SCAN PASS, 9,021 flops; broken net fails    SCAN PASS, 9,021 flops
HITS carry proof                       prove and cover PASS; both broken fail      (RTL, shared)
Port reset mutant proof                prove and cover PASS; both broken fail      (RTL, shared)
Rate at and outside the bound          BENCH PASS, idle counts as stated           (RTL, shared)
Macros in place (``compare-macros``)   \-                                          19 of 19 same; fails a moved copy
Clock wires (``compare-clock-wires``)  \-                                          1,349 nets unchanged; fails a changed copy
=====================================  ==========================================  =========================================

Continuous integration
======================

``.ci/run`` on a clean clone of commit 2dd7cae, with an empty HOME,
passed in 18 min 40 s beside the flow's clock-tree and routing stages.
The run before it, on commit 82d6cd2, failed at its last step: the late
change's lock check was run alone (``--only lock``), and where no lock
lies beside the checkout that run judged nothing, which the sign-off
counts as a failure. The early sign-off run of the late change, which
CI also makes, compares the lock itself, so the lone run was removed.

``make release``
================

``make release`` rebuilt no stage (every stage's inputs were unchanged),
ran every own check of both revisions again with the same results, and
then the two release runs side by side (8 and 7 cores). It ended with
exit status 0 and the lines:

.. code-block:: text

    SIGNOFF PASS hor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hor_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
