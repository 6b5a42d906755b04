.. ----------------------------------------------------------------
.. 20_release_1_2_signoff.rst    Release 1.2: make signoff and make release
.. ----------------------------------------------------------------

=====================================================================
Run 20: release 1.2, one make signoff over four levels, release run
=====================================================================

Run 20 is the release run of release 1.2. On a clean checkout of commit
049cbae (``git status`` empty after the locked limits were copied in;
the copy changed no file) it ran::

    make signoff THREADS=14 SIGNOFF_ARGS=--record
    make release THREADS=14

one after the other, in the same checkout.

Build folder
============

The build folder was run 19's: all four levels built from an empty
folder on a clean checkout whose build inputs are those of commit
a6d37be. The commits after a6d37be (a001a0b and 049cbae) change only
``README.md``, ``doc/integration.rst`` and files under ``runs/``, which
no stage reads. Each stage is redone when the content of its inputs
changes, so ``make signoff`` rebuilt no stage: no synthesis, placement,
route, ECO or metal-change step ran, and no database, GDS or view
changed. Everything after the builds ran again: every own check of the
four levels and its failing case, and the four sign-off runs. A
``make signoff`` from an empty build folder takes about five to six
hours (run 19's stage times: base 2 h 12 min, late change 91 minutes,
each metal level about 40 minutes, then the sign-off runs), which this
run did not repeat.

make signoff
============

The own checks ran first, each with its failing case, in this order:
``xprop``, ``model-test``, ``check-floorplan`` with the spare rules (the
broken copy failed on orientation, pin side, notch, a removed group and
a floating spare input), ``lef-notch-test``, ``check-vt-mix``,
``scan-shift`` of the base, ``hits-carry``, ``port-reset-mutant``,
``sram-gates``, ``gate-mutants``, ``rate-uneven``, ``hold-cells-base``,
the late change's LEF notch test and ``eco-checks`` (Vt mix and scan
shift of its final netlist), ``compare-macros``,
``compare-clock-wires``, ``hold-cells-eco``, then ``saturate`` (three
broken copies fail), ``metal-hits-carry``, ``compare-wires``,
``compare-masks``, ``metal-scan-shift`` of both metal netlists and the
LEF notch test of both metal levels. Excerpts::

    PASS hold_cells: 3158 hold cells, 322.31 um2, every one traced
    saturate failed all three broken copies, as it must
    PASS wires: 58584 net wires of build/flow/final/hor.odb are unchanged in build/metal/base/final/hor.odb; 31 changed nets left out
    PASS wires: 58584 net wires of build/eco/final/hor.odb are unchanged in build/metal/eco/final/hor.odb; 31 changed nets left out
    FAIL wires: net _00059_: 35 entries against 35, first change at entry 1 (68 47709 / 68 47745)
    compare_wires failed the moved copy, as it must
    base: masks that differ: M1, M2, V1, V2, M3, V3, M4, V4, M5
    PASS masks: no layer below the first metal differs
    eco: masks that differ: M1, M2, V1, V2, M3, V3, M4, V4, M5
    PASS masks: no layer below the first metal differs
    FAIL masks: 13 layers below the first metal differ
    compare_masks failed the moved copy, as it must
    scan flops 9149, on a chain 9149  PASS

Then the four sign-off runs, one after the other with ``--record`` on 14
cores::

    SIGNOFF PASS hor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hor_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hor_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` ended with exit status 0 after 2 h 50 min 16 s: about
37 minutes of own checks, then 32 to 35 minutes a level (2,019, 1,914,
2,079 and 1,918 s). Each level wrote
its figures to ``runs/signoff.csv``, and the file it wrote is byte for
byte the one that run 19 recorded, so every recorded figure of the four
levels repeats exactly. The metal levels' ``frozen`` check gave
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
0 and ``nets_rerouted`` 31 in both.

=============================  ================  ================  ================  =================
Figure (sign-off)              ``hor``           ``hor_eco``       ``hor_metal``     ``hor_eco_metal``
=============================  ================  ================  ================  =================
setup SS / hold, worst (ps)    +109.5 / +10.4    +109.5 / +10.4    +109.5 / +10.4    +109.5 / +10.4
power, workload at TT (mW)     55.98             55.99             55.98             55.99
setup SS, exact (ns)           0.109524          0.109524          0.109528          0.109528
cell area (um2)                7,858.8           7,858.8           7,858.8           7,858.8
wire length (um)               426,729           427,321           426,871           427,467
synthesized cells              47,575            47,575            47,536            47,536
hit rate, uneven, latency      0.9991, 1, 7      0.9991, 1, 7      0.9991, 1, 7      0.9991, 1, 7
=============================  ================  ================  ================  =================

make release
============

``make release`` ran every own check and its failing case again (the
same fifteen failing cases failed, as they must; the scan shift passed
on all four final netlists), then the four sign-off runs side by side
with ``--release``, four cores each::

    SIGNOFF PASS hor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hor_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hor_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hor_eco_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each compared its figures with ``runs/signoff.csv``: ``record`` passed 19
of 19 items at ``hor``, ``hor_metal`` and ``hor_eco_metal`` and 20 of 20
at ``hor_eco``, and ``goals`` passed at every level. ``make release``
ended with exit status 0 after 1 h 49 min (own checks about 46 minutes,
the four sign-off runs about an hour side by side).

What was not run
================

- The builds were not made again from an empty folder in this run; the
  build folder is run 19's, made from an empty folder with the same
  build inputs, and no stage's inputs changed since.
- ``rtl`` of each level rests 16 of 30,044 compare points (the lanes'
  channel tags) on random cycles, as the sign-off notes.
