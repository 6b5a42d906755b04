.. ----------------------------------------------------------------
.. 21_views_and_limits.rst    SDC views of both modes, limits to the requirements
.. ----------------------------------------------------------------

=====================================================================
Run 21: SDC views of both modes, sign-off at the requirements' limits
=====================================================================

Run 21 rebuilt all four levels from an empty build folder on a clean
checkout (``/work/clean13``), after the locked limits were tightened and
the views step was mended, and signed off each level with ``--record``.
The checkout was made at commit b9f389a (the locked limits) and pulled
forward to 2335bdb (the views step) and cdbf29c (documents) before any
views step ran; none of these commits changes a file that a stage before
the views reads, so the layout of every level is built from the same
inputs as run 19's (commit a6d37be).

SDC views
=========

``flow/views.tcl`` wrote the SDC view in the session that prepares the
Liberty model. That session replaces ``set_driving_cell`` with an empty
procedure and reads the functional constraints only, so every level's
``hor.sdc`` held the functional mode alone and no driving cell. The
views step now writes one view per mode, ``hor_func.sdc`` and
``hor_shift.sdc``, each in a session of its own that reads that mode's
constraints unchanged, as sign-off reads them, and the SPEF after them.
The Liberty model keeps its own session and its functional constraints
without driving cells. The late change and the metal level of the late
change pass their own shift constraints (``eco/hor_eco_shift.sdc``).

The new check ``sdc-views`` (``tests/sdc_views_test.py``) compares each
level's two views with the constraints that the level is signed off
with: clock periods, propagated clocks, uncertainty, case analysis, the
driving cell of every input, the load of every output, every port's
minimum and maximum delay against its group's budget and clock, the
derates and the clock-crossing and reset exceptions. On the scan shift
view of the base::

    create_clock -name core_clk -period 10000.0000 [get_ports {core_clk}]
    set_input_delay 4000.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ctrl.u_ahb.hrdata[4]_reg/CLK}] [get_ports {hresetn}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hresetn}]
    set_case_analysis 1 [get_ports {core_rst_n}]
    set_case_analysis 1 [get_ports {scan_en}]
    set_case_analysis 1 [get_ports {test_mode}]

The check passed on the eight views of the four levels, for example on
the base's::

    PASS sdc func: 2 clocks, 1444 inputs driven by BUFx2_ASAP7_75t_L, 133 outputs loaded, 1575 port delays on their budgets, case analysis {'scan_en': '0', 'test_mode': '0'}
    PASS sdc shift: 2 clocks, 1444 inputs driven by BUFx2_ASAP7_75t_L, 133 outputs loaded, 1575 port delays on their budgets, case analysis {'core_rst_n': '1', 'scan_en': '1', 'test_mode': '1'}

``sdc-views-fails`` makes four broken copies of the base's views, and the
check failed each of them. The first copy is a view as the views step
wrote it before, the functional constraints without driving cells in one
``hor.sdc``::

    FAIL sdc func: no view build/checks/sdc_views/functional_only/hor_func.sdc
    FAIL sdc func: 1444 of 1444 inputs without driving cell BUFx2_ASAP7_75t_L (first bnd_valid)
    FAIL sdc shift: clock core_clk at 10000.0 ps on its port (found (1176.0, 'core_clk'))
    FAIL sdc func: 2 input delays off the budgets (first hresetn max None against (1125.0, 'hclk'))
    sdc_views_test failed every broken copy, as it must

The budgets in the views refer to the register nearest the mean clock
arrival, ``u_merge.g_channel[0].message_grant[10]_reg/CLK`` for
``core_clk`` and ``u_ctrl.u_ahb.hrdata[4]_reg/CLK`` for ``hclk`` at the
base.

Sign-off limits
===============

The locked limits of all four levels now give ``cells = 48000``, which
with sign-off's ratio of 1.5 is a ceiling of 72,000 synthesized cells,
and name ``hresetn`` in the functional AHB-Lite port entry with its
1,125 ps budget. The constraints already timed ``hresetn`` at 1,125 ps,
so no constraint changed. From the base's sign-off::

    size     cells          pass  45588 cells (at most 72000), buffers and ties aside; 48000 planned
    sdc      input_delay/func  pass  holds at 3 corners

Builds
======

The base ran as ``make final gds`` (65 minutes, on 8 threads and 12 in
the routed repair), the late change as ``make eco-final eco-gds`` (22
minutes), and each metal level as the make target of its GDS (16
minutes, 13.7 of them in the detailed route). The views were then
written by ``make views``, ``make eco``, ``make metal-eco`` and ``make
metal-base``. The base's metal level was first started beside the late
change. The two detailed routes took 24 GB and 22 GB of the machine's
47 GB, so the base's metal route was stopped after three minutes and
run again after the late change's metal level had ended. No stage
failed, and every stage reported run 19's figures: +109.5 ps setup at
SS, +10.4 ps hold at FF and 31.4 ps port-register skew at the base's
final stage, 66 of 57,098 placed instances moved by the late change, and
28 nets routed with 57,422 held, no clock net changed and no DRC marker
at each metal level.

The own checks ran as their make targets in the same checkout, beside
the sign-off runs, in three groups: the base's (7 min 24 s), the late
change's (2 min 23 s) and the metal levels' with ``sdc-views`` (19 min
4 s). Every check passed, and each of the 17 failing-case targets failed
its broken inputs as it must, among them the scan shift of the broken netlist, the moved macro,
the lengthened clock wire, the moved signal wire and GDS cell, the three
broken saturation proofs and the four broken SDC views. The scan shift
passed through all 16 chains (9,149 flip-flops) of the four final
netlists.

Sign-off
========

Each level was signed off with ``signoff run signoff/LEVEL.toml
--record`` as soon as its views were written, one at a time, on 4 or 5
cores (22 to 27 minutes each)::

    SIGNOFF PASS hor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hor_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hor_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each level wrote its figures to ``runs/signoff.csv``, and the file they
wrote is byte for byte the one that run 19 recorded. The recorded
figures are listed in the following table.

=============================  ================  ================  ================  =================
Figure (sign-off)              ``hor``           ``hor_eco``       ``hor_metal``     ``hor_eco_metal``
=============================  ================  ================  ================  =================
setup SS / hold, worst (ps)    +109.5 / +10.4    +109.5 / +10.4    +109.5 / +10.4    +109.5 / +10.4
power, workload at TT (mW)     55.98             55.99             55.98             55.99
cell area (um2)                7,858.8           7,858.8           7,858.8           7,858.8
wire length (um)               426,729           427,321           426,871           427,467
synthesized cells              47,575            47,575            47,536            47,536
cells moved / nets rerouted    \-                66 / 133          0 / 31            0 / 31
hit rate, uneven, latency      0.9991, 1, 7      0.9991, 1, 7      0.9991, 1, 7      0.9991, 1, 7
=============================  ================  ================  ================  =================

Release run
===========

``make release THREADS=14`` then ran every own check and its failing
case again (all passed, each failing case failed), and the four sign-off
runs side by side with ``--release``, four cores each. At ``hor_eco``
and ``hor_metal`` it passed at the release bars, each figure equal to
the record::

    SIGNOFF PASS hor_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hor_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

At ``hor`` and ``hor_eco_metal`` the four runs together reached the
machine's 47 GB while each ran the ``routing`` check's detailed-route
tiles (about 7.5 GB each), and the kernel ended one tile process of each
of the two runs::

    ERROR routing      5 of 6 items passed, 247 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 72 STEP 2428 ;; see .../signoff/hor/routing/tile17.log

Those two runs were stopped, and ``make release`` ended with exit status
2 after 60 minutes. The release sign-off of the two levels was run again
by ``signoff run signoff/LEVEL.toml --release -j 7``, the two side by
side once the others had ended::

    SIGNOFF PASS hor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hor_eco_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed 19 of 19 items at ``hor``, ``hor_metal`` and
``hor_eco_metal`` and 20 of 20 at ``hor_eco``, and ``goals`` passed at
every level. The two runs took 23 minutes side by side.

What was not run
================

- The four levels were built by their stage targets and signed off one
  at a time as each build ended, not by one ``make signoff``.
- ``make release`` did not pass as one command: its four side-by-side
  sign-off runs do not fit in 47 GB when their routing checks meet, and
  two of its levels were signed off at the release bars by their own
  ``signoff run --release``.
- ``rtl`` of each level rests 16 of 30,044 compare points (the lanes'
  channel tags) on random cycles, as the sign-off notes.
