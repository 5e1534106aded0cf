Two-channel derivative, first pass
==================================

The derivative ``bbrx_2ch`` is release 1.4's function (the frozen RTL with ``eco/cordic_scale_up.patch``) at ``CHANNELS`` = 2, with eight memories, built flat by ``make 2ch_<target>`` in ``build/2ch``. This record covers its first pass from synthesis to a routed layout, GDS and the first whole sign-off run, which measures what the sign-off command can take at this size (review item D1). The layout was not closed; every miss of the sign-off run is listed under ``bbrx_2ch:`` in ``signoff/pending``, and the clock check's misses under ``check_clocks:bbrx_2ch:``.

Runs: the flow of commit eb3f257 (``make 2ch_route 2ch_gds 2ch_timing_routed``), whose synthesis, floorplan and placement are unchanged since 8361435; the clock-tree trials ran on that placement. The sign-off run is ``signoff run signoff/bbrx_2ch.toml -j 6`` on that layout at eb3f257. Eight threads for every layout stage, routing pinned to cores 0 to 7.

Synthesis
---------

``make 2ch_synth`` (38 s), counts from ``build/2ch/synth/counts.rpt``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Area (um²)
   * - flip-flops
     - 31,524
     - 1,544,700
   * - clock gates
     - 182
     - 5,614
   * - logic
     - 106,531
     - 1,062,171
   * - inverters
     - 10,922
     - 66,679
   * - buffers
     - 2,312
     - 21,000
   * - ties
     - 2
     - 15
   * - all cells, without the macros
     - 151,481
     - 2,700,179
   * - without buffers and ties
     - 149,159
     - 2,679,165
   * - macros
     - 8
     - 660,062

The first synthesis at two channels, before release 1.4's patch, gave 151,431 cells (``runs/synth-channels.rst``); the patch adds 50 here, against about 300 a channel in the plan's estimate.

Outline and floorplan
---------------------

Each flip-flop counted as its scan twin, the cells take 3,158,177 um². With the eight macros, 62% starting utilization and 1.6:1, the floorplan gives a die of 3167.04 x 1980.72 um (6,273,019 um²) and a core of 3146.88 x 1958.04 um, 518 rows of 6556 sites, 62.0% at the start. The specification's section "Floorplan and clocking plan" states the outline with this derivation, and ``signoff/bbrx_2ch.toml`` holds it as a goal (no growth, at most half a percent smaller).

Channel 0's band is the north half of the core and channel 1's the south half, each with release 1.4's two memory strips (preamble buffers in the west, reorder buffer and channel-estimate store in the east), 784 um long. The strips leave 543 um clear at the west edge and 384 um at the east edge, so that the north band's wires reach round the south band's strips. The layout check holds the placed layout to the plan: 17 of 17 items pass (utilization, outline, placement, memories and their pin faces, strip ends, halos, narrow channels, pins by edge and band, layers, supply pins, 16 chains with all 31,524 flip-flops, the scan enable tree).

Placement
---------

Global placement holds each channel in its band by a placement region (``flow/channel_regions.tcl``). Synthesis keeps only the registers' and memories' names, so each other cell takes the channel of the registers that its logic reads and loads: 73,708 cells went to channel 0, 74,099 to channel 1, and 3,674 that reach both channels or none stayed outside the regions, in a box of 916 x 305 um at the south edge's centre (83,923 um² of cells at a density of 0.3). The regions are taken off after global placement, so that repair, the tree and legalization place freely.

Placed timing at the slow corner, with scan flip-flops, clock gates, the derates and the uncertainty (``make 2ch_timing_placed``): clk_core +0.174 ns, hclk +2.263 ns, no failing endpoint; the capture loop +0.426 ns from the controller and +0.358 ns into it. The worst path is the antenna-0 derotator's CORDIC of channel 0, ``turn_q[2]`` to ``y_q[17]``, 33 cells and 5.52 ns of data path inside its band; the next are channel 0's ``u_mrc.real_high[17]`` and ``[20]`` and the short-training autocorrelator's ``old_im_q[19]`` and ``new_im_q[19]``. Reset recovery from the core reset synchronizer to channel 1's estimator has +0.59 ns.

The layout check counts the nets that leave their channel's band (review item D4): of the nets of channel cells, 691 have pins in both bands. 374 are channel 0's own, 4 channel 1's, 200 join channel 0 to shared logic or ports (median 499 um north to south), 8 channel 1 to shared logic, 81 join the two channels, 24 are scan links; 150 clock, reset and scan-enable nets are left out. 421 cells of channel 0 stand in the south band, up to 750 um past its edge, nearly all repair buffers and inverters on channel 0's nets to the shared box, against 21 of channel 1 in the north band. The placed timing above has no path that misses on them.

Clock tree
----------

The designed tree of release 1.4 (trunk from the north-east corner, an H-tree to sub-taps, register chains that hold the ungated registers back, and a buffer for each gate and memory hung on a designed net at the time that it needs) was tried first, then the tree builder alone. Each trial ran ``make 2ch_cts`` on the same placement and was read by the project's clock check with estimated wires at the slow corner (``make 2ch_check_clocks_trial``, or its script on the trial's DEF):

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Trial
     - Insertion max / mean (ns)
     - Skew (ns)
     - Port registers
     - Clock-path slew
   * - designed, 32 sub-taps, four-stage register chains
     - -
     - -
     - -
     - stopped: no tree net within 900 um for the eighth memory
   * - designed, gates cut into one per region over 500 um, two-stage chains, reach 1,300 um
     - 3.633 / 3.013
     - 1.023
     - +0.520 (over)
     - 0.351 ns, 44 pins over
   * - as above, third and fifth H-tree levels unbuffered, one-stage chains
     - 3.652 / 2.834
     - 2.527
     - +0.545 (over)
     - 0.390 ns, 53 over
   * - as above, each gate moved to its registers, repair with the clock nets held
     - 3.242 / 2.604
     - 2.416
     - within 0.456
     - 0.403 ns, 67 over
   * - as above, no gate over 192 registers
     - 3.644 / 2.746
     - 2.726
     - within 0.464
     - 0.412 ns, 51 over
   * - tree builder, memories hung beside their pins
     - 3.150 / 2.990
     - 0.391
     - within 0.169
     - 0.198 ns, 40 over
   * - tree builder, 46 repeaters round the memories, memory buffers midway (routed)
     - 3.592 / 3.112
     - 0.700
     - within 0.195
     - 0.163 ns, 24 over

The trunk of the designed tree from the north-east pin to the registers' centre (5 buffers, 2.7 mm) delivered the clock at 1.17 ns, each H-tree level added 0.2 to 0.27 ns, and the sub-taps saw 1.95 to 2.2 ns. The tree builder's own H-tree below a gate takes a level for each halving of its registers, so a gate of 1,024 registers took 1.6 to 1.8 ns, and the gates needed clock times that only the trunk gives, 1 to 2 mm away; the hung gates' registers then spread from 0.83 to 3.6 ns. Cutting the gates into copies per region brought their trees to about 0.6 ns but left the hanging short of early nets. The tree builder, which balances the trees behind the gates against the rest and copies gates itself, balanced the same placement to 0.39 ns of skew with 6,435 buffers (against about 14,900 for the designed tree), so the derivative takes it (``flow/cts_builder.tcl``). Its insertion, 2.99 ns mean and 3.15 ns at worst with estimated wires, is over the 2.7 ns limit and far from the plan's aim of 2.4 ns; a tree that meets it was not found in this pass.

The first routed layout took the last trial's tree. Sign-off's gate-level bench failed on its routed netlist (channel 0's demapper data and a BIST read wrong in 7 of 12 runs, every run passing on the synthesized netlist but for ``reset_min``), and ``make 2ch_equiv_routed`` found the cause: NOT-EQUIVALENT at ``g_chan[0].u_channel.u_fftbuf.u_macro`` ``A_CLK``, whose own buffer hung on a tree net behind the FFT's stage-2 clock gate, so that the memory was clocked only while that stage ran. Memories now hang only on the ungated tree, found from the port through buffers alone. The repeaters round the memories were left out as well: on the routed layout they raised the skew from 0.576 to 0.897 ns at the slow corner, for a worst clock-path slew of 0.176 ns against 0.367 ns. The routed layout below is the tree builder's with the memories so hung, the second trial's tree but for that.

Routing
-------

Global routing (``make 2ch_route``): no overflow (1,351 gcell edges over the adjusted capacity by 2,375 tracks, all with free tracks); setup -0.225 ns and hold -0.010 ns at the slow corner on the router's estimate. Detailed routing: 0 violations after its repair passes (77,024 after the first), 0 antenna violations, 0 unrouted nets. Timing on extracted wires scaled as sign-off reads them, before the routed repair: slow setup -0.051 ns (4 endpoints), hold +0.431 ns; fast setup +2.174 ns, hold +0.130 ns. The routed repair changed 245 cells and routed 486 nets again, with 0 router violations.

The routed layout holds 197,070 cells besides 204,618 fill cells (173,933 after placement, 181,855 after the tree; the plan expected 180,000 to 185,000). From the tree to the routed timing took 18 minutes (``make 2ch_route 2ch_gds 2ch_timing_routed``, 16:59 to 17:16), the flow from synthesis to placement 2 minutes.

Routed timing (``make 2ch_timing_routed``): slow setup +0.079 ns, hold +0.312 ns; fast setup +2.146 ns, hold +0.079 ns, no failing endpoint. The capture loop, worst over both channels' controllers, is single-cycle at both corners: slow setup +0.372 ns from the controller and +0.353 ns into it, +0.432 ns from it into the antenna paths; fast hold +0.173 ns.

The project's own checks on the routed layout (18:50 to 19:10, beside the end of the sign-off run):

* Clocks (the clock check's script in both modes at both corners, on the scaled extracted wires): at the slow corner insertion 3.202 ns at worst and 2.864 ns on average, over the 2.7 ns limit; skew 0.521 ns; clock-path slew 0.257 ns at a leaf buffer's input, 20 pins over 0.15 ns; port registers within 0.168 ns of their band's mean in functional mode and 0.265 ns in shift mode; every memory's ``A_CLK`` 0.44 ns or more ahead of its first read register. At the fast corner insertion 1.494 ns, skew 0.332 ns, slew 0.179 ns with 3 pins over, memories 0.19 ns or more ahead. ``hclk``: 0.68 ns of insertion, 0.03 ns of skew.
* Layout (``make 2ch_check_layout_routed``): 18 of 18 items, all 31,524 flip-flops on the 16 chains, 197,883 routed nets on Metal1 to Metal5; 738 nets of channel cells span both bands.
* Routed checks (``make 2ch_check_routed``): 0 router and antenna violations, 0 unrouted nets, no negative slack.
* Current density (``make 2ch_check_current``, on the sign-off run's drop analysis): 2,126,556 supply segments on 18 layers, worst 0.201 of the limit (VSS, Metal1).
* Equivalence (``make 2ch_equiv_routed``): the routed netlist, scan and repairs included, EQUIVALENT to the derivative's RTL with ``scan_en`` held low, in 57 s.
* Four-state reset check (``make 2ch_xcheck``, on the derivative's RTL): 2,000 cycles, no unknown control output.
* Views (``make 2ch_views``): GDS, LEF (560 pins), netlists, Liberty at both corners, SPEF and SDC of ``bbrx_2ch`` in ``build/2ch/views``, 403 s. The views check (``make 2ch_check_views``) finds the LEF's 560 pins in the view and every port's timing in the Liberty views within 0.001 ns of the routed timing at both corners, 121 s.
* Routed scan shift (``make 2ch_scan_shift_routed``, on the routed netlist of the views): 16 chains traced (15 of 2,058 or 2,059 flip-flops on ``clk_core``, one of 648 on ``hclk``), a pattern shifted through all of them with 0 mismatches.
* Picture (``make 2ch_picture``): ``doc/layout_2ch.png``, signal wires shown, supplies hidden.

Sign-off run
------------

The first whole run (on the first routed layout, 6351b4e, all cores) ran out of the machine's 48 GB after 17 minutes: at 16:48 the system held 46.8 GB, with sign-off's own process at 13.6 GB, its DRC decks (five KLayout processes of 2.2 to 8.9 GB), Magic's extraction for LVS (4.2 GB) and the router's checker (7.4 GB) side by side, and the project's clock check (about 2 GB) beside them; the kernel ended sign-off's process. Its checks up to then passed but for the bench, coverage, mutants, gate-level runs and power on that layout's wrong memory clock.

The whole run of the routed layout: ``signoff run signoff/bbrx_2ch.toml -j 6`` at eb3f257 with ``patience = 3``, 17:16 to 19:09, 1 h 53 min (6,789 s), nothing else on the machine until 18:33. Verdict **SIGNOFF FAIL**: 25 checks passed, ``record`` failed (``runs/signoff.csv`` has no row for ``bbrx_2ch``, since the run was not made with ``--record``), and bench, coverage, mutants and gatesim are open on the pending list (the ``reset_min`` miss). Every check finished within its time-out and the machine's memory at six cores. Peak memory: 41.1 GB of 47 GB in use on the machine (18:16, during DRC), sign-off's own process 15.2 GB at most; the samples every 10 s are in the run's ``memory.log`` (not committed).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Check
     - Result
     - Done at (s)
     - Figure or note
   * - lock, design, size
     - PASS
     - 0, 1, 26
     - about 151,470 cells in sign-off's count of the synthesized netlist (1.5147e5)
   * - bench
     - OPEN
     - 120
     - 15 of 16; ``reset_min`` (pending)
   * - placement, structure, antenna, grid
     - PASS
     - 123, 126, 187, 217
     -
   * - coverage, mutants
     - OPEN
     - 195, 196
     - not run: they need every bench run to pass (pending)
   * - equiv
     - PASS
     - 303
     - routed netlist against the synthesized one, 6 of 6
   * - crossings, electrical, parasitics, corners, slack
     - PASS
     - 422 to 653
     - setup +0.079 ns slow, +1.747 typical, +2.157 fast; hold +0.079 ns fast, +0.164 typical, +0.312 slow; shift mode +2.814 and +0.080 ns
   * - exceptions, clocks, constrained, sdc
     - PASS
     - 1,156
     - sign-off's clock latency 2.727 ns, skew 0.496 ns, port skew 0.260 ns
   * - macros
     - PASS
     - 1,541
     - 11 of 11
   * - lvs
     - PASS
     - 1,919
     - 11 of 11, memories as black boxes
   * - power
     - PASS
     - 3,198
     - 90.25 mW in the workload with both channels busy (the plan: about 107 mW)
   * - rtl
     - PASS
     - 3,490
     - 7 of 7
   * - ir
     - PASS
     - 4,280
     - 0.118% (1.41 mV) worst drop
   * - gatesim
     - OPEN
     - 4,298
     - 22 of 24; ``reset_min`` on the synthesized and routed netlists (pending)
   * - routing
     - PASS
     - 4,348
     - 6 of 6, 10.06 m of signal wire
   * - drc
     - PASS
     - 6,770
     - main and extra rules, 0 markers; one extra-rules deck alone took most of the last hour. Density was not checked.
   * - goals, record
     - PASS, ERROR
     - 6,789
     - die 6,273,019 um² within its goal; cell area 3,595,110 um² (58.3% of the core); no ``runs/signoff.csv`` row to compare with (pending)

So the flat derivative fits the sign-off command on this machine when it runs at six cores, with 6 GB to spare at its peak, and takes nearly two hours, most of it in DRC. At all cores it did not fit. The plan's turn to a hierarchy is not needed for capacity; the margin is small, and a run at more cores, or with other work on the machine, is not safe.


What went unchecked
-------------------

* Coverage and mutants did not run in the sign-off run, since they need every bench run to pass and ``reset_min`` fails at two channels. Their figures in ``runs/bench-2ch.rst`` come from a copy with the model's back-off changed, not from a sign-off run.
* The clock tree misses the insertion limit; no tree that meets it was found in this pass, and the plan's aim of 2.4 ns was not reached by any trial.
* The first routed layout's own checks were not rerun once it was found wrong; its sign-off run stopped when the machine ran out of memory, and its figures above come from the parts that ran.
* The own checks of the routed layout ran side by side with the end of the sign-off run and with a CI run in another clone; the sign-off run's memory samples after 18:33 include that CI run.
* No routed timing was read path by path for the derivative; the worst routed paths are not listed here.
* The hand-off views are written and checked in ``build/2ch/views`` but not committed, since the derivative is not handed off; the sign-off configuration has no ``[[rebuilt]]`` entry for them.
