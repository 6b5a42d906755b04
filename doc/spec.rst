.. ----------------------------------------------------------------
.. spec.rst    Rombowline-HOR block specification
.. ----------------------------------------------------------------

==================================
Rombowline-HOR block specification
==================================

1 Design
========

Rombowline-HOR is the hit-offset reconciler of one scan cluster of a
computational-storage search controller. Sixteen scan lanes finish
decompressed blocks out of order and send the match records of each
block on their own record link. The block buffers the records of each
lane in a two-port SRAM, stitches the matches that straddle each block
boundary from the boundary vectors that the lanes report, and emits one
stream of 64-bit file-offset hits in block sequence order and offset
order. It is implemented flat as the level ``hor`` in ASAP7 at 850 MHz
at the SS corner (0.63 V, 100 C), with 19 SRAM macros.

What is seen at the ports and registers is specified in the
Rombowline-HOR interface specification, which holds the port list, the
link formats, the register map and the behaviour at the ports. The pin
placement, port budgets, hand-off views and test access are given in the
Rombowline-HOR integration notes.

The design has one sizing parameter, ``PATTERNS``, the number of pattern
slots, from 48 to 64. It is a parameter of ``hor`` and is set to 64
(section 10).

1.1 Units
---------

The units are listed in the following table.

==================  =====  =========================================================
Unit                Count  Function
==================  =====  =========================================================
``hor_lane``        16     record port register, 128-entry record FIFO in a
                           two-port SRAM, empty-buffer bypass, 3-entry prefetch,
                           delivery by slot and channel against credits
``hor_boundary``    1      boundary port register as a 2-entry write queue, two
                           vector SRAMs that each hold one half of P and of S,
                           read arbitration, part presence flags
``hor_index``       1      descriptor port register, running base, base SRAM,
                           slot table, slot release and ``desc_ready``
``hor_stitch``      1      boundary reads and load, straddle matrix, two result
                           registers, column walk, 4-entry straddle FIFO with a
                           look-ahead at its second entry, walk frontier
``hor_merge``       1      two delivery channels with staging FIFOs and credits,
                           ordering decision, base read-ahead, offset check, base
                           add, output skid register
``hor_ctrl``        1      ``hor_ctrl_ahb`` (AHB-Lite slave and the ``hclk`` side
                           of the register bridge) and ``hor_ctrl_core`` (the core
                           side, length table, ERRORS and counters)
wrappers                   ``hor_ram_128x64``, ``hor_ram_64x256``,
                           ``hor_ram_32x46``, ``hor_clock_gate``, ``hor_sync``,
                           ``hor_reset_sync`` (one for the core, one for the
                           port gates)
==================  =====  =========================================================

2 Port registers
================

Every port is registered at the block edge, so that the port budgets hold
for any placement of the units behind the port registers. Between a pin
and its flip-flop there is at most that register's own enable, which for
``rec_valid`` and ``desc_valid`` also drives the clock gate of the port
register. The lanes, the boundary unit and the block index keep their
valid pins away from their ready flip-flops, so each ready flip-flop
assumes that a beat is taken whenever it is high. The exceptions are the
following:

1. Each ready output and ``hit_valid`` is the AND of its flip-flop and the
   output of the port reset synchronizer ``u_port_reset_sync``
   (section 6.2). That synchronizer clears asynchronously, so no transfer
   is accepted once ``core_rst_n`` has fallen.
2. ``hit_ready`` drives the load enables of the 2-entry output skid
   register, its valid and full flags, and the two event flags of the hit
   counters (``event_hit`` and ``event_straddle``). The merge pipeline
   stalls on the registered full flag, so ``hit_ready`` goes no further.
3. The AHB-Lite address-phase inputs (``hsel``, ``haddr``, ``htrans``,
   ``hsize``, ``hwrite`` and ``hready``) pass through the address decode
   into the registered ``hrdata``, ``hreadyout`` and ``hresp`` and into
   the slave's own state. The reads of ID, INFO and STATE need this to
   answer with no wait state. ``hwdata`` goes straight into the bridge
   write-data register.
4. ``core_rst_n`` reaches the asynchronous clear of both reset
   synchronizers, and in test mode the core reset net and the port
   gates. ``hresetn`` is the synchronous reset of the slave's flip-flops
   and also holds back a bridge request (section 6.2).

3 Pipeline
==========

3.1 Record path
---------------

The latency of a record is counted in rising ``core_clk`` edges from its
transfer on the record link to its transfer on the hit link. With its
block retiring, nothing ahead of it and the output ready, a record loads
the registers listed in the following table.

====  ==============================================================  ================
Edge  Register loaded                                                 Unit
====  ==============================================================  ================
0     port register, at the record transfer                           ``hor_lane``
1     head of the prefetch buffer, through the empty-buffer bypass    ``hor_lane``
2     delivery register of the lane                                   ``hor_lane``
3     staging FIFO head of the channel, through the one-hot lane      ``hor_merge``
      select of the delivery registers
4     decision register, with the block's base and length             ``hor_merge``
5     add register, after the offset check and base add               ``hor_merge``
6     output skid register, ``hit_valid`` rises                       ``hor_merge``
7     transfer on the hit link                                        (receiver)
====  ==============================================================  ================

The record takes 7 edges against the bound of 8. The spare edge is kept
for one repeater stage on the delivery path of a far lane, between its
delivery register and the channel select. Such a stage would lengthen the
credit loop from 4 edges to 5 and need a staging FIFO of 6 entries. The
RTL has no repeater stage, so no other stage may be added on this path
without giving up that option.

A record that finds its lane's buffer in use passes through the SRAM.
It is written one edge after its port register, read when it reaches the
head of the FIFO, captured in the SRAM read register and then inserted
into the prefetch buffer. Reads in flight hold a place in the prefetch
buffer, so it never overflows, and its 3 entries let the lane deliver
one record per cycle.

3.2 Boundary path
-----------------

Boundary n, from block n-1 to block n, is read once block n is in the
slot table and the two halves of P(n-1) and of S(n) are present, as
section 5, rule 1 allows. It is loaded once both vectors are
captured and a result register is free. When the last of those four
beats is a P beat, no other beat follows it for 2 cycles, and no other
boundary is being read or waiting for its load, the boundary reaches the
straddle FIFO as the following table gives, counted from the transfer of
that beat.

====  ====================================================================
Edge  Step
====  ====================================================================
0     beat taken into a write-queue entry
1     beat written to its SRAM, part flag set
2     reads of the P halves requested
3     both halves of P read
4     P captured in the vector registers, both halves of S read
5     S captured
6     straddle matrix formed into a result register (the load)
7     first non-empty column selected into the column register
8     column enters emission, frontier updated
9     first straddle hit, or the done marker, at the straddle FIFO
====  ====================================================================

The merge can take the entry at edge 10. A record that goes before the
first straddle hit, or any record other than an empty-block record behind
a lone done marker, can be taken at edge 9. Where the parts of the next
boundary are already present, its reads start in the cycle of the S
reads, so its P halves are read at edge 5 and captured at edge 6, the
load edge of the boundary before, and it is loaded at edge 8.
Loads from parts already written therefore follow each other about every
2 cycles. A boundary is walked in max(1, s) cycles for s straddle hits.

3.3 Rate
--------

The decision takes one record or straddle hit per cycle. A block
retires, and the channels swap, in the cycle in which its last record or
its last straddle hit is taken, whichever is later, once its done marker
is in the straddle FIFO (section 5, rule 3). A block boundary therefore
costs no extra cycle, and a block with no hits costs one. A block n
needs max(1, h) decision cycles for h output hits. Each lane prefetches
three records, so two consecutive blocks on one lane need no bubble.

Three loops start at one block and must finish before a later block is
decided. They are listed in the following table, with the edges from the
event that starts each loop to the first cycle in which the decision can
use its result, and the decision cycles that the blocks in between give
at least.

==================  ===========================================  =====  ==========================
Loop                Starts at                                    Edges  Cycles given
==================  ===========================================  =====  ==========================
channel refill      end record of block n enters channel c,      3      1 for that end record,
                    first record of n+2 at the staging head             1 or more for n+1
walk release        done marker of n-2 popped, first entry of    2      1 or more for n-1
                    boundary n at the straddle FIFO head
base read           block n retires, base of n+4 loaded          5      cycles of n+1 to n+3
==================  ===========================================  =====  ==========================

The channel refill and the walk release therefore never hold the
decision while the blocks' records and boundary parts are in. The base
read is one read per 4 cycles into four entries (section 4.5), so the
bases keep up while every 2 consecutive blocks need at least 8 decision
cycles together, and also through a run of two 1-cycle blocks, but not
through a run of three. The stitch spends 4 cycles on each vector SRAM
per block (2 writes and 2 reads). Each SRAM holds one half of P and of S,
so the two beats of a vector go to different SRAMs, and the boundary
link carries one block per 4 cycles with ``bnd_ready`` high throughout.
The stitch loads a boundary about every 2 cycles from parts already
written and walks it in max(1, s) cycles. The resulting rate, and the
idle cycles just outside its window, are given in the Rombowline-HOR
interface specification, section 3.5.

4 Units
=======

4.1 Lane
--------

The port register keeps the 29 bits of a record that are used (empty,
last, slot, pattern and offset) and is loaded under its own clock gate.
Behind it the 128-entry FIFO sits in a ``hor_ram_128x64``, whose write
and read ports both run on ``core_clk``. The ready flip-flop is high
while fewer than 128 records would be held in the SRAM, counting a
record that may arrive in the current cycle. When nothing is buffered or
in flight, the bypass writes a record from the port register straight
into the prefetch buffer, so that records stay in order.

Delivery is controlled per channel by an open flag, a slot tag and a
3-bit credit count. A grant from the merge opens the channel for one slot
with the credits that it carries, and single credits of the same slot add
to the count. The head of the prefetch buffer is delivered on a channel
when its slot matches that channel's open tag and a credit is left. A
grant counts already in the cycle in which it arrives: its slot and
amount stand in for the tag and count, so the head can be delivered in
that cycle. The block's end record (last or empty) closes the channel,
also in the cycle of a grant. The delivery
register holds 24 bits (empty, end, pattern and offset) and a valid bit
for each channel.

4.2 Boundary unit
-----------------

The two entries of the write queue are the boundary port register, each
loaded straight from the pins under its own enable. The entry that the
next beat would take loads the pins in every cycle, so that
``bnd_valid`` sets only its valid flag and does not reach the enables of
its 263 flip-flops. One SRAM holds parts
0 and 2 (the low halves of P and S) and the other parts 1 and 3, each at
word {slot, vector}, so the two halves of a vector go to different SRAMs
and can be written in the same cycle. A read from the stitch unit goes
before a queued write to its SRAM unless both entries would then be
held, and where one beat waits for each SRAM only the read of the low
SRAM goes first. At most one entry is therefore held in any cycle, and a
beat always finds the other entry free. The ready flip-flop does not see
``bnd_valid``. It rises at the first edge after the core leaves reset and
stays high until the next core reset. Two beats for one SRAM are written
oldest first.

A read waits while two beats for its SRAM are queued, so it waits one
cycle longer than a run of back-to-back beats of its half. A sender that
keeps the rules of the interface specification, section 4, has the
parts of at most 32 blocks to send, which bounds the wait at 65 cycles.
A part flag rises at the edge that writes its word, and it clears one
edge after the slot is freed. A write wins over a release in the same
cycle.

4.3 Block index
---------------

A descriptor waits in the port register until the base SRAM is free,
since reads from the merge go first. It is then written, with its base
and lane, into the slot table and the ``hor_ram_32x46`` at the slot of
``next_sequence``, which then increments. The base is the descriptor's
``file_offset`` for the first block of a file, or for the first block
after reset, and the running base otherwise. The running base is formed
in the same cycle by a 16-bit add of the length and a carry select of the
upper 26 bits. The incrementer of the upper bits carries a keep
attribute, because synthesis would otherwise chain it to the low add as
one 42-bit ripple.

The slot table holds, for each of the 32 slots, the first flag, the
length minus one and the lane, and the flags granted, retired, P consumed
and S consumed. Slots are freed in sequence order, each when all of its
flags are set and its four parts are present. The ready flip-flop counts
the blocks held, including one that may be arriving, and stays low while
32 are held. It also falls for one cycle when the merge announces a base
read while a descriptor may wait in the port register. A short block is
found when the next descriptor is written without the first flag.

4.4 Stitch unit
---------------

The stitch unit loads boundary n, which joins P(n-1) to S(n), once
``next_sequence`` has passed block n. Where block n is the first of a
file, the boundary is suppressed. It takes a result register with an
empty column mask, reads no vector and uses no length, and it walks as a
lone done marker. Otherwise the unit waits for parts 0 and 1 of block
n-1 and parts 2 and 3 of block n, reads from each SRAM its half of
P(n-1) and then its half of S(n), and captures each half in a gated
vector register in the cycle after its read. In the cycle after the last capture, and
when a result register is free, it forms the 8 x ``PATTERNS`` straddle
matrix into that register. That edge is the load of the boundary, and the
only edge at which the length table is sampled. P(n-1) and S(n) are
reported consumed one edge later, also for a suppressed boundary. The
first boundary after reset reports only S, since no block precedes it.

The reads run up to two boundaries ahead of the load, one waiting in the
vector registers and one being read. A read counter, apart from the load
counter, selects the next boundary to read, and the read slot register
holds the block of the boundary being read. The S address is formed from
that slot and the P address from that slot less one. The reads of a
boundary start under section 5, rule 1.

Matrix bit (column c, pattern p) is set when pattern p ends at offset c
of block n. It is bit c of field p of S(n) AND bit L(p)-c-2 of field p of
P(n-1), which is bit c of the reversed P field shifted right by 9-L(p).
The shift is a per-field mux on the length from the table. An 8-bit mask
of the non-empty columns is formed with the matrix.

The walk has two stages. The column fetch takes the lowest column left in
the result register's mask and selects its ``PATTERNS`` bits through a
16:1 select (8 columns of 2 result registers) into the column register.
The first column of a boundary is fetched, and enters emission, as soon
as the walk reaches it, but it is held in emission until section 5, rule
1 allows its first push. It then pushes at the edge after the pop that
allows it.
The emission stage pushes one set bit per cycle into the straddle FIFO,
lowest pattern first, found by a log-depth prefix OR. A log-depth tree
that flags two or more set bits marks the column's end. The last hit of a
boundary and its done marker are pushed in the same cycle. The walk
advances only while the FIFO holds at most 2 entries, judged before the
merge's pop, so the pop never reaches the walk. The 4-entry FIFO is kept
in order from its head. Its three next states (no pop, a pop of the head,
and a pop of a head hit together with the done marker behind it) are
formed before the merge's pops, which select among them last. Since the
walk pushes only while the third entry is empty, the pushes of a cycle
always land behind the entries that stay. The FIFO also tells the merge
whether its second entry is a done marker.

4.5 Merge front
---------------

Channel c serves the blocks whose sequence number has parity c. Each
channel keeps the sequence number of the block that it fills. Once that
block is in the slot table, the channel looks up the block's lane and
grants that lane its free staging entries. At the grant it loads a
one-hot lane select of 16 bits into a register of its own, and its
credit messages carry a valid and a grant bit for each lane. Both the lane of the block it fills
and the lane of the block two ahead are looked up in the slot table, so
that the channel can grant either. The select takes the chosen lane's
delivery register into the staging FIFO as an AND-OR over the 16
delivery registers, so no 4-bit lane number fans out across it. The
staging FIFO is a head register and 4 entries behind it. A record is
written to the entries whenever the head is occupied, so the pop reaches
only the head and the pointers. When an end record enters, the channel
moves on to the block two ahead, and where that block's descriptor has
been taken it grants the block's lane in the same cycle, with the
entries free after this cycle's pop, less the one that the end record
takes. The lane delivers in the cycle in which the grant arrives
(section 4.1), so the first record of that block is at the staging head
3 edges after the end record entered. The credit loop (pop, credit
message, lane count, lane delivery register, staging FIFO) takes 4
edges, one less than the FIFO's 5 entries.

The decision serves the current block, whose sequence number is held in a
counter, through that block's channel head, the straddle FIFO head and
the walk frontier, following the rules of section 5. It stalls while the
output skid register is full and the add and decision registers both
hold a hit, or while the base of the current block has not yet arrived.
The add and decision registers load whenever the stage ahead of them is
empty, so no bubble is held while ``hit_ready`` is low. The merge reads the bases of the current block and the
three after it from the base SRAM into four entries, one read at a time
through a 3-cycle pipeline, and precomputes the upper half plus one of
each base. The decision register copies the base, that upper half and
the length of its block, so that the add stage needs no select. The add
stage drops a record or straddle hit whose offset exceeds the length
minus one, and adds the base with a carry select. Its register feeds the
2-entry output skid register.

4.6 Control unit
----------------

``hor_ctrl_ahb`` runs on ``hclk``. It decodes each transfer in its
address phase, answers ID, INFO and STATE itself, and passes every core
register access, including writes to read-only core registers, to the
register bridge. ``hor_ctrl_core`` runs on ``core_clk``. It makes the
access, and holds the length table, ERRORS, the six counters (each behind
its own clock gate), the read-data register and the HITS snapshot. It
also keeps the flag ``core_active``, which the core reset clears and
which is passed to ``hclk`` for STATE. The register bridge between the
two is described in section 6.1.

5 Merge front and stitch rules
==============================

The rules below fix the ordering machinery. They are checked by the
message model and the merge-front model in ``model/``, except the vector
reads of rule 1 and the look-ahead at the done marker of rules 2 and 3,
which the models leave out and the testbench covers (section 11.3).

1. The stitch unit pushes at most one boundary ahead of the merge front.
   It counts the boundaries that have pushed into the straddle FIFO and
   whose done marker the merge has not yet popped, and lets a boundary
   make its first push only while that count is at most 1. The first
   column of the next boundary is fetched and enters emission before
   that, and the frontier moves to it (rule 2), but it is held there.
   The boundary into block n therefore pushes only once block n-2 has
   retired, at the edge after the pop of its done marker, and the
   straddle FIFO holds entries of the retiring block and the next one
   only. Each straddle
   entry carries its block slot, and with the last hit of a boundary the
   walk pushes a done marker of that slot, also for a boundary with no
   straddle hits or a suppressed one.

   Loading is not bound by the walk, so two loaded boundaries can wait in
   the result registers and a third in the vector registers. The reads of
   the next boundary start while no read is under way, or in the cycle of
   the last read grant of the boundary before. Where a boundary is then
   still waiting for its load, they start only if that boundary has a
   free result register. Only that boundary can fill that register, so
   it is loaded no later than the first capture of the next boundary, and
   no vector is overwritten before its load. A
   boundary into the first block of a file is loaded only once every
   boundary ahead of it has been loaded, so it holds back the reads of
   the boundaries behind it.
2. The stitch publishes its walk frontier (slot and offset). Every
   straddle hit of that slot below that offset is already in the straddle
   FIFO, and an offset of 8 stands for all of them. The frontier moves to
   a boundary as its first column enters emission, held or not. The
   done marker of the boundary before has been pushed by then, so a
   frontier ahead of the current block never holds that block back. The decision takes a
   straddle hit of the current block only when the channel head of that
   block is present or its end record has been taken. It takes a record
   at offset o only when the straddle head is a hit of the current block
   at a later offset, or when no such hit is at the head and the frontier
   of the current slot has passed o, or when the done marker of the
   current slot is at the head. An empty-block record is taken only with
   that done marker at the head, or together with the last straddle hit
   of its block when the done marker stands right behind that hit
   (rule 3).
3. The end record of a block is taken in order, but the block retires,
   and the channels swap, only when the done marker of its slot is
   popped. The straddle FIFO shows whether its second entry is a done
   marker (``straddle_next_done``), and the marker is popped in one of two
   ways. With the marker at the head, it is popped once the end record has
   been taken or in the cycle in which it is taken. With the block's last
   straddle hit at the head and the marker right behind it, the hit and
   the marker are popped together (``straddle_pop_done``) when the end
   record has been taken, or together with the block's empty-block record
   at the channel head. A block with its done marker already in the FIFO
   therefore retires in the cycle in which its last record or its last
   straddle hit is taken, whichever is later.
4. When a channel is pointed at a block whose descriptor has been taken,
   it sends that block's lane a grant with the slot and the number of
   staging entries free after this cycle's pop. Where the channel is
   pointed there by an end record entering, the grant goes in that cycle
   and the end record's entry is not free. Each later pop sends one
   credit, tagged with the slot, to that lane. The end record closes the
   lane's grant, so credits that arrive later or carry another slot are
   ignored. Pops between the end record's arrival and the next grant send
   no credit, and they are counted in the next grant.
5. A block's slot is freed only under the rule of the Rombowline-HOR
   interface specification, section 3.4.

6 Clocks, resets and modes
==========================

6.1 Clocks and the register bridge
----------------------------------

``core_clk`` clocks everything but ``hor_ctrl_ahb``, which runs on
``hclk``. Only the register bridge crosses between the two clocks, as a
four-phase request and acknowledge handshake. For a core register access
the ``hclk`` side loads the address (``haddr[8:2]``), the write flag and
``hwdata`` into its bridge registers at the first ``hclk`` edge after the
address phase, and it raises the request at the next edge. The load
waits while the previous handshake has not ended, which is until its
request is low and the acknowledge is seen low. The core side makes
the access in the first cycle in which it sees the request, loads its
read-data register at that edge, and raises the acknowledge one edge
later. The ``hclk`` side then ends the transfer, takes the read data and
drops the request, and the core drops the acknowledge when it sees the
request low.

Four 2-flop synchronizers (``hor_sync``) serve the bridge. They carry
the request to ``core_clk``, and the acknowledge, ``core_active`` and
``hresetn`` (the bridge's own reset) to ``hclk``. The bridge address,
control and data registers and the core read-data register are not
reset, and each is held stable while the other side samples it, so that a
reset of one domain does not change data that the other domain is
taking. Every path between the clocks gets a ``set_max_delay
-ignore_clock_latency`` of one ``core_clk`` period (1,176 ps) and a
``set_false_path -hold``, and no clock group is used.

6.2 Resets
----------

The core reset is synchronized by the ``hor_reset_sync`` instance
``u_core_reset_sync``, whose two flip-flops are cleared asynchronously by
``core_rst_n`` and release its output after two ``core_clk`` edges. Every
core unit takes that output as a synchronous reset, since the kit's scan
flip-flop has no asynchronous reset.

A second instance, ``u_port_reset_sync``, takes the same inputs and gates
the readies and ``hit_valid`` (section 2). The core copy drives a large
buffer tree and would reach these ports late. The port copy is a
separate instance, because synthesis would merge a second flip-flop
inside one synchronizer with its twin. The two copies can release one
edge apart. This is safe, since every ready flip-flop rises one edge
after the core copy releases, so no earlier than the port copy.

Payload registers behind a valid flag are not reset. The enables of the
clock gates of registers are forced on during reset, so that every gated
register is cleared. The SRAM clock gates gate no register, and their
enables, which come from reset registers, keep them closed in reset. The
stitch's vector registers clear through an AND at their inputs, and its
result registers load the matrix of the cleared vectors, which is zero
from the second reset edge. The core synchronizer always gives at least
two.

The slave's own flip-flops are reset synchronously by ``hresetn``
itself, which the AHB system releases synchronously to ``hclk``, so an
access in the first cycle after the release is taken. The bridge's
request and load flags are reset by the synchronized copy, which follows
``hresetn`` two edges late on both assertion and release. It is a plain
2-flop synchronizer rather than a reset synchronizer, so that ``hresetn``
is used only synchronously. Because that copy lags, a request is kept from
rising by ``hresetn`` itself. A request raised before the reset stays up
until the copy arrives, so the core always sees it and makes the access
once. The core's read-data register loads only outside the core reset, so
that a reset after the acknowledge leaves the data that ``hclk`` is about
to take.

The behaviour at the ports and the minimum reset lengths are given in
the Rombowline-HOR interface specification, section 8.

6.3 Modes
---------

The two modes are ``func`` and ``shift``. In ``shift``, ``test_mode``
and ``scan_en`` are 1, every clock gate is open and both clock ports run
at 100 MHz. ``test_mode`` bypasses both reset synchronizers, so that the
core reset and the port gates follow ``core_rst_n``. When ``test_mode``
falls, both return to their synchronizers at once. If it falls before
the second rising ``core_clk`` edge after a release of ``core_rst_n``,
or before the third where the release falls within a synchronizer's
recovery window, every ready and ``hit_valid`` falls with it and stays
low until both synchronizers have released. The flow leaves ``scan_en``
and ``test_mode`` free, so that shift paths get hold repair, and the
sign-off modes set them by case analysis. Hold is timed in both modes at
the FF corner.

6.4 Scan and clock gating
-------------------------

Every flip-flop is a scan flip-flop except the first stage of each of the
four synchronizers and the four asynchronous-reset flip-flops of the two
reset synchronizers. No chain mixes clocks or ends on a synchronizer's
first stage. The chains are stitched by location after placement and
stitched again in clock-tree order once the tree is built (section 9.5),
and their number, clocks and lengths are given in the Rombowline-HOR
integration notes, section 7.

The clock gates are the kit's ``ICGx1_ASAP7_75t_R`` behind
``hor_clock_gate``, with the test enable tied to ``scan_en``. They are
listed in the following table.

================  ==========  ======================================================
Unit              Gates       Registers gated
================  ==========  ======================================================
``hor_lane``      3 each      port register, SRAM read register, prefetch buffer
                              and delivery register
``hor_index``     2           port register, slot table and running base
``hor_stitch``    6           four vector halves, two result registers
``hor_merge``     6           two staging FIFOs, four base entries
``hor_ctrl``      7           length table, one for each of the six counters
SRAM wrappers     35          ``rclk`` and ``wclk`` of each record buffer, ``clk``
                              of each vector SRAM and of the index SRAM
Total             104
================  ==========  ======================================================

An SRAM clock gate needs its enable one gate delay plus its setup ahead
of the macro's edge, about 190 ps before the macro's own enables are due
at SS. Each SRAM gate is therefore enabled by a superset of its port's
access formed from registers only, and the macro's own enables stay
exact. The enables are listed in the following table.

================  =====================================================  ==========================
Pin               Gate enable                                            Port enable
================  =====================================================  ==========================
record ``wclk``   port register valid                                    valid and no bypass
record ``rclk``   buffer not empty (registered), and a free place in     the same with the slot
                  the prefetch buffer, or a record at its head with a    compare of a delivery
                  channel holding credit or a grant arriving
vector ``clk``    read request or an entry that targets this SRAM        equal to the gate enable
index ``clk``     base read or a descriptor in the port register         equal to the gate enable
================  =====================================================  ==========================

A gate that stays open costs power only, since a macro ignores an edge
with its enables low. The formal check ``sram-gates`` proves from reset
that each pin pulses only in the cycles given above and at every access.
The gate enable logic drives only gates whose loads are macros, so a scan
test does not observe a stuck-at fault in it, which would show as a lost
or an idle SRAM edge.

6.5 Timing constraints
----------------------

Clock uncertainty is 35 ps for setup and 8 ps for hold on both clocks,
with hold also checked at the FF corner. A parent's flat timing reads hold
4 to 6 ps worse than the block alone, so sign-off keeps 6 ps of hold
slack over the uncertainty. The flow's last hold step on the extracted
routed layout (the RVT swap) aims at 10 ps at FF: the 6 ps kept for the
parent and 4 ps for the difference between the flow's extraction and
sign-off's, which was under 0.1 ps in release 1.0. The hold repair after
the tree and after global route keeps its margins of 10 and 15 ps, which
cover the change that detailed routing brings (up to 9 ps in release
1.0). It may not take a load's setup slack below 40 ps, so that its delay
cells go on the short branch at the end point rather than into a cone
shared with the worst setup paths. Cells and nets are derated by
5% early and late, and the SRAM masters by 10%, since they have a typical
view only. ``core_rst_n`` is asynchronous and gets the same bound as the
crossings. LVT is the main cell flavour and SLVT serves repair only, at
most 28% of cells. RVT serves the clock gates and the last hold fixes on
the routed layout, where a cell on a path that misses hold takes its RVT
twin, whose layout is the same above the implant, so that no wire moves. The port budgets, drivers and loads are given in the
Rombowline-HOR integration notes, section 5, and the IR-drop limit in
section 8.

7 Memories
==========

The 19 macros are listed in the following table. Each sits behind a
wrapper module, and simulation uses the project's own behavioural model
of each master in ``macros/``. The IR power is the figure used for static
IR analysis.

====================  ======================  =====  ==========================================  ========
Wrapper               Master                  Count  Use                                         IR power
====================  ======================  =====  ==========================================  ========
``hor_ram_128x64``    ``fakeregfile_128x64``  16     record FIFO, write and read ports on        2.0 mW
                                                     ``core_clk``
``hor_ram_64x256``    ``fakeram7_64x256``     2      P and S vectors, word 2 x slot + half       3.0 mW
``hor_ram_32x46``     ``fakeram_32x46``       1      base (42 bits) and lane (4 bits) per slot   0.5 mW
====================  ======================  =====  ==========================================  ========

The kit gives these masters one typical view (0.7 V, 25 C), with a
clock-to-output delay of 218 ps, and it serves both corners. Every SRAM
output is therefore registered before any logic. The stitch's vector
registers are the one exception, with only the reset AND in front of
them. Timing figures through the SRAMs are estimates. The 64x256 SRAMs
have one port, and the boundary unit arbitrates it (section 4.2). The
32x46 SRAM has one port, and the merge's reads go before descriptor
writes (section 4.3). Every SRAM clock pin has a clock gate of its own
(section 6.4), because the pins take 1.345 pJ an edge, about 2.3 mW each
at 850 MHz, which toggled on every edge in release 1.0.

8 Unit interfaces
=================

The units meet at the interfaces below. Widths are given for
``PATTERNS`` = 64. The column "Driven by" says whether a signal comes
from a register, from logic in the same cycle, or straight from an SRAM
output. A pulse with a slot is carried on two signals, the pulse and its
``_slot`` companion (for example ``slot_release`` and
``slot_release_slot``).

8.1 Block index and merge front
-------------------------------

The signals between the block index and the merge front are listed in
the following table.

==========================  ======  ============  ============  ========================================
Signal                      Width   From, to      Driven by     Meaning
==========================  ======  ============  ============  ========================================
``next_sequence``           6       index, merge  register      sequence number of the next descriptor,
                                                                mod 64
``slot_lane``               128     index, merge  register      lane of slot s in bits 4s+3 to 4s
``slot_length_m1``          512     index, merge  register      length minus one of slot s in bits
                                                                16s+15 to 16s
``base_read_next``          1       merge, index  logic         a base read is issued in the next cycle
``base_read``               1 + 5   merge, index  register      base SRAM read of that slot this cycle
``base_read_data``          46      index, merge  SRAM          lane and base, the cycle after the read,
                                                                taken into gated registers with no logic
``block_retire``            1 + 5   merge, index  register      pulse and slot, block retired
==========================  ======  ============  ============  ========================================

``next_sequence`` increments at the edge that writes the descriptor into
the slot table and the base SRAM. That is one edge after the descriptor
transfer, or later while a merge read holds the SRAM. The slot table's
entries for that slot change at the same edge. A channel may grant a
block as soon as ``next_sequence`` has passed it. ``next_sequence`` also
goes to the stitch unit. The index also has ``slot_granted`` (32) as an
output, which no other unit reads.

8.2 Block index, boundary unit and stitch unit
----------------------------------------------

The signals among the block index, the boundary unit and the stitch unit
are listed in the following table.

==========================  ======  =================  ============  ========================================
Signal                      Width   From, to           Driven by     Meaning
==========================  ======  =================  ============  ========================================
``slot_first``              32      index, stitch      register      the slot's block is the first of a
                                                                     file, valid once ``next_sequence``
                                                                     has passed it
``part_present``            128     boundary, index    register      bit 4s+part, part written since slot
                                    and stitch                       s was last freed
``slot_release``            1 + 5   index, boundary    register      pulse and slot, slot freed
``p_consumed``              1 + 5   stitch, index      register      pulse and slot, P read and its boundary
                                                                     loaded, or suppressed
``s_consumed``              1 + 5   stitch, index      register      pulse and slot, S read and its boundary
                                                                     loaded, or suppressed
``p_read_request``          1       stitch, boundary   register      read of the P SRAM wanted
``p_read_address``          6       stitch, boundary   register and  word 2 x slot + half, from the read
                                                       decrement     slot register less one
``p_read_grant``            1       boundary, stitch   logic         the P read is issued this cycle
``p_read_data``             256     boundary, stitch   SRAM          P word, the cycle after the grant
``s_read_request``          1       stitch, boundary   register      read of the S SRAM wanted
``s_read_address``          6       stitch, boundary   register      word 2 x slot + half
``s_read_grant``            1       boundary, stitch   logic         the S read is issued this cycle
``s_read_data``             256     boundary, stitch   SRAM          S word, the cycle after the grant
==========================  ======  =================  ============  ========================================

``part_present`` is one flat vector rather than an array of 32 x 4, so
that it can be indexed by a variable in the four-state simulation. A
flag rises at the edge that writes its word. ``slot_release`` is sampled
by the boundary unit at the next edge, and that slot's flags clear there.
The next grant of the slot is written two or more edges after the pulse,
so the stitch never sees stale flags for a reused slot. ``p_consumed``
and ``s_consumed`` may pulse in the same cycle for different slots, and
the first boundary after reset pulses only ``s_consumed``. A request
stays high until the grant of its second half, and through that grant
where the reads of the next boundary start in the same cycle.

8.3 Stitch unit and merge front
-------------------------------

The signals between the stitch unit and the merge front are listed in
the following table.

==========================  ======  ============  ==================================================
Signal                      Width   Driven by     Meaning
==========================  ======  ============  ==================================================
``straddle_valid``          1       register      straddle FIFO not empty
``straddle_done``           1       register      the head is the done marker of its slot
``straddle_slot``           5       register      slot of the head entry
``straddle_offset``         3       register      offset of the head hit within the block
``straddle_pattern``        6       register      pattern of the head hit
``straddle_next_done``      1       AND of        the second entry is a done marker
                                    registers
``straddle_pop``            1       logic         from merge, pop the head at this edge
``straddle_pop_done``       1       logic         from merge, also pop the done marker behind the
                                                  head at this edge
``frontier_valid``          1       register      the frontier holds a walked column
``frontier_slot``           5       register      slot that the walk is on
``frontier_offset``         4       register      every straddle hit of that slot below this offset
                                                  is in the FIFO, 8 for all
==========================  ======  ============  ==================================================

``straddle_pop`` is the merge's decision itself, so that a straddle hit
can be taken in every cycle. It is high only while ``straddle_valid`` is
high, and the FIFO updates its head at the edge at which it is high.
``straddle_pop_done`` is high only with ``straddle_pop``, while the head
is a straddle hit and ``straddle_next_done`` is high. The FIFO then
drops the head and the done marker behind it at that edge. The frontier
is set to the slot and offset of each column as it enters emission, or
to offset 8 for a done marker alone, and to offset 8 when the done
marker is pushed. ``frontier_valid`` rises with the first column after
reset and stays high.

8.4 Lanes and merge front
-------------------------

The signals between the lanes and the merge front are listed in the
following table.

==========================  ======  ============  ==================================================
Signal                      Width   From, to      Meaning
==========================  ======  ============  ==================================================
``deliver_valid``           32      lanes, merge  bit 2k+c, lane k delivers on channel c
``deliver_record``          384     lanes, merge  lane k in bits 24k+23 to 24k, empty (23), end
                                                  (22), pattern (21:16), offset (15:0)
``credit_valid``            32      merge, lanes  bit 2k+c, a message of channel c to lane k
``credit_grant``            32      merge, lanes  bit 2k+c, that message is a grant, else a
                                                  single credit
``credit_slot``             10      merge, lanes  slot of channel c's message in bits 5c+4 to 5c
``credit_amount``           6       merge, lanes  credits of a grant (free staging entries) in
                                                  bits 3c+2 to 3c
``rec_accepted``            16      lanes, top    a record entered lane k's port register
==========================  ======  ============  ==================================================

Every signal in this table comes from a register. The slot and amount
of a credit message are broadcast to all lanes, while its valid and grant
bits are held once for each lane. A lane delivers in the cycle in which
a grant arrives, so a lane number compared in every lane, or one grant
bit fanned out to all of them, would stand in front of each lane's
delivery register.

8.5 Control and events
----------------------

The signals from the control unit and the events that it counts are
listed in the following table.

==========================  ============  ==========  ============================================
Signal                      Width         From        Meaning
==========================  ============  ==========  ============================================
``length_table``            4 x PATTERNS  ctrl        L(p) in bits 4p+3 to 4p, to the stitch
``event_hit``               1             merge       a hit was transferred on the hit link
``event_straddle``          1             merge       that hit had ``straddle`` set
``event_block``             1             merge       a block retired (the ``block_retire`` flag)
``event_offset_error``      1             merge       a record or straddle hit was dropped
``event_short``             1             index       a short block was found
``event_records``           5             top         records taken in the cycle before, 0 to 16
==========================  ============  ==========  ============================================

Every event signal comes from a register, and the control unit takes it
at the next edge.

9 Floorplan and clocking
========================

9.1 Outline
-----------

The outline is a square of side S with its northeast corner notched
out, 0.4 S wide and 0.35 S tall, for the cluster's pattern-table block.
The core lies a margin m of 1.08 um inside the die on every side, so it
is an L of area (S - 2m)^2 - 0.14 S^2. S is chosen so that the cells and
macros of section 10 fill 52% of that L, which gives

    S = (4m + sqrt(16 m^2 - 3.44 (4 m^2 - A / 0.52))) / 1.72

for a cell and macro area A. S is rounded up to a multiple of 1.08 um
(20 sites and 4 rows), and the notch corner is rounded to 0.54 um. The
floorplan of the frozen RTL (run 05) gives the figures in the following table.

==================================  ============
Quantity                            Value
==================================  ============
core needed at 52%                  26,070.3 um2
side, exact                         176.62 um
side S                              177.12 um
notch from x                        106.38 um
notch from y                        115.02 um
L-shaped core                       26,218.0 um2
utilization of the core             0.517
==================================  ============

In the database the die is the bounding square. The notch, from
(106.38, 115.02) to the northeast corner, gets a hard placement blockage
and routing obstructions on M1 to M7. The hand-off abstract describes the
L instead, as the integration notes give in section 3.

9.2 Macros
----------

The macros are placed by script from the data flow, each found by its
master and matched to its lane or unit by its instance name. Every pin of
these masters lies on the west edge of the master, so orientation MY
turns the pins east and R0 keeps them west.
The placement is listed in the following table, in micrometres from the
southwest corner of the die.

====================  ================  ================  ======  ================================
Macros                x                 y                 Orient  Place
====================  ================  ================  ======  ================================
lanes 0, 2, 4, 6, 8   8.00 to 16.36     rows below        MY      west bank, west column
lanes 1, 3, 5, 7, 9   36.36 to 44.72    rows below        R0      west bank, east column
lanes 10, 11          56.02, 84.38      14.02 to 47.62    MY, R0  south bank, first pair
lanes 12, 13          96.67, 125.03     14.02 to 47.62    MY, R0  south bank, second pair
lanes 14, 15          137.32, 165.68    14.02 to 47.62    MY, R0  south bank, third pair
P vector SRAM         56.02 to 89.27    54.00 to 100.80   MY      west of the stitch channel
S vector SRAM         125.77 to 159.02  54.00 to 100.80   R0      east of the stitch channel
index SRAM            93.76 to 99.84    118.51 to 129.71  R0      inner corner of the L
====================  ================  ================  ======  ================================

The west bank holds lanes 0 to 9 in five rows, lanes 0 and 1 at the
north. The rows start at y = 140.88, 106.03, 71.23, 36.43 and 1.63 um
and are 33.6 um tall, spread evenly over the height of the die. The
lanes of a bank face each other in pairs across a 20 um channel that
holds those lanes' pointer, prefetch and delivery logic. The channel
width follows from its contents (about 1,200 um2 of cells, the SRAM
input hold buffers and about 1,000 macro pins) at no more than 60% local
density. An 8 um strip is left along the west edge for the record and
boundary port registers, and a 14 um strip below the south bank for the
south port registers and the control unit. The 11.3 um gap between the
banks holds the clock root. The P and S SRAMs face each other across a
36.5 um channel for the stitch unit. The index SRAM is placed at the inner
corner of the L with its pins toward the merge front. The hit pins lie on
the east edge just below the notch, so the hit output register is placed
there, close to both pin positions of the late change.

9.3 Blockages and taps
----------------------

Soft blockages 5 um deep keep the placer out of both ends of each lane
channel, where global routing would otherwise overflow. Buses that cross
a macro do so on M5, M6 and M7, since the macros obstruct M1 to M4.
Tap cells, also used as end caps, are placed every 25 um with a 2 um halo
around each macro.

9.4 Power grid
--------------

The grid is listed in the following table. Nothing is routed above M7,
and the M7 straps are the block's supply pins.

=========  ========  =========  ==============================================
Layer      Width     Pitch      Role
=========  ========  =========  ==============================================
M1, M2     0.018 um  0.54 um    rails along the cell rows
M5         0.12 um   5.4 um     core straps
M6         0.288 um  5.4 um     core straps
M7         0.544 um  10.8 um    core straps and supply pins
M5         0.12 um   2.16 um    straps over each SRAM, from its M4 rails to M6
=========  ========  =========  ==============================================

The SRAM grids keep a 2 um halo. The M6 to M7 vias are placed at a cut
pitch of 0.078 um, since the tool's default arrays break the deck's via
spacing.

9.5 Clock trees
---------------

The ``core_clk`` pin, and with it the root of the tree, is at the south
edge in the gap between the two banks. The tree is built of
``BUFx12_ASAP7_75t_L`` with sink clustering and balanced levels, on M4
to M7, with its trunks estimated on M5. The SRAM clock pins are taken off
the ``core_clk`` net before the tree is built, because the tool would
otherwise give them a tree of their own and clock them early. The clock
gate of each SRAM pin is likewise taken off the net. Once the register
tree exists, each pin gets a ``BUFx12`` buffer placed by it, driven by its
gate beside the buffer, since the gate alone would give the pin's 25 fF
over 300 ps of slew at SS. The gate is fed from the tree buffer whose
arrival, with the gate and buffer delay added, best matches at SS and FF
the mean of the registers that read and write that SRAM, so that the
macro is clocked with them. Port register groups that lie
more than 20 ps from the mean arrival are then moved: an early group gets
a buffer in front, and a late group is fed from an earlier branch. The
groups move by their mean, and repair moves cells afterwards, so a single
port register that is still more than 20 ps late after repair gets a
``BUFx12`` of its own beside it, fed from the buffer behind the same clock
gate whose arrival brings it nearest the mean. ``hclk`` gets a small tree
of its own from its pin on the south edge. The scan chains are then
stitched again in the order of a depth-first walk of each tree, so that
the flip-flops of one leaf follow each other by place and leaves that
share a buffer follow each other, and cells left without a load are
removed. Chains stitched by place before the tree crossed leaves at
random, and each such shift path needed hold delay cells. After the trees are built, the port budgets are read again
against the mean clock arrival at the registers, and the port registers
on all three edges are kept within the sign-off port-register skew of
that mean.

10 Size
=======

The first synthesis at ``PATTERNS`` = 64 gave 45,618 cells (Yosys,
mapped to the kit's cells with the hierarchy kept). The frozen RTL
(section 12) gives 46,059 cells in ``make synth``, with 7,675 um2 of macro
area. Synthesis keeps each small register array at the width of its RTL
word, so that every flip-flop carries the name of its RTL register bit;
merging two words into one wider word, which Yosys does by default,
renamed the straddle FIFO's flip-flops and cost 196 cells. The cells
are listed by unit in the following table, beside the first estimate.

=====================  =========  ==============  ===============  ==========
Unit                   Instances  First estimate  First synthesis  Frozen RTL
=====================  =========  ==============  ===============  ==========
``hor_lane``           16         17,600          16,378           16,354
``hor_stitch``         1          9,000           10,887           10,642
``hor_merge``          1          4,500           5,327            5,926
``hor_index``          1          1,500           4,752            4,797
``hor_boundary``       1          700             4,528            4,533
``hor_ctrl``           1          3,000           3,454            3,507
``hor`` own cells      1                          287              290
``hor_reset_sync``     2                          5                10
Total                                             45,618           46,059
=====================  =========  ==============  ===============  ==========

The first synthesis had a single reset synchronizer. The block index and
the boundary unit came out far above their estimate, since their slot
table and write queue are wide flip-flop arrays (21 bits for each of 32
slots, and two 263-bit queue entries with the write select behind
them). ``PATTERNS`` can only lower the count, so it stays
at 64, the top of its range and the value nearest the 48,000 cells of
the requirements. The planned size is corrected to about 46,000 cells,
and no logic is added to reach 48,000.

11 Ordering models
==================

Record ordering across lanes, channels and slots is the main job of the
block, so its protocol is checked by two Murphi models before and beside
the RTL. The message model ``model/hor_messages.m`` covers the slot
grant, the boundary vectors, the lane buffers, the stitch and
retirement as messages with no clock. The merge-front model
``model/hor_merge.m`` covers the merge front and the column walk cycle by
cycle. Both are built at the smallest size at which requests collide,
with 2 lanes and 3 slots, so that slots are used again and two blocks
share a lane.

``make model`` translates each model with rumur (Debian package
``rumur``, v2025.02.02), compiles the C with ``cc -O2 -mcx16`` and runs
it on 4 threads. It fails when a model reports an error or runs past
five minutes. It is not part of CI. ``make model-counterexamples`` runs
the faulty variants of section 11.4 and writes their traces.

11.1 Results
------------

The results of ``make model`` are listed in the following table. The
times are for the check alone. Translation and compilation add about
25 s for each model, and the whole target takes about 5 min 20 s.

==============  ===========  =============  ========  ========
Model           States       Rules fired    Time      Result
==============  ===========  =============  ========  ========
message         6,430,779    26,084,708     74 s      no error
merge front     17,633,947   66,643,306     216 s     no error
==============  ===========  =============  ========  ========

The properties are checked as listed in the following table. A deadlock
is a state in which no rule changes the state, which rumur reports by
default. Every other step of either model adds a record, a beat, a
descriptor, a credit or a retirement, so a state from which no block
can retire leads to such a state. A one-off run of the merge-front
model with two liveness properties (block 0 and block 3 each retire
again from every state) also passed, in 391 s. It was made before the
change of section 12 and has not been repeated since.

====================  ===================================================  ===================================================
Property              Message model                                        Merge-front model
====================  ===================================================  ===================================================
Ownership             every beat, record and stitch read belongs to the    every record written to a staging FIFO belongs to
                      block that holds the slot, the retiring block        the block that the channel serves, the prefix
                      holds its slot, a lane buffer holds only its own     vector is read while its block holds the slot
                      blocks in flight
Data                  the stitch reads the P word of block n-1 and the     the staging FIFO is never written while full, and
                      S word of block n, never an unwritten or stale word  credits never exceed its free entries
Order                 records leave in the order sent, blocks retire and   no record or straddle hit is lost, repeated or
                      slots are freed in sequence order                    reordered, every record and straddle hit follows
                                                                           the order of the Rombowline-HOR interface
                                                                           specification, section 3.3, and the straddle FIFO
                                                                           holds the retiring block and the next one only
Deadlock              no state without progress                            no state without progress
====================  ===================================================  ===================================================

11.2 Message model
------------------

The message model holds the slot table, the beats that the senders
still owe, the 2-entry boundary write queue, the part flags and the
word written in each vector slot, the lane buffers and the pointers of
the stitch, the merge front and the slot release. A message that a
state does not expect is an error. Its size is given in the following
table.

=================================  ==========================================
Quantity                           Value
=================================  ==========================================
lanes                              2
slots                              3
sequence numbers                   6, two passes over the slots
lane buffer                        2 records
records of a block                 1 to 3, so a block can exceed its buffer
boundary write queue               2 beats
boundary beats of a block          one P beat and one S beat
straddle hits of a boundary        0 or 1
=================================  ==========================================

A descriptor is taken whenever the slot of the next block is free, with
either lane and either value of the first flag, except that the first
block after reset is always the first of a file. The S beat of a block
is owed from its descriptor and the P beat from its end record, and
beats of different blocks are sent in any order. A lane sends its
blocks in sequence order, and the S beat of a block must have been sent
before its first record. The stitch loads the boundary into block n once
descriptor n has been taken, either suppressed for the first block of a
file or by reading P(n-1) and S(n) once both are written. The merge
front takes the records and straddle hits of the retiring block once its
boundary is loaded, and retires it after its end record. The slot of the
oldest block is freed under the rule of the Rombowline-HOR interface
specification, section 3.4.

The model leaves out the following:

1. The two halves of each vector. One beat stands for both, since a part
   counts only once both halves are written.
2. Time. Every step is a message, so latency and rate are not covered.
3. The limit of two result registers on loads. Loads follow sequence
   order, so the registers never hold a boundary that the retiring block
   waits behind.
4. The order of records and straddle hits inside a block, the channels
   and the credits, which the merge-front model covers.
5. Resets, length-table writes and every malformed input of the
   Rombowline-HOR interface specification, section 5.

11.3 Merge-front model
----------------------

The merge-front model is one state record that a rule named ``cycle``
advances by one ``core_clk`` cycle, computing every register from the
values before the edge. Descriptors, records arriving at the head of a
lane's prefetch buffer and the load of a boundary are separate rules, so
they can fall in any cycle. The cycle holds the slot table, the two
channels with their staging FIFOs, targets and grant flags, one credit
message per channel, the lane delivery registers and credit counters
(open flag, slot tag and count), the column walk, the 4-entry straddle
FIFO with its done markers, the walk frontier and the decision. The
decision may stall in any cycle, which stands for a full output skid
register and for a base not yet read. No other stall or bypass is
modelled. Its size is given in the following table.

=================================  ==========================================
Quantity                           Value
=================================  ==========================================
lanes                              2
slots                              3
sequence numbers                   6, so that channel parity and slot both
                                   wrap
staging FIFO                       2 entries (5 in the RTL)
credit loop                        4 edges, as in the RTL
straddle FIFO                      4 entries, walk while at most 2 are held
                                   before the pop, as in the RTL
straddle hits of a boundary        none, offset 2, offset 5, or both
records of a block                 an empty-block record, one last record
                                   at offset 2 or 5, or a record at 2
                                   followed by a last record at 5
=================================  ==========================================

The first column of the boundary into block n enters emission once the
previous walk has pushed its done marker, while block n-2 may still be
retiring, and publishes the frontier. Its first push waits until block
n-2 has retired (section 5, rule 1). The walk then pushes one hit per
cycle and pushes the last hit together with the done marker. The
decision follows section 5, rules 2 and 3, without the look-ahead at the
done marker. A channel sends a grant in the cycle in which an end record
enters and moves it to a block whose descriptor has been taken, or else
from its registered state once the descriptor is taken, with the entries
free after that cycle's pop and push. Each later pop sends one
slot-tagged credit, and the end record closes the lane's counter
(section 5, rule 4). A lane delivers its head on a channel by its own
counter, or by a grant to it in the cycle in which the grant arrives.

The first version of this model, with record offsets 2, 5 and 9, equal
record offsets and the emission stage as a cycle of its own, passed
70 million states in 15 minutes without finishing. It was cut down in
three steps, as the following table gives.

=================================================  ===========  ========
Step                                               States       Time
=================================================  ===========  ========
record offset 9 removed                            34,292,187   426 s
emission stage merged into the load of the walk    25,201,515   320 s
equal record offsets and a record at 5 before      8,230,363    96 s
the last one removed
=================================================  ===========  ========

The first step loses nothing. With straddle hits only at offsets 2 and
5, a record at 9 meets every comparison of the decision and of the
checks exactly as a record at 5 does. The second step drops only the
cycle between the load and the first column entering emission, in which
nothing that the decision reads changes. The third step drops two
records at one offset, which the decision takes in arrival order as any
other pair. The model therefore leaves out the following:

1. Staging FIFOs deeper than 2 entries, so the full rate of the credit
   loop against 5 entries is not covered. The bench workload covers it.
2. More than one straddle hit at one offset, records below the lowest
   straddle hit, records at equal offsets and blocks of more than two
   records.
3. The vector reads and the matrix of the stitch. A load is the start of
   its walk, and P(n-1) counts as read at that point. The reads that run
   ahead of the load (section 5, rule 1) are covered by the testbench.
4. The lane SRAM and prefetch buffer, the base read-ahead, the offset
   check, the base add and the output skid register, which appear only
   as the stall.
5. The part flags and the slot release rule, which the message model
   covers. A slot is freed once its block has retired and its P vector
   has been read.
6. Resets, length-table writes and malformed input.
7. The look-ahead at the done marker of section 5, rules 2 and 3. The
   model retires a block only with its done marker at the straddle head,
   so the pop of a last straddle hit together with its marker is covered
   by the testbench alone, in its ordering and random runs.

11.4 Counterexamples
--------------------

The rules of the plan are kept in each model as faulty variants,
selected by one constant each. ``make model-counterexamples`` runs each
variant on one thread, so that its trace is the same on every run,
checks that it fails with the expected error, and keeps the trace in
``model/counterexamples``. The variants are listed in the following
table, with the finding of the design review results that each one
shows and the rule that fixed it.

========================  ================  ==================================  ======  ==========  =======  =========================
Trace                     Constant          Error                               Steps   States      Finding  Fixed by
========================  ================  ==================================  ======  ==========  =======  =========================
straddle_stranded         SWAP_RULE 1       block retired with a straddle hit   12      68,377      S1       section 5, rule 3
                                            left behind
credit_overflow           CREDIT_RULE 1     staging FIFO written while full,    11      63,189      S2       section 5, rule 4
                                            record lost
credit_starved            CREDIT_RULE 2     deadlock                            19      2,963,647   S2       section 5, rule 4
slot_release_suppressed   RELEASE_RULE 1    boundary beat of a block whose      10      39,362      S3       interface specification,
                                            slot was freed                                                   section 3.4
suffix_after_records      SUFFIX_RULE 1     deadlock                            13      798,064     R4       interface specification,
                                                                                                             section 4
========================  ================  ==================================  ======  ==========  =======  =========================

The traces are as follows.

1. ``straddle_stranded``. The plan swapped the channels as the end
   record was taken. Block 1 has one record, at offset 2 with ``last``,
   and one straddle hit at offset 5. The record is taken first, as the
   order rule demands, and the channels swap with it. The straddle hit
   and the done marker of block 1 stay at the head of the straddle FIFO,
   where the decision, which looks only at entries of the current block,
   never takes them. The fix retires a block only when its done marker is
   popped, from the head or right behind the block's last straddle hit.
   The traffic case ``tests/cases/straddle_stranded.json``
   holds the same blocks.
2. ``credit_overflow``. Each lane held its own credits of each channel,
   and a credit returned to the lane that used it. Block 0 (lane 0) sends
   its empty-block record, which waits in the staging FIFO of channel 0
   because its boundary has not been walked. Channel 0 moves on to block
   2, and lane 1 sends both records of block 2 on its own two credits, so
   a third record is written into 2 entries. The fix keeps one pool per
   channel and grants only the free entries.
3. ``credit_starved``. The pool of each channel was granted to the lane of
   its block, and each credit returned to the lane that used it. Blocks 0
   and 1 run on lane 0 and take both pools. Blocks 2 to 4 run on lane 1,
   whose grants carry no credit, while lane 0 collects every credit
   returned. Lane 1 never delivers, so block 2 never retires. The fix
   sends each credit, tagged with the slot, to the lane of the block that
   the channel serves, and closes the lane's counter with its end record.
   The traffic case ``tests/cases/lane_alternation.json`` moves blocks
   between two lanes and keeps them on one lane.
4. ``slot_release_suppressed``. The plan freed a slot once its block had
   retired and both of its vectors had been read, and a suppressed
   boundary counted as the read. Blocks 0 and 1 are both the first of a
   file. Block 0 sends its S beat, which waits in the write queue, and
   its empty-block record. Boundary 1 is suppressed, so P(0) counts as
   read, and block 0 retires. Slot 0 is freed, and could be granted to
   block 3, while S(0) is still queued and P(0) has not been sent. P(0)
   then arrives for a slot that no block holds. The fix also waits for
   all four parts to be written. The traffic case
   ``tests/cases/slot_reuse.json`` starts a file at block 1 and uses
   slots 0 and 1 again.
5. ``suffix_after_records``. The S beat followed the last record of its
   block. Block 1 sends two records, which fill the 2-entry buffer of
   lane 0, and its third record cannot enter. S(1) is owed only after
   that record, and boundary 1 cannot be loaded without it, so block 1
   never retires. The fix sends S before the first record and P after
   the last.

11.5 Modelling decisions
------------------------

The following decisions were made where the plan or the hardware left a
choice.

1. Sizes. Two lanes are the fewest that collide on a channel. Three
   slots let a block, the next one and the block after it be held at
   once, which the channel needs when it moves two blocks ahead. Six
   sequence numbers make both the slot and the channel parity wrap.
2. One beat stands for the two halves of a vector in the message model.
3. The message model bounds loads only by descriptors and parts, as
   section 5, rule 1 allows, and leaves the walk limit to the merge-front
   model.
4. Straddle hits of a block are a count in the message model and a
   4-valued code in the merge-front model. Pattern IDs are left out,
   which keeps one hit per offset.
5. Offsets in the merge-front model are real byte offsets, 2 and 5 for
   straddle hits and records, so that its traces read as traffic.
6. The load of a boundary and the start of its walk are one step in the
   merge-front model, and the frontier is published at that step. Its
   frontier may run ahead of the RTL's but is never wrong, and the free
   stall covers the later decisions of the RTL.
7. A single nondeterministic stall of the decision stands for the full
   output skid register and the missing base.
8. The grant is sent in the cycle in which the end record of the
   previous block enters, with the entries free after that cycle's pop
   and push, or from the registered channel state where the descriptor
   came later, as in the RTL. A lane may deliver on a grant in the cycle
   in which it arrives, as in the RTL.
9. A lane reads only its own counter, open flag and tag. The plan's
   variants let a lane see the block that each channel requests, since
   the plan had no tags.
10. In the plan's variants a returned credit travels beside a grant, so
    that no credit is lost when both fall in one cycle. Their failures
    then come from the rules alone.
11. A deadlock is found by rumur's check for a state without progress,
    not by liveness properties, which took 391 s and would break the
    five-minute limit. The argument of section 11.1 covers the
    difference, and the one-off liveness run confirms it.
12. The checks compare with what each block was generated with (its
    record count, its offsets and its straddle code), not with a copy of
    the RTL's logic.

11.6 Reference model
--------------------

``model/hor_model.py`` gives the hit stream that the Rombowline-HOR
interface specification, sections 3.1 to 3.3, defines for a traffic
description: the length table, and for each block its descriptor, its
records in the order sent and its P and S vectors as lists of set
(pattern, bit) pairs. It returns each hit as a 64-bit word and its
fields, with the count of dropped records and straddle hits and of short
blocks. ``python3 -m pytest -q model/`` compares it with the
hand-computed cases in ``tests/cases`` and runs in CI through
``make model-test``. The cases are listed in the following table.

=========================  ==================================================
Case                       Content
=========================  ==================================================
``straddle_lengths``       straddle hits of every length from 2 to 9, all 8
                           splits of a 9-byte pattern, lengths 0, 1 and 10
``equal_offsets``          straddle hit before a record at its offset, pattern
                           order among straddle hits, arrival order among
                           records
``offset_drops``           records and a straddle hit dropped at the block
                           length, a dropped last record
``empty_blocks``           empty blocks with and without straddle hits
``file_restart``           first block after reset, a new file, base wrap at
                           2 to the 42nd
``short_block``            a 3-byte block inside a file, a short last block
``straddle_stranded``      the blocks of the first counterexample
``lane_alternation``       blocks alternating between lanes and staying on one
``slot_reuse``             a new file at block 1, slots 0 and 1 used again
=========================  ==================================================

12 RTL freeze
=============

The RTL was frozen at commit ``b9a0d1c``, frozen again at commit
``11c0eec`` after the changes for the rate on uneven blocks, and frozen
for release 1.1 at commit ``9508ac3`` after the SRAM clock gates. A later
change to the RTL needs a reason from a report, a review finding or a
failing test, and it is listed in this section with its commit and that
reason. The changes since the first freeze are listed in the following
table.

=========  =====================================  ===============================================
Commit     Change                                 Reason
=========  =====================================  ===============================================
11c0eec    grant of the block two ahead as the    the uneven-block bench run lost 12 cycles in
           end record enters (``hor_merge``),     64 hits for blocks alternating 7 and 1 records
           grant used by the lane in its arrival  and 5 for 6 and 2, because a channel took 5
           cycle (``hor_lane``), first column of  edges to refill and the walk of the next
           a boundary held in emission            boundary started 3 edges after the pop that
           (``hor_stitch``), section 3.3          allowed it
11c0eec    add and decision registers load        a bubble held in the pipeline while
           while empty behind a full skid         ``hit_ready`` was low left as an idle cycle
           register (``hor_merge``), section 4.5  once it rose
11c0eec    credit valid and grant held once for   with the grant used in its arrival cycle, the
           each lane (``hor_merge``,              grant bit fanned out to all lanes through six
           ``hor_lane``), section 8.4             buffers (445 ps), and placement gave -20.7 ps
                                                  at its global-route estimate
11c0eec    each vector SRAM holds one half of P   with boundary parts streamed at the link's full
           and of S, reads pass queued writes     rate, blocks alternating 7 and 1 ran at 0.846
           unless both entries would be held      hits per cycle, since the two beats of a
           (``hor_boundary``, ``hor_stitch``),    vector met the stitch read on one SRAM and
           sections 3.2 and 4.2                   ``bnd_ready`` fell 1.3 times a block
11c0eec    the free queue entry loads the         the input budget of ``bnd_valid`` left 3.2 ps
           boundary pins in every cycle           at global route, since the beat's accept fanned
           (``hor_boundary``), section 4.2        out to 263 enables through three buffers
9508ac3    a clock gate for each of the 35 SRAM   release 1.0's power check gave 130.5 mW for the
           clock pins, enabled from registers,    workload at TT, 121.0 mW of it in the SRAMs,
           ``scan_en`` brought into the           nearly all of that beyond their IR figures in
           boundary unit (SRAM wrappers,          the 35 clock pins, which took 1.345 pJ on every
           ``hor_lane``, ``hor_boundary``,        edge while their ports were used in 5.6 to 30%
           ``hor_index``), sections 6.4 and 7     of cycles
cf692f8    OFFSET_ERR and SHORT saturate at       a wrapped error count reads as few or no
           0xFFFFFFFF, ID reads 0x484F5202        errors, and software must tell the metal
           (``hor_ctrl_core`` and                 revisions apart
           ``hor_ctrl_ahb``), as a patch applied
           to a copy for the metal levels only,
           section 14
=========  =====================================  ===============================================

13 Spare cells
==============

The base layers of both revisions carry groups of spare cells, so that a
change found after tapeout can be made in the metal layers alone. Each
group holds the cells listed in the following table, all at LVT, the
design's majority Vt.

==================  =====  =======================================================
Cell                Count  Connection
==================  =====  =======================================================
NAND2x1             2      inputs on the group's tie high, output open
NOR2x1              2      inputs on the group's tie low, output open
INVx1               2      input on the tie low, output open
NAND3x1             1      inputs on the tie high, output open
NOR3x1              1      inputs on the tie low, output open
AOI22x1             1      inputs on the tie low, output open
OAI22x1             1      inputs on the tie high, output open
XOR2x1              1      inputs on the tie low, output open
BUFx2               1      input on the tie low, output open
SDFHx1              2      D on the tie low, clock and scan enable as other flops
TIEHIx1, TIELOx1    2      one tie high and one tie low, the group's ties
==================  =====  =======================================================

Each input of a logic spare is tied to the value that leaves the rest of
the gate usable when one input is taken, high on AND-like inputs and low
on OR-like ones. The ties, their nets and the logic spares are
dont_touch, so that the tie repair of placement cannot replace the
group's ties by one tie beside each input. The spare flip-flops are not
dont_touch, since the clock tree builder cannot take a dont_touch sink.
Their clock pin is joined to ``core_clk`` (``hclk`` in the groups beside
the AHB-Lite slave) before the tree is built, their scan enable is on
``scan_en``, and their scan input is left to the stitch. The tree then
counts them as sinks and the stitch puts them on a chain, so an ECO that
uses one changes neither the tree nor a chain. Every spare is named
``spare_g<group>_<kind>_<index>``, for example ``spare_g12_nand2_0``, and
queries are anchored on ``spare_g``, since ``u_merge.spare_data`` is a
register of the design.

13.1 Placement
--------------

The groups stand on a grid of 25 um over both arms of the L, with points
at 12.5 um plus multiples of 25 um in x and y, which gives 43 points
outside the notch. Beside the control unit's counters and the AHB-Lite
slave the grid is halved: points at x of 125 to 175 um in steps of
12.5 um and y of 3, 12.5, 25 and 37.5 um. The groups at y of 3 um take
``hclk`` flip-flops. A point on a macro, in its 2 um halo, in the notch,
in a channel mouth or in the rows under the notch floor that the late
change fills with hit port cells moves to the nearest two free rows. A
half-pitch point whose nearest free rows lie more than 6.25 um away is
dropped, since a full-grid group already covers them. Each group takes
two abutting rows, and its cells are created and placed FIXED at the
floorplan, before global placement.

The plan of the built floorplan gives 56 groups: 43 on the full grid and
13 at half pitch (3 dropped on lane SRAMs), or 896 cells of 118.4 um2.
The die area is unchanged. ``check-floorplan`` reads the plan back from
the database and judges every group's place, mix, ties, clocks and
chains. It also measures the distance from each placed standard cell to
the centre of the nearest group, which is given in the following table
for the clock-tree stage's database of release 1.2, on which
``make signoff`` runs the check.

====================================  ==========
Figure                                Value
====================================  ==========
Groups, cells                         56, 896
Cell area of the spares               118.4 um2
Distance to the nearest group, mean   9.3 um
Distance to the nearest group, most   23.5 um
====================================  ==========

14 Metal revisions
==================

The metal revisions change the function of the two error counters and of
the block identifier in the metal layers alone. ``hor_metal`` is made
from the final database of ``hor``, and ``hor_eco_metal`` from the final
database of ``hor_eco``, by one metal-only ECO that connects spare cells
of section 13 into the design. Each keeps the base layers, clock tree,
pins and outline of the database that it starts from. The four levels
are listed in the following table.

=================  ==============================  ==========  =================
Level              Made from                       ID          OFFSET_ERR, SHORT
=================  ==============================  ==========  =================
``hor``            frozen RTL                      0x484F5201  wrap
``hor_eco``        ``hor``, by the late change     0x484F5201  wrap
``hor_metal``      final database of ``hor``       0x484F5202  saturate
``hor_eco_metal``  final database of ``hor_eco``   0x484F5202  saturate
=================  ==============================  ==========  =================

14.1 Change of function
-----------------------

OFFSET_ERR and SHORT saturate at 0xFFFFFFFF instead of wrapping to 0. A
wrapped error count reads as few or no errors, so software could take a
block with many errors for a clean one. CLEAR and the core reset still
give 0 from any count, also when an event meets CLEAR at the same
``core_clk`` edge. HITS, RECORDS, STRADDLES and BLOCKS
still wrap. ID reads 0x484F5202, so that software can tell the metal
revisions from the others. The registers of each revision are given in
the Rombowline-HOR interface specification, section 6.3.

14.2 Counter enable
-------------------

Each counter loads at an edge of its own gated clock (section 6.4), and
its register takes 0 when ``clear`` is high and the count plus one
otherwise (plus the records taken, for RECORDS). ``clear`` is high for a
CLEAR write and during the core reset. In the base revisions the gate
enable of each counter is its event OR ``clear``. The change is made at
the gate enables of OFFSET_ERR and SHORT, and the data path stays as it
is::

   enable = clear | (event & ~full)
   full   = AND of count bits 31 to 0

At 0xFFFFFFFF an event leaves the gate closed, so the count holds.
``clear`` does not pass through the full term, so a CLEAR write or the
core reset reaches the register at any count. Note that full must be the
AND of all 32 bits. The carry into bit 31 of the incrementer is the AND
of bits 30 to 0, which is 1 at 0x7FFFFFFF too, so a counter stopped by
it would hold at 2,147,483,647. The full term ANDed onto the old enable,
as (event | clear) & ~full, would block CLEAR and the core reset at
0xFFFFFFFF.

In the patched RTL the full terms are the nets ``offset_errors_full`` and
``short_blocks_full`` of ``hor_ctrl_core``, and they feed the enables of
``u_offset_errors_gate`` and ``u_short_blocks_gate``. ID is
``ID_VALUE`` of ``hor_ctrl_ahb``. Every other register and net keeps its
name, so the ECO finds the changed gates by name. The final netlist of
each metal level is proved equivalent to the synthesis of the patched
RTL.

14.3 Sources and checks
-----------------------

The frozen RTL and the bench stay as they are. The change is the patch
``eco/metal/hor_rtl.patch`` of ``hor_ctrl_core.sv`` and
``hor_ctrl_ahb.sv``, and the bench's expectations of ID and of the two
counters are the patch ``eco/metal/hor_tb.patch``. ``make metal-sources``
applies both to a copy in ``build/metal/src``, which the metal levels
are built and checked from.

No bench run reaches saturation, since OFFSET_ERR saturates after
4,294,967,295 drops. The formal check ``saturate`` therefore proves the
counters of the patched ``hor_ctrl_core`` from any start count. Every
register starts free, and the events, the bridge inputs and the core
reset are free in every cycle. ``scan_en`` is held at 0, as in
functional mode. In shift every gate is open and the counters take the
data of their chain, so a count after a scan test has no meaning until a
CLEAR write or the core reset. The proof is by k-induction over one
``core_clk`` edge. Its assertions are listed in the following table.
Each of the first five is made for OFFSET_ERR (``offset_errors_*``) and
for SHORT (``short_blocks_*``).

=================================================  ============================
Property                                           Assertions
=================================================  ============================
an event at 0xFFFFFFFF holds the count             ``*_hold``
an event below 0xFFFFFFFF adds one                 ``*_increment``
CLEAR or the core reset gives 0 from any count,    ``*_clear``
also with an event at the same edge
with no event and no CLEAR the count holds         ``*_idle``
a read returns the count before its edge,          ``*_read``
0xFFFFFFFF when saturated
HITS, RECORDS, STRADDLES and BLOCKS count as       ``*_counting``
before and wrap
=================================================  ============================

Its cover task reaches each saturating counter held at 0xFFFFFFFF, read
there with an event at the same edge, and cleared there by CLEAR and by
the core reset with an event at the same edge, and each other counter
wrapping. ``make saturate-fails`` runs the proof on three copies of the patched core edited by ``sed``, and it passes
only when each ends in FAIL at its own assertion. The copies are listed
in the following table.

=====================================  =========================================
Copy                                   Failed assertion
=====================================  =========================================
full taken as the AND of bits 30 to 0  ``*_increment``, at 0x7FFFFFFF
enable = (event | clear) & ~full       ``*_clear``, CLEAR or reset at 0xFFFFFFFF
read of bit 31 taken as 0              ``*_read``, at 0x80000000 and above
=====================================  =========================================

``make metal-hits-carry`` runs the HITS snapshot proof of section 6.4 and
its broken copies on the patched core as well.
