.. ----------------------------------------------------------------
.. 07_first_routed_signoff.rst    First routed design and its sign-off
.. ----------------------------------------------------------------

============================================
Run 07: first routed design and its sign-off
============================================

The frozen RTL went from a clean build through synthesis, placement, the
clock tree and global route again (commit 7680515, same figures as runs 05
and 06), then detailed route, final, GDS and views. Detailed routing took
29 minutes 50 seconds on 8 threads::

    [INFO DRT-0199]   Number of violations = 13847.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    DRC markers                           0
    signal wire length (um)          430465
    vias                             531839

The final stage's own timing on extracted parasitics::

    func mode
      corner      setup WNS      setup TNS     hold WNS       hold TNS
      slow             71.9            0.0         16.5            0.0
      fast            354.2            0.0         -1.8           -3.4
    shift mode
      slow            414.8            0.0         23.7            0.0
      fast            759.5            0.0          3.4            0.0

Sign-off ran in five groups side by side (``--only``, each with its own
``--out``). The checks that only failed on their now obsolete pending rows
passed: gatesim, size, equiv, structure, crossings, placement, macros,
grid, routing, antenna, power, ir, drc, lvs, corners and parasitics. The
layout figures::

    figures: die_area_um2=31371 core_area_um2=30611 cell_area_um2=7653.7 wire_length_um=4.3047e+05 power_mw=130.44
    ir_drop_pct 2.09 (14.7 mV)
    drc_violations 0, drc_stock_markers 29165 (14 rules that stock blocks break too)

Three checks failed on the design.

Slack missed hold at FF by 1.8 ps at two endpoints in both modes::

    fail hold/func/FF: -0.001823 ns (at least 0), u_index.port_file_offset[10]_reg/QN to
         u_index.u_ram.u_macro/wd_in[10]; 2 of 19309 endpoints miss, by 0.003371 ns in all

Global route had repaired hold to a 10 ps margin on its own parasitics,
so the extracted wires took nearly 12 ps from these two paths. The margin at
global route is now 15 ps.

Electrical found 3 pins over the 0.32 ns slew limit at SS, worst
``output7756/A`` at 0.364 ns, an output port buffer whose input net was
long. Global route repaired slew and load with no margin, so a net that
met the limit on its estimate came out 14% over it once extracted. Global
route now repairs both with a 20% margin.

The rtl check found 116 of 8970 registers whose next state differed from
the RTL, all in the stitch unit's straddle FIFO or behind it::

    fail registers: 116 of 8970 registers' next states differ from the RTL:
         u_stitch.fifo_entry[1][0], u_stitch.fifo_entry[1][10], ...
    note: 25 registers of the RTL have no partner: u_stitch.fifo_entry[2][13], ...
    note: 25 registers of the final netlist have no partner: u_stitch.fifo_entry[0][15]_reg, ...

The FIFO is an array of four 15-bit entries read and written at fixed
indices. Synthesis took it as a memory and its ``memory_share`` and
``opt_mem_widen`` steps merged two entries into each 30-bit word, so the
flops of entry 1 were named ``fifo_entry[0][15..29]``. The netlist is
still correct (equiv proved the final netlist equal to the synthesized
one), but its register names no longer match the RTL's. Synthesis now runs
the coarse steps itself with ``memory -nomap -nowiden``, which keeps four
15-bit words named ``fifo_entry[0]`` to ``fifo_entry[3]``, and gives
46,059 cells against 46,255.

A first hold ECO on the routed database (hold repair, new cells only
placed, incremental global route) stopped in the detailed router with
"pin not visited" and "checkConnectivity break" on nets it had not
touched, and was not used.

============================  ==================  ==================
Figure                        Run 07 (7680515)    Next run (5381282)
============================  ==================  ==================
Setup WNS, SS, func           +71.9 ps            rebuilding
Hold WNS, FF, func            -1.8 ps             rebuilding
Slew over 0.32 ns             3 pins              rebuilding
rtl registers matched         8854 of 8970        rebuilding
DRC markers, router           0                   rebuilding
IR drop                       2.09%               rebuilding
============================  ==================  ==================
