Second whole sign-off run
=========================

Run: ``make signoff SIGNOFF_FLAGS=--record`` on commit 1168975 (RTL of 2fd5406, flow of a2a149a), 03:20 to 04:14, 54 minutes on the routed and repaired layout (``route_eco``) and its GDS. Verdict SIGNOFF PASS, and all of the project's own checks passed after it. The run wrote ``runs/signoff.csv``. Lines from its output::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed, 2928 s
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 28 (all), 94 (control), 98 (control), 108 (control)
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1393 of 49064 compare points rest on 20000 random cycles
    SIGNOFF PASS bbrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS current 18 supply layers, 1076259 segments, worst ratio 0.369 (VDD Metal1)
    signoff: 0 of the project's own checks failed

Worst slack of each mode and corner, from its report::

    setup/func/slow_1p08V_125C  +0.11873 ns  u_fftbuf.rd_data_q[33] to u_mrc.imaginary_low[19]
    setup/func/fast_1p32V_m40C  +1.9924 ns   adc_data[0] to u_adc_input.data_q[0]
    hold/func/fast_1p32V_m40C   +0.071274 ns u_status_cross.u_sreq_sync.stage1_q to stage2_q (SCD)
    hold/func/slow_1p08V_125C   +0.21272 ns  (same path)
    setup/shift/slow_1p08V_125C +1.9669 ns   rst_core_n to u_chest.u_macro/A_WEN
    hold/shift/fast_1p32V_m40C  +0.071287 ns (same path as func)

Figures: lines 97.6%, branches 93.9%, mutants 96.7% (control 85.0%), synthesized cells 75,412, placed cells 94,325, utilization 69.6%, wire 4.58 m, 692,281 vias, router violations 0, DRC 0, IR drop 0.21% (2.57 mV), power 58.7 mW over the workload (clock 25.3 mW), clock latency 2.543 ns and skew 0.726 ns as sign-off counts them (the memories' early clock pins among the sinks), port skew 0.219 ns, clock-pin slew 51.3 ps at typical.

Capture loop alone, from ``make timing_routed`` on the same layout (OpenROAD, the kit's extraction with sign-off's factors, one corner a session)::

    Capture loop: 281 controller registers, 6708 antenna-path registers, clock period 6.250 ns
    slow setup   +0.197 ns from the controller, +0.289 ns into it, +0.197 ns from it into the antenna paths
    slow hold    +0.452 ns from the controller, +0.452 ns into it, +0.629 ns from it into the antenna paths
    fast setup   +2.822 ns from the controller, +2.973 ns into it, +3.653 ns from it into the antenna paths
    fast hold    +0.148 ns from the controller, +0.148 ns into it, +0.199 ns from it into the antenna paths

Every path of the loop is timed as a single-cycle path of ``clk_core``; none has a multicycle or false-path exception. The same report gives slow setup +0.119 ns and fast hold +0.071 ns for the whole block, the figures that sign-off gave.

How it got here
---------------

The first whole run (``signoff-first.rst``) left four items open. Each was mended by a cause found in its report:

* Setup -0.344 ns from the channel estimator's job registers into the estimate store's write staging. The job registers were behind their own clock gate and clocked 0.67 ns after the staging registers, and the 64-bit write select was decoded behind them. The RTL change of 2fd5406 put them on the free clock and registered the select; the twelve bench runs passed unchanged.
* Nets of 1.5 to 2 ns slew on long wires, and two nets 2% over the capacitance limit under sign-off's 1.12 times the capacitance. The layout constraints now cap data slew at 0.75 ns, and repairs keep 20% of each capacitance and slew limit in hand.
* 31 AHB inputs with no port buffer; after inputs were buffered, 28 outputs (``ahb_hrdata`` and others) showed the same. Placement now buffers every port.
* One clock pin at 168.86 ps of slew: leaf clusters now span at most 60 um and the layout constraints cap clock slew at 0.15 ns. The worst clock pin is now 51.3 ps.

A quick run of ``--only slack,clocks,electrical`` on the next layout passed setup (+0.002 ns) and the clock and port-buffer items, but failed hold at the fast corner by 0.059 ns on 26 endpoints, all scan-data inputs behind the gated trees of the correlators. The router's own extraction had read the same layout at +0.038 ns for hold and +0.141 ns for setup. OpenROAD with the kit's rules, scaled as sign-off scales them, reproduced sign-off's figures exactly, and the router's timer agreed once it read those parasitics. The flow now times the routed layout that way and repairs on it (``route_eco``); with output buffers added the layout before that repair read +0.171 ns and +0.053 ns, and after it +0.119 ns and +0.071 ns. A second quick run then passed all three checks, and the pending rows for slack, clocks and electrical were removed before this run.

Later commits moved the routing counts into one routine (0424758) and ran the clock check in shift mode too (1279213). The flow rebuilt from those scripts, and clean-clone CI runs of 6ea831b and 3759b34 (16 of 16 steps, 15.5 and 17 minutes), gave ``route_eco.def`` byte for byte as this run judged it (SHA-256 dacf1281...), so the verdict stands for them.
