# Rombowline-HOR

Rombowline-HOR is the hit-offset reconciler of one scan cluster of a
computational-storage search controller. It takes the match records of 16
scan lanes, which finish decompressed blocks out of order, buffers them per
lane in two-port SRAMs, stitches the matches that straddle block boundaries,
and emits one ordered stream of 64-bit file-offset hits. It is a flat block,
level `hor`, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with 19 SRAM macros on
an L-shaped outline.

![Routed layout](runs/routed.png)

Release 1.2 adds spare cells to the base layers of both revisions and
makes one change of function as a metal-only ECO on the final database of
each, so it has four levels:

| Level | Made from | Function |
|---|---|---|
| `hor` | the RTL frozen at commit 9508ac3, with 56 spare groups | as release 1.1 (ID 0x484F5201, counters wrap) |
| `hor_eco` | the late change, by ECO on the final database of `hor` | as `hor` |
| `hor_metal` | the metal-only change on the final database of `hor` | OFFSET_ERR and SHORT saturate at 0xFFFFFFFF, ID 0x484F5202 |
| `hor_eco_metal` | the same change by the same script on the final database of `hor_eco` | as `hor_metal` |

Release 1.2 is commit 049cbae (runs 19 and 20). On top of it, the head
of main gives every level one SDC view per mode, `hor_func.sdc` and
`hor_shift.sdc`, each holding that mode's constraints as signed off,
with the driving cell of every input and the load of every output
(integration notes, section 6), and signs off against a cell ceiling of
48,000 cells (72,000 synthesized cells at sign-off's ratio of 1.5) and
an `hresetn` budget of 1,125 ps. The layout of every level is release
1.2's. Run 21 built all four levels from an empty build folder on a
clean checkout of commit cdbf29c, ran every own check of the four
levels, each passing and each failing on its broken input, and signed
off each with `--record`:
`SIGNOFF PASS hor: 28 passed`,
`SIGNOFF PASS hor_eco: 29 passed`,
`SIGNOFF PASS hor_metal: 29 passed` and
`SIGNOFF PASS hor_eco_metal: 29 passed`.
The record that the four runs wrote to `runs/signoff.csv` is byte for
byte run 19's, so every figure below repeats in run 21
(`runs/21_views_and_limits.rst`). Every ECO and metal-change script in
the tree is used by the build of its level.

Release 1.1 (commit 9ff3027, run 17) and release 1.0 (commit c601c97)
stay as released and buildable from their commits.

## Release 1.2

The base layers carry 56 groups of 16 spare cells (specification,
section 13): two NAND2, NOR2 and inverters, one NAND3, NOR3, AOI22,
OAI22, XOR2 and BUFx2, two scan flip-flops and a tie high and low, all
LVT, placed FIXED at the floorplan on a 25 um grid over both arms of the
L and at half pitch beside the control unit and the AHB-Lite slave. The
dry run on release 1.1's netlists (`runs/18_metal_dry_run.rst`) found
that the AND of each counter's bits 29 to 0 survived the mapper, so each
counter takes one NOR3 and one AOI22, ID bit 1 the same, and ID bit 0
one tie connection. The change is found in each revision's final netlist
by function (`eco/metal/find_change.py`), made with the nearest spares
(`eco/metal/change.tcl`), and its 28 nets routed with the other 57,422
held FIXED.

Base revision (`hor`), run 17 against run 19:

| Figure | Release 1.1 (run 17) | Release 1.2 (run 19) |
|---|---|---|
| Cells after routing, of them spare | 56,368, none | 57,079, 896 |
| Cell area, of it spare | 7,754.2 um2 | 7,858.8 um2, 118.4 of spares |
| Power, workload at TT | 56.0 mW, 46.8 in the SRAMs | 56.0 mW, 46.8 in the SRAMs |
| Setup slack, SS / TT / FF | +77.9 / +320.1 / +382.4 ps | +109.5 / +336.5 / +390.0 ps |
| Hold slack, SS / TT / FF | +35.0 / +20.8 / +10.1 ps | +20.4 / +17.2 / +10.4 ps |
| Hold delay cells | 3,257 | 3,158 |
| Port-register skew, SS | 40.6 ps | 31.4 ps |
| Wire length, IR drop | 425,026 um, 0.89% | 426,729 um, 0.94% |
| Record latency, hit rate, uneven blocks | 7, 0.9991, 1.0000 | 7, 0.9991, 1.0000 |

Late change (`hor_eco`), run 17 against run 19:

| Figure | Release 1.1 (run 17) | Release 1.2 (run 19) |
|---|---|---|
| Instances changed by the late change | 66 moved, 0.117% | 66 moved, 0.116%; none of the 896 spares moved |
| Cells after routing, cell area | 56,368, 7,754.2 um2 | 57,079, 7,858.8 um2 |
| Power, workload at TT | 56.0 mW, 46.8 in the SRAMs | 56.0 mW, 46.8 in the SRAMs |
| Setup slack, SS / TT / FF | +77.9 / +243.5 / +297.3 ps | +109.5 / +228.2 / +291.9 ps |
| Hold slack, SS / TT / FF | +35.0 / +20.8 / +10.1 ps | +20.3 / +17.2 / +10.4 ps |
| Hold delay cells | 3,257 (none added) | 3,158 (none added) |
| Clock network, macros | unchanged | 0 of 1,395 clock nets differ, 19 macros in place |
| Wire length, IR drop | 425,624 um, 0.89% | 427,321 um, 0.94% |
| Record latency, hit rate, uneven blocks | 7, 0.9991, 1.0000 | 7, 0.9991, 1.0000 |

Metal levels (run 19), each against its start:

| Figure | `hor_metal` | `hor_eco_metal` |
|---|---|---|
| Cells added, removed, resized, moved (sign-off `frozen`) | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Nets rerouted (sign-off `frozen`) | 31 (28 routed, 3 left without load and wire) | 31 (28 routed, 3 left without load and wire) |
| Other nets' wires unchanged (`compare-wires`) | 58,584 nets the same, 31 changed ones left out | 58,584 nets the same, 31 changed ones left out |
| Spares used | 3 NOR3, 3 AOI22 (groups 6, 43, 44, 50, 52, 53), one tie low (group 44) | the same spares |
| Masks that differ (`compare-masks`) | M1 to M5 and V1 to V4 (nine masks); no layer below M1 | M1 to M5 and V1 to V4 (nine masks); no layer below M1 |
| Changed paths, worst setup at SS / hold at FF | +472.4 / +44.2 ps | +469.2 / +44.4 ps |
| Design setup SS / hold FF | +109.5 / +10.4 ps (as `hor`) | +109.5 / +10.4 ps (as `hor_eco`) |
| Power, wire length | 56.0 mW, 426,871 um | 56.0 mW, 427,467 um |

## Release 1.1

Release 1.1 (commit 9ff3027) holds the base revision on the RTL frozen
at commit 9508ac3 and the late change. Its figures come from run 17.

Base revision (`hor`), release 1.0 against release 1.1:

| Figure | Release 1.0 (run 13) | Release 1.1 (run 17) | Goal or limit |
|---|---|---|---|
| Power, workload at TT | 130.5 mW, 121.0 in the SRAMs | 56.0 mW, 46.8 in the SRAMs | at most 70 mW |
| Hold slack, worst of modes and corners | +6.0 ps (FF) | +10.1 ps (FF); +35.0 SS, +20.8 TT | at least 6 ps |
| Setup slack, SS / TT / FF | +114.4 / +318.4 / +390.7 ps | +77.9 / +320.1 / +382.4 ps | 0 |
| Hold delay cells, routed | 6,785 (4,147 reach scan inputs) | 3,257 (437 reach scan inputs) | at most half of release 1.0's |
| Cells after routing, cell area | 59,310, 8,062.8 um2 | 56,368, 7,754.2 um2 | |
| Port-register skew, core_clk | 25.2 ps | 40.6 ps | sign-off 58.8 ps; own aim 30 ps (missed) |
| Insertion delay at the port registers, SS / TT / FF | 395.9 / 290.4 / 231.2 ps | 367.9 / 270.9 / 216.2 ps | as near release 1.0 as the tree allows |
| Clock slew at TT | 37.8 ps | 38.3 ps | 60 ps |
| Static IR drop | 2.10% | 0.89% | 3% |
| Wire length | 420,266 um | 425,026 um | |
| Record latency, hit rate, uneven blocks | 7, 0.9991, 1.0000 | 7, 0.9991, 1.0000 | 8, 0.99, 0.99 |
| Slew, worst pin | 0.282 ns | 0.269 ns | 0.32 ns |

Late change (`hor_eco`), release 1.0 against release 1.1:

| Figure | Release 1.0 (run 14) | Release 1.1 (run 17) | Goal or limit |
|---|---|---|---|
| Power, workload at TT | 130.5 mW, 121.0 in the SRAMs | 56.0 mW, 46.8 in the SRAMs | at most 70 mW |
| Hold slack, SS / TT / FF | +14.9 / +12.3 / +6.0 ps | +35.0 / +20.8 / +10.1 ps | at least 6 ps |
| Setup slack, SS / TT / FF | +114.4 / +231.2 / +286.4 ps | +77.9 / +243.5 / +297.3 ps | 0 |
| Hold delay cells | 6,785 (none added by the late change) | 3,257 (none added) | |
| Cells after routing, cell area | 59,310, 8,062.8 um2 | 56,368, 7,754.2 um2 | |
| Instances changed by the late change | 66 moved, 0.111% | 66 moved, 0.117% | at most 3% |
| Clock network, macros | unchanged | unchanged: 0 of 1,414 clock nets differ, every clock wire the same (`compare-clock-wires`), 19 macros in place (`compare-macros`) | unchanged |
| Hit outputs at 612 ps, descriptor inputs at 588 ps | +134.5 ps and +272.8 ps setup at SS | +145.6 ps and +252.2 ps setup at SS; hold +48.0 and +30.7 ps at FF (final step) | met |
| Port-register skew, insertion delay at SS | 25.2 ps, 395.9 ps | 40.6 ps, 367.9 ps | as the base |
| Clock slew at TT, IR drop | 37.8 ps, 2.10% | 38.3 ps, 0.89% | 60 ps, 3% |
| Wire length | 420,900 um | 425,624 um | |
| Record latency, hit rate, uneven blocks | 7, 0.9991, 1.0000 | 7, 0.9991, 1.0000 | 8, 0.99, 0.99 |

What changed: each SRAM clock pin has its own `ICGx1`, enabled from
registers by a superset of its port's access (RTL frozen again at commit
9508ac3; specification, sections 6.4 and 12; review cases P1 to P3 and
G1 to G8); the clock-tree stage joins each gate and its `BUFx12` at the
SRAM's registers' mean, feeds the register tree from the gated tree's
root and stitches the chains again in tree order before its hold repair;
hold repair keeps 40 ps of setup, and the RVT swap aims at 10 ps of hold
at FF. A routed repair stage buffers the one net whose far loads the
extracted wires put over the slew limit, and the late change's route
holds every clock wire fixed. `runs/16_release_1_1.rst` has the causes,
the hold cells by end point and what failed in run 16;
`runs/17_release_1_1_signoff.rst` the slew repair, the late change and
the sign-off; `runs/17_paths.txt` the worst setup and FF hold paths of
both revisions.

The own checks of both revisions ran in the same `make signoff`: scan
shift through all 16 chains of each final netlist, Vt mix, floorplan and
scan rules, LEF notch test, hold cell count, `compare-macros`,
`compare-clock-wires`, the formal checks, each with its failing case.

Open items of release 1.1, none of them a check that fails:

- The port registers spread to 40.6 ps at SS, over the project's 30 ps
  aim (sign-off's limit is 58.8 ps), and setup at SS is 36.5 ps below
  release 1.0's, on a path through two hold delay cells at an SRAM input
  (`runs/16_release_1_1.rst`).

## Release 1.0

Release 1.0 is commit c601c97, and it stays buildable from that commit.
Its build inputs are those of commit e90e1f8; the commits after that one
changed only records and documentation. The section below is its record.

| Revision | What it is | Sign-off | Release run | Record |
|---|---|---|---|---|
| `hor` (base) | RTL 11c0eec, built by `make` through `synth` to `views` | `SIGNOFF PASS hor: 29 passed` (run 15; first run 13) | PASS, 29 passed | run 13 in `runs/signoff.csv` |
| `hor_eco` (late change) | `make eco` on the base's final database: hit link on the notch floor, budgets 588 and 612 ps | `SIGNOFF PASS hor_eco: 30 passed` (run 15; first run 14) | PASS, 30 passed | run 14 in `runs/signoff.csv` |

The views of each revision (GDS, LEF with the L outline and the notch
free, Liberty at SS, TT and FF written one corner a session, netlist,
SPEF, SDC) are built by `make views` under `build/flow/views` and by
`make eco` under `build/eco/views`; none is committed.
`doc/integration.rst` gives the pins, budgets, clock latency, supplies
and what differs between the revisions; `runs/14_late_change.rst` the
late change's instance count, clock comparison and timing, and
`runs/15_release.rst` the release runs.

## Targets and results, release 1.0

Each figure names the run that made it and the commit of its inputs. Run 15
rebuilt both revisions from an empty build folder and repeated every
figure below to the printed digit. The
run records are in `runs/`. Figures on paths through the SRAMs rest on the
kit's typical-only SRAM timing views and are estimates, as are power and
IR drop, which take the SRAMs' power from the specification.

| Target | Limit | Measured, base revision | Run, commit |
|---|---|---|---|
| core_clk setup, func, SS | 1.176 ns, 35 ps uncertainty, 5% OCV | +114.4 ps (TT +318.4, FF +390.7) | run 13, 11c0eec |
| Hold, func and shift, SS, TT and FF | 8 ps uncertainty | +14.9 ps SS, +13.2 ps TT, +6.0 ps FF | run 13, 11c0eec |
| Setup, shift, SS | 10 ns | +310.5 ps | run 13, 11c0eec |
| Port-register skew | sign-off's limit (58.8 ps on core_clk); own aim 30 ps | 25.2 ps core_clk, 2.2 ps hclk | run 13, 11c0eec |
| Clock slew at TT | 60 ps; tree built to 45 ps | 37.8 ps | run 13, 11c0eec |
| Slew and capacitance | Liberty and SDC | no pin over; worst slew 0.282 ns of 0.32 ns | run 13, 11c0eec |
| Static IR drop | at most 3% per rail | 2.10% VDD, 1.45% VSS (estimate) | run 13, 11c0eec |
| DRC, LVS, routing | none beyond a stock block's | 0 router markers, 0 DRC beyond the stock rules, LVS and routing clean | run 13, 11c0eec |
| Routing layers | M1 to M7 | nothing above M7 | run 13, 11c0eec |
| Die area | at most 31,372 um2 | 31,371 um2 (side 177.12 um) | run 13, 11c0eec |
| Cells | about 48,000 planned | 46,866 synthesized, 59,310 after routing (6,785 of them hold delay cells), taps and fill left out | run 13, 11c0eec |
| Utilization | 52% of the L-shaped core at the floorplan | 52.1% at the floorplan, 56.7% placed, 52.0% of the core at sign-off | run 13, 11c0eec |
| SLVT share | at most 28% of cells | 0.67% (`check-vt-mix`) | run 13, 11c0eec |
| Power, workload at TT | none given | 130.5 mW, 121.0 mW of it in the SRAMs (estimate) | run 13, 11c0eec |
| Hit rate | at least 0.99 hits per cycle | 0.9991 (bench `workload`) | run 13, 11c0eec |
| Hit rate on uneven blocks | at least 0.99 | 1.0000 (bench `uneven`) | run 13, 11c0eec |
| Record latency | at most 8 edges | 7 | run 13, 11c0eec |
| Line and branch coverage | 90% each | 100%, 100% | run 13, 11c0eec |
| Mutants | 85% of all, 70% of control | 30 of 30, 20 of 20 | run 13, 1ddd83f |

## Late change (`hor_eco`), release 1.0

The second revision moves the hit link's 66 pins from the east edge to
the notch floor (M5, x 162.78 to 176.60 um) and tightens the descriptor
input budget to 588 ps and the hit output budget to 612 ps. It is made
by `make eco` on the base's final database (run 14).

| Target | Limit | Measured, late change | Run, commit |
|---|---|---|---|
| Instances changed | at most 3% of placed cells | 66 moved of 59,329 (0.11%); 27 decap and 12 fill removed, 225 fill added | run 14, 5720c3a |
| Clock network | unchanged | 0 of 1,349 clock nets and 0 of 1,347 clock cells differ; every clock wire unchanged (`compare-clock-wires`) | run 14, 5720c3a |
| Macros | unchanged | 19 of 19 in place and orientation (`compare-macros`) | run 14, 5720c3a |
| Descriptor inputs at 588 ps, SS | met | +272.8 ps setup, +25.8 ps hold at FF | run 14, 5720c3a |
| Hit outputs at 612 ps, SS | met | +134.5 ps setup (+123.1 before the ECO), +56.9 ps hold at FF | run 14, 5720c3a |
| Setup and hold, whole design | as the base | +114.4 ps SS setup, +6.0 ps FF hold | run 14, 5720c3a |
| Record latency | at most 8 edges | 7; no flip-flop added, logic proved equal to the frozen netlist | run 14, 5720c3a |

`signoff run signoff/hor_eco.toml` ended with `SIGNOFF PASS hor_eco: 29
passed` (run 14, recorded), with the frozen check's `ports`, `logic`,
`clock_tree` and `outline` at 0 changes and `eco_changed_pct` at 0.111.
The views of both revisions are built (`build/flow/views`,
`build/eco/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
SDC), and the LEF notch test passes on both.

## Status

| Item | State |
|---|---|
| Specification, interface, integration notes, review table | written in `doc/`; release 1.2's spare plan in the specification, section 13, the metal revisions in section 14 and the interface, section 6.3, and review cases M1 to M5 and V1 to V5 |
| Ordering models | both clean within five minutes (`make model`), five faulty variants with traces in `model/counterexamples/` |
| RTL | frozen for release 1.1 at 9508ac3 (before: 11c0eec, first b9a0d1c); the changes and their reasons are in the specification, section 12. The metal levels' change is a patch in `eco/metal/` applied to a copy |
| Testbench | the release 1.0 bench, unchanged: 12 runs, all pass; the metal levels' expectations of ID and the two error counters are a patch in `eco/metal/`, and the patched bench passes its 12 runs on the patched RTL |
| Function sign-off (lock, design, bench, coverage, mutants, gatesim) | passes; the mutants check leaves two mutants of the read gate enable, proved equal at the ports by `gate-mutants` |
| Base revision | `SIGNOFF PASS hor: 28 passed` (run 21, recorded, commit cdbf29c; release 1.2 in runs 19 and 20) |
| Late change | `SIGNOFF PASS hor_eco: 29 passed` (run 21, recorded, commit cdbf29c; release 1.2 in runs 19 and 20) |
| Metal change of the base | `SIGNOFF PASS hor_metal: 29 passed` (run 21, recorded, commit cdbf29c; release 1.2 in runs 19 and 20) |
| Metal change of the late change | `SIGNOFF PASS hor_eco_metal: 29 passed` (run 21, recorded, commit cdbf29c; release 1.2 in runs 19 and 20) |
| Hand-off SDC views | one per mode at every level, checked against the signed-off constraints by `sdc-views` (run 21) |
| One `make signoff` and `make release` of release 1.2 | both pass (run 20, commit 049cbae, on run 19's build): four SIGNOFF PASS, record unchanged; release PASS at 29, 30, 30 and 30 passed |
| Release 1.1 | both revisions signed off and their release runs passed (run 17, commit 9ff3027) |
| Release 1.0 | both revisions signed off and their release runs passed (run 15, commit c601c97) |

`signoff/pending` is empty. Open:

- Run 21 built every level from an empty build folder and signed off
  each, but by stage targets and one `signoff run --record` a level, not
  by one `make signoff`. `make release` ran every own check and passed
  `hor_eco` and `hor_metal` at the release bars (30 passed each), but
  its four side-by-side sign-off runs outgrew the machine's 47 GB in
  their routing checks and two tile processes were ended by the kernel.
  `hor` (29 passed) and `hor_eco_metal` (30 passed) passed the release
  bars in their own `signoff run --release`, two side by side.
- `rtl` of the metal levels, as of the base, rests 16 of 30,044 compare
  points (the lanes' channel tags) on random cycles, which the sign-off
  notes as not a full proof.
- The metal route works through the whole die in every iteration of the
  detailed router, so a change of 28 nets takes a full detailed route,
  14 minutes on 12 threads and about 22 GB in run 21. Two such routes
  do not fit side by side in 47 GB.

Also open, but not a miss of a check:

- The port registers spread to 31.4 ps at SS in release 1.2 (40.6 ps in
  release 1.1), over the project's aim of 30 ps (sign-off's limit is
  58.8 ps).
- The clock-tree step that balances port registers foresees a move of a
  small group badly (release 1.0: the reset-synchronizer flip-flops were
  left 35 ps late on the clock-tree estimate, 25.2 ps after routing).
- The cause of the 460 clock spacing faults that the router showed on a
  routed database read again (run 10) is read from the router's source,
  not counted segment by segment (run 14's record).
- In this OpenROAD, `detailed_placement` and `filler_placement` on a
  database whose spacer cells were destroyed break its instance table
  (745 instances lost from the name table in run 17's probe). The routed
  repair stage and the late change therefore place their cells and fill
  by script; any later step that calls either command on such a database
  would meet it again.

## Own checks

The sign-off command makes the checks that it lists in `signoff help
checks`. The project's own scripts cover the rest, and each is seen to
fail on a broken input in its `-fails` target.

| Check | Target | Broken input |
|---|---|---|
| Scan shift through all 16 chains, gate level, Icarus | `scan-shift` | a flop with its scan enable tied low, a flop bypassed |
| No control output unknown after reset, four-state, Icarus | `xprop` | no reset applied |
| SLVT share of the cells | `check-vt-mix` | 35% of the cells swapped to SLVT |
| Floorplan and scan rules of the placed design (utilization of the L, notch, pin sides, macro orientation, chains, layers) | `check-floorplan` | a turned macro, a moved pin, a cell in the notch |
| Hand-off LEF leaves the notch and its floor pins free | `lef-notch-test`, `eco-lef-notch-test` | a LEF whose obstruction covers the notch |
| Port reset synchronizer mutant drives the ports as the design does, formal (SymbiYosys) | `port-reset-mutant` | `test_mode` changing outside reset, the second stage stuck at 1 |
| Macros keep place and orientation in the late change | `compare-macros` | a copy with one macro moved by a site |
| Clock nets' wires unchanged in the late change | `compare-clock-wires` | a copy with one clock wire lengthened |
| HITS snapshot across a carry of bit 32, formal (SymbiYosys) | `hits-carry` | a live high word, a dropped carry |
| Each SRAM clock pin pulses only in cycles its port may use and at every access, formal (SymbiYosys) | `sram-gates` | a gate forced open (lane, index), a gate narrowed (lane, boundary), a test enable tied low |
| The two surviving mutants of the read gate enable drive the lane's ports and SRAM inputs as the design does, formal (SymbiYosys) | `gate-mutants` | a read gate blind to grants, a read gate blind to the prefetch head |
| Hold delay cells of each revision by end-point kind | `hold-cells-base`, `hold-cells-eco` | a missing database, a hold cell with its output open |
| Spare groups of the placed design: every grid point's group, its mix, places, ties, clocks and chains, and the distance to the nearest group (part of `check-floorplan`) | `check-floorplan` | a group removed, a spare input left floating |
| OFFSET_ERR and SHORT of the patched control unit saturate, clear from any count and read back, the other counters wrap, formal (SymbiYosys) | `saturate` | full from bits 30:0, a full term that blocks CLEAR, a read of bit 31 as 0 |
| HITS snapshot on the patched control unit | `metal-hits-carry` | as `hits-carry` |
| Every net's wire outside the metal change equal to its start's, both metal levels | `compare-wires` | a copy with one signal wire drawn a track east |
| GDS of each metal level against its start's, layer by layer; no layer below M1 may differ | `compare-masks` | a copy with one cell moved by a site |
| Scan shift through all 16 chains of both metal netlists | `metal-scan-shift` | as `scan-shift` |
| SDC views of each level hold both modes as signed off: clocks, case analysis, driving cells, loads, port budgets, derates, exceptions | `sdc-views` | the former functional view without driving cells alone, a view without driving cells, a shift view holding the functional constraints, `hresetn` without a budget |

Skew and insertion delay at the port registers are measured by the
sign-off's `clocks` check, so no own script repeats it; each flow stage
from the clock tree on prints both in its summary. The design is one
level, so no flat-timing script is needed: the sign-off times the whole
layout flat.

## Use

The test command, which CI runs, is:

    make ci

It lints the RTL, runs the four-state reset check and its failing case,
the reference model's tests, the formal checks and their failing cases
(the saturation proof of the metal levels and the HITS snapshot proof on
the patched core among them), the function sign-off (lock, design, bench,
coverage, mutants), the metal levels' design and bench checks on the
patched RTL and bench and their early sign-off on its synthesis, and
beside them the flow through placement with the floorplan check and the
early sign-off of both revisions.
`make model` runs the ordering models (outside CI). The stages run one by
one as `make synth floorplan pdn place cts grt drt fix swap final gds views`,
the late change's as `make eco` (from the base's final database, with
its own GDS and views under `build/eco`), and the metal change's as
`make metal` (`metal-base` and `metal-eco`, from each revision's final
database, under `build/metal`). `make signoff` builds all four levels
from a clean checkout, runs the own checks of each and then `signoff run`
on the four configurations side by side; `make release` does the same
with `--release`. With `SIGNOFF_ARGS=--record` the sign-off runs go one
after the other on `THREADS` cores. Each level's views (LEF, Liberty at
SS, TT and FF, netlist, SPEF, and the SDC of each mode) are written by
`make views`, `make eco` and `make metal`. In run 21, from an empty
build folder, the base took 65 minutes to its GDS on 8 threads (12 for
the routed repair), the late change 22 minutes and each metal level 16
minutes, the own checks of the four levels about 29 minutes in three
groups, and each
sign-off run 22 to 27 minutes at `-j 4` or `-j 5`. A detailed route
takes about 22 GB, so the two metal routes ran one after the other.
`make ci` (through `.ci/run`) took 9 min 43 s on a clean clone of commit
2335bdb with an empty HOME.

## Tools

The project needs the tools installed on the build machine: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, SymbiYosys
with its ABC and Yices back ends, Python 3 with pytest, KLayout's Python
module (`$PYTHON_EXE`, for `compare-masks`), `patch`, Xvfb, rumur
(Debian package, for `make model` only), and the `signoff` command, which
is the project's sign-off. The ASAP7 kit is read where it is installed
(`$FLOW_HOME/platforms/asap7`).
