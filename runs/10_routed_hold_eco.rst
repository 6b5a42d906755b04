.. ----------------------------------------------------------------
.. 10_routed_hold_eco.rst    Hold repair with rerouting on a routed database
.. ----------------------------------------------------------------

=================================================
Run 10: hold repair with rerouting, a trial
=================================================

``flow/fix.tcl`` repairs hold on a detailed-routed database with new delay
cells and reroutes only the nets that they split. It is the base for the
late change and is not a stage of ``make``: the signed-off design needs no
new cells, since the swap stage mends its hold (run 09). It was run once,
on the routed database of run 07 (commit 7680515), at 4 threads.

A first version stopped in the router with "pin not visited" and
"checkConnectivity break" on nets it had not touched. Two causes were
found. Extraction rewrites the wire of every net in memory (5.34 million
wire entries became 2.47 million, and all 83,946 patches were lost), so
the script now copies every wire before extraction and puts it back. And
the routed database, read again by the router, shows 460 M1 and M2
spacing faults on the 152 clock nets that carry the tree's double-spacing
rule, which the router cannot clear in its first passes; the rule is
lifted for the ECO route, as the sign-off holds those nets to the LEF's
spacing, and put back afterwards. Why the detailed-route stage reported
no marker for these is not known.

================  ==================  ==================
Figure            Before (run 07)     After the ECO
================  ==================  ==================
Hold WNS, FF      -1.8 ps             +5.0 ps
Hold WNS, SS      +16.5 ps            +19.3 ps
Setup WNS, SS     +71.9 ps            +72.0 ps
DRC markers       0                   0
================  ==================  ==================

The run took 32 minutes, added 22 ``HB4xp67`` cells, removed 502 spacer
cells around them (decap among them, refilled with plain fill only) and
rerouted 44 nets; a wire-by-wire comparison found no other net changed.
Not run: the final stage, the sign-off and shift-mode timing on its
output, and a broken input for any of its error checks.
