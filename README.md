# Rombowline-HOR

Rombowline-HOR is the hit-offset reconciler of one scan cluster of a
computational-storage search controller. It takes the match records of 16
scan lanes, which finish decompressed blocks out of order, buffers them per
lane in two-port SRAMs, stitches the matches that straddle block boundaries,
and emits one ordered stream of 64-bit file-offset hits. It is a flat block,
level `hor`, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with 19 SRAM macros on
an L-shaped outline.

![Placed layout](runs/placed.png)

**The design is not signed off.** The RTL is frozen at commit b9a0d1c and
passes the function checks of the sign-off. The flow has reached global
routing on that RTL with positive setup and hold slack and no overflow.
Detailed routing, GDS, the hand-off views, the full sign-off run and the
late change have not been run on it. The open items are listed below and
in `signoff/pending`.

## Targets and results

Each figure names the run that made it and the commit of its inputs. The
run records are in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS, func | 1.176 ns, 35 ps uncertainty, 5% OCV | +51.5 ps after global route (+98.2 ps after the tree, +193 ps placed) | runs 06, 05, 21c766b |
| Clock tree | port registers within 30 ps of their mean | -27.0 to +19.4 ps at SS, -16.2 to +18.4 ps at FF | run 06, 21c766b |
| hclk | 2.5 ns | not measured after the tree | |
| Hold, SS and FF, func | 8 ps uncertainty | +16.1 ps SS, +5.3 ps FF after global route (shift not measured after the tree) | run 06, 21c766b |
| Cells | about 48,000 planned | 46,300 synthesized at PATTERNS 64, 49,327 placed | placement, be4db7e |
| Starting utilization | 52% of the L-shaped core | 51.7% (floorplan), 55.6% placed | placement, be4db7e |
| SLVT share | at most 28% of cells | 0% placed | placement, be4db7e |
| Hit rate | at least 0.99 hits per cycle | 0.9991 | bench `workload`, b9a0d1c |
| Record latency | at most 8 edges | 7 | bench `latency`, b9a0d1c |
| Line and branch coverage | 90% each | 100% lines, 100% branches | function sign-off, 2d3e51f |
| Mutants | 85% of all, 70% of control | 96.7% (29 of 30), 100% (20 of 20) | function sign-off, 2d3e51f |
| Global-route overflow | none | 0 on every layer | run 06, 21c766b |
| Static IR drop | at most 3% per rail | not measured | |
| Routing layers | M1 to M7 | not routed | |

## Status

| Item | State |
|---|---|
| Specification, interface, integration notes, review table | written in `doc/` |
| Ordering models | both clean within five minutes (`make model`), five faulty variants with traces in `model/counterexamples/` |
| RTL | frozen at b9a0d1c |
| Testbench | 8 runs in 2.5 s, all pass |
| Function sign-off (lock, design, bench, coverage, mutants) | passes |
| Size, structure, crossings | pass on the placed netlist |
| Early sign-off on the placed database | PARTIAL, every check run passes |
| Flow | synthesis, floorplan, power grid, scan, placement, clock tree and global route run on the frozen RTL; detailed route converged only in a trial on an earlier placement |
| Full sign-off, hand-off views, late change | not run |

One mutant survives: the first stage of the port reset synchronizer stuck
at 1, which opens the port gate one edge early while every flop it gates
is still held clear, so no port test can see it. The HITS snapshot across
a carry of bit 32 cannot be reached in simulation and is not verified.
Other open points: the hold-repair cost (5,180 delay cells, mostly at SRAM
inputs), the rate for very uneven block sizes that average 4 hits (7 and 1
records alternating on one lane give 12 idle cycles in 64 hits, against
the interface document's promise), and the survivors' and bench's own
limits listed in the run records.

The design is one level, so no flat-timing script is needed: the sign-off
times the whole layout flat.

## Use

The test command, which CI runs, is:

    make ci

It lints the RTL, runs the four-state reset check and its failing case,
the reference model's tests, the function sign-off, and the flow through
placement with the floorplan check and the early sign-off. `make model`
runs the ordering models (outside CI). The stages run one by one as
`make synth floorplan pdn place cts grt drt final gds views`.

## Tools

The project needs the tools installed on the build machine: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick,
Python 3 with pytest, Xvfb, rumur (Debian package, for `make model` only),
and the `signoff` command, which is the project's sign-off. The ASAP7 kit
is read where it is installed (`$FLOW_HOME/platforms/asap7`).
