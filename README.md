# Changde-BBRX

Changde-BBRX is the receive baseband of a DSRC chip: an 802.11p receiver for radios with two antennas each, sampled at 20 MS/s. For each radio (channel) it finds packets, keeps correlating during a packet so that it can restart on a later packet that is stronger by a programmable margin, and delivers the 52 used subcarriers of every OFDM symbol to the demapper, combined over both antennas by maximal-ratio combining. It is hardened as one flat block in IHP SG13G2 at 160 MHz and built with one channel (`CHANNELS` = 1; `runs/synth-channels.rst`).

![Routed layout](doc/layout.png)

The routed block of release 1.4 (signal wires shown, supplies hidden): the preamble buffers in the west, the reorder buffer and channel-estimate store in the east, ADC ports on the west edge, demapper and MAC ports on the east edge, AHB, BIST and scan along the south edge and the core clock at the north-east corner.

## Targets and results

Release 1.4 is a functional ECO on the routed layout of release 1.2, the last release signed off before it. Its figures come from `make signoff SIGNOFF_FLAGS=--record` in a clean clone of f15e09f with an empty `build/` (the "release 1.4 run"), recorded in `runs/signoff-seventh.rst` and `runs/signoff.csv` (rows `bbrx_eco`). That run rebuilt release 1.2's routed layout byte for byte, made the ECO on it and ran sign-off on the ECO's layout. Release 1.2's column repeats its release run (clean clone of 37621fb, `runs/signoff-fifth.rst`). The RTL of the base layout is frozen at 2fd5406, and the ECO's RTL is that RTL with `eco/cordic_scale_up.patch`.

| Target | Specification | Release 1.4 (ECO), release 1.4 run, f15e09f | Release 1.2, 37621fb |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 31 passed (levels, faults and record not applicable); the release run SIGNOFF PASS, 32 passed. The base configuration's `--only lock,design,rebuilt` on the base layout: 3 of 3 passed | SIGNOFF PASS, 30 passed; the release run SIGNOFF PASS, 31 passed |
| Project's own checks | all pass | 22 of 22 steps pass (each check with its run on a bad input, on the ECO's layout where a check reads a layout) | 17 of 17 |
| Core clock, setup | 6.25 ns, WNS >= 0 | +0.050 ns slow (`u_mrc`, outside the ECO), the ECO's registers +0.091 ns at worst (`x_q[16]`); +2.348 ns fast | +0.050 ns slow, +2.348 ns fast |
| Hold | >= 0 | +0.043 ns fast, +0.226 ns slow; shift mode +0.043 ns fast | the same |
| Capture loop single-cycle | 6.25 ns at both corners | setup +0.269 ns from the controller and +0.264 ns into it at the slow corner; hold +0.156 ns fast (`make eco_timing_routed`) | +0.269, +0.266, +0.156 ns |
| Carrier-offset estimator's CORDIC | within 0.1 kHz | 0.063 kHz worst over 27 octaves of `max(\|Sr\|, \|Si\|)`, 20,000 random angles each (`make cordic`) | 2.45 kHz worst, 12 of 27 octaves over (`make cordic_before_fails`) |
| `STATUS3` on weak packets | within 3 kHz, bit-exact with the model | seven weak packets in `long_offset`, every estimate bit-exact; worst error 2.55 kHz | the run stops at the first weak packet |
| Throughput | `symbol_cycles` <= 1280 | 1280 | 1280 |
| Power of the workload | within 1% of 53.3 mW | 53.30 mW (53.298; clock 20.4 mW), +0.003% | 53.30 mW (53.296) |
| Bench, coverage, mutants | every run BENCH PASS; 90% of lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs on the patched sources; 97.7% of lines, 94.1% of branches; 29 of 30 and 18 of 20 (survivors 28, 94, 98) | 12 of 12; 97.6%, 93.9%; the same survivors |
| Equivalence | routed netlist equal to the RTL | the ECO's routed netlist equal to the patched RTL in two proofs, both EQUIVALENT (`make eco_equiv_routed`); sign-off's `equiv` 6 of 6 and `rtl` 7 of 7 | equal |
| ECO size | own goals from the new logic (761 cells, 225 isolation buffers) | 1,083 cells added (at most 1,970), 386 removed (at most 761), 0 moved, 0 resized, 2,138 nets rerouted (at most 3,940) | - |
| Frozen layout | ports, pins, pin order, outline, clock tree, placement kept | 7 of 7, 0 changes each; the 386 swept cells under `except` | - |
| Cells, area | about 110,000 (planned) | 75,717 after synthesis of the patched RTL; cell area 1,799,164 um², 69.0% of the core | 75,412; 1,792,783 um², 68.8% |
| Outline | 1.6:1; die 3,149,000 to 3,165,000 um² | unchanged: 2250.72 x 1406.16 um (3,164,872 um²) | the same |
| Scan | 16 chains, 15 on `clk_core`, one on `hclk` | unchanged flops and order; every chain shifts in the ECO's routed netlist (`make eco_scan_shift_routed`) | the same |
| Clocks | insertion <= 2.7 ns, skew <= 0.6 ns, port registers within 0.5 ns, every `A_CLK` no later than its read registers, slew <= 0.15 ns | 2.502 and 0.407 ns slow, 1.164 and 0.212 ns fast; port registers within 0.117 ns; `A_CLK` 0.464 to 0.550 ns ahead; slew 0.139 ns worst (`make eco_check_clocks`) | the same |
| Static IR drop, current density | <= 3% per rail; the technology LEF's DC limits | 0.133% VDD, 0.172% VSS; worst 0.239 of the limit (`make eco_check_current`) | the same |
| DRC, LVS, antennas, router | clean | 0 DRC violations, LVS clean (memories as black boxes), antennas clean, 0 router violations and unrouted nets | clean |
| Hand-off views | LEF equal to release 1.2's, Liberty within 20 ps of the routed timing | the ECO's LEF equals `views/bbrx.lef` byte for byte; `views/eco/` Liberty rebuilt equal and within 2 ps of the routed timing (`make eco_check_views`) | 3 of 3 rebuilt, within 2 ps |

## Open items

* 18 of the 37 micro-rotation registers of the ECO have no cut whose new logic stays off the micro-rotation loop, so their data inputs are cut as in release 1.3 and their new tails read the step's sums, behind isolation buffers. They end at +0.091 ns at worst (`x_q[16]`), against +0.354 ns on that register in release 1.2 (`runs/signoff-seventh.rst`).
* To keep five base nets within the fanout limit of eight, one base load each (2.6 to 5.2 ns of setup slack, two of them scan data inputs) was moved behind an isolation buffer. No base cell moved or changed size.
* The ECO's cut is found by simulation on 94,208 random patterns; the two proofs of `make eco_equiv_routed` (patched netlist against the patched RTL, routed netlist against the patched netlist with registers paired by name) stand behind it. A direct proof of the routed netlist against the patched RTL with registers unpaired had not decided after 15 minutes in release 1.3 and was not run again. All proofs hold `scan_en` low.
* The carrier-offset estimate on the weakest packets is limited by the rounding of the autocorrelator input, not by the CORDIC: 2.55 kHz worst in the bench against the 3 kHz bound. A packet decided late in its short training (161 samples in) gave an estimate 62 kHz off; the specification's bound covers decisions up to 95 samples in, and no run checks a late decision (`runs/bench.rst`).
* CI and `make signoff` leave out the base layout's own equivalence run and views check: the base layout is release 1.2's byte for byte (`make check_base`, SHA-256 1949bc15d371...), whose routed netlist was proved equal to the RTL in that release.
* The ungated registers that hold constant data in the workload are the largest power cause left (994 of the 2,158 ungated `clk_core` registers, 6.86 mW of flop power; `runs/power-breakdown-1.2.rst`). The RTL stays frozen.
* Hold at the fast corner is +0.043 ns on a BIST input of the reorder buffer, and the closest clock pin is 11 ps inside the 0.15 ns slew limit at the slow corner (`clk_core_tap_1_1/A`), both as in release 1.2. Skew at the slow corner is 0.407 ns as the specification defines it, 0.607 ns with the early derate on the earliest register.
* Sign-off's register check rests 1,390 of 49,064 compare points on 20,000 random cycles; the project's proofs cover them through what they reach.
* Three mutants survive (28, 94 and 98, registers without reset that no in-specification stimulus shows; `runs/bench.rst`).
* The bench's `reset_min` run at seeds other than 1 fails on release 1.4's RTL (7 of 40 seeds from 2 to 41): after a `CFG0` write that changes `backoff` within six cycles of a decision, the replay loads its read pointer with the back-off of the live strobe, where the specification and the model take the one of the decision cycle. Seed 1, which the bench runs, does not meet the case at one channel; the derivative's bench meets it at seed 1 (`runs/bench-2ch.rst`). A fix needs an RTL change (an ECO) or a change of the specification and the model; neither is made.
* The block is signed off at one channel. The two-channel derivative below is routed and judged once, not signed off.
* The memory clock lead is modelled in the placed timing only (`constraints/bbrx_placed.sdc`), the routed timing and the hand-off views run in OpenROAD (`tools/README.rst`), and the shift simulations have no cell delays.

## Two-channel derivative

`bbrx_2ch` builds release 1.4's function at `CHANNELS` = 2, with eight memories, as a flat block of its own (`make 2ch_<target>` in `build/2ch`, configuration `signoff/bbrx_2ch.toml`). Its RTL is a patched copy (`derivative/bbrx_2ch.patch`); `rtl/` is unchanged. It is not signed off: its first pass (`runs/first-pass-2ch.rst`) measured what sign-off takes at this size, and every miss is listed in `signoff/pending` (sign-off's under `bbrx_2ch:`, the project's clock check under `check_clocks:bbrx_2ch:`).

Figures of the first pass, from the flow of eb3f257 (`make 2ch_route 2ch_gds 2ch_timing_routed`) and the project's checks on its layout, unless a row names another run:

| Target | Specification | Derivative, first pass |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL (`signoff run signoff/bbrx_2ch.toml -j 6` at eb3f257): 25 passed; `record` failed (no row in `runs/signoff.csv` yet); bench, coverage, mutants and gate-level runs open on the `reset_min` miss; DRC, LVS, antennas, routing, equivalence, slack at every corner (+0.079 ns setup, +0.079 ns hold), IR drop (0.118%) and power (90.25 mW) passed |
| Sign-off's capacity (review item D1) | every check within the machine's memory and its time-out | every check finished at six cores in 1 h 53 min, peak 41.1 GB of the machine's 47 GB (DRC 6,770 s); at all cores the first run ran out of memory after 17 minutes. Fits, with little margin (`runs/first-pass-2ch.rst`) |
| Cells | about 150,000 synthesized, 180,000 to 185,000 placed with scan, tree and repair (plan) | 151,481 synthesized (149,159 without buffers and ties, 31,524 flip-flops; `make 2ch_synth`); 173,933 placed, 181,855 with the tree, 197,070 routed |
| Outline | 1.6:1 at 62% with scan flip-flops and eight macros | 3167.04 x 1980.72 um (6,273,019 um²), 62.0% at the start (`make 2ch_floorplan`) |
| Floorplan, pins, scan | channel bands, pins by edge and band, 16 chains | layout check 17 of 17 on the placed and 18 of 18 on the routed layout; all 31,524 flip-flops on a chain, no spare cells |
| Placed timing (slow, scan, gates, derates, uncertainty) | within about 5% of 6.25 ns before routing | clk_core +0.174 ns; 691 nets of channel cells span both bands (`make 2ch_timing_placed 2ch_check_layout`) |
| Core clock, setup and hold | WNS >= 0 | slow +0.079 / +0.312 ns, fast +2.146 / +0.079 ns (OpenROAD on sign-off's wire factors, `make 2ch_timing_routed`) |
| Capture loop of each channel | single-cycle at both corners | slow setup +0.353 ns worst, fast hold +0.173 ns, worst over both channels |
| Clock tree | insertion <= 2.7 ns (aim 2.4), skew <= 0.6 ns, slew <= 0.15 ns, port registers within 0.5 ns a band, `A_CLK` ahead | slow: insertion 3.202 ns worst, 2.864 ns mean (over), skew 0.521 ns, slew 0.257 ns at a leaf buffer with 20 pins over 0.15 ns (over), port registers within 0.168 ns in each band, every `A_CLK` 0.44 ns or more ahead; fast: all met but the slew (0.179 ns, 3 pins); the same in shift mode (the clock check's script on the routed layout, both modes and corners) |
| Router, antennas | clean | 0 router violations, 0 antenna violations, 0 unrouted nets |
| Equivalence | routed netlist equal to the RTL | the routed netlist equal to the derivative's RTL, EQUIVALENT with `scan_en` held low (`make 2ch_equiv_routed`, 57 s) |
| Bench at two channels | 12 runs at most, every run BENCH PASS | 11 of 12 pass; `reset_min` fails on the pointer load's back-off (open item above); `symbol_cycles` 1280 worst over both busy channels (`runs/bench-2ch.rst`) |
| CI | both designs side by side, aim 30 minutes | `.ci/run` on a clean clone of 624bcba with an empty home, alone on the machine: 33 of 33 steps passed (24 of release 1.4, 9 of the derivative) in 26 minutes (1,556 s); eb3f257 passed the same in 1,598 s beside the derivative's sign-off run |

![Routed layout of the derivative](doc/layout_2ch.png)

The derivative's routed layout (signal wires shown, supplies hidden): channel 0's band to the north and channel 1's to the south, each with its preamble buffers in the west and reorder buffer and channel-estimate store in the east, ADC pins on the west edge and demapper and MAC pins on the east edge beside each band, AHB, BIST, scan, `hclk` and resets on the south edge, `clk_core` at the north-east corner.

## Current release

Release 1.4 is the layout that the targets table describes, built by the flow and ECO stage of f15e09f. It changes one function of release 1.2 by a functional ECO on its routed layout: the carrier-offset estimator's vectoring CORDIC scales a weak vector up to 14 bits before its micro-rotations. Pins, outline, clock tree and the place and size of every cell of release 1.2 are kept. Its release run gave SIGNOFF PASS, and every one of the project's own checks passed. It replaces release 1.3, which made the same change but missed setup by 0.176 ns. `doc/release_history.rst` gives every release with its commit, verdict and run record, and `doc/integration.rst` the hand-off notes.

## Building and testing

You need the tools named in `tools/README.rst` (synthesis, place and route, simulation, equivalence), OpenROAD and KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS signs the block off. `tools/README.rst` also gives the tools' versions and which tool runs each step.

The test command is `make ci`. It runs sign-off's source checks on the base and patched sources, the CORDIC and reset checks, the base flow at full size through routing with its timing and layout checks, and the ECO with its routed check and equivalence; beside them, on cores of its own, the two-channel derivative through detailed routing with its early sign-off, routed checks, equivalence and source checks. A run of 624bcba took 26 minutes (1,556 s) on this machine with 33 of 33 steps passing, with no other run on the machine.

The whole sign-off is `make signoff`, which builds both layouts and their views, runs the sign-off command and the project's own checks, and fails unless the verdict is SIGNOFF PASS and every own check passes. In the release 1.4 run it took 77 minutes on this machine.

*Building and checking the block* (`doc/building.rst`) gives the CI steps, the own checks, every make target, the build folder and the repository layout.
