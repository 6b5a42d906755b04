.. ----------------------------------------------------------------
.. 19_release_1_2.rst    Release 1.2: spare cells and a metal-only change
.. ----------------------------------------------------------------

=====================================================================
Run 19: release 1.2, spare cells and a metal-only change
=====================================================================

Run 19 built all four levels of release 1.2 from an empty build folder
on a clean checkout (``/work/clean12``, first at commit 16662ee, pulled
forward as later commits landed; none of them changed a file that a base
stage had already read). The base ran as ``make final gds views`` and
``make eco``, the metal levels as ``make metal-base`` and
``make metal-eco``, and each level was signed off with
``signoff run signoff/LEVEL.toml --record -j 5`` as soon as its build
ended, beside the builds of the others. The own checks ran as their make
targets in the same checkout.

Spare cells
===========

The floorplan stage places 56 groups (43 on the full grid, 13 of the 16
half-pitch points; three lay on lane SRAMs and were dropped), 896 cells
of 118.4 um2, FIXED before global placement. A first trial placement
showed two faults of the first script, each fixed before the build:

- ``global_connect`` refuses a dont_touch instance, so ``pdn`` stopped
  on 1,568 spare supply pins without a net. The spares' supplies are now
  joined by the spare script before the flag is set.
- The floorplan check compared a spare flop's scan enable with the
  ``scan_en`` net itself, which ``buffer_ports`` and the tree's hold
  repair later buffer (an ``HB4`` stands on it after the tree). It now
  follows the net back through buffers and hold cells to the port.

``repair_tie_fanout`` left every group tie in place, and the chains took
the spare flops in tree order (605 or 606 flops on each core_clk chain,
71 on the hclk chain). ``check-floorplan`` on the clock-tree database::

    PASS spares: 56 groups, 896 cells, 118.4 um2; nearest group at most 23.5 um from a cell (mean 9.3 um over 53501 cells)

The base closed with more setup margin than release 1.1 (+109.5 ps at SS
against +77.9 ps) and 3,158 hold delay cells against 3,257. The routed
repair stage added no buffer this time.

Metal-only change
=================

The change step runs the dry run's finder on the start's netlist and
takes the nearest free spare of each kind for each gate, by the mean
place of the pins that the gate connects::

    offset_errors  spare_g50_nor3_0    A=_20480_ B=_20574_ C=_22378_
    offset_errors  spare_g53_aoi22_0   A1=metal_offset_errors_0 A2=net3179 B1=net3179 B2=_21843_
    short_blocks   spare_g6_nor3_0     A=_20482_ B=_20544_ C=_22480_
    short_blocks   spare_g52_aoi22_0   A1=metal_short_blocks_0 A2=net3181 B1=net3181 B2=_23155_
    id_bit_0       _61746_/B1          _20256_ -> spare_g44_tielo
    id_bit_1       spare_g43_nor3_0    A=net4290 B=net6483 C=net6484
    id_bit_1       spare_g44_aoi22_0   A1=metal_id_1_0 A2=net3393 B1=net3393 B2=_20366_

The route step writes every other net's wire as a FIXED path and gives
it back after the route. On the base revision::

    nets routed                              28
    other signal nets changed                 0
    nets held fixed                       57422
    wires put back                        57422
    clock nets changed                        0
    DRC markers                               0
    detailed route (minutes)               30.8

A trial of that step on release 1.1's final database, with six nets of
the change unrouted, had shown the mechanism first: 57,386 nets held and
put back, none changed, 0 markers, in 62 minutes on 4 threads. The
detailed router still works through the whole die in each iteration,
so the route takes as long as a full iteration whatever the change.

The late change's metal revision took the same spares and the same nets
(the late change moved only the 66 hit port buffers, none of them near a
spare, and no spare moved). Its route ended the first iteration with 64
markers and the second with none (29.8 minutes, 57,422 nets held and
put back, none changed). Both metal GDS files differ from their starts
in the same nine masks (the base revision's shown)::

    M1 19/0      934064   934068     0.0076  differs
    M2 20/0      802302   802392     3.4439  differs
    V1 21/0     1863502  1863506     0.0629  differs
    V2 25/0      341462   341522     0.2281  differs
    M3 30/0      604013   604157     3.2090  differs
    V3 35/0       74629    74666     0.0860  differs
    M4 40/0      137621   137699     4.3876  differs
    V4 45/0       52114    52124     0.0081  differs
    M5 50/0       53194    53209     0.8406  differs
    masks that differ: M1, M2, V1, V2, M3, V3, M4, V4, M5
    PASS masks: no layer below the first metal differs

The M1 difference is the router's access to the spare pins. The worst
changed paths (``runs/19_paths.txt``) are the SHORT gate enable at SS,
+472.4 ps (+469.2 ps in the late change), and ID bit 1 from ``haddr[3]``
at FF, +44.2 ps (+44.4 ps). ID bit 0's pin is tied, so it has no path.

Extracted slack through each changed pin of ``hor_metal``
(``build/metal/base/paths/paths.txt``)::

    pin                                                setup SS    hold SS   setup FF    hold FF
    spare_g6_nor3_0/Y                                     472.4      240.8      792.8      123.4
    spare_g43_nor3_0/Y                                   1091.5       91.1     1210.6       44.2
    spare_g44_aoi22_0/Y                                   978.5       91.1     1074.7       44.2
    spare_g50_nor3_0/Y                                    521.2      221.7      812.1      113.2
    spare_g52_aoi22_0/Y                                   556.6      240.8      831.1      123.4
    spare_g53_aoi22_0/Y                                   541.4      204.4      816.6      107.1

A check of the own wire comparison on the first metal database found one
fault of its own: the three nets whose last load the change moved away
(the old gate enables and ID bit 1's old input) lose their wire, and the
list it was given held only the nets routed again. It now takes both.

Sign-off
========

Each level was signed off with ``--record`` in the clean checkout,
beside the builds of the next (``-j 5`` each)::

    SIGNOFF PASS hor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hor_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hor_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The metal levels' ``frozen`` check on their start databases, with
``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
``outline`` kept, gave ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0 and ``nets_rerouted`` 31 in both,
and ``equiv`` proved each final netlist against the synthesis of the
patched RTL. The figures against run 17:

=============================  ================  ================  ================  =================
Figure                         ``hor``           ``hor_eco``       ``hor_metal``     ``hor_eco_metal``
=============================  ================  ================  ================  =================
setup SS / hold FF (ps)        +109.5 / +10.4    +109.5 / +10.4    +109.5 / +10.4    +109.5 / +10.4
same in run 17 (ps)            +77.9 / +10.1     +77.9 / +10.1     \-                \-
power, workload at TT (mW)     56.0              56.0              56.0              56.0
cells                          57,079            57,079            57,079            57,079
cell area (um2)                7,858.8           7,858.8           7,858.8           7,858.8
wire length (um)               426,729           427,321           426,871           427,467
=============================  ================  ================  ================  =================

What was not run
================

- One ``make signoff`` over all four levels and ``make release`` were not
  run: the levels were signed off one by one, each by ``signoff run
  --record`` as its build ended, to fit the session. The own checks ran
  as their make targets on the same build, each with its failing case:
  ``check-floorplan`` (spare rules), ``check-vt-mix``, ``scan-shift`` of
  the base and the late change, ``metal-scan-shift`` of both metal
  netlists, ``hold-cells-base`` and ``hold-cells-eco`` (3,158 each),
  ``lef-notch-test`` and ``eco-lef-notch-test``, ``metal-lef-notch-test``,
  ``compare-macros``, ``compare-clock-wires``, ``compare-wires``,
  ``compare-masks``, ``saturate``, ``metal-hits-carry`` and the other
  formal checks, ``xprop`` and ``rate-uneven``.
- ``rtl`` of each level rests 16 of 30,044 compare points (the lanes'
  channel tags) on random cycles, as the sign-off notes.
- The changed nets' timing in ``paths.txt`` is the project's own report
  at SS and FF; sign-off's ``slack`` judges every corner.
