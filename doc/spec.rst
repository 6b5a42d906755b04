.. ----------------------------------------------------------------
.. spec.rst    Rombowline-HOR block specification
.. ----------------------------------------------------------------

=====================================
Rombowline-HOR block specification
=====================================

1 Design
========

Rombowline-HOR is the hit-offset reconciler of one scan cluster of a
computational-storage search controller. Sixteen scan lanes finish
decompressed blocks out of order and send the match records of each
block on their own record link. The block buffers the records of each
lane in a two-port SRAM, stitches the matches that straddle each block
boundary from the boundary vectors that the lanes report, and emits one
stream of 64-bit file-offset hits in block sequence order and offset
order. It is implemented flat as the level ``hor`` in ASAP7 at
850 MHz at the SS corner (0.63 V, 100 C).

The design has one sizing parameter, ``PATTERNS``, the number of pattern
slots, from 48 to 64. Section 10 records the value chosen from the first
synthesis.

1.1 Units
---------

The units are listed in the following table.

==================  =====  =====================================================
Unit                Count  Function
==================  =====  =====================================================
``hor_lane``        16     record port register, 128-entry record FIFO in a
                           two-port SRAM, prefetch, delivery by slot and channel
``hor_boundary``    1      boundary port register, write queue, P and S SRAMs,
                           part presence flags
``hor_index``       1      descriptor port register, prefix sum, base SRAM,
                           slot state table and slot grant
``hor_stitch``      1      reads P(N) and S(N+1), aligns them by pattern
                           length, walks the straddle matrix, straddle FIFO
``hor_merge``       1      two delivery channels, ordering decision, base add,
                           output skid register
``hor_ctrl``        1      AHB-Lite slave on hclk, register bridge, length table
                           and counters on core_clk
==================  =====  =====================================================

2 Ports
=======

Every port is registered at the block edge. Between a pin and its
flip-flop there is at most that register's own enable, with these
exceptions: each ready output and ``hit_valid`` is gated by the
synchronized core reset, and ``hit_ready`` drives the enables of the
output skid register.

The ports are listed in the following table.

===================  =====  ===  =======  ======================================
Port                 Width  Dir  Clock    Function
===================  =====  ===  =======  ======================================
``core_clk``         1      in            core clock, 850 MHz
``core_rst_n``       1      in            core reset, active low
``rec_valid``        16     in   core     record valid, bit k is lane k
``rec_ready``        16     out  core     record ready, bit k is lane k
``rec_data``         1024   in   core     lane k in bits 64k+63 to 64k
``bnd_valid``        1      in   core     boundary beat valid
``bnd_ready``        1      out  core     boundary beat ready
``bnd_data``         256    in   core     one half of one boundary vector
``bnd_slot``         5      in   core     block slot of the beat
``bnd_part``         2      in   core     which half of which vector
``desc_valid``       1      in   core     descriptor valid
``desc_ready``       1      out  core     descriptor ready (slot grant)
``desc_data``        64     in   core     block descriptor
``hit_valid``        1      out  core     hit valid
``hit_ready``        1      in   core     hit ready
``hit_data``         64     out  core     file-offset hit
``hclk``             1      in            AHB-Lite clock, 400 MHz
``hresetn``          1      in            AHB-Lite reset, active low
``hsel``             1      in   hclk     slave select
``haddr``            12     in   hclk     byte address
``htrans``           2      in   hclk     transfer type
``hwrite``           1      in   hclk     write
``hsize``            3      in   hclk     transfer size
``hwdata``           32     in   hclk     write data
``hready``           1      in   hclk     bus ready
``hreadyout``        1      out  hclk     slave ready
``hrdata``           32     out  hclk     read data
``hresp``            1      out  hclk     ERROR response
``scan_en``          1      in            scan shift enable
``test_mode``        1      in            test mode (reset bypass)
``scan_in``          16     in            scan chain inputs
``scan_out``         16     out           scan chain outputs
===================  =====  ===  =======  ======================================

Every valid/ready link transfers one beat on a rising ``core_clk`` edge
at which both valid and ready are high. A sender must hold valid and
the beat stable until the transfer, and the block's readies may rise
and fall at any time. The scan ports drive 0 at ``scan_out`` until the
flow stitches the chains.

3 Link formats
==============

3.1 Record
----------

A record describes one match found wholly inside one block, or marks a
block with no matches. Its fields are listed in the following table.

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
63       empty       empty-block record: the block has no matches
=======  ==========  =======================================================

A lane sends the records of one block in non-decreasing offset order,
with ``last`` set on the final one. A block with no matches is sent as a
single record with ``empty`` set and the block's ``slot``, whose offset,
pattern and ``last`` fields are ignored and which ends the block as
``last`` does. A lane sends a block only after
that block's descriptor has been accepted, and sends its own blocks in
sequence order, one block after the other.

3.2 Boundary beat
-----------------

Each block has two 512-bit boundary vectors, the prefix-end vector P and
the suffix-begin vector S. Pattern slot p owns bits 8p+7 to 8p of each.
Bit k-1 of P's field is set when the block ends with the first k bytes of
the pattern, and bit j-1 of S's field is set when the block begins with
the last j bytes of the pattern, for k and j from 1 to 8. A beat carries
one half of one vector of the block in slot ``bnd_slot``, as the following
table gives. Fields of patterns at or above ``PATTERNS`` are ignored.

============  ======  =================================
``bnd_part``  Vector  Bits of the vector in ``bnd_data``
============  ======  =================================
0             P       255:0   (patterns 0 to 31)
1             P       511:256 (patterns 32 to 63)
2             S       255:0
3             S       511:256
============  ======  =================================

Every block sends all four parts exactly once, including the first and
last blocks of a file. Its S parts are sent before its first record and
its P parts after its last record. Beats of different blocks may
interleave, and the boundary link never waits for the record links.

3.3 Descriptor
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

The descriptor accepted as the n-th since the core reset ended (n from
0) is block n, in slot n mod 32. The first descriptor after a core reset
is taken as the first of a file whatever its ``first`` bit says.

3.4 Hit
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
63:60                zero
=======  ==========  ======================================================

4 Operation
===========

4.1 Base offsets
----------------

The base of block n is ``file_offset`` for the first block of a file, and
base(n-1) + length(n-1) otherwise, modulo 2 to the 42nd. The hit offset
is base plus the offset within the block, as a 48-bit sum.

4.2 Straddle matches
--------------------

Each pattern slot p has a length L(p) in the length table (section 7).
Patterns are 1 to 9 bytes long, and a value of 0, 1, or more than 9
gives no straddle match. For the boundary from block n-1 to block n,
where n is not the first block of a file, a straddle hit of pattern p
ends at offset j-1 of block n for every j from 1 to 8 for which
k = L(p) - j lies from 1 to 8, bit j-1 of S(n)'s field p is set and bit
k-1 of P(n-1)'s field p is set. Where block n is the first of a file, the
boundary is suppressed and has no straddle hits. A length-table write
takes effect from the next boundary whose vectors the stitch unit loads,
and a boundary already loaded uses the table as it was at its load.

A block must be at least 8 bytes long unless it is the last of its file,
so that a match straddles at most one boundary. A shorter block that is
not the last of its file (known when the next descriptor arrives without
``first``) is counted in SHORT_BLOCKS and sets ERRORS.short. It is
stitched on both sides as any other block, and a match that spans it
into a third block is not reported.

4.3 Output order
----------------

Blocks retire in sequence order. The hits of block n are its straddle
hits (those of the boundary into it) and its records other than
empty-block records, merged as follows. The straddle hits are taken in
increasing offset and, at equal offsets, increasing pattern ID. The
records are taken in the order in which they arrived. At each step the
head straddle hit goes first when its offset is at most the head
record's offset, else the head record goes. The remaining straddle hits
follow the block's last record.

A record or straddle hit whose offset is not below the block's length is
dropped, counted in OFFSET_ERRORS and sets ERRORS.offset. A dropped
record that carries ``last`` still ends its block.

4.4 Slot grant
--------------

The slot of block n is free for block n+32 only when all of the following
have happened: block n has retired, all four of its boundary parts have
been written, S(n) has been read by the stitch of the boundary into n or
that boundary was suppressed, and P(n) has been read by the stitch of the
boundary out of n or that boundary was suppressed. ``desc_ready`` stays
low until the slot of the next block is free. Because the boundary out of
block n is judged only once descriptor n+1 has arrived, the slot of the
last block sent stays held until a further descriptor comes.

A boundary beat for a slot whose block has not been granted, or a second
beat of one part, is a protocol error. The beat is accepted and written,
and the stitch result of that slot is undefined.

4.5 Performance
---------------

The output sustains one hit per cycle across block boundaries when the
output is ready and the retiring block has buffered records, for blocks
that average at least 4 output hits, since the boundary link carries at
most one block per 4 cycles. A block with no hits costs one decision
cycle. With its block retiring, nothing ahead of it and the output ready,
a record is handed out on the hit link within 8 rising ``core_clk`` edges
of its handshake on the record link.

5 Merge front and stitch rules
==============================

The rules below fix the ordering machinery. They are checked by the
message model and the merge-front model in ``model/``.

1. The stitch unit runs at most one boundary ahead of the merge front.
   Each straddle entry carries its block slot, and after the last entry
   of a boundary the walk pushes a done marker of that slot, also for a
   boundary with no straddle hits or a suppressed one.
2. The stitch publishes its walk frontier (slot and offset), and every
   straddle entry of that slot below that offset is already in the
   straddle FIFO. The decision takes a straddle hit only when the channel
   head of the current block is present or that block's end record has
   been taken, and takes a record at offset o only once the straddle head
   is of a later offset, or the frontier of the current slot has passed
   o, or the done marker of the current slot is at the head.
3. The end record of a block is taken in order but the block retires, and
   the channels swap, only when the done marker of its slot is at the
   straddle head and no straddle entry of that slot remains. Where that
   holds in the cycle in which the end record is taken, the swap happens
   in that same cycle.
4. Each delivery channel keeps one pool of credits, equal to its staging
   FIFO's free entries less the records in flight. When a channel is
   pointed at a new block, the grant of the old block is withdrawn (each
   credit is tagged with the slot it serves, and a lane ignores credits
   of another slot), the new block's lane receives the current free
   count, and every later pop sends its credit to the lane of the block
   that the channel now serves.
5. A block's slot is released only under the rule of section 4.4.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

``core_clk`` runs at 850 MHz (1.176 ns) and clocks everything but the
AHB-Lite slave. ``hclk`` runs at up to 400 MHz (2.5 ns) and is
asynchronous to ``core_clk``. Both clocks must run while either reset is
asserted. Only the register bridge crosses between the clocks, as a
four-phase request and acknowledge handshake through 2-flop
synchronizers, with the address, control and data registers loaded one
cycle before the request or acknowledge rises and held until the
handshake has ended.

6.2 Resets
----------

Each reset is asserted asynchronously and must be held low for at least
16 ``hclk`` cycles (40 ns) with both clocks running, which covers every
clock, pipeline and handshake that it clears. The reset behaviour is
given in the following table.

=================  ===============================================================
Event              Behaviour
=================  ===============================================================
``core_rst_n`` low Every record, boundary and descriptor ready and ``hit_valid``
                   fall at once and stay low. All core state is cleared, the
                   length table to 0 and the counters to 0. A bridge access
                   pending when the reset asserts ends with ERROR, and every
                   AHB-Lite access to a core register until STATE.core_reset
                   reads 0 gets ERROR. The AHB-Lite slave keeps running.
``core_rst_n``     The readies rise within 4 ``core_clk`` cycles.
rises              STATE.core_reset clears within 3 ``hclk`` cycles after that.
``hresetn`` low    The AHB-Lite slave's own flip-flops are reset at the next
                   ``hclk`` edge. The core keeps running. A bridge request that
                   was raised before ``hresetn`` was sampled low completes in
                   the core and its acknowledge is dropped. No request is
                   raised at or after an edge at which ``hresetn`` is low.
``hresetn`` rises  An access in the first ``hclk`` cycle after the release is
                   taken.
=================  ===============================================================

The AHB-Lite system releases ``hresetn`` synchronously to ``hclk``. The
bridge uses a copy of ``hresetn`` synchronized in two ``hclk`` stages.
``core_rst_n`` is synchronized by a reset synchronizer whose output
asserts asynchronously and releases after two ``core_clk`` edges. Clock
gate enables are forced on while the core is in reset, so that every
gated register is cleared.

6.3 Modes
---------

The two modes are ``func`` and ``shift``. In ``shift``, ``test_mode``
and ``scan_en`` are 1, every clock gate is open and both clock ports run
at 100 MHz. ``test_mode`` bypasses each reset synchronizer, so that the
synchronized reset follows its port.

6.4 Scan
--------

Every flip-flop is scanned except the first stage of each synchronizer
and the asynchronous-reset flip-flops of the reset synchronizers. There
are 16 chains, 15 on ``core_clk`` and 1 on ``hclk``, stitched by location
after placement.

7 Registers
===========

The AHB-Lite slave decodes ``haddr[11:0]`` and accepts 32-bit transfers
only. A transfer of another size, to an unaligned or unmapped address,
or to a core register while the core is in reset gets a two-cycle ERROR
response and has no effect. ID, INFO and STATE are held in the ``hclk``
domain and answer with no wait state. The others are core registers,
reached over the bridge with wait states. Writes to read-only registers
are ignored with OKAY. The registers are listed in the following table.

============  ===========  ====  ======  ==========================================
Address       Name         Type  Domain  Contents
============  ===========  ====  ======  ==========================================
0x000         ID           RO    hclk    0x484F5201
0x004         INFO         RO    hclk    [7:0] PATTERNS, [15:8] 16 lanes,
                                         [23:16] 32 slots
0x008         STATE        RO    hclk    [0] core_reset: the core is in reset
0x010         ERRORS       W1C   core    [0] offset, [1] short
0x014         CLEAR        WO    core    write 1 to [0] to clear every counter
0x020         HITS_LO      RO    core    hits emitted, bits 31:0; a read
                                         snapshots bits 47:32
0x024         HITS_HI      RO    core    [15:0] the snapshot of bits 47:32
0x028         RECORDS      RO    core    records accepted on the record links
0x02C         STRADDLES    RO    core    straddle hits emitted
0x030         BLOCKS       RO    core    blocks retired
0x034         OFFSET_ERR   RO    core    records and straddle hits dropped
0x038         SHORT        RO    core    short blocks inside a file
0x100+4p      LENGTH[p]    RW    core    [3:0] length of pattern p, for
                                         p below PATTERNS
============  ===========  ====  ======  ==========================================

Counters are 32 bits wide, HITS 48 bits, and wrap. Where requests meet
on one register in one cycle, the outcome is as follows. A CLEAR write
wins over a counter increment in the same cycle, and that increment is
lost. An error event wins over an ERRORS write that clears the same bit.
A LENGTH write that meets a stitch load takes effect at the next load.

8 Unit interfaces
=================

The units meet at the interfaces below. Widths are given for
``PATTERNS`` = 64, and every signal is driven from a register unless
the table says otherwise.

8.1 Index to stitch, boundary and merge
---------------------------------------

==========================  ========  =========  ========================================
Signal                      Width     From, to   Meaning
==========================  ========  =========  ========================================
``slot_granted``            32        index      slot holds a granted block
``slot_first``              32        index      the slot's block is the first of a file
``slot_length_m1``          32 x 16   index      the slot's length minus one
``next_sequence``           6         index      sequence number of the next descriptor,
                                                 mod 64
``part_present``            32 x 4    boundary   part written since the slot's grant
``slot_release``            1 + 5     index      pulse and slot: slot freed, presence
                                                 flags of the slot clear
``p_consumed``              1 + 5     stitch     pulse and slot: P read or suppressed
``s_consumed``              1 + 5     stitch     pulse and slot: S read or suppressed
``block_retire``            1 + 5     merge      pulse and slot: block retired
==========================  ========  =========  ========================================

8.2 Stitch to merge
-------------------

==========================  ========  ===============================================
Signal                      Width     Meaning
==========================  ========  ===============================================
``straddle_valid``          1         straddle FIFO not empty
``straddle_done``           1         head is the done marker of its slot
``straddle_slot``           5         slot of the head entry
``straddle_offset``         3         offset of the head hit within the block
``straddle_pattern``        6         pattern of the head hit
``straddle_pop``            1         from merge: pop the head
``frontier_slot``           5         slot that the walk is on
``frontier_offset``         4         every straddle hit of that slot with a lower
                                      offset is in the FIFO (8: all)
``frontier_valid``          1         the frontier is meaningful
==========================  ========  ===============================================

8.3 Control
-----------

==========================  ===========  ============================================
Signal                      Width        Meaning
==========================  ===========  ============================================
``length_table``            4 x PATTERNS from ctrl: L(p) in bits 4p+3 to 4p
``event_hit``               1            from merge: a hit left on the hit link
``event_straddle``          1            from merge: that hit was a straddle hit
``event_block``             1            from merge: a block retired
``event_offset_error``      1            from merge: a record or straddle hit dropped
``event_short``             1            from index: a short block was found
``event_records``           5            from top: records accepted this cycle
==========================  ===========  ============================================

9 Test and verification
=======================

The testbench is self-checking against a scoreboard written from this
specification, and the Python reference model in ``model/`` gives the
same hit stream for a traffic description. The workload run keeps every
lane busy with blocks of 4 to 20 hits and prints ``FIGURE hit_rate``
over the window in which the output is ready and the retiring block has
buffered records. The latency run prints ``FIGURE record_latency``.

10 Size
=======

The planned size is about 48,000 cells. Section 10 is completed from
the first synthesis.
