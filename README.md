# Changde-BBRX

Changde-BBRX is the receive baseband of a DSRC chip: an 802.11p receiver for radios with two antennas each, sampled at 20 MS/s. For each radio (channel) it finds packets, keeps correlating during a packet so that it can restart on a later packet that is stronger by a programmable margin, and delivers the 52 used subcarriers of every OFDM symbol to the demapper, combined over both antennas by maximal-ratio combining.

Two blocks are built from the same RTL in `rtl/`, each hardened flat in IHP SG13G2 at 160 MHz. `bbrx_2ch`, the block at its planned size, has two channels and eight SRAM macros, about 155,000 synthesized cells; release 2.1 hands it off. `bbrx` has one channel and four macros; release 1.5 hands it off. The new RTL mends four faults of releases 1.4 and 2.0 (a search window of zero scores synced, `GSTATUS[0]` rose late after a fabric reset, the carrier-offset estimate of a restart 10 us into a packet was measured partly over the earlier short training, and release 1.4's read pointer missed a back-off loaded just before a decision), and both layouts were made anew. The derivative's sources are `rtl/` with `derivative/bbrx_2ch.patch` (top renamed, `CHANNELS` = 2) applied to a copy.

![Routed layout of bbrx_2ch](doc/layout_2ch.png)

The routed layout of release 2.1 of `bbrx_2ch` (signal wires shown, supplies hidden): channel 0's band to the north and channel 1's to the south, each with its preamble buffers in the west and its reorder buffer and channel-estimate store in the east, ADC pins on the west edge and demapper and MAC pins on the east edge beside each band, AHB, BIST, scan, `hclk` and resets on the south edge, and `clk_core` at the north-east corner.

## Release 2.1 (`bbrx_2ch`): targets and results

Release 2.1 is not signed off: it misses the clock-path slew limit (below), so the project's clock check fails although the sign-off command gives SIGNOFF PASS.

The layout is built by the flow of f370ab8, whose last stage, the clock skew repair, keeps the fanout limit, and its views were committed as 6ba08d2. The figures come from `signoff run signoff/bbrx_2ch.toml --record -j 6` in the development build at 6ba08d2, alone on the machine (`runs/signoff.csv`, rows `bbrx_2ch`), unless a row names another run. The run record is "Mended faults of releases 1.4 and 2.0" (`runs/faults-mend.rst`).

| Target | Specification | Release 2.1, sign-off run at 6ba08d2 |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 30 passed (frozen, levels, faults, record not applicable), 6,310 s at six jobs alone on the machine (peak 42.1 GB in use) |
| Project's own checks | all pass | routed check, routed layout check, four-state check, views check (0 of 2,204 figures off at each corner), routed scan shift (0 mismatches over 16 chains) and current density (worst 0.227 of the limit, `make 2ch_check_current` on this run's drop analysis) pass; the clock check fails on slew alone (below); the routed netlist's own proof was not run on this layout (open item); the failing runs of these checks on bad inputs were not run at two channels |
| Core clock, setup | 6.25 ns, WNS >= 0 | +0.015 ns slow, +2.013 ns typical, +2.348 ns fast; shift mode +3.016 ns slow |
| Hold | >= 0 | +0.099 ns fast, +0.362 ns slow, +0.099 ns fast in shift mode |
| Capture loop of each channel | single-cycle at both corners | setup +0.221 ns into and from the controller at the slow corner, hold +0.145 ns at the fast (`make 2ch_timing_routed`) |
| Clock insertion | <= 2.7 ns (aim 2.5 ns) at every corner and mode | 2.622 ns at worst, 2.388 ns on average at the slow corner, 1.276 ns at the fast (`make 2ch_check_clocks`) |
| Clock skew, port registers, memories | skew <= 0.6 ns; port registers within 0.5 ns of their band's mean; every `A_CLK` ahead of its read registers | 0.387 ns slow, 0.223 ns fast; port registers within 0.116 ns of their band's mean in both modes; every `A_CLK` 0.538 ns or more ahead at the slow corner, 0.187 ns at the fast |
| Clock-path slew | <= 0.15 ns at every tree pin | 0.227 ns at worst at the slow corner, **8 pins over**; 0.176 ns at the fast corner, **2 pins over** (design review C18); sign-off's clock-pin slew 52 ps at the typical corner |
| Mended faults | each case fails with its fault put back and passes on the RTL | the 4 cases pass at two channels (`make faults`), as at one and three, and each fails with its fault put back (`make faults_before_fail`, at one channel) |
| Bench, coverage, mutants | every run BENCH PASS; 90% of lines and branches; 26 of 30 and 14 of 20 | 16 of 16 bench items; 97.65% and 94.07%; 29 of 30 and 16 of 20 (five survivors, open item); gate-level runs 24 of 24 |
| Equivalence | routed netlist equal to the RTL | sign-off's `equiv` 6 of 6 and `rtl` 7 of 7 |
| Power of the workload | measured | 130.45 mW, clock network 65.80 mW (release 2.0: 130.81 mW) |
| Static IR drop, current density | <= 3% per rail; the technology LEF's DC limits | 0.133% (1.59 mV); worst 0.227 of the current limit (`make 2ch_check_current` on this run's drop analysis) |
| Cells, area | about 150,000 synthesized | 155,296 synthesized, 31,526 flip-flops; 203,852 placed; cell area 3,782,627 um², 72.1% of the core |
| Outline | 6,241,600 to 6,274,000 um² | 3167.04 x 1980.72 um, 6,273,019 um², as release 2.0, held by fixed rows and sites |
| DRC, LVS, antennas, router | clean | 0 DRC violations, LVS clean (memories as black boxes), antennas clean, 0 router violations |
| Hand-off views | rebuilt equal to the committed ones | `views/2ch` (LEF, slow and fast Liberty), sign-off's `rebuilt` 3 of 3 |

## Release 1.5 (`bbrx`): targets and results

![Routed layout of bbrx](doc/layout.png)

The routed layout of release 1.5: the preamble strip in the west of the channel band and the FFT buffer and channel-estimate store in the east, ADC pins on the west edge, demapper and MAC pins on the east edge, AHB, BIST, scan, `hclk` and resets on the south edge, and `clk_core` at the north-east corner.

Release 1.5 is not signed off: it misses the clock-path slew limit (below), so the project's clock check fails although the sign-off command gives SIGNOFF PASS.

The layout is built by the flow of 5b82404, and its views were committed as 0706e1e. The figures come from `make signoff SIGNOFF_FLAGS="--record -j 6"` on that layout in the development build at 4c7c2c1 (`runs/signoff.csv`, rows `bbrx`), which ran the sign-off command and then the project's own checks, unless a row names another run.

| Target | Specification | Release 1.5, `make signoff` of b83a1ba |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 30 passed (frozen, levels, faults, record not applicable), 3,408 s at six jobs beside other runs |
| Project's own checks | all pass | 20 of the 22 check steps of `make signoff` pass: current density, layout (placed and routed), scan shift (placed and routed netlists), routed check, four-state check, views check, CORDIC and mended faults, each with its failing run; the clock check fails on slew alone (below), and the routed netlist's own proof did not decide in its 30 minutes (436 compare points open) |
| Core clock, setup | 6.25 ns, WNS >= 0 | +0.073 ns slow, +2.012 ns typical, +2.409 ns fast; shift mode +2.666 ns slow |
| Hold | >= 0 | +0.024 ns fast, +0.192 ns slow, the same in shift mode |
| Capture loop | single-cycle at both corners | setup +0.337 ns into the controller and +0.498 ns from it at the slow corner, hold +0.187 ns at the fast (`make timing_routed`) |
| Clock insertion | <= 2.7 ns (aim 2.5 ns) at every corner and mode | 2.194 ns at worst, 2.031 ns on average at the slow corner, 1.038 ns at the fast (`make check_clocks`) |
| Clock skew, port registers, memories | skew <= 0.6 ns; port registers within 0.5 ns of the mean; every `A_CLK` ahead of its read registers | 0.312 ns slow, 0.165 ns fast; port registers within 0.149 ns; every `A_CLK` 0.392 ns or more ahead at the slow corner, 0.150 ns at the fast |
| Clock-path slew | <= 0.15 ns at every tree pin | 0.181 ns at worst at the slow corner, **5 pins over** where leaf nets go round the estimator channel's memories (design review C18); 0.136 ns at the fast corner; sign-off's clock-pin slew 50 ps at the typical corner |
| Mended faults | each case fails with its fault put back and passes on the RTL | 4 cases at one, two and three channels pass (`make faults`), each fails with its fault put back (`make faults_before_fail`) |
| Bench, coverage, mutants | every run BENCH PASS; 90% of lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs, `symbol_cycles` 1280; 97.65% and 94.20%; 28 of 30 and 18 of 20 (four survivors, open items); gate-level runs 24 of 24 |
| Equivalence | routed netlist equal to the RTL | sign-off's `equiv` 6 of 6 and `rtl` 7 of 7; the project's own proof INCONCLUSIVE (open item) |
| Power of the workload | measured | 61.45 mW, clock network 28.08 mW (release 1.4: 53.30 mW and 20.40 mW) |
| Static IR drop, current density | <= 3% per rail; the technology LEF's DC limits | 0.182% (2.18 mV); worst 0.197 of the current limit (`make check_current`) |
| Cells, area | about 75,000 synthesized at one channel | 75,241 synthesized, 15,931 flip-flops; 104,871 placed; cell area 1,915,335 um², 72.8% of the core |
| Outline | 3,149,000 to 3,165,000 um² (locked goal) | 2250.72 x 1406.16 um, 3,164,872 um², as release 1.4, held by fixed rows and sites |
| DRC, LVS, antennas, router | clean | 0 DRC violations, LVS clean (memories as black boxes), antennas clean, 0 router violations |
| Hand-off views | rebuilt equal to the committed ones | `views/` (LEF, slow and fast Liberty), sign-off's `rebuilt` 3 of 3 |


## Open items

* Clock-path slew misses the 0.15 ns limit at a few tree pins in both blocks: `bbrx_2ch` 0.227 ns with 8 pins over at the slow corner and 0.176 ns with 2 over at the fast, `bbrx` 0.181 ns with 5 pins over at the slow corner. The leaf and stage nets of regions whose centre lies by a memory strip go round the strip's end, and the tree by regions does not repeat them (design review C18). Both are listed in `signoff/pending`. Insertion, skew, port registers and memory clocks meet their limits in both blocks.
* The derivative's placed design misses setup by 0.154 ns with estimated wires and an ideal clock (listed in `signoff/pending` as `timing_placed:bbrx_2ch`); its routed layout meets after the closing repair and the clock skew repair, by 15 ps at the slow corner.
* The project's own proof of each routed netlist against the RTL (`make equiv_routed`, `make 2ch_equiv_routed`) does not decide within its 30 minutes, because the tree copies the clock gates (438 compare points undecided for `bbrx` in CI, 900 for `bbrx_2ch` on its layout before the skew repair's last change; it was not run on release 2.1's layout). Sign-off's `equiv` and `rtl` checks pass on both blocks. CI leaves these proofs to the whole sign-off.
* Surviving mutants: four at one channel (23, 28, 94, 98; `runs/faults-mend.rst`) and five at two channels (7, 99, 104, 106, 107), the same five in release 2.0's run (`runs/bench-backoff.rst`) and in release 2.1's; none got a new test. Two of the four at one channel and 104 at two channels are resets of registers written before they are read.
* The workload power of `bbrx` rose from 53.30 to 61.45 mW (clock network 20.40 to 28.08 mW) with the tree by regions; it was not cut.
* The pins of both blocks were placed afresh for the new netlist (`bbrx`: 418 of 445 signal pins moved along their edges against release 1.2; `bbrx_2ch`: 523 of 558 against release 2.0), so the chip must take every pin position from the new LEF (`doc/integration.rst`).
* The memory clock lead is modelled in the placed timing only, the routed timing and the hand-off views run in OpenROAD (`tools/README.rst`), and the shift simulations have no cell delays.

## Earlier releases

Releases 1.0 to 1.4 of `bbrx` and 2.0 of `bbrx_2ch` are in `doc/release_history.rst`, each with its commit, verdict and run record. Release 2.0 is not signed off: it misses the clock insertion and clock-path slew limits. Releases 1.3 and 1.4 were functional ECOs on the routed layout of release 1.2. Their scripts and patches (`eco.mk`, `eco/`, `flow/eco_*.tcl`, `scripts/eco_*`, `signoff/bbrx_eco.toml`) and the derivative's back-off patch (`derivative/pointer_backoff.patch`) stay in the tree outside the build and CI; they run at commit 7f11e1c, the last commit that built them.

## Building and testing

You need the tools named in `tools/README.rst` (synthesis, place and route, simulation, equivalence), OpenROAD and KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS signs a block off. `tools/README.rst` also gives the tools' versions and which tool runs each step.

The test command is `make ci`. It runs sign-off's source checks, the CORDIC check, the mended faults' cases at one to three channels with their failing runs, the four-state check, and `bbrx`'s flow at full size through routing with its early sign-off and its timing, layout, scan and routing checks; beside them, on cores of its own, the derivative through routing and its closing repairs with its early sign-off, routed checks and source checks (bench and coverage). The routed netlists' own equivalence runs and the derivative's mutants are left to the whole sign-off. A clean-clone `.ci/run` of 6ba08d2 with an empty home, alone on the machine, passed 27 of 27 steps in 33 minutes (1,962 s), over the 30-minute aim; its derivative side reached the same routed timing as the release (+0.015 ns slow setup, +0.099 ns fast hold). Later commits change only records and documents.

`make signoff` is `bbrx`'s whole sign-off with the project's own checks. `make 2ch_<target>` runs a target on the derivative in `build/2ch`; its release commands are in *Building and checking the block* (`doc/building.rst`), which also gives the CI steps, the own checks, every make target and the repository layout.
