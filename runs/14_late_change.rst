.. ----------------------------------------------------------------
.. 14_late_change.rst    Late change by ECO on the signed-off base
.. ----------------------------------------------------------------

=====================================================
Run 14: late change by ECO on the base of run 13
=====================================================

The late change was made by ``make eco`` (steps in ``eco/``, 4 threads)
on the final database of run 13, which make rebuilt from the frozen
scripts left as they are. Every step writes its own database under
``build/eco``; the final step also writes the DEF, netlist and SPEF, and
GDS and views (LEF, netlist, SPEF, SDC, Liberty at SS, TT and FF, one
session a corner) follow. The constraints are the late change's own,
``eco/hor_eco_func.sdc`` and ``eco/hor_eco_shift.sdc``, with the
descriptor input budget at 588 ps and the hit output budget at 612 ps;
the base's SDCs are unchanged.

Steps
=====

1. Pins (``eco/pins.tcl``): the 66 hit pins go to the notch floor
   (y 115.02 um), on M5, one on every fourth M5 track from x 162.78 to
   176.60 um, clear of the M5 supply straps, in the x order of the hit
   output registers behind them. Each hit port's first cell (its buffer,
   or for ``hit_ready`` the hold delay cell ahead of its buffer) moves
   under its pin, and 27 decap and 12 fill cells make room. The 132 nets
   of the moved cells lose their wires and get new guides by incremental
   global route.
2. Route (``eco/route.tcl``): detailed route of those nets on the routed
   database. The non-default rule of the 152 clock nets is lifted for the
   route and put back afterwards with each net's own wire; a clock net
   whose wire changed stops the step. 132 nets were routed, 2 neighbour
   signal nets changed, 0 clock nets changed, 0 markers, 57.8 minutes.
3. Hold repair (``eco/hold.tcl``) on the extracted routed layout, with
   delay cells and a route of the split nets: hold was +6.0 ps at FF
   after the route, so no cell was added and the route was left out.
4. Final (``eco/final.tcl``): the row gaps left by the moves are closed
   with 225 plain fill cells, then the database, DEF, netlist and SPEF.

Instances against the 3% limit
==============================

The step's own count against the base (``build/eco/final/measure.txt``):

=======  =====  =======  =======  =====
Kind     Added  Removed  Resized  Moved
=======  =====  =======  =======  =====
logic    0      0        0        66
macro    0      0        0        0
tap      0      0        0        0
decap    0      27       0        0
fill     225    12       0        0
=======  =====  =======  =======  =====

66 of 59,329 placed logic cells and macros changed, 0.11%. The
sign-off's own figure ``eco_changed_pct`` is given below. No flip-flop was
added, so no clock leaf or scan chain changed.

Clock network
=============

The step's comparison found 0 of 1,349 clock nets and 0 of 1,347 clock
cells different from the base. The project's wire comparison
(``make compare-clock-wires``) printed::

    PASS clock_wires: every clock net wire of build/flow/final/hor.odb is unchanged in build/eco/final/hor.odb

and fails, as it must, on a copy with one clock wire lengthened
(``delaynet_28_core_clk: 112 entries against 117``). The macro
comparison (``make compare-macros``) printed ``PASS macros: 19 macros in
the same place and orientation`` and fails on a copy with one macro moved.
The sign-off's frozen check, which judges the clock cells, their places
and sinks, is quoted below.

Timing of the changed ports
===========================

Worst slack in ps of the paths through the descriptor and hit ports, mode
``func``, extracted, at the late change's budgets. "Before" is the base
database timed with the late change's constraints; at the base's own
budgets each figure of the descriptor inputs is 94 ps larger and each of
the hit outputs 142 ps larger, since the paths are the same.

==================  =======  ===============  ===============
Ports               Corner   Before (setup,   After (setup,
                             hold)            hold)
==================  =======  ===============  ===============
descriptor in       SS       +272.8, +54.3    +272.8, +54.3
descriptor in       FF       +407.5, +25.8    +407.5, +25.8
descriptor out      SS       +278.6, +223.0   +278.6, +223.0
hit in              SS       +175.7, +52.5    +171.1, +54.2
hit in              FF       +393.6, +21.0    +391.4, +21.6
hit out             SS       +123.1, +112.9   +134.5, +118.1
hit out             FF       +279.8, +54.2    +285.4, +56.9
==================  =======  ===============  ===============

The whole design keeps +114.4 ps of setup at SS and +6.0 ps of hold at
FF in ``func``, and the port registers stay within 25.2 ps of their mean.
The hit outputs gained 11.4 ps at SS from the shorter reach of the port
buffers to the new pins; no resize or buffering paid beyond that.

The 8-cycle bound
=================

The record latency is a count of register stages from a record's accept
to its hit on the port, 7 edges in the bench (bound 8). The late change
adds and removes no flip-flop and changes no logic: the sign-off's
``equiv`` check proves every register's next state and every output of
the ECO database equal to the frozen synthesized netlist, and its frozen
``logic`` item holds. Every stage still meets its period at SS, TT and
FF with the new budgets, so each stage takes one edge and the count, and
the bound, are unchanged.

Sign-off
========

``signoff run signoff/hor_eco.toml -j 6 --record`` (commit 5720c3a for
the ECO steps) printed the following lines (notes left out). Its frozen
check compared the ECO database with the base's final database and found
0 changes in each kept item: ``ports``, ``logic``, ``clock_tree`` (the
clock cells, their places and sinks) and ``outline``. Its figure
``eco_changed_pct`` is 0.111 (at most 3).

.. code-block:: text

    signoff 1.6d: hor_eco (block, asap7); logs in /var/cache/hor-build/signoff/hor_eco
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 58 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  grid         7 of 7 items passed, 170 s
    PASS  frozen       4 of 4 items passed, 324 s
    PASS  electrical   13 of 13 items passed, 344 s
    PASS  parasitics   3 of 3 items passed, 344 s
    PASS  equiv        6 of 6 items passed, 344 s
    PASS  corners      11 of 11 items passed, 349 s
    PASS  slack        39 of 39 items passed, 351 s
    PASS  crossings    6 of 6 items passed, 384 s
    PASS  lvs          7 of 7 items passed, 524 s
    PASS  coverage     3 of 3 items passed, 757 s
    PASS  power        4 of 4 items passed, 1079 s
    PASS  routing      6 of 6 items passed, 1125 s
    PASS  bench        16 of 16 items passed, 1426 s
    PASS  rtl          7 of 7 items passed, 1613 s
    PASS  macros       15 of 15 items passed, 1660 s
    PASS  ir           2 of 2 items passed, 1939 s
    PASS  gatesim      24 of 24 items passed, 2067 s
    PASS  drc          3 of 3 items passed, 2376 s
    PASS  exceptions   3 of 3 items passed, 2429 s
    PASS  constrained  19 of 19 items passed, 2431 s
    PASS  clocks       16 of 16 items passed, 2431 s
    PASS  sdc          23 of 23 items passed, 2434 s
    PASS  mutants      2 of 2 items passed, 2446 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_hit_rate=0.9991 bench_cycles=16220 bench_record_latency=7 bench_hit_rate_uneven=1 synth_cells=46866 die_area_um2=31371 core_area_um2=30611 cell_area_um2=8062.8 wire_length_um=4.209e+05 power_mw=130.54 period_ns=1.176 setup_slack_ns=0.11443 hold_slack_ns=0.006047 timed_endpoints=39088 exceptions=11 excepted_endpoints=2236 max_delays_ns=1.176 eco_changed_pct=0.11128
    SIGNOFF PASS hor_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Clock spacing faults of a routed database read again
====================================================

In run 10 (run 07's database), the router, started again on the routed
database, showed 460 M1 and M2 spacing faults on the 152 clock nets that
carry the clock tree's double-spacing rule, while the detailed-route
stage had ended with no marker. A probe (``scripts/clock_spacing_probe.tcl``)
on the routed database of run 13 found the following.

- 44 of the 152 ruled nets have 500 wire segments that the router drew at
  the default width and spacing near pins and marked TAPER in the DEF.
  The router's own final check accepts such segments at the LEF spacing.
- The router's DRC engine (``drt::check_drc``), run on the database as
  read, in the window x 40 to 100 um, y 20 to 80 um (which holds 211 of
  the TAPER points; the whole block needs 32 GB, more than was free),
  reported 36 markers: 28 end-of-line keep-out, 6 metal spacing and 2
  corner spacing, all on signal nets, and the same 36 with every rule
  lifted. No marker lay on a clock net.

Cause, read from the detailed router's source (OpenROAD's TritonRoute,
as published; the installed build is 26Q2 and was not rebuilt from that
source, so the line-level match with the installed binary is an
inference):

- Writing. When the router stores a route, a tapered segment or via of a
  net with a non-default rule is written as a path with no layer rule
  (``io::Writer::updateDbConn``). That is the TAPER seen in the DEF.
- Reading. When the router loads existing wiring from the database
  (``io::Parser::updateNetRouting``), it skips the rule code of the wire
  and never marks a segment as tapered. In the session that routed the
  block, the segments kept the flag in memory; a new session loses it.
- Checking inside the router. The router's rule engine applies the net's
  non-default spacing to every shape of a ruled net that is not marked
  tapered (``FlexGCWorker``, metal spacing check). Read again, the 500
  TAPER segments of the 44 nets, drawn at the LEF spacing beside pins on
  M1 and M2, are judged at double spacing: hence faults on ruled clock
  nets only, on M1 and M2 only, of the same order as the 500 segments, and
  gone once the rules are lifted. The clock nets resist rip-up (a high
  rip-up hardness for clock and ruled nets), so the first passes cannot
  clear them.
- Checking from Tcl. ``drt::check_drc`` builds its rule engine without a
  routing worker, and with the router's default of tapering ruled nets it
  then skips non-default spacing altogether. That is why the probe found
  no clock marker, with the rules or without them: the probe could not
  see the fault by construction, and its result says nothing against the
  cause above.

So the faults are an artefact of the router's re-read, not of the layout:
the tapered segments meet the LEF spacing, which the sign-off's routing
and DRC checks hold every net to, and those pass in both revisions. The
ECO route therefore lifts the non-default rule from the clock nets for its
own detailed route (so that the re-read segments are judged at the LEF
spacing, as they were drawn), holds the clock nets' wires unchanged
(checked by the step and by ``compare-clock-wires``) and puts the rule
back afterwards. Not done: a rerun of run 10's route with the rules in
place on this database, to count the faults against the TAPER points one
by one; the cause rests on the source and on the pattern of run 10's
faults. The 36 markers on signal nets are a separate disagreement between
the router's checker on a database read back and the route that wrote it,
on end-of-line shapes; the sign-off's DRC deck on the GDS finds nothing
beyond the stock rules in either revision.
