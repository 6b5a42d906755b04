.. ----------------------------------------------------------------
.. interface.rst    Ports, link formats and registers of Rombowline-HOR
.. ----------------------------------------------------------------

======================================
Rombowline-HOR interface specification
======================================

Rombowline-HOR receives the match records of sixteen scan lanes, the
boundary vectors and the block descriptors of one scan cluster, and hands
out one stream of 64-bit file-offset hits in block sequence order and
offset order. It is seen through four valid/ready links on ``core_clk``,
an AHB-Lite slave on ``hclk`` and the scan ports. The design behind these
ports is given in the Rombowline-HOR block specification, and the
physical integration in the Rombowline-HOR integration notes.

Widths and values are given for ``PATTERNS`` = 64, the value that the
block is built with. Offsets are byte offsets.

1 Ports
=======

The ports are listed in the following table. Every output is driven from
a flip-flop. The readies and ``hit_valid`` are also gated by the core
reset, as section 8.2 describes.

===================  =====  ===  ========  ============================================
Port                 Width  Dir  Clock     Function
===================  =====  ===  ========  ============================================
``core_clk``         1      in             core clock, 850 MHz
``core_rst_n``       1      in             core reset, active low, asynchronous
``rec_valid``        16     in   core_clk  record valid, bit k is lane k
``rec_ready``        16     out  core_clk  record ready, bit k is lane k
``rec_data``         1024   in   core_clk  record of lane k in bits 64k+63 to 64k
``bnd_valid``        1      in   core_clk  boundary beat valid
``bnd_ready``        1      out  core_clk  boundary beat ready
``bnd_data``         256    in   core_clk  one half of one boundary vector
``bnd_slot``         5      in   core_clk  block slot of the beat
``bnd_part``         2      in   core_clk  vector and half carried by the beat
``desc_valid``       1      in   core_clk  descriptor valid
``desc_ready``       1      out  core_clk  descriptor ready, which is the slot grant
``desc_data``        64     in   core_clk  block descriptor
``hit_valid``        1      out  core_clk  hit valid
``hit_ready``        1      in   core_clk  hit ready
``hit_data``         64     out  core_clk  file-offset hit
``hclk``             1      in             AHB-Lite clock, up to 400 MHz
``hresetn``          1      in   hclk      AHB-Lite reset, active low
``hsel``             1      in   hclk      slave select
``haddr``            12     in   hclk      byte address
``htrans``           2      in   hclk      transfer type
``hwrite``           1      in   hclk      write
``hsize``            3      in   hclk      transfer size
``hwdata``           32     in   hclk      write data
``hready``           1      in   hclk      bus ready
``hreadyout``        1      out  hclk      slave ready
``hrdata``           32     out  hclk      read data
``hresp``            1      out  hclk      response, 1 is ERROR
``scan_en``          1      in             scan shift enable, 0 in functional mode
``test_mode``        1      in             test mode, 0 in functional mode
``scan_in``          16     in             scan chain inputs
``scan_out``         16     out            scan chain outputs
===================  =====  ===  ========  ============================================

The scan chains and their clocks are described in the Rombowline-HOR
integration notes, section 7. In the RTL ``scan_out`` is driven to 0,
and the chains are stitched by the flow after placement.

2 Links
=======

2.1 Transfer rule
-----------------

Each valid/ready link transfers one beat at a rising ``core_clk`` edge at
which valid and ready are both high. The sender must hold valid and the
beat stable until that edge. The block may raise and lower a ready at any
time, and it does not wait for valid before raising a ready. Outside a
core reset, ``rec_ready[k]`` falls only while lane k has taken 128 or
more records of blocks that have not yet retired. Once
``hit_valid`` is high, the block holds it and ``hit_data`` stable until
the transfer, except when the core reset asserts. ``bnd_ready`` rises at
the first ``core_clk`` edge after the core leaves reset and stays high
until the next core reset.

2.2 Record
----------

A record describes one match found wholly inside one block, or marks a
block with no matches. Lane k sends its records on ``rec_data`` bits
64k+63 to 64k. The fields are listed in the following table.

=======  ==========  =======================================================
Bits     Field       Meaning
=======  ==========  =======================================================
15:0     offset      offset of the match's last byte within the
                     decompressed block
21:16    pattern     pattern ID
31:22                reserved, ignored
36:32    slot        block slot
61:37                reserved, ignored
62       last        last record of the block
63       empty       empty-block record, the block has no matches
=======  ==========  =======================================================

A record with ``empty`` set is an empty-block record whatever its
``last`` bit says. It carries the block's ``slot``, its offset and
pattern fields are ignored, it ends the block as ``last`` does, and it
gives no hit.

2.3 Boundary beat
-----------------

Each block has two 512-bit boundary vectors, the prefix-end vector P and
the suffix-begin vector S. Pattern slot p owns bits 8p+7 to 8p of each.
Bit k-1 of P's field is set when the block ends with the first k bytes of
the pattern, and bit j-1 of S's field is set when the block begins with
the last j bytes of the pattern, for k and j from 1 to 8. A beat carries
one half of one vector of the block in slot ``bnd_slot``, as the following
table gives. Fields of patterns at or above ``PATTERNS`` are ignored.

============  ======  =====================================
``bnd_part``  Vector  Bits of the vector in ``bnd_data``
============  ======  =====================================
0             P       255:0 (patterns 0 to 31)
1             P       511:256 (patterns 32 to 63)
2             S       255:0 (patterns 0 to 31)
3             S       511:256 (patterns 32 to 63)
============  ======  =====================================

2.4 Descriptor
--------------

A descriptor gives the next block in sequence order. Its fields are
listed in the following table.

=======  ============  ======================================================
Bits     Field         Meaning
=======  ============  ======================================================
15:0     length_m1     decompressed length of the block minus one
                       (1 to 65,536 bytes)
19:16    lane          lane that scans the block
20       first         first block of a file
21                     reserved, ignored
63:22    file_offset   file offset of the block's first byte, used when
                       ``first`` is set
=======  ============  ======================================================

The descriptor taken as the n-th since the core reset ended (n from 0)
is block n, and block n uses slot n mod 32. The first descriptor after a
core reset is taken as the first of a file whatever its ``first`` bit
says.

2.5 Hit
-------

A hit reports one match by the file offset of its last byte. Its fields
are listed in the following table.

=======  ==========  ======================================================
Bits     Field       Meaning
=======  ==========  ======================================================
47:0     offset      file offset of the match's last byte
53:48    pattern     pattern ID
54       straddle    the match straddles the boundary into this block
59:55    slot        block slot
63:60                0
=======  ==========  ======================================================

3 Function
==========

3.1 Base offsets
----------------

The base of block n is its ``file_offset`` when it is the first block of
a file, and base(n-1) + length(n-1) modulo 2 to the 42nd otherwise. The
offset of a hit is the block's base plus the offset within the block.
Since the base has 42 bits and the offset 16, bits 47 to 43 of the sum
are 0.

3.2 Straddle matches
--------------------

Each pattern slot p has a length L(p) in its LENGTH register (section 6).
Patterns are 1 to 9 bytes long. A value of 0, 1 or more than 9 gives no
straddle match, since a 1-byte pattern cannot straddle a boundary. For
the boundary from block n-1 to block n, where block n is not the first of
a file, a straddle hit of pattern p ends at offset j-1 of block n for
every j from 1 to 8 for which k = L(p) - j lies from 1 to 8, bit j-1 of
field p of S(n) is set and bit k-1 of field p of P(n-1) is set. Where block n is the first of a file,
the boundary into it is suppressed and gives no straddle hit. Straddle
hits belong to block n and carry its slot with ``straddle`` set.

The length table is read once for each boundary, when the boundary is
loaded into the stitch unit. A LENGTH write takes effect from the next
boundary loaded after the write, and a boundary already loaded keeps the
lengths of its load. Section 9 gives the outcome when the two meet.

A block must be at least 8 bytes long unless it is the last of its file,
so that a match straddles at most one boundary. A shorter block that is
not the last of its file, which is known when the next descriptor
arrives without ``first``, is counted in SHORT and sets ERRORS.short. It
is stitched on both sides as any other block, and a match that spans it
into a third block is not reported.

3.3 Output order
----------------

Blocks retire in sequence order, and each block's hits leave before any
hit of a later block. The hits of block n are its straddle hits and its
records other than the empty-block record, merged as follows. The
straddle hits are taken in increasing offset and, at equal offsets, in
increasing pattern ID. The records are taken in the order in which they
arrived. At each step the head straddle hit goes first when its offset
is at most the head record's offset, and otherwise the head record goes.
The straddle hits left after the block's last record follow it.

A record or straddle hit whose offset is not below the block's length is
dropped. It is counted in OFFSET_ERR and sets ERRORS.offset. A dropped
record that carries ``last`` still ends its block.

3.4 Slot grant
--------------

Descriptor acceptance is the slot grant. The slot of block n is free for
block n+32 only when all of the following have happened: block n has
retired, all four of its boundary parts have been written, S(n) has been
read for the boundary into block n or that boundary was suppressed, and
P(n) has been read for the boundary out of block n or that boundary was
suppressed. Slots are freed in sequence order. ``desc_ready`` stays low
while the next block's slot is not free, and it rises within three
``core_clk`` edges of the last of these conditions, a vector counting as
read at the load of its boundary. A part is written when its beat leaves
the boundary write queue. A taken beat is held there for at most 63
cycles, one behind an older beat for the same vector memory and one for
each stitch read of that memory that goes first, which is two for each of
the at most 31 boundaries that the held slots let the stitch read without
the beat. The boundary out of block n is judged only once descriptor n+1
has been taken, so the slot of the last block sent stays held until a
further descriptor comes.

A block retires at the ordering decision that takes its last record or
straddle hit, before its hits reach the hit link. When descriptor n+32
is taken, at most 4 hits of block n are therefore still in the output
pipeline (the decision, add and output skid registers) and not yet
handed out.

``desc_ready`` also falls for one cycle when the block reads its base
memory while a descriptor may be waiting in its port register. A
descriptor is otherwise taken in every cycle.

3.5 Performance
---------------

The output sustains one hit per cycle across block boundaries over the
cycles in which ``hit_ready`` is high and the next hit due is available
inside the block, for blocks that average at least 4 output hits over
every 2 consecutive blocks. A hit is available once its record has been
taken on the record link, and a straddle hit once the first record of
its block has been taken. The record latency and the waits for boundary
parts count against the rate. The average is counted in decision cycles.
A block with h output hits needs max(1, h) of them, so a block with no
hits counts as one, and every 2 consecutive blocks must need at least 8
together. For a series whose records and boundary parts have been taken
ahead, the hit link is then idle exactly once for each block with no
hits, and never otherwise. Taken as they arrive, the first hit of a
series still waits out the record latency below, and a block still
waits for its boundary parts, which the sender may send only after the
records of the block before (section 4). Blocks alternating 7 and 1 or
6 and 2 hits, and single blocks of 1 hit between longer blocks, are
inside the window. This holds also where the boundary of every block
has straddle hits or a lone done marker to walk.

Where the records and boundary parts are taken as they arrive, at the
full rate of the links, the hit link idles only for the reasons above,
and a few cycles more at an average of exactly 4 hits. The testbench's
series of blocks alternating 7 and 1 or 6 and 2 hits then run at 0.995
hits per cycle or more. Each series is 256 blocks, streamed behind a
lead-in of 24 blocks of 4 to 20 hits that the rate does not count.

Just outside the window the base offsets are the limit. They are read
one per 4 cycles, and the base of block n+4 only once block n retires,
so a run of two blocks of 1 hit still costs nothing and a run of three
costs idle cycles. The following table gives the idle cycles of a few
mixes. Each was run as one series of blocks, with all of their records and boundary parts taken before
``hit_ready`` rose, with one record per hit and no block without hits.

=================  ======  ====  ======  ===========
Blocks, repeated   Blocks  Hits  Cycles  Idle cycles
=================  ======  ====  ======  ===========
7, 1               16      64    64      0
10, 1, 1           24      96    96      0
13, 1, 1, 1        16      64    67      3
13, 1, 1, 1        24      96    101     5
9, 1, 1, 1         16      48    58      10
=================  ======  ====  ======  ===========

In the series 13, 1, 1, 1 each group after the first loses one cycle,
before its block of 13 hits. The first group uses bases read while the
output was held.

With its block retiring, nothing ahead of it and the output ready, a
record is handed out on the hit link within 8 rising ``core_clk`` edges
of its transfer on the record link. The block takes 7, as the
Rombowline-HOR block specification, section 3.1, gives.

The testbench's workload run keeps every lane busy with blocks of 4 to
20 hits and prints ``FIGURE hit_rate``, the hits per cycle over the
cycles in which the rate above is promised. Its latency run prints
``FIGURE record_latency``, the largest number of edges seen for a record
in the latency condition above.

4 Rules for senders
===================

The rules that each sender must keep are listed in the following table.
Section 5 gives what the block does when one is broken.

==============  =============================================================
Link or port    Rule
==============  =============================================================
Record          A lane sends the records of a block in non-decreasing
                offset order with ``last`` set on the final one, or a
                single empty-block record for a block with no matches.
Record          A lane sends a block only after that block's descriptor
                has been taken, and sends its own blocks in sequence
                order, one block after the other.
Record          The ``slot`` field is the slot of the block
                (section 2.4).
Boundary        Every block sends all four parts exactly once, also the
                first and the last block of a file.
Boundary        A block's beats are sent only after its descriptor has
                been taken. Its S parts are sent before its first record
                and its P parts after its last record.
Boundary        The boundary link never waits for the record links. Beats
                of different blocks may interleave.
Descriptor      Descriptors are sent in sequence order, and the block
                lengths keep the rule of section 3.2.
Hit             The receiver may hold ``hit_ready`` low for any time.
AHB-Lite        Transfers follow the AHB-Lite protocol. ``hwdata`` is
                held through wait states.
Clocks          Both clocks run while either reset is asserted.
``hresetn``     It is released synchronously to ``hclk``.
==============  =============================================================

5 Malformed input
=================

The outcome of each malformed input is listed in the following table.
Where the table says that the output can stall, it stays stalled until a
core reset.

===============================  ============================================
Input                            Outcome
===============================  ============================================
Record or straddle hit at an     Dropped and counted (section 3.3). A
offset not below the block's     ``last`` flag still ends the block.
length
Records of a block out of        The output order rule of section 3.3 is
offset order                     applied as written. Every hit is handed
                                 out, and straddle hits can then fall out
                                 of offset order with the records.
Record with ``empty`` and        Taken as an empty-block record.
``last`` both set
Pattern ID at or above           Handed out in the hit unchanged.
``PATTERNS`` in a record
Record whose ``slot`` is not     It waits at the head of the lane's buffer
that of the lane's next block    until a block in that slot is granted to
                                 the lane, and the records behind it wait
                                 too. It then joins that block, or the
                                 output stalls.
Reserved bits                    Ignored.
Block shorter than 8 bytes       Counted as a short block (section 3.2).
inside a file
Boundary beat for a slot whose   Taken and written. The straddle hits of the
block has not been granted, or   boundaries into and out of the blocks that
a second beat of one part        use the slot are undefined. Where the early
                                 beat's presence is cleared when the slot's
                                 previous block is freed, the boundary of the
                                 new block waits for a part that does not
                                 come, and the output stalls.
A long run of beats, or of       A vector read waits while two beats for
repeated beats, of one half      its SRAM are queued (block specification,
(parts 0 and 2, or 1 and 3)      section 4.2), so the boundaries stall as
                                 long as the run lasts.
A boundary part never sent       The stitch of a boundary that needs the
                                 part waits for it, so the output stalls at
                                 that boundary. The slot is never freed, so
                                 ``desc_ready`` stays low from the 32nd
                                 block after it.
LENGTH of 0, 1 or more than 9    No straddle hit for that pattern.
AHB-Lite transfer of another     ERROR response with no effect (section 7).
size, unaligned or unmapped
===============================  ============================================

6 Registers
===========

6.1 Register map
----------------

The AHB-Lite slave decodes ``haddr[11:0]``. ID, INFO and STATE are held
in the ``hclk`` domain. The others are core registers on ``core_clk``,
reached over a register bridge with wait states. The core registers are
reset by the core reset alone and keep their values through an
``hresetn``. The registers are listed in the following table, with their
values after the core reset.

============  ==========  ======  ===========  ====================================
Address       Name        Access  Reset value  Contents
============  ==========  ======  ===========  ====================================
0x000         ID          RO      see 6.3      block identifier
0x004         INFO        RO      0x00201040   [7:0] PATTERNS, [15:8] 16 lanes,
                                               [23:16] 32 slots
0x008         STATE       RO      see text     [0] core_reset, the core is in reset
0x010         ERRORS      W1C     0x00000000   [0] offset, [1] short
0x014         CLEAR       WO      0x00000000   write 1 to [0] to clear every counter
0x020         HITS_LO     RO      0x00000000   hits handed out, bits 31:0, and a
                                               read takes the snapshot of bits 47:32
0x024         HITS_HI     RO      0x00000000   [15:0] the snapshot of hits bits 47:32
0x028         RECORDS     RO      0x00000000   records taken on the record links
0x02C         STRADDLES   RO      0x00000000   straddle hits handed out
0x030         BLOCKS      RO      0x00000000   blocks retired
0x034         OFFSET_ERR  RO      0x00000000   records and straddle hits dropped
0x038         SHORT       RO      0x00000000   short blocks inside a file
0x100 + 4p    LENGTH[p]   RW      0x00000000   [3:0] L(p), for p below PATTERNS
============  ==========  ======  ===========  ====================================

STATE.core_reset is 1 while the core is in reset, as seen through a
synchronizer in the ``hclk`` domain (section 8.2). It does not depend on
``hresetn``.

6.2 Fields and counters
-----------------------

Bits that the table does not name read 0, and writes to them are
ignored. Writes to a read-only register are ignored and answered with
OKAY. CLEAR reads 0.

The counters are 32 bits wide and HITS is 48 bits wide. All of them
wrap, except OFFSET_ERR and SHORT in the metal revisions, which saturate
(section 6.3). HITS counts the transfers on the hit link, and STRADDLES
those of them with ``straddle`` set. RECORDS counts every record taken,
empty-block records included. BLOCKS counts retired blocks, OFFSET_ERR
the drops of section 3.3, and SHORT the short blocks of section 3.2.
HITS, STRADDLES and RECORDS are updated within two ``core_clk`` edges of
the transfer that they count, SHORT within three edges of the descriptor
transfer that reveals the short block, and BLOCKS and OFFSET_ERR before
any hit of a later block is handed out.

A read of HITS_LO returns bits 31 to 0 of HITS and, at the same
``core_clk`` edge, copies bits 47 to 32 into the snapshot that HITS_HI
returns. HITS_LO read before HITS_HI therefore gives one 48-bit value.
CLEAR leaves the snapshot as it is.

ERRORS.offset is set by every drop of section 3.3 and ERRORS.short by
every short block. A write of 1 to a bit clears it, and a write of 0
leaves it. A LENGTH write takes ``hwdata[3:0]``.

6.3 Revisions
-------------

The block is delivered in four revisions. The base revisions, ``hor``
and ``hor_eco`` (the late change of the top-level floorplan), have the
function of release 1.1 as released. The metal revisions, ``hor_metal``
and ``hor_eco_metal``, are made from the final databases of ``hor`` and
``hor_eco`` by a change in the metal layers alone. They differ from the
base revisions only in ID and in the two error counters, as the
following table lists.

======================================  =============  ======================
Register                                Base           Metal
======================================  =============  ======================
ID                                      0x484F5201     0x484F5202
OFFSET_ERR, SHORT                       wrap to 0      saturate at 0xFFFFFFFF
HITS, RECORDS, STRADDLES, BLOCKS        wrap           wrap
======================================  =============  ======================

In the metal revisions an event adds one to OFFSET_ERR or SHORT below
0xFFFFFFFF and leaves the count at 0xFFFFFFFF, so that value means
4,294,967,295 events or more since the last CLEAR write or core reset.
The count stays at 0xFFFFFFFF until one of them, and a difference
between two reads is a count of events only while the later read is
below 0xFFFFFFFF. To count again from 0, software writes CLEAR, which
also sets HITS, RECORDS, STRADDLES and BLOCKS to 0. ERRORS shows whether
events go on, since every event sets its bit again after a write of 1
has cleared it. A CLEAR write and the core reset give 0
from any count, also when an event comes at the same ``core_clk`` edge
(section 9). ERRORS, the other registers and every port behave as in
the base revisions. Software tells the revisions apart by ID.

7 AHB-Lite slave
================

The slave takes a transfer at a rising ``hclk`` edge at which ``hsel``,
``htrans[1]`` and ``hready`` are high, which is a NONSEQ or SEQ transfer.
IDLE and BUSY transfers get OKAY with no wait state. Only 32-bit
transfers (``hsize`` = 010) are accepted. Every transfer stands alone, so
a burst is taken as a series of single transfers.

An ERROR response takes two cycles. In the first ``hreadyout`` is low and
``hresp`` is high, and in the second both are high. ``hrdata`` keeps its
previous value for a write and for an ERROR. The responses are listed in
the following table.

=====================================  ===============================  ========  ====================
Transfer                               Wait states                      Response  Effect
=====================================  ===============================  ========  ====================
Read of ID, INFO or STATE              0                                OKAY      data
Write of ID, INFO or STATE             0                                OKAY      none
Core register, core out of reset       6 to 10 at the nominal clocks    OKAY      read or write
                                       when the address phase is at
                                       least 3 ``hclk`` edges after
                                       the previous core register
                                       access completed, more
                                       otherwise (section 8.3)
``hsize`` not 010                      1                                ERROR     none
``haddr[1:0]`` not 00                  1                                ERROR     none
Unmapped address                       1                                ERROR     none
Core register while STATE.core_reset   1                                ERROR     none
is 1
Core register when the core reset      any                              ERROR or  section 9
meets the bridge access                                                 OKAY
=====================================  ===============================  ========  ====================

The unmapped addresses are 0x00C, 0x018, 0x01C, 0x03C to 0x0FC,
LENGTH[p] for p at or above ``PATTERNS``, and 0x200 to 0xFFC.

A core register access crosses to ``core_clk`` and back through
synchronizers, so its number of wait states depends on the phase of the
two clocks. At the nominal frequencies it is 6 to 8 where each
synchronizer resolves at its first edge, and one more for each that
resolves late. It is longer for the first core access after an
``hresetn`` (section 8.3). Verification must accept any number of wait
states for a core register where the condition of the table's row does
not hold, and for the first core register access after an ``hresetn``.

8 Clocks and resets
===================

8.1 Clocks
----------

``core_clk`` runs at 850 MHz (1.176 ns). ``hclk`` runs at up to 400 MHz
(2.5 ns), is asynchronous to ``core_clk`` and may have any phase against
it. Both clocks must run while either reset is asserted. Outside reset,
either clock may stop and restart at any time, also during a core
register access, whose handshake then waits for the stopped side. While
``core_clk`` is stopped, no beat is transferred and an access to a core
register is held in wait states until ``core_clk`` runs again. In scan
shift both clocks run at 100 MHz, as the Rombowline-HOR block
specification, section 6.3, gives.

8.2 Core reset
--------------

``core_rst_n`` may fall at any time. Every record, boundary and descriptor
ready and ``hit_valid`` then fall at once, without waiting for a clock
edge, and stay low until the reset has been released. No beat is taken
at an edge at which its ready is low. Section 9 gives the outcome at the
edge itself where ``core_rst_n`` falls exactly at a ``core_clk`` edge. A
hit that is offered when the reset asserts is withdrawn and lost. The
core is cleared within two ``core_clk`` edges, including the slot table,
the LENGTH registers, the counters and ERRORS. Beats taken before the
reset are lost with it.

The AHB-Lite slave keeps running. ID, INFO and STATE answer as before.
A read of STATE whose address phase is at an ``hclk`` edge at least one
``core_clk`` period plus three ``hclk`` periods after ``core_rst_n``
falls returns core_reset as 1, since ``hrdata`` is loaded at the
address-phase edge. From then on, every access to a core register gets
ERROR until STATE.core_reset reads 0 again. An access to a core
register that is under way when the reset asserts ends as section 9
gives.

``core_rst_n`` may be released at any time, and it is synchronized
inside the block. The record, boundary and descriptor readies are low at
the first three rising ``core_clk`` edges at which ``core_rst_n`` is
high. They rise together after the third, or after the fourth where the
release falls within a synchronizer's recovery window, so all of them
are high at the fifth. The first beat on a record, boundary or
descriptor link is therefore taken at the fourth or fifth edge.
STATE.core_reset falls within three ``hclk`` cycles after the readies
rise, and an access to a core register whose address phase follows is
taken. The first descriptor after the reset is taken as the first of a
file.

8.3 AHB-Lite reset
------------------

``hresetn`` resets the slave's own flip-flops at each rising ``hclk``
edge at which it is low. Where its fall is not timed to ``hclk``, the
slave is reset at the first or the second edge after it. During the reset
``hreadyout`` is high, ``hresp`` is OKAY and ``hrdata`` is 0, and a
transfer in progress is abandoned. The core keeps running, so the links,
the counters and the LENGTH registers are not affected.

The data-phase cycles of a transfer are counted from 0 here, cycle 0
being the ``hclk`` cycle that follows its address-phase edge. The bridge
request of a core register access rises at the end of cycle 1, at the
second ``hclk`` edge after the address phase, when the address phase is
at least 3 ``hclk`` edges after the ``hclk`` edge at which the previous
core register access completed. Otherwise the request waits for the
handshake of that access to end, and it rises no later than the 5th
``hclk`` edge after the edge at which that access completed.

No request is raised at an edge at which ``hresetn`` is low. An access
is therefore dropped when ``hresetn`` is low at the edge at which its
request would rise, or at an earlier edge of the transfer. An access
whose request has risen completes once in the core, whenever
``hresetn`` falls after that. A write then takes effect, and a read of
HITS_LO takes its snapshot. Its acknowledge is dropped. For an access
whose request rises at the end of cycle 1, a write is dropped when
``hresetn`` falls in cycle 0 or 1 and made when it falls in cycle 2 or
later. A fall that is not timed to ``hclk`` can count in the cycle in
which it falls or in the next one.

``hresetn`` is released synchronously to ``hclk``. A transfer whose
address phase is at the first ``hclk`` edge at which ``hresetn`` is high
is taken. An access to ID, INFO or STATE then answers with no wait state.
The bridge leaves its own reset two ``hclk`` edges later, and it starts a
new request only once any request from before the reset has ended, so
the first core register access takes a few more wait states.

8.4 Minimum reset lengths
-------------------------

Each reset must be held low for the minimum length given in the
following table, with both clocks running. At the nominal frequencies
both minimums are 40 ns. Either reset may be asserted alone, and the two
may overlap in any order.

================  ===========  ===============  ==================================
Reset             hclk cycles  core_clk cycles  What the length covers
================  ===========  ===============  ==================================
``core_rst_n``    16           34               clearing the core, the ``hclk``
                                                side seeing the reset, and a
                                                pending bridge request withdrawn
                                                before the core leaves reset
``hresetn``       16           34               a bridge request raised before
                                                the reset completing in the
                                                core and its acknowledge
                                                returning low
================  ===========  ===============  ==================================

Both lengths are at least twice the longest handshake that they must
clear. A core reset far below its length can let a write that was
answered with ERROR take effect after the reset, and an ``hresetn`` far
below its length can answer the first core access after it with the
data of the access from before it.

8.5 First transfer after each reset
-----------------------------------

The first transfer that is taken after each reset is listed in the
following table.

================  ================================  ==================================
Reset released    Port                              First transfer taken
================  ================================  ==================================
``core_rst_n``    record, boundary, descriptor      at the 4th rising ``core_clk``
                                                    edge with ``core_rst_n`` high, or
                                                    the 5th
``core_rst_n``    AHB-Lite, core register           the first address phase after
                                                    STATE.core_reset reads 0
``core_rst_n``    AHB-Lite, ID, INFO, STATE         not affected by the core reset
``hresetn``       AHB-Lite, every register          address phase at the first
                                                    ``hclk`` edge with ``hresetn``
                                                    high
================  ================================  ==================================

9 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is
listed in the following table. Where the order is free, either outcome
may be seen, and verification must accept both.

===================================  ===================================================
Requests                             Outcome
===================================  ===================================================
CLEAR write and a counter            CLEAR wins, and the increment of that edge is
increment at one ``core_clk`` edge   lost. This holds for every counter, also for a
                                     RECORDS increment of several records, and in
                                     the metal revisions for OFFSET_ERR and SHORT
                                     at 0xFFFFFFFF.
Error event and an ERRORS write      The event wins, and the bit stays set.
that clears the same bit
Counter read and an increment at     The read returns the count before that edge.
one ``core_clk`` edge                Since the edge is not known on the bus, the
                                     order is free.
LENGTH write and the load of a       A boundary loaded at the edge of the write, or
boundary                             before it, uses the old length. A boundary loaded
                                     after it uses the new one.
Core register access and a core      ERROR or OKAY, whichever the synchronizers
reset                                decide. OKAY comes only for an access that the
                                     core made before the reset, and a read then
                                     returns the value before the reset. Nothing
                                     that the access wrote survives the reset,
                                     since the reset clears every core register.
Core register access and an          The transfer is abandoned. The access is made
``hresetn``                          once in the core if its request was raised
                                     before the reset, and dropped otherwise
                                     (section 8.3).
Record, boundary or descriptor       No beat is taken at an edge at which the ready
beat and a core reset                is low. A beat taken earlier is lost.
Hit and a core reset                 ``hit_valid`` falls, and the hit is lost.
A transfer on a record, boundary,    The order is free, so the transfer at that
descriptor or hit link and a         edge may or may not be made.
``core_rst_n`` fall exactly at one
rising ``core_clk`` edge
Two beats of one part                Both are written to the same memory word, the
                                     older first, so the word keeps the later beat.
                                     The straddle hits that use it are undefined.
Beats of the two halves of a vector  Written in the same cycle, one to each vector
waiting together                     memory.
Boundary beat and a stitch read      The read goes first unless both queue entries
of the same vector memory            would then wait. Beats then wait in the 2-entry
                                     queue, of which at most one is held, so
                                     ``bnd_ready`` never falls.
Part written and its slot freed      This needs a beat that breaks the rules of
in the same cycle                    section 4. The write wins, so the part counts
                                     as present for the block that next uses the
                                     slot.
Descriptor and a base read on the    The read goes first. The descriptor waits one
index memory                         cycle in the port register, and ``desc_ready``
                                     falls for that cycle.
===================================  ===================================================
