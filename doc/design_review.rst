.. ----------------------------------------------------------------
.. design_review.rst    Review findings against the plan
.. ----------------------------------------------------------------

=====================
Design review results
=====================

1 Scope
=======

The plan was reviewed against the requirements alone by working
concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. A second reading of the plan added the
cases S1 to S4. Each finding below has a fix in the specification, or
the reason for none, and the bench run or flow run that covers it. Bench
runs are named by their ``+test`` argument.

2 Findings
==========

The findings are listed in the following table, serious ones first in
each group. Bench runs are named by their ``+test`` argument.

=====  ======================================  ========  ==============================================  ========================
ID     Failing case                            Severity  Fix                                             Covered by
=====  ======================================  ========  ==============================================  ========================
R1     Blocks of 10 hits send 11 records, so   serious   Last flag on the last hit, one empty-block      workload
       one pop a cycle gives 0.91 hits per               record for a block with none, swap on the
       cycle                                             flagged pop (interface 2.2, spec 5)
R2     Straddle hits misordered against        serious   Slot-tagged straddle entries, straddle taken    ordering, merge model
       records: stitch a boundary ahead,                 only with the channel head present, frontier
       empty channel, momentarily empty                  rule for records (spec 5, rules 1 and 2)
       straddle FIFO
R3     Blocks of 5 hits ran at 0.63 hits per   serious   Non-empty column mask, reads interleaved with   workload
       cycle                                             writes, rate stated for at least 4 hits per
                                                         block (interface 3.5)
R4     Suffix beats after the records          serious   S before the first record, P after the last,    slots, message model
       deadlock a block larger than its                  boundary link never waits (interface 2.3 and
       buffer                                            4)
R5     Slot reuse without a grant              serious   Descriptor acceptance is the slot grant         slots, message model
                                                         (interface 3.4)
R6     Credit returned to the wrong lane       serious   One credit pool per channel, slot-tagged        ordering, merge model
       after a swap                                      credits (spec 5, rule 4)
R7     A port accepts a transfer in the cycle  serious   Readies and hit_valid gated by the              resets
       in which the core reset asserts                   synchronized reset (spec 2)
R8     An AHB access in the first cycle after  serious   Slave flops reset directly by hresetn           resets
       hresetn rises is answered wrongly                 (interface 8.3)
R9     An hclk reset cannot cancel a raised    serious   The request completes in the core and its       resets
       bridge request                                    acknowledge is dropped (interface 8.3)
R10    West channel 82 to 86% dense at 14 um   serious   Channels of about 20 um, west bank of ten       placement records
                                                         lanes in two columns
R11    A notch obstruction in the LEF hides    serious   L-shaped outline, obstruction over the L only   hand-off LEF test
       the notch-floor pins
R12    A short block inside a file hides a     lesser    Only a file's last block may be short, others   ordering
       match across three blocks                         are counted (interface 3.2)
R13    The stitch reads a part before its      lesser    Part present only once written                  ordering
       write
R14    Gated registers keep a random state     lesser    Clock-gate enables forced on in reset (spec     four-state reset check
       after reset                                       6.2)
R15    The first block after reset is          lesser    First block after reset is first of a file      ordering
       stitched against stale SRAM words                 (interface 2.4)
R16    A counter over 32 bits tears between    lesser    Low-half read snapshots the high half           registers
       reads                                             (interface 6.2)
R17    A length-table write during a stitch    lesser    Takes effect from the next boundary loaded      registers
                                                         (interface 3.2)
R18    hit_ready must drive the skid enables   lesser    Stated as an exception (spec 2)                 port timing report
R19    A record's 7 edges leave one spare      lesser    No stage may be added between lane and          latency
       edge                                              decision (spec 3.1)
R20    ICG test enable held at 1 leaves shift  lesser    The flow leaves scan_en free                    shift hold at FF in
       hold untimed                                                                                      sign-off
R21    The cell estimate is below 48,000       lesser    Size corrected from the first synthesis (spec   run 01
                                                         10)
S1     A straddle hit after a block's last     serious   The block retires only when its done marker is  ordering, merge model
       record is stranded when the channels              at the head and no entry of its slot remains
       swap                                              (spec 5, rule 3)
S2     Per-lane credits overflow a staging     serious   One pool per channel, the repointed lane gets   ordering, merge model
       FIFO, and a shared pool starves the               the free count (spec 5, rule 4)
       next lane
S3     A file's last slot leaks, or is reused  serious   Release needs all four parts written and each   ordering, message model
       before its late prefix-end beats                  vector read or suppressed (interface 3.4)
S4     A reset of one domain clears bridge     serious   Bridge address, control and data registers are  resets
       data that the other domain still                  not reset and are held through the handshake
       samples                                           (spec 6.1)
=====  ======================================  ========  ==============================================  ========================

3 Review of the rate change
===========================

The change of the merge front, the lanes, the stitch unit and the
boundary unit for one hit per cycle on uneven blocks (specification,
section 12) was reviewed in the same way against the requirements and
both specifications, with directed runs at its limits: resets during
grants, early grants, held first columns and queued boundary beats, slot
wrap, files starting at 1-hit blocks, empty blocks, ``hit_ready``
toggling every cycle, and long runs of boundary beats of one half. The
findings are listed in the following table.

=====  ======================================  ========  ==============================================  ========================
ID     Failing case                            Severity  Fix                                             Covered by
=====  ======================================  ========  ==============================================  ========================
U1     The workload idles 14 window cycles     serious   The exact idle count is promised only for       bound
       with no empty block, 6 at the first               series taken ahead, and the waits at the first
       hit and 8 for P(0), against "idle                 hit and for boundary parts are named
       never otherwise"                                  (interface 3.5)
U2     Two windows for the rate, every 3       lesser    One window, every 2 blocks at least 8 cycles,   bound, uneven
       blocks at least 12 cycles and every 2             with the base-read loop stated against it
       blocks at least 8, so 7,1 and 10,1,1              (spec 3.3, interface 3.5)
       fall on opposite sides
B1     Part 1 of 28 blocks sent back to back   lesser    Wait bound stated, one cycle more than the run  starve
       holds the high vector read for 29                 of beats of its half and at most 65 cycles,
       cycles, where the text allowed one                and long or repeated runs added to malformed
                                                         input (spec 4.2, interface 5)
B2     A read that passes with both queue      lesser    The testbench fails on any fall of              every run, starve
       entries held loses a beat, seen only              ``bnd_ready`` after it rose with the core out
       by the watchdog 20,000 cycles later               of reset (interface 2.1), and the starve run
                                                         fails when its series does not drain
=====  ======================================  ========  ==============================================  ========================

No fault of function was found in the change. The queue state of B2
(both entries held) is inside the design, so the testbench, which works
at the ports, sees it only as a lost beat. The read wait of B1 is not
checked at the ports either. After a run of 32 beats of one half, the
first hit of the block came 41 to 42 edges after the boundary's last
part, which the starve run prints.

4 Review of release 1.1
=======================

The SRAM clock gates of release 1.1 (specification, sections 6.4 and 12)
were reviewed against the plan's findings P1 to P3 and read again by a
reviewer new to the change. That reading ran the twelve bench runs with a
monitor bound to the SRAM wrappers, which checked every access against its
clock pin and counted gate openings against accesses, and the four-state
reset check with the gate enables probed. The findings are listed in the
following table. Bench runs are named by their ``+test`` argument and
belong to the release 1.0 bench, which is unchanged.

=====  ======================================  ========  ==============================================  ========================
ID     Failing case                            Severity  Fix                                             Covered by
=====  ======================================  ========  ==============================================  ========================
P1     An ``ICGx1`` alone into an SRAM clock   serious   The gate drives the pin through a ``BUFx12``,   sign-off clocks and
       pin gives 203 ps of slew at TT and                and the tap is chosen for the pair at SS and    electrical, SRAM clock
       329 ps at SS, and scales 2.3 times                FF (spec 9.5)                                   table of the tree stage
       from FF to SS against the tree's 1.71
P2     A gate enabled from the merge front's   serious   Gate enables from registers only, the           sign-off slack at SS
       grant compare misses setup at SS by               macro's own enables exact (spec 6.4)
       about 75 ps
P3     Chains stitched again after the tree    serious   Stitched again inside the tree stage, before    hold-cells, scan-shift,
       stage leave its hold cells driving                its hold repair, cells without a load removed   sign-off structure
       nothing                                           (spec 9.5)
G1     A lone credit, which cannot start a     lesser    Gate enable takes only a grant arriving, which  sram-gates, workload,
       read, opens the read gate: 16% of the             left 5.62% openings for 5.59% reads             ordering
       read gate's openings in the workload
       run had no read
G2     An access in a cycle whose gate is      none      None needed: each enable holds at every access  sram-gates, all twelve
       closed, at reset entry or exit, in                from reset, and the vector and index enables    runs (resets, workload)
       mid-traffic or in the first cycle                 equal their chip enables
       after reset
G3     A gate enable from a long path          none      None needed: one to five gates after registers  sign-off slack at SS
G4     A glitch on a gated clock               none      None needed: enables change only after the      sign-off clocks
                                                         rising edge, while the gate's latch is closed
G5     Unknown gate enables after reset        none      None needed: known from the first reset edge    four-state reset check
G6     A gate that opens more often than       lesser    ``power_mw`` goal; the checks of function do    sign-off power
       needed passes every check of                      not see it (listed in the README)
       function
G7     A stuck-at fault in the gate enable     lesser    Stated in spec 6.4; no observe point added      none
       logic escapes a scan test
G8     Spec 6.2 said every clock-gate enable   lesser    Spec 6.2 corrected                              none
       is forced on in reset
=====  ======================================  ========  ==============================================  ========================

With G1 the read gate of a record buffer opened in 5.62% of the workload
run's cycles for reads in 5.59%, its write gate in 5.63% for writes in
5.59% (the rest are bypassed records), a vector SRAM in 29.6% and the
index SRAM in 14.8%, each equal to its accesses. The mutation check left
two mutants of the read gate enable, each of which only widens it. The
formal check ``gate-mutants`` proves each equal to the design at the
lane's ports and SRAM inputs, so they are listed as equivalent mutants.

5 Review of the release 1.2 change
==================================

The change of function of the metal revisions (specification, section
14) was reviewed by reading the patch of ``hor_ctrl_core`` and
``hor_ctrl_ahb`` against both files as frozen, section 14 of the
specification and sections 6 and 9 of the interface specification, and
by running ``make saturate saturate-fails`` on the patched copy, which
passed in 9 s. Where the reach of the formal check was in doubt, a
scratch copy of its harness or of the patched core was proved as well.
The findings and the fixes made for them are listed in the following
table.

=====  ======================================  ========  ==============================================  ========================
ID     Failing case                            Severity  Fix                                             Covered by
=====  ======================================  ========  ==============================================  ========================
V1     A copy of the patched core whose        lesser    Assertions ``*_read`` in the saturate harness   saturate, saturate-fails
       OFFSET_ERR and SHORT reads return                 (a read of 0x034 or 0x038 returns the count
       bit 31 as 0 passes ``saturate`` and               before its edge), a cover of a read at
       every bench run, since no run passes              0xFFFFFFFF with an event, that copy as a third
       2^31 events, so a saturated count                 case of ``saturate-fails``, and both in spec
       would read 0x7FFFFFFF                             14.3
V2     The proof ties ``scan_en`` to 0, while  lesser    Spec 14.3 says that the proof holds             saturate,
       spec 14.3 named the events, the bridge            ``scan_en`` at 0, as in functional mode, and    metal-scan-shift
       inputs and the core reset as its free             that in shift the counters take the chain's
       inputs. With ``scan_en`` at 1 every               data. The RTL needs no change, since a scan
       gate is open, and the RTL takes                   flip-flop takes its scan input while
       0xFFFFFFFF to 0 with no event and no              ``scan_en`` is 1
       CLEAR
V3     A driver that reads OFFSET_ERR every    lesser    Interface 6.3 says that 0xFFFFFFFF stays        none (document)
       second and takes the difference modulo            until a CLEAR write or the core reset, that a
       2^32, which is exact in the base                  difference of two reads counts events only
       revisions, reads 0 new drops from                 while the later read is below 0xFFFFFFFF, and
       5.05 s after drops start in every                 that CLEAR also sets HITS, RECORDS, STRADDLES
       ``core_clk`` cycle, while every record            and BLOCKS to 0. ERRORS still shows new events
       is dropped                                        once its bit is cleared
V4     Spec 12 lists every later change of     lesser    A row for ``cf692f8`` in spec 12 (saturating    none (document)
       the RTL with its commit and reason,               OFFSET_ERR and SHORT and ID 0x484F5202, a
       but not the patch of the metal levels,            patch applied to a copy for the metal levels
       so it read as if every level were                 only) with the reason of spec 14.1
       built from the RTL of ``9508ac3``
V5     ``hits-carry`` proves the HITS          lesser    ``metal-hits-carry`` runs ``hits-carry`` and    metal-hits-carry
       snapshot on the frozen                            ``hits-carry-fails`` on the patched copy, in
       ``hor_ctrl_core`` only, not on the                the metal checks and in CI. On the present
       patched copy that the metal levels are            patch both pass
       built from, so a later edit of the
       patch beside the counters would reach
       them unchecked
=====  ======================================  ========  ==============================================  ========================

No fault of function was found in the patch. The proof covers an event
at 0x7FFFFFFF, 0xFFFFFFFE and 0xFFFFFFFF, CLEAR and the core reset with
an event at the same edge from any count, the idle case and the wrap of
the other four counters, and the two broken copies fail at ``*_increment``
and ``*_clear``. With the assertions of V1 added to a scratch harness the
proof still passed, reached a read of 0xFFFFFFFF with an event at the
same edge, and failed on the copy that reads bit 31 as 0. The HITS
snapshot proof and its broken copies gave the same results on the
patched core as on the frozen one. The bridge gains no path between the
clocks. ID is a constant in the ``hclk`` domain, and the core's read data
register still loads only at an access and holds through the handshake.
Each event comes from one register of ``hor_merge`` or ``hor_index``,
which carries at most one drop or short block an edge, so a count of
events is a count of drops or short blocks. The full term comes from registers behind the same gate and
changes only after the rising edge, while the gate's latch is closed, and
in reset ``clear`` opens the gate from any count, unknown ones included.
In a scan capture ``scan_en`` is 0, so the gate takes the functional
enable. The values and addresses agree across the patch, the bench patch,
specification section 14 and interface section 6 (ID 0x484F5202 at 0x000,
CLEAR at 0x014, OFFSET_ERR at 0x034, SHORT at 0x038).

6 Release 1.2 plan findings
===========================

The plan of release 1.2 (spare cells and a metal-only change) was
reviewed before the spares were placed. Its findings, the fix made for
each and the check or run that covers it are listed in the following
table.

=====  ======================================  ========  ==============================================  ========================
ID     Failing case                            Severity  Fix                                             Covered by
=====  ======================================  ========  ==============================================  ========================
M1     A counter stopped by the carry into     serious   enable = clear | (event & ~full) with full the  run 18 (dry run),
       bit 31 holds at 0x7FFFFFFF, and a full            AND of all 32 bits (spec 14.2). The dry run     saturate-fails (copy
       term ANDed onto the old enable blocks             found the AND of bits 29 to 0 in the netlist,   low_bits), equiv of
       CLEAR and the reset at 0xFFFFFFFF                 so each counter takes one NOR3 and one AOI22,   hor_metal and
                                                         and the groups by the control unit stand at     hor_eco_metal
                                                         half pitch (spec 13.1)
M2     No bench run reaches 2^32 events, so a  serious   Formal check of the patched control unit from   saturate, saturate-fails
       patch that stops at 0x7FFFFFFF or                 any count, failing on a copy saturating at
       wraps when an event meets CLEAR passes            0x7FFFFFFF, one whose full term blocks CLEAR
       the bench and equivalence                         and one reading bit 31 as 0 (spec 14.3)
M3     A spare flop with SE tied low loads D   serious   Spare flops have only D tied, SE on             check-floorplan (rule
       on every shift edge and cuts its                  ``scan_en``, SI from the stitch, the clock      spares), scan-shift of
       chain; tied high it never loads D                 joined before the tree (spec 13)                all four final netlists
M4     Only clock wires are held in an ECO     serious   The metal route holds every net outside the     compare-wires and
       route, and no check sees a moved                  change FIXED and stops on any other net         compare-wires-fails,
       signal wire, so a moved neighbour goes            changed; an own comparison of every net's       both metal levels
       out on the new masks                              wire with the start
M5     ``repair_tie_fanout`` replaces the      lesser    Ties, tie nets and logic spares dont_touch;     check-floorplan (rule
       groups' ties by one tie beside each               flops left free for the tree builder            spares) and its failing
       input, about 1,720 movable cells                                                                  case
=====  ======================================  ========  ==============================================  ========================
