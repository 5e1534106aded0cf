# Changde-BBRX

Changde-BBRX is the receive baseband of a DSRC chip: an 802.11p receiver for radios with two antennas each, sampled at 20 MS/s. For each radio (channel) it finds packets, keeps correlating during a packet so that it can restart on a later packet that is stronger by a programmable margin, and delivers the 52 used subcarriers of every OFDM symbol to the demapper, combined over both antennas by maximal-ratio combining. It is hardened as one flat block in IHP SG13G2 at 160 MHz. The number of channels is the parameter `CHANNELS` (1 to 3); the block is built with one channel, whose first synthesis came nearest the planned size (see `runs/synth-channels.rst`).

![Placed layout](doc/layout.png)

The routed block at one channel (signal wires shown, supplies hidden): the preamble strip (two 256x64 buffers back to back) in the west, the second strip (reorder buffer and channel-estimate store) in the east, ADC ports on the west edge, demapper and MAC ports on the east edge, AHB, BIST and scan along the south edge and the core clock at the north-east corner.

## Targets and results

Each figure names the run that gave it and the commit of the scripts and RTL it ran. The block is flat, so sign-off's timing is its flat timing. The RTL is frozen at 2fd5406 (see the specification's RTL freeze section). The last whole sign-off run is recorded in `runs/signoff-second.rst` and `runs/signoff.csv`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels and faults not applicable; record written | whole sign-off run, 1168975 |
| Core clock, setup at the slow corner | 6.25 ns, WNS >= 0 | +0.119 ns slow, +1.992 ns fast (func); 97,913 endpoints timed | whole sign-off run, 1168975 |
| Hold at the fast corner | >= 0 | +0.071 ns fast, +0.213 ns slow | whole sign-off run, 1168975 |
| Capture loop single-cycle | 6.25 ns at both corners | setup +0.197 ns from the controller and +0.289 ns into it at the slow corner, +2.822 ns at the fast; hold +0.452 ns slow, +0.148 ns fast (routed, extracted, `make timing_routed`) | routed timing, a2a149a |
| Fabric clock, setup | 12.5 ns | met in every mode and corner | whole sign-off run, 1168975 |
| Throughput | `symbol_cycles` <= 1280 | 1280 | bench `workload`; whole sign-off run, 1168975 |
| Power of the workload | (recorded) | 58.7 mW (clock 25.3 mW) | whole sign-off run, 1168975 |
| Bench | every run BENCH PASS | 12 of 12 pass (16 items) | whole sign-off run, 1168975 |
| Coverage | 90% of lines and branches | 97.6% of lines, 93.9% of branches | whole sign-off run, 1168975 |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 (96.7%) and 17 of 20 (85.0%); survivors 28, 94, 98 and 108 listed in `runs/bench.rst` | whole sign-off run, 1168975 |
| Control outputs known after reset | none unknown | none unknown in 2,000 cycles | `make xcheck`, 2de851b |
| Constellation error, three buffer wraps at 200 kHz | <= -18 dB | -23.6 dB worst symbol | bench `long_offset`, a38c27c |
| Cells | about 110,000 (planned) | 75,416 after synthesis (74,328 without buffers and ties); 94,325 placed with scan, tree, repair, taps and fill | synthesis, 2fd5406; whole sign-off run, 1168975 |
| Outline | 1.6:1, 62% starting utilization | 2250.72 x 1406.16 um (3,164,852 um²), 62.0% at the start, 64.7% placed, 69.6% routed | floorplan, 2fd5406; whole sign-off run, 1168975 |
| Scan | 16 chains, 15 on `clk_core`, one on `hclk` | 15 x 1036 to 1040 flops, 1 x 378; every chain shifts in simulation (`make scan_shift`) | scan stitching, b0fbab9 |
| Clock insertion, skew | <= 2.7 ns, <= 0.6 ns | 1.900 ns, 0.575 ns at the slow corner; 0.823 ns, 0.245 ns at the fast corner, the same in both modes (`make check_clocks`, routed and extracted) | routed layout, a2a149a |
| Memory clocks ahead of their read registers (R10) | every `A_CLK` no later | 0.425 to 0.521 ns ahead at the slow corner, 0.181 to 0.224 ns at the fast | `make check_clocks`, a2a149a |
| Clock-pin slew at typical | <= 150 ps | 51.3 ps worst | whole sign-off run, 1168975 |
| Static IR drop | <= 3% per rail | 0.21% (2.57 mV), fed over the TopMetal1 pins | whole sign-off run, 1168975 |
| Current density | the technology LEF's DC limits | worst 0.369 of the limit (VDD Metal1 rail), every supply segment judged | `make check_current` on the whole run's IR analysis, 1168975 |
| DRC, LVS, antennas | clean | 0 DRC violations with the extra rules, LVS clean (memories as black boxes), antennas clean | whole sign-off run, 1168975 |
| Router | no violation, no unrouted net | 0 and 0 (`make check_routed`) | routed layout, a2a149a |

## Open items

The block passes the whole sign-off. What remains open or thin:

* `signoff/pending` keeps one row of the flow's own: placed timing with ideal clocks misses by 0.030 ns on 41 SRAM read registers, which the built tree's memory lead recovers (routed setup +0.119 ns).
* Skew at the slow corner is 0.575 ns against the 0.6 ns limit in the project's clock check, and hold at the fast corner keeps 0.071 ns.
* Sign-off's register check proves 47,671 of 49,064 compare points and rests the other 1,393 (derotator outputs) on 20,000 random cycles; equivalence is shown with `scan_en` low only.
* Four mutants survive (28, 94 and 98 on reset-less registers that no in-specification stimulus shows, 108 on bit 9 of a long counter); `runs/bench.rst` lists them with the bench's other known weaknesses.
* The block is built and signed off at one channel; two and three channels are synthesized only (`runs/synth-channels.rst`).
* The project's clock check reads the kit's extraction without sign-off's corner factors, so its insertion and skew are nominal-wire figures; sign-off's own clock check, with the factors, passes.
* The routed timing runs in OpenROAD, since the router's own extraction read hold 0.1 ns and setup 0.14 ns better than sign-off on the same layout (`tools/README.rst`).

## Building and testing

You need the tools named in `tools/README.rst` (synthesis, place and route, simulation, equivalence), OpenROAD and KLayout, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs the block off. The test command is

    make ci

It runs `signoff run signoff/bbrx.toml --only lock,design,bench,coverage,mutants`, the four-state check that no control output is unknown after reset (and its run before reset, which must fail), the flow at full size through detailed placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed DEF, the layout and scan-shift checks with their runs on bad inputs that must fail, equivalence of the placed netlist, then the clock tree, routing and the last timing repair, the routed timing at both corners, the routed check (no unrouted net, no router or antenna violation, no negative slack that `signoff/pending` does not list) with its failing run, and equivalence of the routed netlist with the RTL. `.ci/run` installs what it needs and calls it. A run in a clean clone of 3759b34, with an empty home folder, took 17 minutes on this machine with 16 of 16 steps passing, and its final layout was byte for byte the one that the whole sign-off run passed.

The whole sign-off is `make signoff`: it builds the layout, the GDS and the hand-off views, runs `signoff run signoff/bbrx.toml`, and then the project's own checks of what sign-off does not measure, each with its run on a bad input: DC current density of every supply segment from sign-off's IR analysis against the technology LEF (`check_current`), clock insertion, skew, port registers and memory clocks in both modes at both corners (`check_clocks`), utilization, outline, macros, pins and scan chains (`check_layout`), the four-state reset check (`xcheck`), the shift through every chain (`scan_shift`) and the routed check (`check_routed`). `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. A whole run takes about an hour.

| Target | What it makes |
|---|---|
| `make synth` | the netlist and its cell, flip-flop and area counts in `build/flow/synth/` |
| `make place` | floorplan, scan flop swap, power grid, global placement, scan stitching, detailed placement |
| `make timing_placed` | the placed timing report, capture loop included |
| `make early`, `make check_layout` | sign-off's early checks and the layout check on the placed design |
| `make cts` | the clock tree: designed trunk and H-tree, tree builder below the sub-taps |
| `make route_global`, `make route_detail` | global routing, then detailed routing with the clock balanced again and timing repaired on the router's extraction |
| `make route` | the last timing repair (`route_eco`) on the kit's extraction, scaled by corner as sign-off scales it |
| `make timing_routed` | slack at the slow and fast corners and the capture loop alone, on the final layout (`build/flow/reports/timing_routed.rpt`) |
| `make check_routed`, `make equiv_routed` | the routed check, and equivalence of the routed netlist with the RTL |
| `make gds` | the routed DEF merged with the cells' and memories' layouts, `build/flow/results/final.gds` |
| `make views`, `make check_views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/views/` with a manifest, and the Liberty views against the routed timing at their corner |
| `make check_clocks`, `make check_current` | the clock check in both modes at both corners, and the current-density check on the last `make signoff` run |
| `make signoff` | the whole sign-off and the project's own checks |
| `make picture` | the layout picture of the final layout |

Each stage reads the checkpoint of the stage before it and writes its own `.odb` and `.def` in `build/flow/results/`. A stage runs again only when the content of one of its inputs changes, so a fresh checkout with an older `build/` redoes nothing that it need not. `build/` is meant to be a link to a cache folder.

The clock check reads the functional-mode constraints, which set no clock slew limit, so it reads no slew; sign-off's clock check holds every clock pin to 150 ps at the typical corner. The layout constraints cap clock slew at 0.15 ns for the tree builder.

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
