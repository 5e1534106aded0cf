# Changde-BBRX

Changde-BBRX is the receive baseband of a DSRC chip: an 802.11p receiver for radios with two antennas each, sampled at 20 MS/s. For each radio (channel) it finds packets, keeps correlating during a packet so that it can restart on a later packet that is stronger by a programmable margin, and delivers the 52 used subcarriers of every OFDM symbol to the demapper, combined over both antennas by maximal-ratio combining.

Two blocks are built from the same RTL in `rtl/`, each hardened flat in IHP SG13G2 at 160 MHz. `bbrx_2ch`, the block at its planned size, has two channels and eight SRAM macros, about 155,000 synthesized cells; release 2.2 hands it off. `bbrx` has one channel and four macros; release 1.6 hands it off. The RTL mends four faults of releases 1.4 and 2.0 (a search window of zero scores synced, `GSTATUS[0]` rose late after a fabric reset, the carrier-offset estimate of a restart 10 us into a packet was measured partly over the earlier short training, and release 1.4's read pointer missed a back-off loaded just before a decision). The derivative's sources are `rtl/` with `derivative/bbrx_2ch.patch` (top renamed, `CHANNELS` = 2) applied to a copy.

![Routed layout of bbrx_2ch](doc/layout_2ch.png)

The routed layout of release 2.2 of `bbrx_2ch` (signal wires shown, supplies hidden): channel 0's band to the north and channel 1's to the south, each with its preamble buffers in the west and its reorder buffer and channel-estimate store in the east, ADC pins on the west edge and demapper and MAC pins on the east edge beside each band, AHB, BIST, scan, `hclk` and resets on the south edge, and `clk_core` at the north-east corner.

## Release 2.2 (`bbrx_2ch`): targets and results

Release 2.2 is not signed off: sign-off gives SIGNOFF PASS and every target below is met, but the project's own proof of the routed netlist against the RTL stops undecided (open items).

The layout is built by the flow of d771592, which ends at the closing repair since 620ff25, and its views were committed as 36cfda6. The figures come from `signoff run signoff/bbrx_2ch.toml --record -j 6` in the development build at 620ff25, alone on the machine (`runs/signoff.csv`, rows `bbrx_2ch`), unless a row names another run. The run record is "Clock-path slew round the memory rows" (`runs/clock-slew.rst`).

| Target | Specification | Release 2.2, sign-off run at 620ff25 |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 30 passed (frozen, levels, faults, record not applicable), 6,632 s at six jobs alone on the machine |
| Project's own checks | all pass | clock check and its failing runs, routed check, routed layout check, four-state check, views check (0 of 2,204 figures off at each corner), routed scan shift (0 mismatches over 16 chains) and current density pass (`make 2ch_<check>` on `route_close.def`); the routed netlist's own proof did not decide in its 30 minutes (931 compare points open; open item); the failing runs of the other checks on bad inputs were not run at two channels |
| Core clock, setup | 6.25 ns, WNS >= 0 | +0.155 ns slow, +1.904 ns typical, +2.265 ns fast; shift mode +2.703 ns slow |
| Hold | >= 0 | +0.073 ns fast, +0.188 ns slow, +0.074 ns fast in shift mode |
| Capture loop of each channel | single-cycle at both corners | setup +0.262 ns from the controller and +0.389 ns into it at the slow corner, hold +0.160 ns at the fast (`make 2ch_timing_routed`) |
| Clock insertion | <= 2.7 ns (aim 2.5 ns) at every corner and mode | 2.561 ns at worst, 2.398 ns on average at the slow corner, 1.206 ns at the fast (`make 2ch_check_clocks`) |
| Clock skew, port registers, memories | skew <= 0.6 ns; port registers within 0.5 ns of their band's mean; every `A_CLK` ahead of its read registers | 0.365 ns slow, 0.176 ns fast; port registers within 0.158 ns of their band's mean in both modes; every `A_CLK` 0.543 ns or more ahead at the slow corner |
| Clock-path slew | <= 0.15 ns at every tree pin | 0.127 ns at worst at the slow corner and 0.090 ns at the fast, no pin over in either mode (`make 2ch_check_clocks`); sign-off's clock-pin slew 46.6 ps at the typical corner |
| Mended faults | each case fails with its fault put back and passes on the RTL | the 4 cases pass at two channels (`make faults`), as at one and three, and each fails with its fault put back (`make faults_before_fail`, at one channel) |
| Bench, coverage, mutants | every run BENCH PASS; 90% of lines and branches; 26 of 30 and 14 of 20 | 16 of 16 bench items; 97.65% and 94.07%; 29 of 30 and 16 of 20 (five survivors, open item); gate-level runs 24 of 24 |
| Equivalence | routed netlist equal to the RTL | sign-off's `equiv` 6 of 6 and `rtl` 7 of 7; the project's own proof INCONCLUSIVE (open item) |
| Power of the workload | measured | 127.35 mW, clock network 62.81 mW (release 2.1: 130.45 mW and 65.80 mW) |
| Static IR drop, current density | <= 3% per rail; the technology LEF's DC limits | 0.144% (1.73 mV); worst 0.252 of the current limit (`make 2ch_check_current` on this run's drop analysis) |
| Cells, area | about 150,000 synthesized | 155,296 synthesized, 31,526 flip-flops; 197,749 placed; cell area 3,738,918 um², 71.4% of the core |
| Outline | 6,241,600 to 6,274,000 um² | 3167.04 x 1980.72 um, 6,273,019 um², as release 2.0, held by fixed rows and sites |
| DRC, LVS, antennas, router | clean | 0 DRC violations, LVS clean (memories as black boxes), antennas clean, 0 router violations |
| Hand-off views | rebuilt equal to the committed ones | `views/2ch` (LEF, slow and fast Liberty), sign-off's `rebuilt` 3 of 3 |

## Release 1.6 (`bbrx`): targets and results

![Routed layout of bbrx](doc/layout.png)

The routed layout of release 1.6: the preamble strip in the west of the channel band and the FFT buffer and channel-estimate store in the east, ADC pins on the west edge, demapper and MAC pins on the east edge, AHB, BIST, scan, `hclk` and resets on the south edge, and `clk_core` at the north-east corner.

Release 1.6 is not signed off: sign-off gives SIGNOFF PASS and every target below is met, but the project's own proof of the routed netlist against the RTL stops undecided, so `make signoff` fails (open items).

The layout is built by the flow of d771592, and its views were committed as a32302d. The figures come from `make signoff SIGNOFF_FLAGS="--record -j 6"` on that layout in the development build at bbb1927 (`runs/signoff.csv`, rows `bbrx`), which ran the sign-off command and then the project's own checks, unless a row names another run. The run record is "Clock-path slew round the memory rows" (`runs/clock-slew.rst`).

| Target | Specification | Release 1.6, `make signoff` at bbb1927 |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 30 passed (frozen, levels, faults, record not applicable), 3,493 s at six jobs beside the derivative's routing, views and own checks; `make signoff` 5,846 s |
| Project's own checks | all pass | 21 of the 22 check steps of `make signoff` pass: current density, clocks, layout (placed and routed), scan shift (placed and routed netlists), routed check, four-state check, views check, CORDIC and mended faults, each with its failing run; the routed netlist's own proof did not decide in its 30 minutes (404 compare points open; open item) |
| Core clock, setup | 6.25 ns, WNS >= 0 | +0.301 ns slow, +1.996 ns typical, +2.334 ns fast; shift mode +2.820 ns slow |
| Hold | >= 0 | +0.074 ns fast, +0.250 ns slow, +0.074 ns fast in shift mode |
| Capture loop | single-cycle at both corners | setup +0.580 ns into the controller and +0.569 ns from it at the slow corner, hold +0.176 ns at the fast (`make timing_routed`) |
| Clock insertion | <= 2.7 ns (aim 2.5 ns) at every corner and mode | 2.169 ns at worst, 2.040 ns on average at the slow corner, 1.006 ns at the fast (`make check_clocks`) |
| Clock skew, port registers, memories | skew <= 0.6 ns; port registers within 0.5 ns of the mean; every `A_CLK` ahead of its read registers | 0.204 ns slow, 0.102 ns fast; port registers within 0.126 ns; every `A_CLK` 0.481 ns or more ahead at the slow corner, 0.213 ns at the fast |
| Clock-path slew | <= 0.15 ns at every tree pin | 0.106 ns at worst at the slow corner and 0.064 ns at the fast, no pin over in either mode (`make check_clocks`); sign-off's clock-pin slew 46.8 ps at the typical corner |
| Mended faults | each case fails with its fault put back and passes on the RTL | 4 cases at one, two and three channels pass (`make faults`), each fails with its fault put back (`make faults_before_fail`) |
| Bench, coverage, mutants | every run BENCH PASS; 90% of lines and branches; 26 of 30 and 14 of 20 | 16 of 16 bench items, `symbol_cycles` 1280; 97.65% and 94.20%; 28 of 30 and 18 of 20 (four survivors, open item); gate-level runs 24 of 24 |
| Equivalence | routed netlist equal to the RTL | sign-off's `equiv` 6 of 6 and `rtl` 7 of 7; the project's own proof INCONCLUSIVE (open item) |
| Power of the workload | measured | 62.72 mW, clock network 29.39 mW (release 1.5: 61.45 mW and 28.08 mW) |
| Static IR drop, current density | <= 3% per rail; the technology LEF's DC limits | 0.144% (1.73 mV); worst 0.211 of the current limit (`make check_current`) |
| Cells, area | about 75,000 synthesized at one channel | 75,241 synthesized, 15,931 flip-flops; 103,356 placed; cell area 1,908,462 um², 72.5% of the core |
| Outline | 3,149,000 to 3,165,000 um² (locked goal) | 2250.72 x 1406.16 um, 3,164,872 um², as release 1.4, held by fixed rows and sites |
| DRC, LVS, antennas, router | clean | 0 DRC violations, LVS clean (memories as black boxes), antennas clean, 0 router violations |
| Hand-off views | rebuilt equal to the committed ones | `views/` (LEF, slow and fast Liberty), sign-off's `rebuilt` 3 of 3 |


## Open items

* The derivative's placed design misses setup by 0.154 ns with estimated wires and an ideal clock (listed in `signoff/pending` as `timing_placed:bbrx_2ch`); its routed layouts meet after the closing repairs, release 2.2 by 155 ps at the slow corner.
* The project's own proof of each routed netlist against the RTL (`make equiv_routed`, `make 2ch_equiv_routed`) does not decide within its 30 minutes, because the tree copies the clock gates (404 compare points undecided for `bbrx` release 1.6, 931 for `bbrx_2ch` release 2.2), so neither block is signed off by the requirements' rule. Sign-off's `equiv` and `rtl` checks pass on both blocks. CI leaves these proofs to the whole sign-off.
* Surviving mutants: four at one channel (23, 28, 94, 98; `runs/faults-mend.rst`) and five at two channels (7, 99, 104, 106, 107), the same five in the runs of releases 2.0 (`runs/bench-backoff.rst`), 2.1 and 2.2; none got a new test. Two of the four at one channel and 104 at two channels are resets of registers written before they are read.
* The workload power of `bbrx` rose from 53.30 mW in release 1.2 to 62.72 mW in release 1.6 (clock network 20.40 to 29.39 mW) with the tree by regions; it was not cut.
* The pins of both blocks were placed afresh for the mended RTL in releases 1.5 and 2.1 (`bbrx`: 418 of 445 signal pins moved along their edges against release 1.2; `bbrx_2ch`: 523 of 558 against release 2.0), and the later layouts keep them, so a chip that took release 1.2 or 2.0 must take every pin position from the new LEF (`doc/integration.rst`).
* The memory clock lead is modelled in the placed timing only, the routed timing and the hand-off views run in OpenROAD (`tools/README.rst`), and the shift simulations have no cell delays.

## Earlier releases

Releases 1.0 to 1.5 of `bbrx` and 2.0 and 2.1 of `bbrx_2ch` are in `doc/release_history.rst`, each with its commit, verdict and run record. Releases 1.5, 2.0 and 2.1 are not signed off: 1.5 and 2.1 miss the clock-path slew limit, and 2.0 the clock insertion and clock-path slew limits. Releases 1.3 and 1.4 were functional ECOs on the routed layout of release 1.2. Their scripts and patches (`eco.mk`, `eco/`, `flow/eco_*.tcl`, `scripts/eco_*`, `signoff/bbrx_eco.toml`) and the derivative's back-off patch (`derivative/pointer_backoff.patch`) stay in the tree outside the build and CI; they run at commit 7f11e1c, the last commit that built them. The derivative's clock skew repair (`flow/route_skew.tcl`, release 2.1's last stage), which finds nothing to move on release 2.2's layout, stays in the tree outside the build and CI; it runs at commit fae3244.

## Building and testing

You need the tools named in `tools/README.rst` (synthesis, place and route, simulation, equivalence), OpenROAD and KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS signs a block off. `tools/README.rst` also gives the tools' versions and which tool runs each step.

The test command is `make ci`. It runs sign-off's source checks, the CORDIC check, the mended faults' cases at one to three channels with their failing runs, the four-state check, and `bbrx`'s flow at full size through routing with its early sign-off and its timing, layout, scan and routing checks; beside them, on cores of its own, the derivative through routing and its closing repairs with its early sign-off, routed checks and source checks (bench and coverage). The routed netlists' own equivalence runs and the derivative's mutants are left to the whole sign-off. A clean-clone `.ci/run` of 937cfc2 with an empty home, alone on the machine, passed 27 of 27 steps in 35 minutes (2,070 s), over the 30-minute aim; it rebuilt both released routed DEFs byte for byte (`route_eco.def` of `bbrx`, SHA-256 7781129a2750..., and `route_close.def` of `bbrx_2ch`, SHA-256 ed68151690d7...). Later commits change only records and documents.

`make signoff` is `bbrx`'s whole sign-off with the project's own checks. `make 2ch_<target>` runs a target on the derivative in `build/2ch`; its release commands are in *Building and checking the block* (`doc/building.rst`), which also gives the CI steps, the own checks, every make target and the repository layout.
