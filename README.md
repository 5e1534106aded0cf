# Changde-BBRX

Changde-BBRX is the receive baseband of a DSRC chip: an 802.11p receiver for radios with two antennas each, sampled at 20 MS/s. For each radio (channel) it finds packets, keeps correlating during a packet so that it can restart on a later packet that is stronger by a programmable margin, and delivers the 52 used subcarriers of every OFDM symbol to the demapper, combined over both antennas by maximal-ratio combining. It is hardened as one flat block in IHP SG13G2 at 160 MHz. The number of channels is the parameter `CHANNELS` (1 to 3); the block is built with one channel, whose first synthesis came nearest the planned size (see `runs/synth-channels.rst`).

![Routed layout](doc/layout.png)

The routed block at one channel (signal wires shown, supplies hidden): the preamble strip (two 256x64 buffers back to back) in the west, the second strip (reorder buffer and channel-estimate store) in the east, ADC ports on the west edge, demapper and MAC ports on the east edge, AHB, BIST and scan along the south edge and the core clock at the north-east corner.

## Targets and results

Each figure names the run that gave it and the commit of the scripts and RTL it ran. The block is flat, so sign-off's timing is its flat timing. The RTL is frozen at 2fd5406 (see the specification's RTL freeze section). The figures below come from release 1.0: `make signoff SIGNOFF_FLAGS=--record` in a clean clone of 8a8fe9d, then the release run, recorded in `runs/signoff-third.rst` and `runs/signoff.csv`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, record written; the release run SIGNOFF PASS, 31 passed; frozen, levels and faults not applicable | clean-clone whole sign-off run, 8a8fe9d; release run, 8a8fe9d |
| Project's own checks | all pass | 13 of 14 steps pass (seven checks, each with its run on a bad input); `check_clocks` fails on clock-path slew (below) | clean-clone whole sign-off run, 8a8fe9d |
| Core clock, setup | 6.25 ns, WNS >= 0 | +0.089 ns slow, +2.422 ns fast (func); 97,913 endpoints timed | clean-clone whole sign-off run, 8a8fe9d |
| Hold | >= 0 | +0.099 ns data and +0.083 ns removal at the fast corner, +0.283 ns slow | clean-clone whole sign-off run, 8a8fe9d |
| Capture loop single-cycle | 6.25 ns at both corners | setup +0.380 ns from the controller and +0.249 ns into it at the slow corner; hold +0.126 ns fast (`make timing_routed`) | routed timing, 8a8fe9d |
| Throughput | `symbol_cycles` <= 1280 | 1280 | bench `workload`; clean-clone whole sign-off run, 8a8fe9d |
| Power of the workload | (recorded) | 58.9 mW (clock 25.9 mW) | clean-clone whole sign-off run, 8a8fe9d |
| Bench | every run BENCH PASS | 12 of 12 pass (16 items) | clean-clone whole sign-off run, 8a8fe9d |
| Coverage | 90% of lines and branches | 97.6% of lines, 93.9% of branches | clean-clone whole sign-off run, 8a8fe9d |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20; survivors 28, 94 and 98 listed in `runs/bench.rst` | clean-clone whole sign-off run, 8a8fe9d |
| Control outputs known after reset | none unknown | none unknown in 2,000 cycles (`make xcheck`) | clean-clone whole sign-off run, 8a8fe9d |
| Constellation error, three buffer wraps at 200 kHz | <= -18 dB | -23.6 dB worst symbol | bench `long_offset`, a38c27c |
| Cells | about 110,000 (planned) | 75,412 after synthesis (74,328 without buffers and ties); 93,663 placed with scan, tree, repair, taps and fill | clean-clone whole sign-off run, 8a8fe9d |
| Outline | 1.6:1, 62% starting utilization; die 3,149,000 to 3,165,000 um² | 2250.72 x 1406.16 um (3,164,872 um²), 62.0% at the start, 69.3% routed | clean-clone whole sign-off run, 8a8fe9d |
| Scan | 16 chains, 15 on `clk_core`, one on `hclk` | 15 x 1036 to 1040 flops, 1 x 378; every chain shifts in simulation (`make scan_shift`) | clean-clone whole sign-off run, 8a8fe9d |
| Clock insertion, skew at every corner | <= 2.7 ns, <= 0.6 ns | 2.686 ns, 0.409 ns at the slow corner; 1.284 ns, 0.230 ns at the fast; both modes, scaled extracted wires (`make check_clocks`) | clean-clone whole sign-off run, 8a8fe9d |
| Port registers against the mean arrival | within 0.5 ns | 0.119 ns slow, 0.076 ns fast | clean-clone whole sign-off run, 8a8fe9d |
| Memory clocks ahead of their read registers | every `A_CLK` no later | 0.356 to 0.509 ns ahead at the slow corner, 0.149 to 0.199 ns at the fast | clean-clone whole sign-off run, 8a8fe9d |
| Clock-path slew at every tree pin | <= 0.15 ns at every corner | **missed**: 16 pins over at the slow corner (worst 0.281 ns), 1 at the fast (0.204 ns); sign-off's clock-pin slew at typical 51.6 ps | clean-clone whole sign-off run, 8a8fe9d |
| Static IR drop | <= 3% per rail | 0.165% on VDD, 0.145% on VSS, fed at the TopMetal2 crossings only | clean-clone whole sign-off run, 8a8fe9d |
| Current density | the technology LEF's DC limits | worst 0.288 of the limit (VDD Metal1), every supply segment judged (`make check_current`) | clean-clone whole sign-off run, 8a8fe9d |
| DRC, LVS, antennas | clean | 0 DRC violations with the extra rules, LVS clean (memories as black boxes), antennas clean | clean-clone whole sign-off run, 8a8fe9d |
| Router | no violation, no unrouted net | 0 and 0 (`make check_routed`) | clean-clone whole sign-off run, 8a8fe9d |
| Hand-off views | LEF, slow and fast Liberty equal to the rebuilt ones | rebuilt 3 of 3; each Liberty view within 1 ps of the routed timing at its corner (`make check_views`, 20 ps allowed) | clean-clone whole sign-off run, 8a8fe9d |

## Open items

Sign-off passes, but the block is **not signed off** by the project's own standard, since `make signoff` fails on one of its own checks:

* Clock-path slew: 16 pins of the `clk_core` tree exceed 0.15 ns at the slow corner and one at the fast corner, on the trunk's end and first H-tree nets and inside the tree builder's trees behind `u_chan_est`'s largest gates (`runs/signoff-third.rst` names them and the next change). Every register and memory clock pin is within the limit.
* Skew at the slow corner is 0.409 ns as the specification defines it (one delay calculation); with the early derate on the earliest register it is 0.626 ns.
* Sign-off's register check proves 47,669 of 49,064 compare points and rests the other 1,395 (derotator outputs) on 20,000 random cycles. The project's equivalence run on the routed netlist (`make equiv_routed`) gives `Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0`. It proves all 162 outputs and 1,124 memory pins equal to the RTL, so it covers those registers through what they reach, but it does not pair them, so it does not prove the 1,395 points one by one. Both checks hold `scan_en` low.
* Three mutants survive (28, 94 and 98, registers without reset that no in-specification stimulus shows); `runs/bench.rst` lists them with the bench's other known weaknesses.
* The block is built and signed off at one channel; two and three channels are synthesized only (`runs/synth-channels.rst`).
* The memory clock lead is modelled in the placed timing only: detailed placement's own repair does not read it (reason in `constraints/bbrx_placed.sdc`).
* The routed timing and the hand-off views run in OpenROAD, since the router's own extraction read hold and setup too well and its timing-model writer leaves out some exceptions (`tools/README.rst`).
* The scan shift simulation runs on the placed netlist; the routed netlist's chains were not simulated.

## Release 1.0

Version 1.0 is the commit that adds this section; its figures come from commit 8a8fe9d, whose layout, GDS and views it does not change. From a clean clone of 8a8fe9d with an empty `build/`, `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS (30 passed) with 13 of the 14 project check steps passing, `make views` built every view, and `signoff run signoff/bbrx.toml --release` gave SIGNOFF PASS (31 passed, record included). The targets table above is from those runs. The block is released with the clock-path slew item open, and is not signed off until `make signoff` passes. The hand-off notes are `doc/integration.rst`, and the views are `views/bbrx.lef`, `views/bbrx_slow.lib` and `views/bbrx_fast.lib` in the repository and the rest under `build/views/` after `make views`.

## Building and testing

You need the tools named in `tools/README.rst` (synthesis, place and route, simulation, equivalence), OpenROAD and KLayout, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs the block off. The test command is

    make ci

It runs `signoff run signoff/bbrx.toml --only lock,design,bench,coverage,mutants`, the four-state check that no control output is unknown after reset (and its run before reset, which must fail), the flow at full size through detailed placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed DEF, the layout and scan-shift checks with their runs on bad inputs that must fail, equivalence of the placed netlist, then the clock tree, routing and the last timing repair, the routed timing at both corners, the routed check (no unrouted net, no router or antenna violation, no negative slack that `signoff/pending` does not list) with its failing run, and equivalence of the routed netlist with the RTL. `.ci/run` installs what it needs and calls it. It also runs the placed timing's failing run (an unlisted setup miss). A run in a clean clone of 8a8fe9d, with an empty home folder, took 16 minutes on this machine with 17 of 17 steps passing.

The whole sign-off is `make signoff`: it builds the layout, the GDS and the hand-off views, runs `signoff run signoff/bbrx.toml`, and then the project's own checks of what sign-off does not measure, each with its run on a bad input: DC current density of every supply segment from sign-off's IR analysis against the technology LEF (`check_current`), clock insertion, skew, port registers, memory clocks and clock-path slew in both modes at both corners on the scaled extracted wires (`check_clocks`), utilization, outline, macros, pins and scan chains (`check_layout`), the four-state reset check (`xcheck`), the shift through every chain (`scan_shift`), the routed check (`check_routed`) and the Liberty views against the routed timing (`check_views`). `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. A whole run takes about an hour.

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

The clock check takes its slew limit from the layout constraints' `set_max_transition -clock_path` (0.15 ns) and reads every pin of both trees; sign-off's clock check holds only the register clock pins to 150 ps at the typical corner.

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
| `views/` | the committed hand-off views (LEF abstract, slow and fast Liberty), written by `make views` |
