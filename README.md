# Changde-BBRX

Changde-BBRX is the receive baseband of a DSRC chip: an 802.11p receiver for radios with two antennas each, sampled at 20 MS/s. For each radio (channel) it finds packets, keeps correlating during a packet so that it can restart on a later packet that is stronger by a programmable margin, and delivers the 52 used subcarriers of every OFDM symbol to the demapper, combined over both antennas by maximal-ratio combining. It is hardened as one flat block in IHP SG13G2 at 160 MHz. The number of channels is the parameter `CHANNELS` (1 to 3); the block is built with one channel, whose first synthesis came nearest the planned size (see `runs/synth-channels.rst`).

![Routed layout](doc/layout.png)

The routed block at one channel (signal wires shown, supplies hidden): the preamble strip (two 256x64 buffers back to back) in the west, the second strip (reorder buffer and channel-estimate store) in the east, ADC ports on the west edge, demapper and MAC ports on the east edge, AHB, BIST and scan along the south edge and the core clock at the north-east corner.

## Targets and results

Each figure names the run that gave it and the commit of the scripts and RTL it ran. The block is flat, so sign-off's timing is its flat timing. The RTL is frozen at 2fd5406 (see the specification's RTL freeze section). The figures below come from release 1.2: `make signoff SIGNOFF_FLAGS=--record` in a clean clone of 37621fb (the layout flow of b6512e5 and the views that it builds), then the release run, recorded in `runs/signoff-fifth.rst` and `runs/signoff.csv`. The rows for power, scan and cells also hold the aims of release 1.2, set against the figures of release 1.1 (`runs/signoff-fourth.rst`).

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, record written; the release run SIGNOFF PASS, 31 passed; frozen, levels and faults not applicable | clean-clone whole sign-off run, 37621fb; release run, 37621fb |
| Project's own checks | all pass | 17 of 17 steps pass (eight checks, each with its run on a bad input, and the layout check on the routed layout) | clean-clone whole sign-off run, 37621fb |
| Core clock, setup | 6.25 ns, WNS >= 0 | +0.050 ns slow, +2.348 ns fast (func); 97,913 endpoints timed | clean-clone whole sign-off run, 37621fb |
| Hold | >= 0 | +0.043 ns data and +0.208 ns removal at the fast corner, +0.226 ns slow; shift mode +0.043 ns fast | clean-clone whole sign-off run, 37621fb |
| Capture loop single-cycle | 6.25 ns at both corners | setup +0.269 ns from the controller and +0.266 ns into it at the slow corner; hold +0.156 ns fast (`make timing_routed`) | clean-clone whole sign-off run, 37621fb |
| Throughput | `symbol_cycles` <= 1280 | 1280 | bench `workload`; clean-clone whole sign-off run, 37621fb |
| Power of the workload | (recorded); release 1.2 aims: at most 56.7 mW, clock at most 23.7 mW | 53.3 mW (clock 20.4 mW); release 1.1: 59.7 mW (clock 26.3 mW); split in `runs/power-breakdown-1.2.rst` | clean-clone whole sign-off run, 37621fb |
| Bench | every run BENCH PASS | 12 of 12 pass (16 items) | clean-clone whole sign-off run, 37621fb |
| Coverage | 90% of lines and branches | 97.6% of lines, 93.9% of branches | clean-clone whole sign-off run, 37621fb |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20; survivors 28, 94 and 98 listed in `runs/bench.rst` | clean-clone whole sign-off run, 37621fb |
| Control outputs known after reset | none unknown | none unknown in 2,000 cycles (`make xcheck`) | clean-clone whole sign-off run, 37621fb |
| Constellation error, three buffer wraps at 200 kHz | <= -18 dB | -23.6 dB worst symbol | bench `long_offset`, a38c27c |
| Cells | about 110,000 (planned); release 1.2 aim: at most 95,000 placed, cell area below 1,870,113 um² | 75,412 after synthesis (74,328 without buffers and ties); 93,010 placed with scan, tree, repair, taps and fill (release 1.1: 99,156); cell area 1,792,783 um² | clean-clone whole sign-off run, 37621fb |
| Outline | 1.6:1, 62% starting utilization; die 3,149,000 to 3,165,000 um² | 2250.72 x 1406.16 um (3,164,872 um²), 62.0% at the start, 68.8% routed | clean-clone whole sign-off run, 37621fb |
| Scan | 16 chains, 15 on `clk_core`, one on `hclk`; release 1.2 aim: at most 1,500 buffers, delay cells and inverters between scan flops, shift hold met | 15 x 1036 to 1037 flops, 1 x 378 in the routed layout; every chain shifts in simulation in the placed netlist (`make scan_shift`) and in the routed hand-off netlist (`make scan_shift_routed`); 734 cells on the chains of the routed netlist, ports included (release 1.1: 6,246); shift hold +0.043 ns fast | clean-clone whole sign-off run, 37621fb |
| Clock insertion, skew at every corner | <= 2.7 ns, <= 0.6 ns | 2.502 ns, 0.407 ns at the slow corner; 1.164 ns, 0.212 ns at the fast; both modes, scaled extracted wires (`make check_clocks`) | clean-clone whole sign-off run, 37621fb |
| Port registers against the mean arrival | within 0.5 ns | 0.117 ns slow, 0.064 ns fast (shift mode 0.148 ns, 0.071 ns) | clean-clone whole sign-off run, 37621fb |
| Memory clocks ahead of their read registers | every `A_CLK` no later | 0.464 to 0.550 ns ahead at the slow corner, 0.170 to 0.221 ns at the fast | clean-clone whole sign-off run, 37621fb |
| Clock-path slew at every tree pin | <= 0.15 ns at every corner | 0 of 23,029 `clk_core` pins over; worst 0.139 ns slow, 0.089 ns fast; `hclk` 0.065 ns; sign-off's clock-pin slew at typical 59.1 ps | clean-clone whole sign-off run, 37621fb |
| Static IR drop | <= 3% per rail | 0.133% on VDD, 0.172% on VSS, fed at the TopMetal2 crossings only | clean-clone whole sign-off run, 37621fb |
| Current density | the technology LEF's DC limits | worst 0.239 of the limit (VSS Metal1), every supply segment judged (`make check_current`) | clean-clone whole sign-off run, 37621fb |
| DRC, LVS, antennas | clean | 0 DRC violations with the extra rules, LVS clean (memories as black boxes), antennas clean | clean-clone whole sign-off run, 37621fb |
| Router | no violation, no unrouted net | 0 and 0 (`make check_routed`) | clean-clone whole sign-off run, 37621fb |
| Hand-off views | LEF, slow and fast Liberty equal to the rebuilt ones | rebuilt 3 of 3; each Liberty view within 2 ps of the routed timing at its corner (`make check_views`, 20 ps allowed) | clean-clone whole sign-off run, 37621fb |

## Open items

The block is signed off: `make signoff` in a clean clone gave SIGNOFF PASS and every one of the project's own checks passed. Every aim of release 1.2 was met (`runs/signoff-fifth.rst`). These items stay listed:

* The ungated registers that hold constant data in the workload are the largest power cause left: 994 of the 2,158 ungated `clk_core` registers never change over the workload and take 6.86 mW of flop power, plus their share of the ungated trees, whose tree builder cells take 7.48 mW for all ungated registers. 721 of them are in the BIST logic, 678 of those the data, mask and address input registers at the south edge and beside each memory, and the rest are the configuration and status crossings and the capture counters. They have no clock gate in the RTL, which stays frozen at 2fd5406: the aims were met without an RTL change, so none was made.
* Setup at the slow corner is +0.050 ns (release 1.1: +0.263 ns), on the path from the fast-Fourier buffer's read register `rd_data_q[46]` into the combiner's `imaginary_high[22]`, and hold at the fast corner +0.043 ns, on a BIST input of that memory. The capture loop has +0.266 ns of setup at the slow corner (release 1.1: +0.402 ns). All are met, with less margin than in release 1.1.
* The closest clock pin is 11 ps inside the 0.15 ns slew limit at the slow corner (`clk_core_tap_1_1/A`, an H-tree input), so a layout change near that branch can bring the clock check's slew item back.
* Skew at the slow corner is 0.407 ns as the specification defines it (one delay calculation). With the early derate on the earliest register it is 0.607 ns (0.303 ns fast; release 1.1: 0.681 ns), as the clock check's log of the release clone gives it. The specification leaves that spread to the timing checks, which pass.
* Sign-off's register check proves 47,676 of 49,064 compare points and rests the other 1,388 (derotator outputs) on 20,000 random cycles. The project's equivalence run on the routed netlist (`make equiv_routed`, which CI runs; the log of the CI run of 9695f6b on the release layout is `tools/logs/equiv_routed.txt`) proves, with `scan_en` held at 0 and the registers left unpaired, all 162 outputs and 1,124 memory pins equal to the RTL, so it covers those registers through what they reach, but it does not pair them, so it does not prove the 1,388 points one by one. Both checks hold `scan_en` low.
* Three mutants survive (28, 94 and 98, registers without reset that no in-specification stimulus shows); `runs/bench.rst` lists them with the bench's other known weaknesses.
* The block is built and signed off at one channel; two and three channels are synthesized only (`runs/synth-channels.rst`).
* The memory clock lead is modelled in the placed timing only: detailed placement's own repair does not read it (reason in `constraints/bbrx_placed.sdc`).
* The routed timing and the hand-off views run in OpenROAD, since the router's own extraction read hold and setup too well and its timing-model writer leaves out some exceptions (`tools/README.rst`).
* The shift simulations have no cell delays, so they show the chains' order and connection, not shift timing, which sign-off's shift mode checks. The routed run passes because the simulator lets each clock edge reach every flop before any output changes; a simulator that does not would show mismatches that are not in the netlist.

## Release 1.2

Version 1.2 is the commit that adds this section. Its layout is built by the flow of commit b6512e5, and its committed views and layout picture are those of commit 593fc85; the clean clone was of 37621fb, which adds only the tools' steps table and the power breakdown's scripts to them. From that clone with an empty `build/`, `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS (30 passed) with all 17 project check steps passing, `make views` rebuilt views equal to the committed ones, and `signoff run signoff/bbrx.toml --release` gave SIGNOFF PASS (31 passed, record included). The routed DEF of that clone has SHA-256 1949bc15d371... The whole run took 104 minutes (6,239 s) on this machine: 81 minutes for `make signoff`, 2 s for `make views` and 23 minutes for the release run. The targets table above is from those runs. Release 1.2 lowers the workload's power from 59.7 to 53.3 mW (clock 26.3 to 20.4 mW), the cells on the scan chains from 6,246 to 734, and the placed cells from 99,156 to 93,010, with every item that release 1.1 met still met; `runs/signoff-fifth.rst` gives the breakdown, the attempts and the before-and-after table. The hand-off notes are `doc/integration.rst`, and the views are `views/bbrx.lef`, `views/bbrx_slow.lib` and `views/bbrx_fast.lib` in the repository and the rest under `build/views/` after `make views`.

Release 1.1 (commit d36232c, layout of d8d1497, views of 9a4c060) is recorded in `runs/signoff-fourth.rst`. It still builds from its commit: in a clean clone of d36232c with an empty `build/`, `make route views` took 15 minutes and gave the routed DEF of release 1.1 (SHA-256 f17727b6...) and views equal to its committed ones. Sign-off was not run again on it. Release 1.0 (commit 2520024, layout of 8a8fe9d) passed sign-off but failed the project's clock check on clock-path slew; `runs/signoff-third.rst` records it and `runs/signoff-fourth.rst` the fix.

## Building and testing

You need the tools named in `tools/README.rst` (synthesis, place and route, simulation, equivalence), OpenROAD and KLayout, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs the block off. The test command is

    make ci

It runs `signoff run signoff/bbrx.toml --only lock,design,bench,coverage,mutants`, the four-state check that no control output is unknown after reset (and its run before reset, which must fail), the flow at full size through detailed placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed DEF, the layout and scan-shift checks with their runs on bad inputs that must fail, equivalence of the placed netlist, then the clock tree, routing and the last timing repair, the routed timing at both corners, the routed check (no unrouted net, no router or antenna violation, no negative slack that `signoff/pending` does not list) with its failing run, and equivalence of the routed netlist with the RTL. `.ci/run` installs what it needs and calls it. It also runs the placed timing's failing run (an unlisted setup miss). A run in a clean clone of 37621fb (the layout of release 1.2), with an empty home folder, took 24 minutes (1,441 s) on this machine with 17 of 17 steps passing, while a whole sign-off run shared the machine. A run of 9695f6b, the same layout, took 18 minutes (1,104 s) with 17 of 17 passing while only a reading job shared the machine.

The whole sign-off is `make signoff`: it builds the layout, the GDS and the hand-off views, runs `signoff run signoff/bbrx.toml`, and then the project's own checks of what sign-off does not measure, each with its run on a bad input: DC current density of every supply segment from sign-off's IR analysis against the technology LEF (`check_current`), clock insertion, skew, port registers, memory clocks and clock-path slew in both modes at both corners on the scaled extracted wires (`check_clocks`), utilization, outline, macros, pins and scan chains (`check_layout`), the four-state reset check (`xcheck`), the shift through every chain of the placed netlist (`scan_shift`) and of the routed hand-off netlist (`scan_shift_routed`), the routed check (`check_routed`) and the Liberty views against the routed timing (`check_views`). `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. In a clean clone of 37621fb with an empty `build/` it took 81 minutes on this machine: 9 for the flow from synthesis to the last routed repair, 6 for the routed timing and the views, 58 for the sign-off command, most of it in DRC with the kit's extra rules, and 8 for the project's checks. A CI run shared the machine for 24 of those minutes. A clean-clone run of 2520024 was reported at 124 minutes, 68 of them in that DRC, so allow up to two hours.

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
| `make scan_shift`, `make scan_shift_routed` | the shift through every chain of the placed netlist and of the routed netlist that `make views` writes |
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
