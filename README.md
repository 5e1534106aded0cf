# Changde-BBRX

Changde-BBRX is the receive baseband of a DSRC chip: an 802.11p receiver for radios with two antennas each, sampled at 20 MS/s. For each radio (channel) it finds packets, keeps correlating during a packet so that it can restart on a later packet that is stronger by a programmable margin, and delivers the 52 used subcarriers of every OFDM symbol to the demapper, combined over both antennas by maximal-ratio combining. It is hardened as one flat block in IHP SG13G2 at 160 MHz. The number of channels is the parameter `CHANNELS` (1 to 3); the block is built with one channel, whose first synthesis came nearest the planned size (see `runs/synth-channels.rst`).

![Placed layout](doc/layout.png)

The placed block at one channel: the preamble strip (two 256x64 buffers back to back) in the west, the second strip (reorder buffer and channel-estimate store) in the east, ADC ports on the west edge, demapper and MAC ports on the east edge, AHB, BIST and scan along the south edge and the core clock at the north-east corner.

## Targets and results

Each figure names the run that gave it and the commit of the scripts and RTL it ran. The block is not signed off: no whole sign-off run has been made yet (see Open items).

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, setup at slow corner | 6.25 ns, WNS >= 0 | WNS -0.019 ns, TNS -0.205 ns over 26 SRAM read registers, ideal clocks, placed | placed timing, 3fda3f6 |
| Fabric clock, setup | 12.5 ns | WNS +4.199 ns, placed | placed timing, 3fda3f6 |
| Capture loop single-cycle | 6.25 ns | +0.383 ns from the controller, +0.240 ns into it, placed | placed timing, 3fda3f6 |
| Throughput | `symbol_cycles` <= 1280 | 1280 | bench `workload`, a38c27c |
| Bench | every run BENCH PASS | 12 of 12 pass | bench, 94c23dc |
| Coverage | 90% of lines and branches | passes (every module over 90%) | sign-off coverage, 94c23dc |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 17 of 20; survivors listed in `runs/bench.rst` | sign-off mutants, 94c23dc |
| Control outputs known after reset | none unknown | none unknown in 2,000 cycles | `make xcheck`, 2de851b |
| Constellation error, three buffer wraps at 200 kHz | <= -18 dB | -23.6 dB worst symbol | bench `long_offset`, a38c27c |
| Cells | about 110,000 (planned) | 75,998 (74,851 without buffers and ties) | synthesis, e6dac00 |
| Outline | 1.6:1, 62% starting utilization | 2251.68 x 1406.16 um (3.166 mm²), 62.1% at start, 64.0% placed | floorplan, 3fda3f6 |
| Scan | 16 chains, 15 on `clk_core`, one on `hclk` | 15 x 1036 to 1038 flops, 1 x 378 | scan stitching, 3fda3f6 |
| Clock insertion, skew | <= 2.7 ns, <= 0.6 ns | not measured at one channel | - |
| Hold at the fast corner | >= 0 | not measured | - |
| Static IR drop | <= 3% per rail | not measured | - |
| DRC, LVS | clean | no GDS yet | - |

## Open items

The flow stops at detailed placement, so routing, the clock tree's sign-off figures, parasitics, power, IR drop, DRC and LVS have no result yet; `signoff/pending` lists each with its reason. The clock-tree script exists but is not run in CI. The only failing placed paths are the SRAM read paths with ideal clocks, which the plan closes by clocking each macro one buffer level ahead of its read registers.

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
