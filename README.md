# Changde-BBRX

Changde-BBRX is the receive baseband of a DSRC chip: an 802.11p receiver for radios with two antennas each, sampled at 20 MS/s. For each radio (channel) it finds packets, keeps correlating during a packet so that it can restart on a later packet that is stronger by a programmable margin, and delivers the 52 used subcarriers of every OFDM symbol to the demapper, combined over both antennas by maximal-ratio combining. It is hardened as one flat block in IHP SG13G2 at 160 MHz. The number of channels is the parameter `CHANNELS` (1 to 3); the block is built with one channel, whose first synthesis came nearest the planned size (see `runs/synth-channels.rst`).

![Placed layout](doc/layout.png)

The placed block at one channel: the preamble strip (two 256x64 buffers back to back) in the west, the second strip (reorder buffer and channel-estimate store) in the east, ADC ports on the west edge, demapper and MAC ports on the east edge, AHB, BIST and scan along the south edge and the core clock at the north-east corner.

## Targets and results

Each figure names the run that gave it and the commit of the scripts and RTL it ran. The block is not signed off: the first whole sign-off run, on the routed layout, leaves the items under Open items.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, setup at slow corner | 6.25 ns, WNS >= 0 | WNS -0.019 ns, TNS -0.205 ns over 26 SRAM read registers, ideal clocks, placed | placed timing, 3fda3f6 |
| Fabric clock, setup | 12.5 ns | WNS +4.199 ns, placed | placed timing, 3fda3f6 |
| Capture loop single-cycle | 6.25 ns | +0.383 ns from the controller, +0.240 ns into it, placed | placed timing, 3fda3f6 |
| Throughput | `symbol_cycles` <= 1280 | 1280 | bench `workload`, a38c27c; whole sign-off run, d49c712 |
| Power of the workload | (recorded) | 56.4 mW | whole sign-off run, d49c712 |
| Bench | every run BENCH PASS | 12 of 12 pass | bench, 94c23dc |
| Coverage | 90% of lines and branches | passes (every module over 90%) | sign-off coverage, 94c23dc |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 17 of 20; survivors listed in `runs/bench.rst` | sign-off mutants, 94c23dc |
| Control outputs known after reset | none unknown | none unknown in 2,000 cycles | `make xcheck`, 2de851b |
| Constellation error, three buffer wraps at 200 kHz | <= -18 dB | -23.6 dB worst symbol | bench `long_offset`, a38c27c |
| Cells | about 110,000 (planned) | 75,998 (74,851 without buffers and ties) | synthesis, e6dac00 |
| Outline | 1.6:1, 62% starting utilization | 2251.68 x 1406.16 um (3.166 mm²), 62.1% at start, 64.0% placed | floorplan, 3fda3f6 |
| Scan | 16 chains, 15 on `clk_core`, one on `hclk` | 15 x 1036 to 1038 flops, 1 x 378 | scan stitching, 3fda3f6 |
| Clock insertion, skew | <= 2.7 ns, <= 0.6 ns | 1.882 ns, 0.480 ns at the slow corner, 0.814 ns, 0.202 ns at the fast corner, routed and extracted (`make check_clocks`) | detailed routing, d49c712 |
| Setup, routed, sign-off extraction | WNS >= 0 at the slow corner | -0.344 ns on 23 of 33,042 ends (TNS -2.739 ns); typical +2.112 ns, fast +2.411 ns | whole sign-off run, d49c712 |
| Hold at the fast corner | >= 0 | +0.064 ns (worst over corners) | whole sign-off run, d49c712 |
| Static IR drop | <= 3% per rail | 0.13% (VDD), 0.16% (VSS), fed over the TopMetal1 pins | whole sign-off run, d49c712 |
| DRC, LVS | clean | clean (DRC with the extra rules; memories black boxes) | whole sign-off run, d49c712 |

## Open items

The flow runs through detailed routing and the GDS (`runs/clock-route-1ch.rst`). The whole sign-off run on that layout leaves setup at the slow corner 0.344 ns short on 23 endpoints into the channel-estimate store, one clock pin at 168.86 ps of slew at the typical corner, two nets 2% over their capacitance limit and 31 input ports without a buffer; `signoff/pending` lists each with its figure and cause. The clock-tree, routing and GDS stages are not yet in CI.

## Building and testing

You need the tools named in `tools/README.rst` (synthesis, place and route, simulation, equivalence) and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs the block off. The test command is

    make ci

It runs `signoff run signoff/bbrx.toml --only lock,design,bench,coverage,mutants`, the four-state check that no control output is unknown after reset (and its run before reset, which must fail), the flow at full size through detailed placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed DEF, and the layout check against the floorplan and scan targets together with its run on a bad floorplan that must fail. `.ci/run` installs what it needs and calls it. A clean run took about 20 minutes on this machine with other work beside it.

| Target | What it makes |
|---|---|
| `make synth` | the netlist and its cell, flip-flop and area counts in `build/flow/synth/` |
| `make place` | floorplan, scan flop swap, power grid, global placement, scan stitching, detailed placement |
| `make timing_placed` | the placed timing report, capture loop included |
| `make early`, `make check_layout` | sign-off's early checks and the layout check on the placed design |
| `make cts` | the clock tree (not in CI yet) |
| `make route_global`, `make route` | global routing, then detailed routing with the clock balanced again and timing repaired on extracted wires |
| `make gds` | the routed DEF merged with the cells' and memories' layouts, `build/flow/results/final.gds` |
| `make check_clocks`, `make check_clocks_fails` | insertion, skew, port registers and memory clocks at the slow and fast corners, and the same check failing on limits set too tight |
| `make picture` | the layout picture |

Each stage reads the checkpoint of the stage before it and writes its own `.odb` and `.def` in `build/flow/results/`. A stage runs again only when the content of one of its inputs changes, so a fresh checkout with an older `build/` redoes nothing that it need not. `build/` is meant to be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface specification, the design review |
| `rtl/` | the RTL, one module per file; `rtl/files.f` lists it in order |
| `model/` | the bit-exact, cycle-exact reference model |
| `tb/`, `tests/cases/` | the self-checking testbench and its inputs |
| `constraints/` | SDC by mode (`func`, `shift`) and by clock and interface, and the layout flow's SDC |
| `flow/` | one layout script per stage and the stage settings |
| `tools/` | the tools' command lines, the synthesis script and their versions |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
