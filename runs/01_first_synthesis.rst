.. ----------------------------------------------------------------
.. 01_first_synthesis.rst    First synthesis and the size decision
.. ----------------------------------------------------------------

======================================
Run 01: first synthesis at PATTERNS 64
======================================

The whole RTL was synthesized at commit 7d693bf with ``make synth`` (Yosys,
hierarchy kept, flops mapped to DFFHQN, ABC against a 1,176 ps target on
LVT cells at SS). Its purpose was to count cells before ``PATTERNS`` was
fixed, as review finding R21 asks.

The count by unit is given in the following table, from
``build/flow/synth/cells_by_unit.txt``.

================  =========  =======  ==========
Unit              Instances  Cells    Area (um2)
================  =========  =======  ==========
hor_lane          16         16,378   6,555.7
hor_stitch        1          10,887   1,430.1
hor_merge         1          5,327    661.9
hor_index         1          4,752    639.3
hor_boundary      1          4,528    3,540.7
hor_ctrl          1          3,454    432.3
top and reset     1          292      27.1
total                        45,618   13,287.1
================  =========  =======  ==========

Areas include the macros (7,674.6 um2), so the standard cells take
5,612 um2 before scan and repair. The plan's estimate of 36,000 cells was
low mainly in the stitch unit (10,900 against 9,000) and the index
(4,750 against 1,500, from its 32-entry slot table of lengths, lanes and
flags).

``PATTERNS`` can only lower the count, so it stays at 64, the top of its
range and the value nearest the 48,000 of the requirements. The planned
size in the specification was corrected to about 46,000 cells, and no
logic was added to reach 48,000.

Not checked in this run: timing with wires, and scan.
