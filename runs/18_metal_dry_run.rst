.. ----------------------------------------------------------------
.. 18_metal_dry_run.rst    Dry run of the metal-only change
.. ----------------------------------------------------------------

=========================================================
Run 18: dry run of the metal-only change on release 1.1
=========================================================

Before any spare cell is placed, the change of function of the metal
revisions (specification, section 14) was searched for in the final
netlists of release 1.1. The script ``eco/metal/find_change.py`` reads a
netlist, the cell functions of the kit's SS Liberty (LVT, RVT and SLVT)
and, for the places of the cells, the final DEF. It changes nothing. It
was run once per revision, on one thread, in about 10 s each::

    python3 eco/metal/find_change.py build/flow/final/hor.v \
        --def build/flow/final/hor.def > build/metal-dry/base.json
    python3 eco/metal/find_change.py build/eco/final/hor.v \
        --def build/eco/final/hor.def > build/metal-dry/eco.json

The two netlists are the same file (MD5 ``97bfd87fe0d9...``), because the
late change moved 66 cells and added fill but changed no connection. The
two reports therefore differ only in the paths that they name, and every
cell named below stands at the same place in both DEFs. The places were
checked against both final databases in OpenROAD (``read_db``), and no
``spare_g`` instance exists in either.

Method
======

The registers, the two clock gates and the ID read data registers were
found by name. Flop, clock gate and macro outputs and the ports are the
inputs of each cone, and every other cell is evaluated from its Liberty
function on 4,096 vectors in parallel. A net is taken as the one wanted
only after its function has been proved equal over the cone's inputs
with a decision diagram.

* Clear and event: the terms of the enable that imply it. The term shared
  with the enables of the other counters is ``clear``, and the term of
  the gate's own is the event. The enable was proved equal to their OR.
* Register polarity: read from D while ``clear`` is high (the count is
  0), then checked as an increment on every vector without ``clear``.
* Carry: every net in the D cones whose inputs are only count bits was
  compared with the AND of those bits, on vectors at 0xFFFFFFFF, with
  each bit flipped alone (0x7FFFFFFF among them) and with a few bits
  flipped at random, and then proved.
* Change: the fewest spare cells of the listed kinds that give the
  required function at the gate's ENA pin, or at an input of the cell
  that drives it. Every net in the pool was tried for one gate of each
  kind, then for two.
* ID: the ID read was written from the slave's decode (``hresetn``, a
  transfer, a read of 32 bits at address 0, neither ``core_pending`` nor
  ``error_first`` set). The netlist loads 0x484F5201 into all 32 bits
  on it, and the new D of bits 0 and 1 must be the old D XOR that
  condition. Each pin of a bit's own cone was tried.

Random vectors seldom reach a CLEAR write, which needs a 7-bit address
match. In a first version of the script the search took ``core_reset_n``
for the complement of ``clear`` and built an enable without the CLEAR
write, which 4,096 vectors passed and only the proof rejected. An eighth
of the vectors is now drawn along the paths of the proved ``clear``
(2,282 of 4,096 vectors have ``clear`` high).

Counters
========

The findings for the two counters are listed in the following table. The
counts are held inverted, since every QN carries the complement of its
count bit.

=======================  ===============================  ==============================
Item                     OFFSET_ERR                       SHORT
=======================  ===============================  ==============================
Enable net               ``u_offset_errors_gate.enable``  ``u_short_blocks_gate.enable``
Driver of the enable     ``NAND2x1`` ``_64264_``          ``NAND2x1`` ``_64263_``
Complement of ``clear``  ``_21852_`` (``OA21x2``)         ``_21852_`` (``OA21x2``)
Event                    ``event_offset_error``           ``event_short``
Complement of the event  ``_21843_``                      ``_23155_``
AND of bits 30 to 0      none                             none
AND of bits 31 to 0      none                             none
Longest carry net        ``_22373_``, bits 29 to 0        ``_22475_``, bits 29 to 0
Its complement           ``_22378_`` (``INVx1``)          ``_22480_`` (``INVx1``)
QN of bits 30 and 31     ``_20574_``, ``_20480_``         ``_20544_``, ``_20482_``
=======================  ===============================  ==============================

The 31-bit AND did not survive the mapper. The incrementer forms the
carry into bit 30 as one net, and the carry into bit 31 only inside the
cells of bit 31 (for OFFSET_ERR ``NAND3x1`` ``_64232_`` and ``AO21x1``
``_64233_``). Of the 47 AND nets proved in each D cone, the carry into
bit 30 is the longest. ``clear`` reaches the counters as seven nets, the
OA21 output, its ``INVx8`` and five buffers (``place3120``,
``place3121``, ``place3123``, ``wire9755``, ``place2830``). Its cone
includes ``test_mode``, through the core reset synchronizer's test
bypass (``OAI21x1`` ``_61473_``).

The complement of the carry into bit 30 gives the full term with one
NOR3, and one AOI22 gives the enable::

    metal_offset_errors_0 = NOR3x1(A=_20574_, B=_20480_, C=_22378_)
    metal_offset_errors_1 = AOI22x1(A1=metal_offset_errors_0, A2=net3121, B1=net3121, B2=_21843_)
    u_ctrl.u_core.u_offset_errors_gate.u_cell/ENA: u_ctrl.u_core.u_offset_errors_gate.enable -> metal_offset_errors_1

    metal_short_blocks_0 = NOR3x1(A=_20482_, B=_20544_, C=_22480_)
    metal_short_blocks_1 = AOI22x1(A1=metal_short_blocks_0, A2=net3121, B1=net3121, B2=_23155_)
    u_ctrl.u_core.u_short_blocks_gate.u_cell/ENA: u_ctrl.u_core.u_short_blocks_gate.enable -> metal_short_blocks_1

``net3121`` carries the complement of ``clear``. The AOI22 gives
``~(~clear & (full | ~event))``, which is ``clear | (event & ~full)``. No
change with one spare exists at the three pins tried. A NOR3 with an
OAI22 in place of the AOI22 is the same size. Without any carry net, the
same change from the register outputs alone takes 17 spares a counter
(12 NOR3, 3 NAND3, a NAND2 and an AOI22), against about 18 in the
architecture plan, section 13.

ID
==

Bit 0 needs no spare. The AO221 ``_61746_`` sets bit 0 of the local
value for word 0 with its term ``~haddr[2] & ~haddr[3] & ~core_pending``
(pins B1 and B2), and that term matters only on an ID read. Its pin B1
goes to a tie low. Bit 1 gets the same term, as a NOR3 of the buffered
``haddr[2]``, ``haddr[3]`` and ``core_pending`` nets, in an AOI22 that
replaces the NAND2 ``_61742_`` before the bit's AOI21::

    _61746_/B1: _20256_ -> tie_low
    metal_id_1_0 = NOR3x1(A=net4303, B=net6493, C=net6494)
    metal_id_1_1 = AOI22x1(A1=metal_id_1_0, A2=_20264_, B1=_20264_, B2=_20366_)
    _61743_/A2: _20367_ -> metal_id_1_1

No net carries the ID read condition, and bit 1 has no change with one
spare at the 11 pins of its own cone.

Spares and places
=================

Every change was proved exact and matched on all vectors, for the
counters also against the next count of a saturating counter (255
vectors at 0xFFFFFFFF, 64 of them with an event and without ``clear``,
59 with both). The spares per change are given in the following table.

==========  ====  =====  ========  =======================  ===============================
Change      NOR3  AOI22  Tie low   Left without a load      Receiving cell (x, y in um)
==========  ====  =====  ========  =======================  ===============================
OFFSET_ERR  1     1      0         ``_64264_``              clock gate 163.08, 19.17
SHORT       1     1      0         ``_64263_``              clock gate 163.19, 17.01
ID          1     1      1         ``_61742_``              ``_61746_`` 140.40, 1.89
                                                            ``_61743_`` 146.93, 1.62
Total       3     3      1
==========  ====  =====  ========  =======================  ===============================

The NOR3 of each counter must stand by the registers of bits 30 and 31,
where its three input nets have pins (x 167.7 to 170.4 um, y 8.9 to
11.3 um), and the AOI22 by its clock gate, where ``net3121`` has a load
at 160.54, 19.44. The nearest pin on the complement of each event is the
old enable NAND2 at x 150.5 um, y 27.0 to 27.3 um, so each AOI22 takes a
wire of 20 to 23 um from there. The ID change stands within x 139.9 to
149.2 um, y 1.6 to 3.2 um, at the west end of the read data registers
(x 141.4 to 172.7 um). A generic group holds one NOR3, so the three
changes need three groups, two beside the counters' clock gates and one
by the read decode.

Not checked
===========

The dry run does not time the changed paths. Bit 1's new path from the
``haddr`` input buffers to its register is three cells long, and its
hold at FF is open. The old enable NAND2s and ``_61742_`` keep their
inputs and lose their only load, which the structure checks of sign-off
may list. The proofs cover each changed cone against the function of the
patched RTL as written above, and they are no substitute for the
equivalence check of the metal levels.
