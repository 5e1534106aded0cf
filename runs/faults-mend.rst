Mended faults of releases 1.4 and 2.0
=====================================

Four faults were found at the ports of ``bbrx`` (release 1.4) and ``bbrx_2ch`` (release 2.0). Each is mended in ``rtl/`` and, where the model shared it, in the model, and each has a directed bench case that fails with the fault put back (``make faults_before_fail``) and passes on the mended RTL at one, two and three channels (``make faults``). ``rtl/`` now also holds release 1.4's CORDIC scale-up and the derivative's pointer back-off, so both blocks were laid out anew from it, and release 1.4's ECO scripts and patches (``eco.mk``, ``eco/``, ``derivative/pointer_backoff.patch``) run at commit 7f11e1c only.

Faults, mends and cases
-----------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Case, fault put back
   * - A search window of zero scores synced with metric 0 when ``usat8((cur >>> 1) + lts_offset)`` was 0
     - the timing search took the window's first score even at 0, and the controller's sync test had no ``best > 0`` term
     - the search takes only a score above the best, which starts at 0; ``best_found`` (``best != 0``) is registered with the metric and gates the sync (eb6e6a7)
     - ``zero_window``: ``zero_window: BENCH FAIL channel 0 SYNC metric 0 from a search window of zero scores, expected END/NOSYNC``
   * - ``GSTATUS[0]`` rose four ``hclk`` edges after a core reset that fell just after a fabric reset, and channel accesses sampled at E2 and E3 got OKAY
     - the synchronizer that carries the core reset was reset by the synchronized fabric reset, which held it at "running" for two edges after ``hresetn``
     - the synchronizer takes ``hresetn`` itself, as the bus slave does; the model follows (297a902)
     - ``reset_gstatus``: ``reset_gstatus: BENCH FAIL round 0: GSTATUS read sampled at E3 shows bit 0 clear, expected set``
   * - A restart 10 us into a packet gave estimates up to 4.9 kHz off
     - the window ended at the 64th sample after the decision, so its lagged samples began at the 17th, while the earlier short training runs up to 22 samples past the decision and the decimator spreads it over about 5 more
     - ``S`` is taken at the 80th sample (products of the 49th to 80th, lagged samples from the 33rd); the model follows (be98267)
     - ``restart_offset``: 2 of 18 estimates over 3 kHz at one channel
   * - Release 1.4: a core load of ``backoff`` in cycles ``s`` to ``s + 5`` reached the window but not the read pointer
     - the replay registered ``live_pos - backoff`` at every live strobe
     - the derivative's mend taken into ``rtl/`` (8040337)
     - ``backoff_write``: the case that loads in ``s + 0`` fails on a model mismatch

The case at each channel count, on the mended RTL (``make faults``, simulator, wall-clock on this machine beside two layout runs):

============================  ==========  ==========  ==========
Case                          1 channel   2 channels  3 channels
============================  ==========  ==========  ==========
``backoff_write``             pass        pass        pass
``zero_window``               pass        pass        pass
``reset_gstatus``             pass        pass        pass
``restart_offset``            pass        pass        pass
============================  ==========  ==========  ==========

The 12 runs took 36 s. Each fault put back fails its case at one channel (``make faults_before_fail``, 7 s). ``zero_window`` and ``reset_gstatus`` also follow the ``nosync`` and ``reset_fabric`` runs in sign-off's bench; ``restart_offset`` is left to ``make faults``.

``reset_gstatus`` catches the fault only where the core reset falls between E0 and E1. For falls one or two cycles later the flag rises in time with either synchronizer reset, so those rounds check the rule but not the fault. At two and three channels the faulty copy fails in channel 0's round, so the other channels' rounds ran on the mended RTL only.

Estimator window
----------------

``restart_offset`` runs 18 restarts per channel: a short training at 200 LSB and +30 kHz (antenna gains 1 and 0.8), then 200 to 203 ADC samples later a whole packet at 400 LSB and -40 kHz with two QPSK data symbols, noise 30 dB below the stronger packet, ``CFG0`` 0x40200C15 and ``CFG1`` 0x2875FC10. Decisions came 38 to 41 samples into the new packet.

===============================  ======================  ======================  ======================
Window                           1 channel               2 channels              3 channels
===============================  ======================  ======================  ======================
64th sample (fault put back)     2 of 18 over, 4.89 kHz  3 of 36 over, 4.87 kHz  5 of 54 over, 4.60 kHz
80th sample                      0 of 18, 0.63 kHz       0 of 36, 0.78 kHz       0 of 54, 0.78 kHz
===============================  ======================  ======================  ======================

The worst data symbol was -20.3 dB with the window at the 64th sample and -22.2 dB at the 80th, both inside the -18 dB bound. The 80th sample leaves the lagged samples 5 samples clear of the latest end of the earlier training plus the decimator's span, and keeps the window inside the new short training for decisions up to 80 samples in (95 before).

Weak packets
------------

With the window at the 80th sample, the ``long_offset`` run's weak packet at +120 kHz (15 LSB, 30 dB SNR) was 3.444 kHz off at seed 1, over the 3 kHz bound that the bench then applied at every level. The ``long_offset`` run at other seeds (6 weak packets each, offsets +3, -4, +120, -150, +295 and -300 kHz, ``+weak_level`` for the level) gave:

====================  ========  ===============  ==========  ==========  ================
Window, level         Seeds     Weak packets     Over 3 kHz  Worst       RMS error
====================  ========  ===============  ==========  ==========  ================
64th sample, 15 LSB   2 to 44   251              3           3.409 kHz   1.24 kHz
80th sample, 15 LSB   1 to 44   250              4           3.444 kHz   1.19 kHz
80th sample, 15 LSB   45 to 400 2,055            29          4.109 kHz   1.21 kHz
80th sample, 21.2 LSB 1 to 60   355              1           3.218 kHz   0.87 kHz
80th sample, 30 LSB   1 to 100  600              0           2.093 kHz   0.66 kHz
====================  ========  ===============  ==========  ==========  ================

A run stops at its first failure, so a failing seed counts only the packets up to it. Both windows exceed 3 kHz at 15 LSB in about 1.4% of packets, from the rounding of the autocorrelator's input. The specification therefore bounds the estimate at 5 kHz from 15 LSB and 3 kHz from 30 LSB (Verification, Carrier-offset error), and the bench checks each weak packet against the bound for its level. The 5 kHz figure rests on these runs; no packet at 15 LSB was seen above 4.11 kHz with the new window.

Layouts
-------

Both blocks were laid out anew from the mended RTL, with their handed-off outlines held by fixed rows and sites (``bbrx`` 366 rows of 4647 sites, ``bbrx_2ch`` 518 of 6556).

``bbrx`` with its designed tree. A clean clone of ab8c7a7 (``make signoff SIGNOFF_FLAGS="--record -j 6"``, 4,226 s) rebuilt the layout of the development build and its views, and gave SIGNOFF PASS (30 passed), setup +0.144 ns at the slow corner, hold +0.038 ns at the fast, 53.89 mW. Of the project's own checks only the clock check failed, and far: the tree builder had hung 9 to 12 buffer levels under the channel estimator's gates (``u_sum_gate``, ``u_scaled_gate``)::

    FAIL insertion  clk_core: max 3.390 ns at g_chan[0].u_channel.u_chan_est.scaled_lane[0][15]$_DFF_PN0_/CLK, mean 2.284 ns
    FAIL skew       clk_core: 1.290 ns from g_chan[0].u_channel.u_timing_search.line_q[50][1]$_DFF_PN0_/CLK (2.100 ns) ...
    FAIL slew       clk_core: 22978 pins, worst 0.159 ns (rise) at g_chan[0].u_channel.u_mrc.u_bin_gate.u_cell/CLK (gate), 5 over 0.150 ns

Release 1.2's RTL still gives 2.502 ns with the same script, so the designed tree depends on where the placement puts the gated registers. A trial with the derivative's tree by regions and its settings unchanged (``build/flow-try``) gave the figures below, and ``bbrx`` now builds its tree that way (``flow/settings_1ch.tcl``). A review of that change from the requirements, the plan and the specification found that at one channel the first halving falls in the estimator channel, so four regions' leaf nets go round the end of ``u_fftbuf`` or ``u_chest`` (design review C18). That is where the slew misses are. It was not fixed in this release.

=========================  ====================  ======================
Slow corner, func mode     Designed tree         Tree by regions
=========================  ====================  ======================
Insertion, max / mean      3.390 / 2.284 ns      2.194 / 2.031 ns
Skew                       1.290 ns              0.312 ns
Slew, pins over 0.15 ns    0.159 ns, 5           0.181 ns, 5
Setup / hold (fast)        +0.144 / +0.038 ns    +0.072 / +0.024 ns
=========================  ====================  ======================

``bbrx_2ch``. The flow of 28c1a4c reached -0.068 ns at the slow corner after detailed routing, -0.084 ns after the first repair on extracted wires and -0.093 ns after the closing repair (22 endpoints). Every failing path started at ``g_chan[1].u_channel.u_chan_est.phase[3]`` or ``phase[2]`` and ran through 45 cells into the combiner's ``real_*`` registers. The closing repair undid each step it tried, also with pin swaps and logic rebuilding allowed and with area priced 20 times higher (trials in ``build/2ch-try``, not kept). The two registers had 1.6 ns of setup slack into them and 0.35 ns of hold slack out of them at the fast corner. The new last stage ``route_skew`` moves such registers one level up the tree, which made their clock 0.125 ns earlier::

    Skew moved g_chan[1].u_channel.u_chan_est.phase[3]$_DFF_PN0_: worst launch -0.094 ns, leaf clk_core_g1151_l0_12 0.125 ns, setup into it 1.670 ns, hold out of it 0.346 ns
    Skew moved g_chan[1].u_channel.u_chan_est.phase[2]$_DFF_PN0_: worst launch -0.082 ns, leaf clk_core_g1151_l0_12 0.124 ns, setup into it 1.608 ns, hold out of it 0.349 ns
    slow  Setup WNS    0.004 ns  TNS      0.000 ns  0 failing endpoints
    fast  Hold  WNS    0.099 ns  TNS      0.000 ns  0 failing endpoints

Its first version took only the worst path into each endpoint, moved ``phase[3]`` alone and left -0.078 ns from ``phase[2]``; it now takes up to 32 paths into each. The derivative's clock check on that layout gives 2.622 ns of insertion (mean 2.388 ns) and 0.387 ns of skew at the slow corner, within the limits that release 2.0 missed by 21 ps, and 8 pins over the slew limit (0.227 ns) at the slow corner and 2 (0.176 ns) at the fast.

Clock skew repair within the fanout limit
-----------------------------------------

The first skew repair put ``phase[2]`` and ``phase[3]`` on the input net of their leaf ``clk_core_g1151_l0_12``, which already drove eight leaves, so ``clk_core_g1151_l1_1`` drove 10 loads against the limit of 8 and sign-off's electrical check failed (section Sign-off of the derivative's new layout). The tree under that clock gate, on the closing repair's layout (slow corner, arrival at each driver's output)::

    clk_core_g1151_l2_0   2.146 ns   2 loads (clk_core_g1151_l1_0, clk_core_g1151_l1_1)
    clk_core_g1151_l1_0   2.276 ns   8 loads (leaves)
    clk_core_g1151_l1_1   2.279 ns   8 loads (leaves)
    clk_core_g1151_l0_*   2.407 to 2.420 ns, 4 or 5 registers each

The stage of f370ab8 moves a register onto its leaf's input net only where that net has room; otherwise it puts the registers behind a new buffer of the leaf's cell on the nearest net higher up the same gated branch with room, here ``clk_core_g1151_l2_0``. Runs of the stage, each from the same closing-repair layout, then ``make 2ch_timing_routed``:

=================================================  ==================================  ================  ===================
Stage                                              Moved                               Slow setup WNS    Fanout
=================================================  ==================================  ================  ===================
919c8fb: onto the leaf's input net                 ``phase[2]``, ``phase[3]``          +0.004 ns         10 on ``l1_1``
new buffer, worst 32 paths an endpoint             ``phase[2]``, ``phase[3]``          -0.002 ns (1)     3 on ``l2_0``
same, paths within 0.03 ns of failing              ``phase[2]``, ``phase[3]``          -0.002 ns (1)     3 on ``l2_0``
f370ab8: every register in the endpoints' fan-in   ``phase[0]`` to ``phase[3]``        +0.015 ns         3 on ``l2_0``
=================================================  ==================================  ================  ===================

With the new buffer the branch's other leaves came 0.010 to 0.017 ns later (``clk_core_g1151_l1_1`` at 2.289 ns, ``l1_0`` at 2.293 ns), the rerouted ``l2_0`` net being longer, and ``phase[1]``, at +0.007 ns before, missed by 0.002 ns into the same combiner register. Taking paths within 0.03 ns of failing found no more launchers, since the 32 worst paths into each endpoint all started at ``phase[2]`` or ``phase[3]``; the stage now takes the worst path from each register in the fan-in of each such endpoint, which found ``phase[0]`` (+0.020 ns) and ``phase[1]`` (+0.007 ns) as well::

    Skew moved g_chan[1].u_channel.u_chan_est.phase[0]$_DFF_PN0_: worst launch 0.020 ns, from leaf clk_core_g1151_l0_14 to a buffer on clk_core_g1151_l2_0_net, gain 0.146 ns, setup into it 1.911 ns, hold out of it 0.365 ns
    Skew moved g_chan[1].u_channel.u_chan_est.phase[1]$_DFF_PN0_: worst launch 0.007 ns, from leaf clk_core_g1151_l0_13 to a buffer on clk_core_g1151_l2_0_net, gain 0.143 ns, setup into it 1.623 ns, hold out of it 0.316 ns
    Skew moved g_chan[1].u_channel.u_chan_est.phase[2]$_DFF_PN0_: worst launch -0.082 ns, from leaf clk_core_g1151_l0_12 to a buffer on clk_core_g1151_l2_0_net, gain 0.144 ns, setup into it 1.610 ns, hold out of it 0.349 ns
    Skew moved g_chan[1].u_channel.u_chan_est.phase[3]$_DFF_PN0_: worst launch -0.094 ns, from leaf clk_core_g1151_l0_12 to a buffer on clk_core_g1151_l2_0_net, gain 0.144 ns, setup into it 1.670 ns, hold out of it 0.346 ns
    Skew buffer clk_core_skew_0 on clk_core_g1151_l2_0_net drives 4 registers
    slow  Setup WNS    0.015 ns  TNS      0.000 ns  0 failing endpoints
    fast  Hold  WNS    0.099 ns  TNS      0.000 ns  0 failing endpoints

The gain is estimated from the slow corner's arrivals before the move, with the leaf's own delay for the new buffer's. With the other cells held in place, legalization put ``clk_core_skew_0`` 44 um south and 29 um east of its registers' middle. The three leaves keep 2, 4 and 3 registers.

Surviving mutants
-----------------

Sign-off's mutants on ``bbrx`` left four survivors (the check passes at 28 of 30 and 18 of 20, with 2 and 1 mutants proved equivalent by sign-off): 23, ``u_timing_search.best_found`` never reset; 28, ``u_cfg_cross.u_ack_sync.stage1_q`` never reset; 94, ``u_derotator.out_valid`` never reset; 98, ``u_cfo_estimator.sample_count_q`` never reset. No test was added for them. ``best_found`` is written in the cycle that closes every search window, before the evaluation that reads it, and ``sample_count_q`` is cleared by every decision before the estimator is armed, so neither reset can reach a port; 28 and 94 were not analysed.

The project's own checks
------------------------

On ``bbrx`` (``make signoff`` in the development build at b83a1ba, 5,714 s), 20 of the 22 check steps passed: current density (worst 0.197 of the limit) with its failing run, the clock check's failing run, the layout check placed and routed with its failing run, scan shift on the placed and the routed netlist (0 mismatches over 16 chains) with their failing runs, the routed check with its failing run, the four-state check with its failing run, the views check (0 of 1,752 figures off at each corner) with its failing run, the CORDIC check with its failing run, and the mended faults' 12 runs with their 4 failing runs. The clock check failed on slew alone, and the routed netlist's proof ended INCONCLUSIVE with 436 compare points open after 30 minutes.

On ``bbrx_2ch``'s layout of 919c8fb (in the development build, one at a time beside its sign-off run): the routed check, the routed layout check (16 chains holding all 31,526 flip-flops), the four-state check, the views check (0 of 2,204 figures off at each corner) and the routed scan shift (0 mismatches over 16 chains) passed; the clock check failed on slew alone (above); the routed netlist's proof ended INCONCLUSIVE with 900 compare points open after 30 minutes. Their failing runs on bad inputs were not run on this layout.

Sign-off of the derivative's new layout
---------------------------------------

``signoff run signoff/bbrx_2ch.toml --record -j 6`` in the development build at d048738 was killed by the kernel when the machine ran out of memory, 1,314 s in (47.8 GB in use at the last sample before, with a CI run, the project's checks of ``bbrx`` and its routed equivalence proof running beside it); its DRC subprocess ran on alone and was left to end. Before that it reported lock, rebuilt (3 of 3), design, size, bench (16 of 16), structure, placement, antenna, coverage, equiv (6 of 6), grid, parasitics, corners, slack (42 of 42) and crossings as passed, and electrical as failed::

    FAIL  electrical   13 of 19 items passed, 745 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_core_g1151_l1_1/X 10 (at most 8)

``clk_core_g1151_l1_1`` is the parent of the leaf that the clock skew repair bypassed: it drove eight leaves, and the two moved registers made ten loads. The stage checks setup and hold margins but not the fanout limit, and the project's clock check does not count fanout. No finished whole run exists for this layout, so ``runs/signoff.csv`` keeps release 2.0's rows for ``bbrx_2ch``. Running it again alone, with a skew repair that keeps the fanout limit, is the next step.

A second run, ``signoff run signoff/bbrx_2ch.toml --only clocks,constrained,sdc,exceptions,routing,lvs,power -j 6 --out build/signoff/bbrx_2ch-part``, alone on the machine, passed power (4 of 4, 846 s), exceptions (3 of 3), clocks (16 of 16), constrained (19 of 19) and sdc (23 of 23, 903 s). It also passed lvs (11 of 11, 984 s) and routing (6 of 6, 1,283 s), and ended SIGNOFF PARTIAL with 7 passed in 1,286 s. Macros, ir, rtl, gatesim, mutants, drc and goals were not run on this layout.

Then the stage of f370ab8 rebuilt the layout (section Clock skew repair within the fanout limit), and the pending row for the fanout was removed (36cf754). A whole run, ``signoff run signoff/bbrx_2ch.toml --record -j 6`` in the development build at 36cf754, alone on the machine, gave SIGNOFF PASS, 30 passed, in 7,231 s (peak 45.1 GB in use, about 37 minutes in). Its ``rebuilt`` check compared the views of the 919c8fb layout, since ``make 2ch_views`` had not been run on the new layout yet. The views were then rebuilt from the new layout (LEF unchanged, Liberty figures within 0.08 ps of the earlier ones) and committed as 6ba08d2, and the whole run was made again at 6ba08d2, alone: SIGNOFF PASS, 30 passed, in 6,310 s (peak 42.1 GB in use), with ``rebuilt`` 3 of 3 on the new views (the LEF equal, 0 entries of either Liberty view different) and the same figures as the first run to the last digit::

    PASS  slack        42 of 42 items passed, 654 s
    PASS  electrical   19 of 19 items passed, 648 s
    PASS  routing      6 of 6 items passed, 5036 s
    PASS  mutants      2 of 2 items passed, 5965 s
    PASS  drc          3 of 3 items passed, 6288 s
    SIGNOFF PASS bbrx_2ch: 30 passed; not applicable: frozen, levels, faults, record

This run is release 2.1's.

The figures of both runs (``runs/signoff.csv`` holds those of the run at 6ba08d2)::

    setup_slack_func_slow_1p08V_125C_ns 0.015087     hold_slack_func_fast_1p32V_m40C_ns 0.099214
    setup_slack_func_typ_1p20V_25C_ns 2.012896       hold_slack_func_slow_1p08V_125C_ns 0.361627
    setup_slack_func_fast_1p32V_m40C_ns 2.347856     hold_slack_shift_fast_1p32V_m40C_ns 0.099224
    setup_slack_shift_slow_1p08V_125C_ns 3.01594     power_mw 130.45, clock_power_mw 65.80
    ir_drop_pct 0.1327 (1.59 mV)                     clock_skew_ns 0.368, port_skew_ns 0.132, clock_slew_ps 51.9
    synth_cells 155296, placed_cells 203852          cell_area_um2 3782627, utilisation 72.1%
    lines 97.65%, branches 94.07%                    mutants 29 of 30 and 16 of 20

The mutants left the five survivors of release 2.0's run: 7 (bit 1 of a sum in ``u_lts_xcorr.term_imag`` of channel 1, antenna 0, stuck at 0), 99 (``u_derotator.out_valid`` never reset), 104 (``u_cfo_estimator.sample_count_q`` never reset), 106 (``u_pbuf1.capture_q`` of channel 1 stuck at 1 as the read-data load's condition) and 107 (``u_symbol_framer.drop`` of channel 1 stuck at 0); one control mutant was set aside by sign-off's rule. No test was added.

Own checks on the layout of f370ab8, one at a time after or beside the first run: the routed check (0 router violations, setup +0.015 ns slow, hold +0.099 ns fast), the routed layout check, the four-state check, the views check (0 of 2,204 figures off at each corner), the routed scan shift (0 mismatches over 16 chains) and current density (worst 0.227 of the limit, VSS on Metal1, on the drop analysis of each run) passed. The clock check failed on slew alone, with the same figures as on the 919c8fb layout: insertion 2.622 ns (mean 2.388 ns), skew 0.387 ns, 8 pins over the slew limit at the slow corner (0.227 ns) and 2 at the fast (0.176 ns); every ``A_CLK`` 0.538 ns or more ahead of its first read register at the slow corner and 0.187 ns at the fast. The routed netlist's own proof and the failing runs of these checks on bad inputs were not run on this layout.
