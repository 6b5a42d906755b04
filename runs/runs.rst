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
====  =========  ========================  ========  ==========  =========  ========  =====  ===========

Run 05 is the placement of the frozen RTL, the database from which the
clock tree and routing continue. Its global-route estimate gave +143.5 ps,
22.7% usage and no overflow, with 49,327 cells at 55.6% of the L-shaped
core. Records: ``01_first_synthesis.rst``, ``02_first_placement.rst``,
``03_placement_closure.rst``, ``04_function_signoff.rst``,
``05_clock_tree.rst``, ``06_global_route.rst``,
``07_first_routed_signoff.rst``, ``08_synthesis_names.rst`` and
``09_signoff.rst``. From run 07 on, WNS and hold are the sign-off's where
it ran, else the final stage's, and hold is the worst of all corners.
