# Rombowline-HOR

Rombowline-HOR is the hit-offset reconciler of one scan cluster of a
computational-storage search controller. It takes the match records of 16
scan lanes, which finish decompressed blocks out of order, buffers them per
lane in two-port SRAMs, stitches the matches that straddle block boundaries,
and emits one ordered stream of 64-bit file-offset hits. It is a flat block,
level `hor`, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C) with 19 SRAM macros on
an L-shaped outline.

The design is not signed off. The status below says what is closed and open.

## Targets and results

Figures come from the run and commit named in each row. Rows without a
figure have not been measured yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk | 850 MHz (1.176 ns), SS | placed setup WNS -143 ps (flow estimate) | placement trial, fd9257a |
| hclk | 400 MHz (2.5 ns) | not measured after routing | |
| Cells | about 48,000 | 45,618 synthesized at PATTERNS 64 | first synthesis, 7d693bf |
| Utilization at start | 52% of the L-shaped core | 52.0% (floorplan), 56.4% placed | placement trial, fd9257a |
| SLVT share | at most 28% of cells | 0.5% placed | placement trial, fd9257a |
| Hit rate | at least 0.99 hits per cycle | not measured yet | |
| Record latency | at most 8 edges | not measured by the bench yet | |
| Static IR drop | at most 3% per rail | not measured | |
| Routing layers | M1 to M7 | not routed | |

## Status

| Item | State |
|---|---|
| Specification, interface, integration notes, review table | written (doc/) |
| RTL | complete at full size; lints clean |
| Testbench | being brought up; not passing yet |
| Ordering models | messages model runs clean; merge model being cut to five minutes |
| Flow | synthesis, floorplan, power grid, scan and placement run; clock tree in trial |
| Sign-off | not run in full |

## Use

The test command, which CI runs, is:

    make ci

`make signoff` rebuilds every stage from a clean checkout and runs the
sign-off. `make model` runs the ordering models (outside CI).

## Tools

The project needs the tools installed on the build machine: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, rumur (Debian package, for `make model` only), Xvfb, and the
`signoff` command, which is the project's sign-off. The ASAP7 kit is read
where it is installed (`$FLOW_HOME/platforms/asap7`).
