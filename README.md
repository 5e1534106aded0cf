# Changde-BBRX

Changde-BBRX is the receive baseband of a DSRC chip: an 802.11p receiver for radios with two antennas each, sampled at 20 MS/s. For each radio (channel) it finds packets, keeps correlating during a packet so that it can restart on a later packet that is stronger by a programmable margin, and delivers the 52 used subcarriers of every OFDM symbol to the demapper, combined over both antennas by maximal-ratio combining. It is hardened as one flat block in IHP SG13G2 at 160 MHz. The number of channels is the parameter `CHANNELS` (1 to 3); the block is built with one channel, whose first synthesis came nearest the planned size (see `runs/synth-channels.rst`).

![Routed layout](doc/layout.png)

The routed block of release 1.3 at one channel (signal wires shown, supplies hidden): the preamble strip (two 256x64 buffers back to back) in the west, the second strip (reorder buffer and channel-estimate store) in the east, ADC ports on the west edge, demapper and MAC ports on the east edge, AHB, BIST and scan along the south edge and the core clock at the north-east corner.

## Targets and results

Each figure names the run that gave it and the commit of the scripts and RTL it ran. The block is flat, so sign-off's timing is its flat timing. The figures of release 1.3 come from `make signoff SIGNOFF_FLAGS=--record` in a clean clone of 17b168d with an empty `build/` (the "release 1.3 run"), recorded in `runs/signoff-sixth.rst` and `runs/signoff.csv` (rows `bbrx_eco`). That run rebuilt release 1.2's routed layout byte for byte, made the ECO on it and ran sign-off on the ECO's layout. The column for release 1.2 repeats its release run (clean clone of 37621fb, `runs/signoff-fifth.rst`). The RTL of the base layout is frozen at 2fd5406; the ECO's RTL is that RTL with `eco/cordic_scale_up.patch` applied (see the specification's RTL freeze section).

| Target | Specification | Release 1.3 (ECO), release 1.3 run, 17b168d | Release 1.2, 37621fb |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF OPEN**, 30 passed, open: slack (pending row `bbrx_eco:slack`); levels, faults and record not applicable. The base configuration's `--only lock,design,rebuilt` on the base layout: 3 of 3 passed. The release run: **SIGNOFF FAIL**, 31 passed, failed: slack | SIGNOFF PASS, 30 passed; the release run SIGNOFF PASS, 31 passed |
| Project's own checks | all pass | 22 of 22 steps pass (each check with its run on a bad input, on the ECO's layout where a check reads a layout) | 17 of 17 |
| Core clock, setup | 6.25 ns, WNS >= 0 | **-0.176 ns** slow on 5 of 33,045 endpoints (`x_q`, `y_q` of the estimator's CORDIC; 0.535 ns in all), +2.348 ns fast | +0.050 ns slow, +2.348 ns fast |
| Hold | >= 0 | +0.043 ns data and +0.208 ns removal fast, +0.227 ns slow; shift mode +0.043 ns fast | the same |
| Capture loop single-cycle | 6.25 ns at both corners | setup +0.270 ns from the controller and +0.174 ns into it at the slow corner; hold +0.156 ns fast (`make eco_timing_routed`) | +0.269, +0.266, +0.156 ns |
| Carrier-offset estimator's CORDIC | within 0.1 kHz | 0.063 kHz worst over 27 octaves of `max(\|Sr\|, \|Si\|)`, 20,000 random angles each (`make cordic`) | 2.45 kHz worst, 12 of 27 octaves over (`make cordic_before_fails`) |
| `STATUS3` on weak packets | within 3 kHz, bit-exact with the model | seven weak packets in `long_offset`, every estimate bit-exact; worst error 2.55 kHz, CORDIC share at most 0.032 kHz | the run stops at the first weak packet (CORDIC share 0.107 kHz) |
| Throughput | `symbol_cycles` <= 1280 | 1280 | 1280 |
| Power of the workload | within 1% of 53.3 mW | 53.30 mW (53.299; clock 20.4 mW), +0.005% | 53.30 mW (53.296) |
| Bench | every run BENCH PASS | 12 of 12 pass (16 items) on the patched sources | 12 of 12 |
| Coverage | 90% of lines and branches | 97.7% of lines (1,664 of 1,704), 94.1% of branches (714 of 759); no line or branch of the patch among the uncovered ones | 97.6%, 93.9% |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20; survivors 28, 94 and 98 | the same survivors |
| Control outputs known after reset | none unknown | none unknown in 2,000 cycles on the patched RTL (`make eco_xcheck`) | none |
| Equivalence | routed netlist equal to the RTL | the ECO's routed netlist equal to the patched RTL in two proofs, both EQUIVALENT (`make eco_equiv_routed`); sign-off's `equiv` 6 of 6 and `rtl` 7 of 7 | equal |
| ECO size | own goals from the cone of 882 cells | 1,224 cells added (685 of the cone, 539 of the repair; at most 1,764), 614 removed (at most 882), 0 moved (at most 0), 0 resized, 2,523 nets rerouted (at most 3,528) | - |
| Frozen layout | ports, pins, pin order, outline, clock tree, placement kept | 7 of 7, 0 changes each; the 614 swept cells under `except` | - |
| Cells | about 110,000 (planned) | 75,717 after synthesis of the patched RTL; cell area 1,798,180 um², 69.0% of the core | 75,412; 1,792,783 um², 68.8% |
| Outline | 1.6:1; die 3,149,000 to 3,165,000 um² | unchanged: 2250.72 x 1406.16 um (3,164,872 um²) | the same |
| Scan | 16 chains, 15 on `clk_core`, one on `hclk` | unchanged flops and order; every chain shifts in the ECO's routed hand-off netlist (`make eco_scan_shift_routed`) and in the placed netlist, which the ECO does not change (`make scan_shift`); shift hold +0.043 ns | the same |
| Clock insertion, skew | <= 2.7 ns, <= 0.6 ns | 2.502, 0.407 ns slow; 1.164, 0.212 ns fast, both modes (`make eco_check_clocks`) | the same |
| Port registers against the mean arrival | within 0.5 ns | 0.117 ns slow, 0.064 ns fast (shift mode 0.149, 0.072 ns) | 0.117, 0.064 ns |
| Memory clocks ahead of their read registers | every `A_CLK` no later | 0.464 to 0.550 ns ahead slow, 0.170 to 0.221 ns fast | the same |
| Clock-path slew at every tree pin | <= 0.15 ns | worst 0.139 ns slow, 0.089 ns fast, `hclk` 0.065 ns; sign-off's clock-pin slew at typical 59.1 ps | the same |
| Static IR drop | <= 3% per rail | 0.133% VDD, 0.172% VSS | the same |
| Current density | the technology LEF's DC limits | worst 0.239 of the limit (VSS Metal1), every supply segment (`make eco_check_current`) | 0.239 |
| DRC, LVS, antennas | clean | 0 DRC violations, LVS clean (memories as black boxes), antennas clean | clean |
| Router | no violation, no unrouted net | 0, 0 and 0 antenna violations (`make eco_check_routed`) | 0 and 0 |
| Hand-off views | LEF equal to release 1.2's, Liberty within 20 ps of the routed timing | the ECO's LEF equals `views/bbrx.lef` byte for byte; the ECO's Liberty views equal `views/eco/` and are within 2 ps of the routed timing at each corner (`make eco_check_views`) | 3 of 3 rebuilt, within 2 ps |

## Open items

* **Setup at the slow corner misses on five registers of the ECO: -0.176 ns** (`y_q[17]`; also `y_q[16]` -0.132, `x_q[17]` -0.109, `x_q[16]` -0.066, `y_q[15]` -0.052 ns), listed in `signoff/pending` as `bbrx_eco:slack`, so the ECO's layout is not signed off. In release 1.2 the same register had +0.300 ns. Each path runs from a CORDIC register through the base layout's micro-rotation adder, which the ECO reuses, into three new cells before the register, where release 1.2 had two; on the worst path the new cells take 0.48 ns against 0.34, and two inverters that the ECO's repair put on the register's inverted output, which now also feeds new cells, add 0.17 ns. The repair on extracted wires, with the base layout held, found no step that gained. Five ECO layouts were built, each from a reading of the failing paths (-2.14, -0.77, -0.32, -0.48 and -0.18 ns; `runs/signoff-sixth.rst`). Not tried: rebuilding the last cells with the late carry as a mux select, or sizing base cells on the five paths, which the `cells_moved` goal and the frozen placement would have to allow.
* The carrier-offset estimate on the weakest packets is limited by the rounding of the autocorrelator input, not by the CORDIC: 2.55 kHz worst in the bench against the 3 kHz bound. A packet decided late in its short training (161 samples in) gave an estimate 62 kHz off, with release 1.2 and with the ECO; the specification's bound covers decisions up to 95 samples in, and no run checks a late decision (`runs/bench.rst`).
* The ECO's CI and `make signoff` leave out the base layout's own equivalence run and views check: the base layout is release 1.2's byte for byte (`make check_base`, SHA-256 1949bc15d371...), whose routed netlist was proved equal to the RTL and whose views were checked in that release; the base configuration's `rebuilt` check runs on it in every `make signoff`.
* A direct proof of the ECO's routed netlist against the patched RTL with registers unpaired had not decided after 15 minutes and was stopped; the two proofs that `make eco_equiv_routed` runs (patched netlist against the patched RTL, routed netlist against the patched netlist with registers paired by name) stand in for it. All proofs hold `scan_en` low.
* The ungated registers that hold constant data in the workload are the largest power cause left (994 of the 2,158 ungated `clk_core` registers, 6.86 mW of flop power; `runs/power-breakdown-1.2.rst`). The RTL stays frozen.
* Hold at the fast corner is +0.043 ns on a BIST input of the reorder buffer, and the closest clock pin is 11 ps inside the 0.15 ns slew limit at the slow corner (`clk_core_tap_1_1/A`). Both are release 1.2's, unchanged by the ECO.
* Skew at the slow corner is 0.407 ns as the specification defines it; with the early derate on the earliest register it is 0.607 ns, which the specification leaves to the timing checks.
* Sign-off's register check proves 14,593 of 15,986 registers of the ECO and rests the other 1,393 compare points on 20,000 random cycles; the project's proofs cover them through what they reach. Both hold `scan_en` low.
* Three mutants survive (28, 94 and 98, registers without reset that no in-specification stimulus shows); `runs/bench.rst` lists them with the bench's other known weaknesses.
* The block is built and signed off at one channel; two and three channels are synthesized only (`runs/synth-channels.rst`).
* The memory clock lead is modelled in the placed timing only: detailed placement's own repair does not read it (reason in `constraints/bbrx_placed.sdc`).
* The routed timing and the hand-off views run in OpenROAD, since the router's own extraction read hold and setup too well and its timing-model writer leaves out some exceptions (`tools/README.rst`).
* The shift simulations have no cell delays, so they show the chains' order and connection, not shift timing, which sign-off's shift mode checks.

## Current release

Release 1.4 is in progress. It cuts the functional ECO of release 1.3 again to close that release's setup miss, and its figures are not known yet.

Release 1.3 (commit fcaa74b) is the layout that the targets table describes. It changes one function of release 1.2 by a functional ECO on its routed layout: the carrier-offset estimator's vectoring CORDIC now scales a weak vector up to 14 bits before its micro-rotations. Pins, outline, clock tree and the place of every cell of release 1.2 are kept. The ECO's layout is not signed off. Sign-off's verdict is SIGNOFF OPEN, because five estimator registers miss setup at the slow corner by up to 0.176 ns (see Open items). Release 1.2 (commit 9695f6b) is the last release signed off. `doc/release_history.rst` gives every release with its commit, verdict and run record, and `doc/integration.rst` the hand-off notes.

## Building and testing

You need the tools named in `tools/README.rst` (synthesis, place and route, simulation, equivalence), OpenROAD and KLayout, and the sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS signs the block off. `tools/README.rst` also gives the tools' versions and which tool runs each step.

The test command is `make ci`. It runs sign-off's source checks on the base and patched sources, the CORDIC and reset checks, the base flow at full size through routing with its timing and layout checks, and the ECO with its routed check and equivalence. A run of a0ede97 took 24 minutes (1,433 s) on this machine with 24 of 24 steps passing, with no other run on the machine and routing on eight cores.

The whole sign-off is `make signoff`, which builds both layouts and their views, runs the sign-off command and the project's own checks, and fails unless the verdict is SIGNOFF PASS and every own check passes. In the release 1.3 run (a clean clone of 17b168d with an empty `build/`) it took 83 minutes on this machine.

*Building and checking the block* (`doc/building.rst`) gives the CI steps, the own checks, every make target, the build folder and the repository layout.
