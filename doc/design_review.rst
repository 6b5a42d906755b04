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

The findings are listed in the following table, serious ones first.

=====  ============================================  ========  =============================================  =======================
ID     Failing case                                  Severity  Fix                                            Covered by
=====  ============================================  ========  =============================================  =======================
R1     Blocks of 10 hits send 11 records, so one     serious   Last flag on the last hit, one empty-block     ``workload``
       pop a cycle gives 0.91 hits per cycle                   record for a block with none, swap on the
                                                               flagged pop (interface 2.2, spec 5)
R2     Straddle hits misordered against records      serious   Slot-tagged straddle entries, straddle taken   ``ordering``, merge
       (stitch a boundary ahead, empty channel,                only with the channel head present, frontier   model
       momentarily empty straddle FIFO)                        rule for records (spec 5, rules 1 and 2)
R3     Blocks of 5 hits ran at 0.63 hits per cycle   serious   Non-empty column mask, reads interleaved with  ``workload``
                                                               writes, rate stated for at least 4 hits per
                                                               block (interface 3.5)
R4     Suffix beats after the records deadlock a     serious   S before the first record, P after the last,   ``inflight``, message
       block larger than its buffer                            boundary link never waits (interface 2.3, 4)           model
R5     Slot reuse without a grant                    serious   Descriptor acceptance is the slot grant        ``inflight``, message
                                                               (interface 3.4)                                     model
R6     Credit returned to the wrong lane after a     serious   One credit pool per channel, slot-tagged       ``ordering``, merge
       swap                                                    credits (spec 5 rule 4)                        model
R7     A port accepts a transfer in the cycle in     serious   Readies and ``hit_valid`` gated by the         ``resets``
       which the core reset asserts                            synchronized reset (spec 2)
R8     An AHB access in the first cycle after        serious   Slave reset directly by ``hresetn``            ``resets``
       ``hresetn`` rises is answered wrongly                   (spec 6.2)
R9     An ``hclk`` reset cannot cancel a raised      serious   The request completes in the core and its      ``resets``
       bridge request                                          acknowledge is dropped (interface 8.3)
R10    West channel 82 to 86% dense at 14 um         serious   Channels of about 20 um, west bank of ten      first placement record
                                                               lanes in two columns
R11    A notch obstruction in the LEF hides the      serious   L-shaped outline, obstruction over the L only  hand-off LEF test
       notch-floor pins
R12    A short block inside a file hides a match     lesser    Only a file's last block may be short; others  ``ordering``
       across three blocks                                     are counted (interface 3.2)
R13    The stitch reads a part before its write      lesser    Part present only once written                 ``ordering``
R14    Gated registers keep a random state after     lesser    Clock-gate enables forced on in reset          four-state reset
       reset                                                   (spec 6.2)                                     simulation
R15    The first block after reset is stitched       lesser    First block after reset is first of a file     ``ordering``
       against stale SRAM words                                (interface 2.4)
R16    A counter over 32 bits tears between reads    lesser    Low-half read snapshots the high half          ``registers``
                                                               (interface 6.2)
R17    A length-table write during a stitch          lesser    Takes effect from the next boundary loaded     ``registers``
                                                               (interface 3.2)
R18    ``hit_ready`` must drive the skid enables     lesser    Stated as an exception (spec 2)                port timing report
R19    A record's 7 edges leave one spare edge       lesser    No stage may be added between lane and         ``latency``
                                                               decision
R20    ICG test enable held at 1 leaves shift hold   lesser    The flow leaves ``scan_en`` free               shift hold at FF in
       untimed                                                                                                sign-off
R21    The cell estimate is below 48,000             lesser    Size corrected from the first synthesis        first synthesis record
S1     A straddle hit after a block's last record    serious   The block retires only when its done marker    ``ordering``, merge
       is stranded when the channels swap                      is at the head and no entry of its slot        model
                                                               remains (spec 5 rule 3)
S2     Per-lane credits overflow a staging FIFO,     serious   One pool per channel, the repointed lane       ``ordering``, merge
       and a shared pool starves the next lane                 gets the free count (spec 5 rule 4)            model
S3     A file's last slot leaks, or is reused        serious   Release needs all four parts written and each  ``ordering``, message
       before its late prefix-end beats                        vector read or suppressed (interface 3.4)           model
S4     A reset of one domain clears bridge data      serious   Bridge address, control and data registers     ``resets``
       that the other domain still samples                     are not reset and are held through the
                                                               handshake (spec 6.1)
=====  ============================================  ========  =============================================  =======================
