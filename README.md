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
has passed the function checks of the sign-off. The flow has reached
placement on that RTL with positive slack; the clock tree, routing, GDS and
the full sign-off run have not been completed on it. The open items are
listed below and in `signoff/pending`.

## Targets and results

Each figure names the run that made it and the commit of its inputs. The
run records are in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS, func | 1.176 ns, 35 ps uncertainty, 5% OCV | +193 ps placed, ideal clocks (+144 ps with global-route parasitics) | placement on the frozen RTL, be4db7e |
| Clock tree | port registers within 30 ps of their mean | -15 to +20 ps at SS, -9 to +12 ps at FF (trial tree) | clock-tree trial on the 86ee0d8 placement |
| hclk | 2.5 ns | not measured after the tree | |
| Hold, SS and FF, func and shift | 8 ps uncertainty | +9.0 ps SS, +5.7 ps FF after repair (trial tree) | clock-tree trial on the 86ee0d8 placement |
| Cells | about 48,000 planned | 46,300 synthesized at PATTERNS 64, 49,327 placed | placement, be4db7e |
| Starting utilization | 52% of the L-shaped core | 51.7% (floorplan), 55.6% placed | placement, be4db7e |
| SLVT share | at most 28% of cells | 0% placed | placement, be4db7e |
| Hit rate | at least 0.99 hits per cycle | 0.9991 | bench `workload`, b9a0d1c |
| Record latency | at most 8 edges | 7 | bench `latency`, b9a0d1c |
| Line and branch coverage | 90% each | 100% lines, 99.7% branches | coverage, b9a0d1c |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30), 85% (17 of 20) | mutants, b9a0d1c |
| Global-route overflow | none | 0 at placement | placement, be4db7e |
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
| Flow | synthesis to placement closed; clock tree, global route and detailed route in trial scripts |
| Full sign-off, hand-off views, late change | not run |

Five mutants survive (listed in `runs/04_function_signoff.rst`), and the
HITS snapshot across a carry of bit 32 cannot be reached in simulation, so
it rests on review of the RTL. Both are open.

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
