.. ----------------------------------------------------------------
.. 13_signoff.rst    Sign-off of the refrozen RTL
.. ----------------------------------------------------------------

=====================================================
Run 13: sign-off of the refrozen RTL, base revision
=====================================================

The RTL refrozen at commit 11c0eec (one hit per cycle on uneven blocks,
run 12) was built from an empty build folder through every stage, with
the flow scripts of commit d916e76 (unchanged since for the stages from
synthesis to the final database), at 8 threads. ``signoff run
signoff/hor.toml -j 7 --record`` then ran on the result, with the bench of
commit 1ddd83f, and renewed ``runs/signoff.csv``. The stage figures
repeated those of the first build of this RTL exactly (placement
+193.9 ps, global route +55.8 ps after repair), since the thread count is
pinned.

The sign-off printed the following lines (notes left out).

.. code-block:: text

    signoff 1.6d: hor (block, asap7); logs in /var/cache/hor-build/signoff/hor
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 52 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  parasitics   3 of 3 items passed, 277 s
    PASS  electrical   13 of 13 items passed, 279 s
    PASS  slack        39 of 39 items passed, 289 s
    PASS  corners      11 of 11 items passed, 292 s
    PASS  crossings    6 of 6 items passed, 304 s
    PASS  lvs          7 of 7 items passed, 359 s
    PASS  equiv        6 of 6 items passed, 370 s
    PASS  macros       15 of 15 items passed, 997 s
    PASS  bench        16 of 16 items passed, 1014 s
    PASS  coverage     3 of 3 items passed, 1173 s
    PASS  power        4 of 4 items passed, 1212 s
    PASS  routing      6 of 6 items passed, 1304 s
    PASS  gatesim      24 of 24 items passed, 1548 s
    PASS  rtl          7 of 7 items passed, 1553 s
    PASS  drc          3 of 3 items passed, 1701 s
    PASS  mutants      2 of 2 items passed, 1780 s
    PASS  ir           2 of 2 items passed, 1780 s
    PASS  exceptions   3 of 3 items passed, 2196 s
    PASS  clocks       16 of 16 items passed, 2197 s
    PASS  constrained  19 of 19 items passed, 2197 s
    PASS  sdc          23 of 23 items passed, 2200 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_hit_rate=0.9991 bench_cycles=16220 bench_record_latency=7 bench_hit_rate_uneven=1 synth_cells=46866 die_area_um2=31371 core_area_um2=30611 cell_area_um2=8062.8 wire_length_um=4.2027e+05 power_mw=130.54 period_ns=1.176 setup_slack_ns=0.11443 hold_slack_ns=0.006048 timed_endpoints=39088 exceptions=11 excepted_endpoints=2236 max_delays_ns=1.176
    SIGNOFF PASS hor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares the run with run 09, the sign-off of the
first frozen RTL (commit c16f932). Slack is the sign-off's worst over the
modes ``func`` and ``shift``.

=================================  ===================  ===================
Figure                             Run 09 (c16f932)     Run 13 (this run)
=================================  ===================  ===================
Setup slack, func, SS              +153.6 ps            +114.4 ps
Setup slack, func, TT / FF         +299.3 / +347.7 ps   +318.4 / +390.7 ps
Hold slack, SS / TT / FF           +8.5 / +12.7 /       +14.9 / +13.2 /
                                   +5.0 ps              +6.0 ps
Setup slack, shift, SS             +392.4 ps            +310.5 ps
Port-register skew, core_clk, SS   23.5 ps              25.2 ps (limit 58.8)
Port-register skew, hclk, SS       2.0 ps               2.2 ps
Clock slew, TT                     59.1 ps              37.8 ps (limit 60)
Worst data slew, SS                0.290 ns             0.282 ns (of 0.32)
IR drop, VDD / VSS                 2.10 / 1.45%         2.10 / 1.45%
Cells after synthesis              46,040               46,866
Cells after routing                58,274               59,310
Hold delay cells (HB4xp67)         about 5,180          6,785
Cell area                          7,804.7 um2          8,062.8 um2
Utilization of the core            \-                   52.0%
Wire length                        426,023 um           420,266 um
Router markers, DRC beyond stock   0, 0                 0, 0
Power, workload at TT              130.3 mW             130.5 mW
``hit_rate``, ``hit_rate_uneven``  0.9991, missed       0.9991, 1.0000
Record latency                     7                    7
Mutants, all / control             29 of 30, 20 of 20   30 of 30, 20 of 20
=================================  ===================  ===================

Setup slack fell by 39 ps, as the merge front now decides a grant two
blocks ahead; the worst path is the same kind as at global route (+55.8
ps there, estimated). The clock slew fell from 59.1 to 37.8 ps through
the leaf split at a 45 ps sink slew target (run 12), a margin of 37% to
the limit. Hold at FF is +6.0 ps after the swap stage's one RVT swap; the
port registers of ``core_clk`` lie within 25.2 ps of their mean at SS and
21.8 ps at TT and FF, inside the 30 ps that the flow aims at. At the
clock-tree stage four port registers, the two reset synchronizers, were
still 35 ps late on the estimate, and the extracted layout put them
within 25.2 ps.

Not measured here: the hold that a parent's flat timing would read
inside the block. The sign-off tool's guide to closing (section asap7,
at 20,000 cells and more) reports flat timing at a parent 4 to 6 ps worse
than the block alone, so +6.0 ps at FF is the whole margin for that; the
hand-off Liberty views, written one corner a session, carry the block's
own figures.
