.. ----------------------------------------------------------------
.. integration.rst    Chip integration notes for Rombowline-HOR
.. ----------------------------------------------------------------

==================================
Rombowline-HOR integration notes
==================================

Rombowline-HOR is hardened flat as one level, ``hor``, in ASAP7 and is
delivered to the scan cluster as a hard block with an L-shaped outline.
Its northeast corner is left free for the cluster's pattern-table block.
The design is given in the Rombowline-HOR block specification and the
ports and registers in the Rombowline-HOR interface specification.

1 Clocks
========

The block takes two clocks, listed in the following table. It generates
no clock and divides none.

============  ===========  ===========  ==========  ========================================
Clock         Functional   Scan shift   Pin         Relation
============  ===========  ===========  ==========  ========================================
``core_clk``  850 MHz      100 MHz      south edge  clocks all but the AHB-Lite slave
``hclk``      up to        100 MHz      south edge  asynchronous to ``core_clk``, any phase
              400 MHz                               and frequency ratio
============  ===========  ===========  ==========  ========================================

The insertion delay from each clock pin to the mean of its port
registers is given in the following table, in picoseconds, from the
routed base revision of release 1.1 (runs 16 and 17, equal) and of
release 1.0 (run 13). In each release the late change keeps the base's
tree, so its figures are the same.

============  =========  ======  ======  ======
Clock         Release    SS      TT      FF
============  =========  ======  ======  ======
``core_clk``  1.1        367.9   270.9   216.2
``core_clk``  1.0        395.9   290.4   231.2
``hclk``      1.1        83.3    61.2    48.6
``hclk``      1.0        92.9    67.8    53.3
============  =========  ======  ======  ======

In release 1.1 the port registers of ``core_clk`` lie within 40.6 ps of
that mean at SS, 28.8 ps at TT and 22.1 ps at FF, and those of ``hclk``
within 1.4 ps. The ``core_clk`` insertion delay is 28 ps shorter at SS
than in release 1.0, because the register tree now starts at the gated
tree's root buffer, so a parent balanced to release 1.0 must take the new
figures from the release 1.1 timing views.

Every SRAM clock pin is gated inside the block in release 1.1, and each
SRAM is clocked at the mean arrival of the registers that read and write
it, as in release 1.0. A parent sees no change of the SRAM clocking at
the pins.

Both clocks must run while either reset is asserted. Only the register
bridge crosses between them, inside the block, so the parent needs no
relation between the two clocks. The port budgets of section 5 are
counted from the mean clock arrival at the block's port registers, and
the block's timing model gives that insertion delay for each clock.

2 Resets
========

``core_rst_n`` resets the core and ``hresetn`` the AHB-Lite slave. Each
may be asserted at any time, alone or with the other and in any order.
``core_rst_n`` may also be released at any time, since it is synchronized
inside the block. ``hresetn`` must be released synchronously to ``hclk``,
and it is timed as an AHB-Lite input. Each must be held for the minimum
length given in the Rombowline-HOR interface specification, section 8.4,
with both clocks running.

``core_rst_n`` feeds two reset synchronizers inside the block. One
resets the core, and the other gates the readies and ``hit_valid`` at
the ports, so that these outputs do not hang on the core's reset tree.
Both are cleared asynchronously, so the readies and ``hit_valid`` fall
as soon as ``core_rst_n`` falls, without a clock edge. Each of these
outputs is the AND of its port flip-flop and the port copy, so these
outputs have timing arcs from ``core_rst_n``, and from ``test_mode``
through the bypass. No other input reaches an output without a flip-flop
between them.

A core reset clears the LENGTH registers, so software must write them
again before traffic that needs straddle hits, and the first descriptor
after the reset starts a file. Until STATE.core_reset reads 0, every
access to a core register is answered with ERROR. An ``hresetn`` alone
leaves the core, its traffic and its registers as they are. In scan
shift ``test_mode`` bypasses both reset synchronizers, so ``core_rst_n``
then acts on the core and on the port gates directly.

3 Outline and pins
==================

The outline is a square with its northeast corner notched out, 0.4 of
the side wide and 0.35 of the side tall. Its side and the notch corner
are derived in the Rombowline-HOR block specification, section 9.1. The
hand-off abstract gives the L-shaped outline as an OVERLAP polygon and
obstructs only the L, on M1 to M7. The parent can therefore place the
pattern-table block in the notch and reach pins on the notch floor. The
block uses no layer above M7.

The pins are listed in the following table. Positions are in micrometres
from the southwest corner of the die. Pins that are listed together
alternate between the two layers given, and they are spread evenly over
the span given.

=====  ===============================================  =====  ========  ==============================
Edge   Ports, in order                                  Pins   Layers    Span
=====  ===============================================  =====  ========  ==============================
west   records of lanes 0 to 5, the boundary link,      1,321  M4, M6    y 175.50 down to 1.60,
       records of lanes 6 to 15                                          about 7.6 pins per um
south  ``scan_en``, ``test_mode``, ``scan_in``,         34     M5, M7    x 1.60 to 44.37
       ``scan_out``
south  ``core_rst_n``, ``core_clk``                     2      M5, M7    x 49.36 and 50.38
south  descriptor link                                  66     M5, M7    x 54.35 to 89.04
south  ``hclk``, ``hresetn`` and the AHB-Lite slave     88     M5, M7    x 94.57 to 173.90
east   hit link                                         66     M4, M6    y 113.00 down to 102.99
=====  ===============================================  =====  ========  ==============================

The record pins of lane k are ``rec_valid[k]``, ``rec_ready[k]`` and
``rec_data`` bits 64k to 64k+63, in that order. In the base revision the
hit pins lie on the east edge just below the notch, about 2 to 12 um
below the level of the notch floor.

In the late-change revision the 66 hit pins move to the notch floor, and
every other pin stays where the table above puts it. The following table
gives the hit pins of both revisions.

==============  ===============================  =====  ======  ================================
Revision        Edge                             Pins   Layer   Span
==============  ===============================  =====  ======  ================================
base            east, below the notch            66     M4, M6  y 113.00 down to 102.99
late change     notch floor (y 115.02, facing    66     M5      x 162.78 to 176.60, one pin on
                north into the notch)                           every fourth M5 track, clear of
                                                                the M5 supply straps
==============  ===============================  =====  ======  ================================

On the notch floor the pins follow the x order of the hit output
registers behind them, so the pin order is not the bit order. The
late-change revision's hand-off LEF lists each pin's place. Each pin is
0.024 um wide and 0.084 um long, and its top edge lies on the notch floor,
so the parent reaches it from the notch on M5 or from above.

4 Late change
=============

The top-level floorplan revision moves the host DMA engine. It moves the
66 pins of the hit link from the east edge to the notch floor, the
north-facing edge inside the notch, at its east end on M5. It also
tightens two budgets of section 5, the descriptor input delay and the
hit output delay. The revision awaits its owner's approval after netlist
freeze, so both revisions of the block are delivered.

In release 1.1 the late change is made again on the release 1.1 base
(run 17), by the same script; the table below gives release 1.1's
figures.

The late change is made by a script on the frozen routed database of the
base revision (the ``eco`` steps of the build). The clock tree stays as routed, with its buffers, clock
gates and their placement, and the macros stay in place. Data cells may
be added, resized or moved, up to 3% of the instances, and any flip-flop
added joins an existing clock leaf and scan chain. The RTL is unchanged,
the 8-edge record latency holds, and the result is proved equivalent to
the frozen RTL. The hit output register sits by the east edge just below
the notch, so the new pins are a short reach from it.

The two revisions differ only as the following table lists. Everything
else, the other 1,511 pins, the clock network, the macros, the supply
straps, the scan chains and the logic, is the same in both.

==================================  ============================  ==============================
Item                                Base revision                 Late change
==================================  ============================  ==============================
Hit link pins (66)                  east edge, M4 and M6          notch floor, M5 (section 3)
``desc_valid``, ``desc_data``       494 ps                        588 ps
input budget
``hit_valid``, ``hit_data`` output  470 ps                        612 ps
budget
Hit port buffers (66)               by the east edge              moved under the new pins
Decap and fill cells                as placed                     30 decap and 9 fill cells
                                                                  removed to make room, 243
                                                                  fill cells added (release 1.0:
                                                                  27 and 12 removed, 225 added)
Hand-off views                      ``build/flow/views``          ``build/eco/views``
                                    (``make views``)              (``make eco``)
==================================  ============================  ==============================


4.1 Metal revisions
-------------------

Release 1.2 adds two metal revisions, ``hor_metal`` and
``hor_eco_metal``, made from the final databases of the base revision
and of the late change by one metal-only ECO. OFFSET_ERR and SHORT
saturate at 0xFFFFFFFF and ID reads 0x484F5202 (Rombowline-HOR interface
specification, section 6.3). A parent sees nothing else of the change:
the pins, their order and shapes, the outline, the clock network, the
budgets and every view but the netlist and the timing arcs of the
changed paths are those of the revision that each starts from. Every
cell stands where it stood, and only the metal and via layers of the
changed nets differ. The change uses the spares listed in the following
table, the same ones in both revisions.

=====================  =====================================================
Spare                  Use
=====================  =====================================================
``spare_g50_nor3_0``   all-ones term of OFFSET_ERR (bits 31, 30 and the AND
                       of bits 29 to 0)
``spare_g53_aoi22_0``  gate enable of OFFSET_ERR
``spare_g6_nor3_0``    all-ones term of SHORT
``spare_g52_aoi22_0``  gate enable of SHORT
``spare_g43_nor3_0``   ID read term of bit 1
``spare_g44_aoi22_0``  ID bit 1
``spare_g44_tielo_0``  ID bit 0, by a tie connection
=====================  =====================================================

Of the 896 spare cells, 6 are used and 890 are left: 112 each of NAND2,
NOR2, INV and scan flip-flops, 56 each of NAND3, OAI22, XOR2 and BUFx2,
53 NOR3 and 53 AOI22, with the 112 ties. The masks that the change needs
are M1 to M5 and the vias V1 to V4, nine masks, in both revisions (``compare-masks``, which fails if any layer below M1
differs). The hand-off views of the metal revisions are written to
``build/metal/base/views`` and ``build/metal/eco/views`` by ``make metal``.

5 Port budgets
==============

A budget is the part of the clock period that the parent takes outside
the block. It is counted from the mean arrival of the clock at the
block's port registers of that clock, not from the clock pin. An input
delay of 470 ps means that the data reaches the pin 470 ps after the
clock edge reaches the port registers on average. An output delay of
530 ps means that the parent needs 530 ps from the pin to its own
register, counted to the next edge at that same mean arrival. The parent
must time these ports against its clock at the block's clock pin plus
the block's insertion delay. The block keeps its port registers within
the sign-off port-register skew of their mean.

The budgets are listed in the following table, in picoseconds. Minimum
delays are 0 for every port. The requirements give no budget for
``desc_ready`` and ``hit_ready``, so each takes the figure of the record
links in its direction.

==============================================  ========  =====  ======  =============
Ports                                           Clock     Input  Output  Late change
==============================================  ========  =====  ======  =============
``rec_valid``, ``rec_data``, ``bnd_valid``,     core_clk  470            unchanged
``bnd_data``, ``bnd_slot``, ``bnd_part``
``rec_ready``, ``bnd_ready``                    core_clk         530     unchanged
``desc_valid``, ``desc_data``                   core_clk  494            input 588
``desc_ready``                                  core_clk         530     unchanged
``hit_ready``                                   core_clk  470            unchanged
``hit_valid``, ``hit_data``                     core_clk         470     output 612
``hresetn`` and the AHB-Lite inputs             hclk      1,125          unchanged
``hreadyout``, ``hrdata``, ``hresp``            hclk             1,125   unchanged
``core_rst_n``, ``scan_en``, ``test_mode``,     core_clk  470            unchanged
``scan_in[14:0]``
``scan_out[14:0]``                              core_clk         470     unchanged
``scan_in[15]``                                 hclk      470            unchanged
``scan_out[15]``                                hclk             470     unchanged
every port, in scan shift                       both      4,000  4,000   unchanged
==============================================  ========  =====  ======  =============

``core_rst_n`` is asynchronous, and its paths inside the block are also
bounded by one ``core_clk`` period. Every input is timed as driven by a
``BUFx2_ASAP7_75t_L`` and every output as loaded with 5 fF.

6 Hand-off views
================

Each of the four levels is delivered with the views listed in the
following table. They are written by ``make views`` to
``build/flow/views``, by ``make eco`` to ``build/eco/views`` and by
``make metal`` to ``build/metal/base/views`` and
``build/metal/eco/views``, with the GDS beside each final database.

============  ==================  ==============================================
View          File                Contents
============  ==================  ==============================================
GDS           ``hor.gds``         layout of the block
LEF           ``hor.lef``         abstract with the L-shaped outline, the pins,
                                  the M7 supply straps and obstructions over the
                                  L on M1 to M7
Liberty       ``hor_slow.lib``,   timing model of the ports at the slow, typical
              ``hor_typ.lib``,    and fast corners, each written with that
              ``hor_fast.lib``    corner's views alone loaded
netlist       ``hor.v``           gate-level Verilog, with the scan chains
                                  stitched
SPEF          ``hor.spef``        parasitics of the routed block
SDC           ``hor_func.sdc``    constraints of the functional mode
SDC           ``hor_shift.sdc``   constraints of the scan shift mode
============  ==================  ==============================================

Each SDC view is written from its mode's constraints alone, read as
sign-off reads them. It holds the clocks, case analysis, exceptions and
derates, the port budgets of section 5 against the reference register
nearest the mean clock arrival, the ``BUFx2_ASAP7_75t_L`` driving cell of
every input and the 5 fF load of every output. The Liberty model is
written from the functional constraints without the driving cells,
because the model would otherwise count a clock port's driving cell
(about 25 ps) into every arc and make hold at the parent look better
than it is. The parent applies its own drivers to the model's pins.

The late change also comes with a comparison that shows the clock
network identical in both revisions, and with the count of instances
added, resized or moved.

7 Scan
======

The block has 16 scan chains. They are stitched by location after
placement and stitched again in clock-tree order once the tree is built,
so that neighbours on a chain share a clock leaf or the buffer above it.
The chains are listed in the following table, with their lengths in
release 1.2, which include the 112 spare flip-flops (102 on core_clk, 10
on hclk). In release 1.1 the core_clk chains held 598 or 599 flip-flops
and the hclk chain 61, and in release 1.0 the core_clk chains 593 or 594. The order of the flip-flops on each chain is given by the
netlist view.

=========  ==========  ===================================  ============
Chains     Clock       Ports                                Flip-flops
=========  ==========  ===================================  ============
0 to 14    core_clk    ``scan_in[k]``, ``scan_out[k]``      605 or 606
15         hclk        ``scan_in[15]``, ``scan_out[15]``    71
=========  ==========  ===================================  ============

In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. ``scan_en`` selects the scan inputs of every flip-flop and is the
test enable of every clock gate, so every gated clock runs during shift.
``test_mode`` bypasses both reset synchronizers. In functional mode
both are 0. The kit's scan flip-flop has only an inverted output, so every
chain inverts at each flip-flop, and the test pattern tool must trace each
chain with its inversions. Eight flip-flops are not scanned: the first
stages of the four synchronizers and the two flip-flops of each of the
two reset synchronizers.

8 Power and IR drop
===================

The supply pins are the block's M7 straps, VDD and VSS, the same in
both revisions, and the parent's M8 straps connect to them. The VDD
straps lie at x 4.136 um and every 10.8 um up to 166.136 um, and the VSS
straps at x 3.080 um and every 10.8 um up to 175.880 um. Under the notch
the straps stop at its floor. For the block's own static IR analysis the sources are
points on the M7 straps where the parent's M8 straps cross them, not the
whole straps: y 10.8, 32.4, 54.0, 75.6 and 97.2 um on every strap, and
also 118.8, 140.4 and 162.0 um on the straps west of the notch, 21.6 um
apart. The same points serve both revisions. The SRAMs draw the powers given in the Rombowline-HOR block
specification, section 7.

The block's own static drop, from those points to every cell and macro,
is held to 3% of the supply on each rail (VDD and VSS). In the chip the
parent's grid adds its own drop down to those points, and the two drops
add. The chip's IR-drop limit must therefore be shared between the
levels, and the parent's share is the chip's limit less the block's 3%.
The parent's M8 straps must cross the block's M7 straps at the pitch that
the block's analysis assumed, or the analysis must be run again.

9 Estimates
===========

The kit gives the three SRAM masters a typical view only, which serves
both the slow and the fast corner. Every timing figure of a path that
starts or ends at an SRAM pin is therefore an estimate, and so are the
block's timing model where it depends on such paths and its clock
insertion delay to the SRAM clock pins. The IR-drop figures rest on the
given SRAM powers rather than on a model of the macros, and they are
estimates too.
