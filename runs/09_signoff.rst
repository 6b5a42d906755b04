.. ----------------------------------------------------------------
.. 09_signoff.rst    Routed design, hold swaps and the full sign-off
.. ----------------------------------------------------------------

=================================================
Run 09: routed design, hold swaps and sign-off
=================================================

The design was rebuilt from the clock tree with the two changes of run 08
(commit 003e3bf), routed, and signed off with ``make signoff`` (commit
0ab0da4). The clock tree gave two late port registers a buffer of
their own::

    round 1  u_index.running_base\[7\]_reg   slow   29.4  fast   21.3  port_single_buffer_0 fed from clkbuf_3_2__f_u_index.table_clock, expected within 11.1
    round 1  u_index.running_base\[10\]_reg  slow   29.3  fast   21.3  port_single_buffer_1 fed from clkbuf_3_2__f_u_index.table_clock, expected within 11.1

Global route repaired hold in two rounds (1,839 and then 73 delay cells),
ending at +9.1 ps at FF against +2.8 ps with one round. Detailed routing
ended with no marker in 37 minutes 41 seconds on 8 threads, with
426,022 um of signal wire and 534,934 vias.

The final stage's extraction then gave::

    func mode
      corner      setup WNS      setup TNS     hold WNS       hold TNS
      slow            153.6            0.0         -2.7           -2.7
      fast            347.6            0.0          5.0            0.0
      core_clk  slow       373.7     330.3     440.3   1232       -23.5        23.1

The one hold miss at SS was the scan input of chain 8: ``scan_in[8]``
through its port buffer ``input7860`` to the first flop of the chain,
``g_lane[4].u_lane.prefetch_record[0][8]_reg``, whose clock arrives 15 ps
after the mean from which the input budget counts. Global route had
repaired it to its 15 ps margin, and the routed wire took it back.

``make signoff`` on this design (commit c16f932 holds its recorded
figures) rebuilt nothing but the own checks' outputs, passed every own check and ended::

    OPEN  slack        37 of 39 items passed, 142 s
            fail hold/func/SS: -0.002786 ns (at least 0), scan_in[8] to g_lane[4].u_lane.prefetch_record[0][8]_reg/SI; 1 of 19309 endpoints miss
            fail hold/shift/SS: -0.002786 ns (at least 0), scan_in[8] to g_lane[4].u_lane.prefetch_record[0][8]_reg/SI; 1 of 19308 endpoints miss
    PASS  ir           2 of 2 items passed, 781 s
    PASS  drc          3 of 3 items passed, 801 s
    PASS  mutants      2 of 2 items passed, 807 s
    PASS  rtl          7 of 7 items passed, 855 s
    SIGNOFF OPEN hor (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them rtl (the register names now match),
electrical (worst slew 0.290 ns against 0.32), clocks (port registers
within 23.5 ps against the sign-off's 58.8 ps, clock slew 59.1 ps
against 60 ps at TT), ir (2.10% on VDD, 1.45% on VSS) and drc (no marker
beyond the 28,672 of the 14 rules that stock blocks break too). The
sign-off's own hold at TT on the same path was +6.6 ps.

A hold stage on the routed database followed (commit be76cc1). It times
the routed design on extracted parasitics in both modes, and gives each
cell on a path that misses hold by less than 2 ps of margin the RVT twin
of its LVT master, where the cell's setup slack exceeds 100 ps. The twins
share their layout above the implant, so no wire moves and no routing is
needed. One swap was enough::

    func mode, after the swaps
      corner      setup WNS      setup TNS     hold WNS       hold TNS
      slow            153.6            0.0          8.6            0.0
      fast            347.6            0.0          5.0            0.0
    cells swapped to RVT                  1
    input7860 BUFx2_ASAP7_75t_R

``make signoff`` then rebuilt the hold stage, final, GDS and views
(commit c16f932), ran every own check, and signed off::

    PASS  slack        39 of 39 items passed, 144 s
    PASS  rtl          7 of 7 items passed, 727 s
    PASS  ir           2 of 2 items passed, 814 s
    PASS  drc          3 of 3 items passed, 823 s
    PASS  clocks       16 of 16 items passed, 1185 s
    figures: ... setup_slack_ns=0.15357 hold_slack_ns=0.005039 ...
    SIGNOFF PASS hor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold is now +8.5 ps at SS and +12.7 ps at TT on the scan input of
chain 8, and +5.0 ps at FF on the index unit's SRAM write data. The own
checks in the same run::

    PASS vt_mix: SLVT is 0.72% of 58274 cells, at most 28%
    scan flops 8968, on a chain 8968  PASS
    SCAN PASS
    check_floorplan: all rules pass in build/flow/place/hor.odb
    the HITS snapshot holds across a carry of bit 32
    rate-uneven misses the rate, as signoff/pending lists under rate_uneven_blocks

and each failing case failed as it must. The figures are in
``runs/signoff.csv``, written by this run.

=======================  =================  =================
Figure                   Before the swaps   After the swaps
=======================  =================  =================
Hold WNS, SS             -2.8 ps            +8.5 ps
Hold WNS, TT             +6.6 ps            +12.7 ps
Hold WNS, FF             +5.0 ps            +5.0 ps
Setup WNS, SS            +153.6 ps          +153.6 ps
Verdict                  SIGNOFF OPEN       SIGNOFF PASS
=======================  =================  =================

Not checked by the sign-off and not run here: a timing view of the
parent with this block's views, and the late change.
