.. ----------------------------------------------------------------
.. 04_function_signoff.rst    Bench, coverage and mutants on the frozen RTL
.. ----------------------------------------------------------------

=================================================
Run 04: function sign-off and the four-hit rate
=================================================

The first bench run on the full RTL (commit da965c2) passed seven of its
eight runs. The ordering run failed review finding R3::

    fail run/test=ordering: BENCH FAIL cycle 1972: R3 four-hit blocks:
    124 hits took 152 cycles with the output ready, below one hit per cycle

Two causes were found by simulation. The stitch loaded one boundary at a
time (reads, capture and matrix in about 5 cycles), so boundaries came
slower than one per 4 cycles. And the merge spent a cycle popping a done
marker alone whenever a block's last output was a straddle hit. The stitch
now reads up to two boundaries ahead of its load (2.2 cycles per boundary
with all parts present), and the straddle FIFO shows whether a done marker
stands behind its head, so the merge retires the block with its last
straddle hit.

The figures before and after are given in the following table.

=============================  ===========  ===========
Figure                         da965c2      b9a0d1c
=============================  ===========  ===========
R3, 31 blocks of 4 hits        124 in 152   124 in 124
``FIGURE hit_rate``            0.9991       0.9991
``FIGURE record_latency``      7            7
Bench runs passing             7 of 8       8 of 8
=============================  ===========  ===========

The resets run then failed once on a zero-delay race: the bench dropped
``core_rst_n`` exactly at a ``core_clk`` edge and sampled the readies in
the same time step. The bench now leaves that one edge unjudged, which
the interface document states.

On b9a0d1c the sign-off's function checks gave::

    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    lines 100 %, branches 99.656 % (290 of 291)
    mutants 28 of 30, control mutants 17 of 20

The uncovered branch is the test-mode bypass of the reset synchronizer.
Five mutants survived and are open, each to get a better test:

* ``hor_index.sv:175``, ``release_slot[0]`` stuck at 1 in the release check
* ``hor_reset_sync.sv:16``, the port copy's first stage stuck at 1
* ``hor_lane.sv:161``, ``deliver_any`` stuck at 0 in the prefetch refill
* ``hor_lane.sv:253``, the credit tag load condition inverted
* ``hor_boundary.sv:130``, the S read deferral stuck

Not covered by any run: the HITS snapshot across a carry of bit 32, which
needs 2^32 hits.
