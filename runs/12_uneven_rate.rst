.. ----------------------------------------------------------------
.. 12_uneven_rate.rst    One hit per cycle on uneven blocks
.. ----------------------------------------------------------------

======================================
Run 12: one hit per cycle on uneven blocks
======================================

Blocks alternating 7 and 1 records lost 12 cycles in 64 hits, and 6 and
2 lost 5, against the promise of one hit per cycle for blocks that
average 4 hits. The listed cause, the base read-ahead, was wrong: a cycle
trace of both series showed the base of the current block loaded in
every idle cycle. Two other loops held the decision.

::

    T1416 seq=4 | ch0 fs=6 g=0 st=1 hp=1 in=0 | sv=1 sd=1 ss=4 fr=5/8 | tr=1 ret=1
    T1417 seq=5 | ch0 fs=6 g=1 st=0 hp=0 in=0 | sv=1 sd=1 ss=5 fr=5/8 | tr=1 ret=1
    T1418 seq=6 | ch0 fs=6 g=1 st=0 hp=0 in=0 | sv=0            fr=5/8 | tr=0
    T1419 seq=6 | ch0 fs=6 g=1 st=0 hp=0 in=1 | sv=0            fr=6/8 | tr=0
    T1420 seq=6 | ch0 fs=6 g=1 st=1 hp=1 in=1 | sv=1 sd=1 ss=6 fr=7/8 | tr=1

After the end record of block 4 entered channel 0, the first record of
block 6 reached the staging head 5 edges later (channel refill through
the grant, the lane's count and its delivery register), and the walk of
boundary 6 started only after the done marker of block 4 was popped, so
its frontier came 3 edges later. A 1-record block in between gives one
cycle. The merge now grants the block two ahead as the end record
enters, a lane delivers in the cycle in which its grant arrives, and the
stitch holds the first column of the next boundary in emission until
its push is allowed. A bubble that the pipeline held while ``hit_ready``
was low is also gone.

The bench then showed a second limit with the boundary parts streamed at
the link's full rate: 7,1 ran at 0.846 hits per cycle, before and after
the fix. The two beats of a vector went to one SRAM, where the stitch
read was waiting, so ``bnd_ready`` fell about 1.3 times a block. Each
vector SRAM now holds one half of P and of S, and a read passes a queued
write unless both queue entries would be held. The first placement of
the fixed RTL gave -20.7 ps at its global-route estimate, since the
grant bit used in its arrival cycle fanned out to every lane through six
buffers (445 ps). The credit message now carries a valid and a grant bit
for each lane, which gave +115.3 ps.

The following table gives the bench figures before and after the change.

=====================================  ===================  ===================
Series (bench run)                     Before               After
=====================================  ===================  ===================
7,1 taken ahead (uneven)               64 hits, 76 cycles   64 hits, 64 cycles
6,2 taken ahead (uneven)               64 hits, 69 cycles   64 hits, 64 cycles
7,1 streamed, 256 blocks               0.8136               1.0000
6,2 streamed, 256 blocks               0.8571               1.0000
7,1 / 6,2 streamed, 1,024 blocks       0.796 / 0.782        0.995 / 0.998
13,1,1,1 taken ahead (bound outside)   \-                   3 idle in 16 blocks
workload ``hit_rate``                  0.9991               0.9991
``record_latency``                     7                    7
Cells after synthesis                  46,059               47,734
=====================================  ===================  ===================

The window of the promise is now stated in the interface specification,
section 3.5: every 2 consecutive blocks need at least 8 decision cycles.
Just outside it, runs of three 1-hit blocks lose cycles to the base
reads (one per 3 cycles), which the bound runs check exactly. Two
reviews of the change found no fault of function and four faults of the
documents or the bench (design review, section 3). Not run: the Murphi
models' counterexample variants and the merge model's liveness run after
the model change, and the read wait of a sender that repeats a part,
which the bench's sender cannot do.
