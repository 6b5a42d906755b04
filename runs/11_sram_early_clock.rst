.. ----------------------------------------------------------------
.. 11_sram_early_clock.rst    SRAM clocks joined early, a trial
.. ----------------------------------------------------------------

=========================================
Run 11: SRAM clocks joined early, a trial
=========================================

The SRAM inputs need 50 ps of hold at every corner, and the routed design
of run 09 carried 6,922 hold cells. The trial joined each SRAM clock pin
to the register tree at a point 78 ps (SS) and 45 ps (FF) ahead of the
mean arrival at the registers that talk to that SRAM, so that a
register's own clock-to-output covers the SRAM hold. The early arrival
was derived from the 50 ps hold and the 8 ps uncertainty less 13 ps of
clock-to-output at FF, and checked against the slack of the SRAM paths
in run 09: 244 ps of setup slack into the SRAMs at SS and 83 ps of hold
slack out of them at FF. The trial ran the clock-tree and global-route
stages of commit 8d74a0f on run 09's placed database (RTL of c16f932),
at 8 threads, beside an unchanged reference.

The SRAMs came out 83 to 115 ps early at SS and 53 to 61 ps at FF. Every
hold cell in front of an SRAM input went, but these were few. Traced
forward from each hold cell of run 09, 4,254 end at scan inputs (shift
paths between flops on different leaves), 985 at data inputs, 1,256 in
logic and only 426 at SRAM inputs:

::

    flop_SI                        3829
    flop_SI+logic                  425
    flop_D                         984
    logic                          1256
    macro                          382
    logic+macro                    44

The following table compares the trial with the reference at global route.

=============================  ===============  ===============
Figure after global route      Reference        SRAMs early
=============================  ===============  ===============
Hold cells                     6,922            6,037 (-12.8%)
Cells (no taps, no fill)       58,293           57,436
Setup WNS, SS                  +127.6 ps        +97.4 ps
Hold WNS, SS / FF              +17.3 / +9.1 ps  +14.6 / +14.0 ps
Port registers, late           30.2 ps          22.8 ps
Overflow                       0                0
=============================  ===============  ===============

The attempt was to be kept only if at least half the hold cells went.
It removed 12.8%, since most hold cells sit on scan shift paths, so it
was taken out again and the SRAM clocks keep the registers' mean arrival.
The scan hold cells would follow a reorder of the chains by clock leaf
after the tree, which was not tried. Not measured: routed timing and
clock slew of the trial.
