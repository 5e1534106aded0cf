# Changde-BBRX

Changde-BBRX is the receive baseband of a DSRC chip: an 802.11p receiver for radios with two antennas each, sampled at 20 MS/s. For each radio (channel) it finds packets, keeps correlating during a packet so that it can restart on a later packet that is stronger by a programmable margin, and delivers the 52 used subcarriers of every OFDM symbol to the demapper, combined over both antennas by maximal-ratio combining.

The block at its planned size is `bbrx_2ch`: two channels and eight SRAM macros, about 150,000 synthesized cells, hardened as one flat block in IHP SG13G2 at 160 MHz. Release 2.0 hands it off. Its RTL is release 1.4's with `derivative/pointer_backoff.patch` (a decision takes the back-off of its own cycle for its read pointer, as the interface specification states) and `derivative/bbrx_2ch.patch` (top renamed, `CHANNELS` = 2), applied to a copy; `rtl/` stays frozen. Release 1.4, the one-channel block `bbrx` with four macros, stays buildable and signed off (section below).

![Routed layout of bbrx_2ch](doc/layout_2ch.png)

The routed layout of release 2.0 (signal wires shown, supplies hidden): channel 0's band to the north and channel 1's to the south, each with its preamble buffers in the west and its reorder buffer and channel-estimate store in the east, ADC pins on the west edge and demapper and MAC pins on the east edge beside each band, AHB, BIST, scan, `hclk` and resets on the south edge, and `clk_core` at the north-east corner.

## Release 2.0: targets and results

The layout is built by the flow of af23fbf. The figures come from the release run in a clean clone of 1bd57f7 with an empty `build/` (`make 2ch_route 2ch_gds 2ch_timing_routed 2ch_views`, then `signoff run signoff/bbrx_2ch.toml --record -j 6` alone on the machine, then the project's own checks), recorded in `runs/release-2.0.rst` and `runs/signoff.csv` (rows `bbrx_2ch`), unless a row names another run. 1bd57f7 differs from af23fbf only in the committed views and the pending list, so the clone's flow ran on af23fbf's sources and the views were committed from it before sign-off.

| Target | Specification | Release 2.0, release run of 1bd57f7 |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 30 passed (frozen, levels, faults, record not applicable), 2 h 1 min at six jobs, peak 44.8 GB of the machine's 47 GB (`runs/release-2.0.rst`) |
| Project's own checks | all pass | current density, routed check, layout check and four-state check pass; the clock check fails at the slow corner (insertion, slew; below); the routed equivalence run did not decide in 15 minutes and the views check and routed scan shift were not run on this layout (open items) |
| Core clock, setup | 6.25 ns, WNS >= 0 | +0.066 ns slow, +1.824 ns typical, +2.274 ns fast; shift mode +2.474 ns slow |
| Hold | >= 0 | +0.118 ns fast, +0.350 ns slow, the same in shift mode |
| Capture loop of each channel | single-cycle at both corners | setup +0.306 ns into the controller and +0.318 ns from it at the slow corner, hold +0.133 ns at the fast, worst over both channels (`make 2ch_timing_routed` in the release run, `runs/clock-tree-2ch.rst`) |
| Clock insertion | <= 2.7 ns (aim 2.5 ns) at every corner and mode | 2.721 ns at worst, 2.402 ns on average at the slow corner (**over by 21 ps**), 1.345 ns at the fast; the first pass had 3.202 ns (`make 2ch_check_clocks` on the development build's identical layout) |
| Clock skew, port registers, memories | skew <= 0.6 ns; port registers within 0.5 ns of their band's mean; every `A_CLK` ahead of its read registers | 0.480 ns slow, 0.290 ns fast; port registers within 0.188 ns; every `A_CLK` 0.563 ns or more ahead at the slow corner, 0.225 ns at the fast |
| Clock-path slew | <= 0.15 ns at every tree pin | 0.185 ns at worst at the slow corner, **14 pins over** on seven nets; 0.140 ns at the fast corner; sign-off's clock-pin slew 57 ps at the typical corner |
| Back-off of the pointer load | one back-off per decision (interface, Configuration and commands) | the directed case loads a new `backoff` in each cycle from s-1 to s+6, at one and two channels, bit-exact with the model; `reset_min` passes seeds 1 to 40 at both channel counts (`runs/bench-backoff.rst`) |
| Bench, coverage, mutants | every run BENCH PASS; 90% of lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs, `symbol_cycles` 1280; 97.65% and 93.94%; 29 of 30 and 16 of 20 (five survivors, open items); gate-level runs 24 of 24 |
| Equivalence | routed netlist equal to the RTL | sign-off's `equiv` 6 of 6 and `rtl` 7 of 7 (2,749 of 97,206 compare points on random cycles) |
| Power of the workload | measured | 130.81 mW, clock network 66.41 mW (first pass 90.25 mW) |
| Static IR drop, current density | <= 3% per rail; the technology LEF's DC limits | 0.171% (2.05 mV); worst 0.238 of the current limit (`make 2ch_check_current`) |
| Cells, area | about 150,000 synthesized | 154,022 synthesized with the back-off fix, 31,524 flip-flops; 202,198 placed; cell area 3,765,477 um², 71.8% of the core |
| Outline | 6,241,600 to 6,274,000 um² (locked goal) | 3167.04 x 1980.72 um, 6,273,019 um², held by fixed rows and sites |
| DRC, LVS, antennas, router | clean | 0 DRC violations, LVS clean (memories as black boxes), antennas clean, 0 router violations |
| Hand-off views | rebuilt equal to the committed ones | `views/2ch` (LEF, slow and fast Liberty), sign-off's `rebuilt` 3 of 3 |
| Scan, spares | 16 chains; no spare cells | 16 chains with every flip-flop on one in the routed layout; no spare cells (`doc/integration.rst`) |

## Open items

* Clock insertion is 2.721 ns at the slow corner, 21 ps over the limit, and 14 clock pins on seven nets are up to 35 ps over the slew limit, at region leaves whose stage buffers straddle the second memory strip and on two H-tree branches. The ladders are set on estimated wires; a pass on extracted wires and twin drivers for those leaves were not tried. Both are listed in `signoff/pending` (`runs/clock-tree-2ch.rst`).
* The project's routed equivalence (`make 2ch_equiv_routed`) did not decide within 15 minutes on this layout, since the tree copies the clock gates (826 copies); sign-off's equivalence checks passed. CI leaves it and the derivative's mutants to the release run.
* The views check and the routed scan shift were not run on the released layout.
* Five mutants survive at two channels (7, 99, 104, 106 and 107); none got a new test, and the reasons are in `runs/bench-backoff.rst`.
* The workload power rose to 130.81 mW with the tree by regions (clock network 66.41 mW); it was not cut.
* Release 1.4's RTL keeps the back-off difference (section below and `doc/integration.rst`).
* The memory clock lead is modelled in the placed timing only, the routed timing and the hand-off views run in OpenROAD (`tools/README.rst`), and the shift simulations have no cell delays.

## Release 1.4 (one channel)

Release 1.4 is the block `bbrx` at one channel with four macros, a functional ECO of release 1.2's routed layout that makes the carrier-offset estimator's vectoring CORDIC scale a weak vector up to 14 bits. Its release run (clean clone of f15e09f) gave SIGNOFF PASS with 31 checks passed, and every one of its 22 own check steps passed: setup +0.050 ns at the slow corner, hold +0.043 ns at the fast, insertion 2.502 ns, skew 0.407 ns, 53.30 mW at the workload, views in `views/` and `views/eco/` (`runs/signoff-seventh.rst`). Its layout still rebuilds byte for byte (`make check_base`, and the ECO's DEF at SHA-256 c36449952bad... after every flow change of release 2.0). One difference from the interface specification is open in it: a core load of a new `backoff` from the live strobe to five cycles later reaches the window bounds but not the read pointer (`make backoff_before_fails`; `reset_min` fails at 5 to 6 of 40 seeds, not at seed 1, which sign-off runs). `doc/release_history.rst` gives every release with its commit, verdict and run record, and `doc/integration.rst` the hand-off notes of both blocks.

## Building and testing

You need the tools named in `tools/README.rst` (synthesis, place and route, simulation, equivalence), OpenROAD and KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS signs a block off. `tools/README.rst` also gives the tools' versions and which tool runs each step.

The test command is `make ci`. It runs sign-off's source checks, the CORDIC, back-off and reset checks, release 1.4's flow at full size through routing with its timing and layout checks and the ECO with its routed check and equivalence; beside them, on cores of its own, the derivative through routing and its closing repair with its early sign-off, routed checks and source checks (bench and coverage). A clean-clone `.ci/run` of 25a29d5 with an empty home, alone on the machine, passed 35 of 35 steps in 50 minutes (3,005 s), over the 30-minute aim: the derivative's side, with its closing repair and its bench and coverage now running in full, sets the time; later commits change only records and documents.

`make 2ch_<target>` runs a target on the derivative in `build/2ch`; the release run's commands are in *Building and checking the block* (`doc/building.rst`), which also gives the CI steps, the own checks, every make target and the repository layout. Release 1.4's whole sign-off is `make signoff`.
