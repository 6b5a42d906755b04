.. ----------------------------------------------------------------
.. runs.rst    Table of flow and sign-off runs
.. ----------------------------------------------------------------

====
Runs
====

The runs that decided something are listed in the following table, with
the stage each reached. Setup and hold slack are at SS and FF in ``func``.
A dash means the figure was not measured in that run.

====  =========  ========================  ========  ==========  =========  ========  =====  ===========
Run   Commit     Stage reached             WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2)
====  =========  ========================  ========  ==========  =========  ========  =====  ===========
01    7d693bf    synthesis                 \-        \-          \-         \-        \-     13,287
02    fd9257a    placement                 -187      -1,991      \-         0         \-     \-
03/2  fd9257a    placement                 +26.5     0           \-         0         \-     \-
03/7  e0c14c8    placement                 +139.3    0           \-         0         \-     \-
04    b9a0d1c    bench, coverage, mutants  \-        \-          \-         \-        \-     \-
05    be4db7e    placement                 +193.2    0           \-         0         \-     \-
05    21c766b    clock tree                +98.2     0           +6.5       \-        \-     \-
06    21c766b    global route              +51.5     0           +5.3       0         \-     \-
07    7680515    final, sign-off           +71.9     0           -1.8       0         0      15,507
08    5381282    final                     +157.6    0           -4.1       0         0      15,650
09    0ab0da4    final, sign-off (OPEN)    +153.6    0           -2.8       0         0      15,658
09    c16f932    hold swap, sign-off PASS  +153.6    0           +5.0       0         0      15,658
10    7680515    routed hold ECO, trial    \-        \-          +5.0       \-        0      \-
11    8d74a0f    global route, trial       +97.4     0           +14.0      0         \-     \-
12    11c0eec    placement (est.)          -20.7     \-          \-         0         \-     \-
12    11c0eec    global route              +55.8     0           +12.1      0         \-     \-
13    11c0eec    final, sign-off PASS      +114.4    0           +6.0       0         0      15,737
14    5720c3a    late change, sign-off     +114.4    0           +6.0       0         0      15,737
15    e90e1f8    release 1.0, both PASS    +114.4    0           +6.0       0         0      15,737
16    42fd533    global route              +56.4     0           +14.1      0         \-     \-
16    42fd533    final, sign-off (OPEN)    +77.9     0           +10.1      0         0      15,429
17    5e752f8    final, sign-off PASS      +77.9     0           +10.1      0         0      15,429
17    5e752f8    late change, sign-off     +77.9     0           +10.1      0         0      15,429
17    9ff3027    release 1.1, both PASS    +77.9     0           +10.1      0         0      15,429
19    a6d37be    final, sign-off PASS      +109.5    0           +10.4      0         0      15,533
19    a6d37be    late change, sign-off     +109.5    0           +10.4      0         0      15,533
19    a6d37be    metal change, sign-off    +109.5    0           +10.4      0         0      15,533
19    a6d37be    late change's metal       +109.5    0           +10.4      0         0      15,533
20    049cbae    release 1.2, four PASS    +109.5    0           +10.4      0         0      15,533
21    cdbf29c    four levels, four PASS    +109.5    0           +10.4      0         0      15,533
====  =========  ========================  ========  ==========  =========  ========  =====  ===========

Run 05 is the placement of the frozen RTL, the database from which the
clock tree and routing continue. Its global-route estimate gave +143.5 ps,
22.7% usage and no overflow, with 49,327 cells at 55.6% of the L-shaped
core. Records: ``01_first_synthesis.rst``, ``02_first_placement.rst``,
``03_placement_closure.rst``, ``04_function_signoff.rst``,
``05_clock_tree.rst``, ``06_global_route.rst``,
``07_first_routed_signoff.rst``, ``08_synthesis_names.rst``,
``09_signoff.rst``, ``10_routed_hold_eco.rst``,
``11_sram_early_clock.rst``, ``12_uneven_rate.rst``,
``13_signoff.rst``, ``14_late_change.rst``, ``15_release.rst``,
``16_release_1_1.rst``, ``17_release_1_1_signoff.rst``,
``18_metal_dry_run.rst``, ``19_release_1_2.rst``,
``20_release_1_2_signoff.rst`` and ``21_views_and_limits.rst``. From run 07 on, WNS and hold are the sign-off's where
it ran, else the final stage's, and hold is the worst of all corners.

Run 10 repaired hold on run 07's routed database with new delay cells and
rerouted only the nets it split; its code is the base of the late
change's hold step. Run 11 joined the SRAM clocks early and was dropped at
global route, since it removed 12.8% of the hold cells against the 50%
it needed. Run 12 is the rate fix of the RTL: its first placement missed
by 20.7 ps at the global-route estimate, through the grant bit fanned out
to every lane, and the second, with a grant bit per lane, reached
+55.8 ps at global route after repair (commit 11c0eec, the RTL that is
built from here on).

Run 13 is the sign-off of the refrozen RTL, built from an empty build
folder; its area is the cell and macro area (8,063 and 7,675 um2).
Run 14 is the late change made by ECO on run 13's database and signed off
as ``hor_eco`` (PASS). Run 15 built both revisions again from an empty
build folder on a replaced machine by one ``make signoff`` (both PASS,
every figure equal to runs 13 and 14) and ran both release runs (PASS):
release 1.0.

Run 16 is release 1.1 of the base revision: SRAM clock gates, chains
stitched again in clock-tree order and a 10 ps hold target at FF. Power
fell from 130.5 to 56.0 mW and the hold delay cells from 6,785 to 3,257.
Its sign-off is OPEN on the slew of one net, and its late change was not
made again (the ECO route moved a clock wire).

Run 17 closes release 1.1 on run 16's build: a routed repair stage
buffers the one net over the slew limit (its first try, in run 16, broke
the instance table through ``detailed_placement`` and is replaced by
scripted placement and fill), and the late change's route holds every
clock wire fixed, so the late change is made again with no clock wire
changed.
Both revisions are signed off (``SIGNOFF PASS hor``, 28 passed, and
``SIGNOFF PASS hor_eco``, 29 passed, recorded), and the release run
passed both (29 and 30 passed): release 1.1.

Run 18 is the dry run of the metal change on release 1.1's netlists. Run
19 is release 1.2: 56 spare groups in the base layers of both revisions
and the change of function made in the metal layers of each, from an
empty build folder on a clean checkout (build inputs of commit a6d37be).
Every level is signed off and recorded (``hor`` 28 passed, ``hor_eco``,
``hor_metal`` and ``hor_eco_metal`` 29 each); the metal levels change no
instance and only the masks M1 to M5 and V1 to V4.

Run 20 is the release run of release 1.2 (commit 049cbae) on run 19's
build: one ``make signoff SIGNOFF_ARGS=--record`` ran every own check of
the four levels and signed off all four (PASS; the record it wrote is
run 19's, byte for byte), and ``make release`` then passed all four at
the release bars. No stage was rebuilt, since no build input changed
after a6d37be.

Run 21 rebuilt all four levels from an empty build folder on a clean
checkout of commit cdbf29c, with one SDC view per mode at every level
and the sign-off limits at the requirements' cell ceiling and
``hresetn`` budget, and signed off each level with ``--record``. The
layout's inputs are run 19's, and every recorded figure repeated.
