Third whole sign-off run and release 1.0
========================================

Run: in a clean clone of commit 8a8fe9d with an empty ``build/``, ``make signoff SIGNOFF_FLAGS=--record`` (07:48 to 08:57, the flow from synthesis included), then ``make views`` and ``signoff run signoff/bbrx.toml --release`` (08:57 to 09:22). The RTL is that of the freeze (2fd5406). The clone's routed DEF was byte for byte the one of the development build (SHA-256 4c46a14a...), and its three committed views equal the ones it built.

Lines from the whole run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 180 s
    PASS  clocks       16 of 16 items passed, 430 s
    PASS  mutants      2 of 2 items passed, 366 s
            note: survivor 28 (all), 94 (control), 98 (control)
    PASS  ir           2 of 2 items passed, 769 s
            note: static, with ideal supplies: VDD at the 406 points of power.sources; VSS at the 420 points of power.sources
    PASS  rtl          7 of 7 items passed, 1341 s
            note: not a full proof: 1395 of 49064 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2912 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, levels, faults, record
    signoff: 1 of the project's own checks failed

The record item was not applicable because the run wrote ``runs/signoff.csv``. The failed project check is ``check_clocks``, on clock-path slew alone (below). The release run that followed gave::

    PASS  drc          3 of 3 items passed, 868 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bbrx: 31 passed; not applicable: frozen, levels, faults

At a release of over 10,000 cells sign-off leaves out the kit's extra DRC rules, which the whole run had included.

Worst slack of each mode and corner, from the whole run's report::

    setup/func/slow_1p08V_125C   +0.089 ns  u_sts_autocorr.operand_b_re_q[3] to old_im_q[13]
    setup/func/fast_1p32V_m40C   +2.422 ns  adc_data[41] to u_adc_input.data_q[41]
    hold/func/fast_1p32V_m40C    +0.099 ns  ahb_hwdata[22] to u_ahb.hwdata_q[22]
    removal/func/fast_1p32V_m40C +0.083 ns  hresetn to u_ahb.apply_addr_q[3]
    hold/func/slow_1p08V_125C    +0.283 ns  u_chest.stage_mask_q[4] to u_chest.u_macro/A_BM[4]
    setup/shift/slow_1p08V_125C  +2.201 ns  rst_core_n to u_pbuf0.u_macro/A_MEN

Figures: 75,412 synthesized cells, 93,663 placed, utilization 69.3%, die 3,164,872 um² (goal 3,149,000 to 3,165,000), wire 4.55 m, 700,934 vias, router violations 0, DRC 0, LVS clean with the memories as black boxes, power 58.9 mW over the workload (clock 25.9 mW), static drop 0.165% on VDD and 0.145% on VSS, sign-off's clock latency 2.324 ns and skew 0.390 ns at the slow corner, port skew 0.113 ns, clock-pin slew 51.6 ps at typical, lines 97.6%, branches 93.9%, mutants 29 of 30 and 18 of 20.

The project's own checks after it: ``check_current`` worst 0.288 of the limit (VDD Metal1); ``check_layout`` 62.0% at the start, outline 1.601:1; ``scan_shift`` 0 mismatches over 16 chains; ``check_routed`` setup +0.089 ns slow, hold +0.085 ns fast, 0 router violations; ``check_views`` 0 of 1,752 figures of each view more than 20 ps from the routed timing at its corner (worst 1 ps); ``xcheck`` passed. Every check's run on a bad input failed as it must. ``check_clocks`` failed on slew::

    PASS insertion  clk_core: max 2.686 ns, mean 2.440 ns over 15552 registers, limit 2.700 ns      (slow)
    PASS skew       clk_core: 0.409 ns, limit 0.600 ns                                              (slow)
    FAIL slew       clk_core: 23069 pins, worst 0.281 ns (rise) at clkbuf_leaf_16__000404_/A, 16 over 0.150 ns   (slow)
    PASS insertion  clk_core: max 1.284 ns, mean 1.139 ns                                           (fast)
    PASS skew       clk_core: 0.230 ns                                                              (fast)
    FAIL slew       clk_core: 23069 pins, worst 0.204 ns (rise) at clkbuf_leaf_16__000404_/A, 1 over 0.150 ns    (fast)

Both modes read the same. ``hclk`` passes every item (0.575 ns, 0.016 ns, slew 0.065 ns at the slow corner).

What each item came to
----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Item
     - Before (layout of 1168975)
     - After (this run)
   * - Outline goal on ``die_area_um2``
     - not judged; die 2250.72 x 1406.16 um
     - held: 3,164,872 um², inside the goal; ``check_layout`` holds 1.601:1 and 62.0% at the start
   * - Clock-path slew at every clock pin, slow and fast, both modes
     - not measured; read on that layout with the scaled wires: 69 pins over 0.15 ns at the slow corner (worst 0.298 ns), 8 at the fast
     - still open: 16 pins over at the slow corner (worst 0.281 ns), 1 at the fast (0.204 ns); every register and memory clock pin is within the limit
   * - Clock figures at the corner (``clk_core``, scaled wires)
     - recorded as 1.900 ns insertion and 0.575 ns skew at the slow corner, figures read with no wires; with the wires, 3.202 ns and 0.762 ns (0.995 ns with the early derate)
     - fixed: 2.686 ns and 0.409 ns at the slow corner (0.626 ns with the early derate on the earliest register), 1.284 ns and 0.230 ns at the fast; port registers within 0.119 ns of the mean; memories 0.356 to 0.509 ns ahead of their read registers at the slow corner, 0.149 to 0.199 ns at the fast
   * - Hold into the memories at the fast corner
     - -0.108 ns recorded for the kit's view read alone, against +0.064 ns in sign-off
     - already held: every tool reads one view, and the -0.108 ns came from unannotated wires; on this layout +0.100 ns at ``u_pbuf1.u_macro/A_BIST_DIN[19]`` in OpenROAD and +0.101 ns in the layout tool, alone or with both corners loaded
   * - Supply sources
     - each supply fed over the whole length of its TopMetal1 pins: 0.21%
     - fixed: fed only at the 406 VDD and 420 VSS crossings of the assumed TopMetal2 straps, 0.165% and 0.145%; current density 0.288 of the limit
   * - Placed timing with ideal clocks
     - -0.030 ns on 41 SRAM read registers, listed in ``signoff/pending``
     - fixed: +0.001 ns with the memories' 0.4 ns lead in the placed-timing constraints; the pending list is empty
   * - Mutant 108 (bit 9 of the END counter)
     - survived: no run made 512 ends
     - fixed: caught by ``ends``, which aborts 520 captures; 29 of 30 and 18 of 20 caught; 28, 94 and 98 stay, for the reasons in ``runs/bench.rst``
   * - Equivalence of the routed netlist with the RTL
     - sign-off rests 1,393 derotator compare points on random cycles
     - stated in the README: the project's run proves all 162 outputs and 1,124 memory pins with registers unpaired, so it covers those registers through what they reach, not as points of their own; sign-off now rests 1,395 points on random cycles

Cause and fix
-------------

The clock figures of the second run were wrong, not marginal. ``extract_parasitics`` alone never reaches the timer: after it every driver was still unannotated and the trunk's nets read their pin loads (0.019 pF). The clock check, the routing stage's balancing passes and its final report all worked on wires of no length. The same cause gave the -0.108 ns memory hold that ``tools/README.rst`` recorded. The fix writes the extraction out and reads it back for each corner, scaled as sign-off scales it.

On real wires the tree then showed its own faults, each read from the routes and the slowest pins:

* The H-tree split east and west first, so its north and south branches crossed the memory band at x = 650 um. The memories block Metal4, and the router took those branches 500 um round them. The tree now splits north and south first at the trunk's end, which lies in the channel between the memory columns, and each buffer stands at its half's median register.
* Gate and memory buffers were ``sg13g2_buf_8`` up to 1.5 mm from their gates, with up to 0.26 ns of slew at the gate. They are now ``sg13g2_buf_16`` within 900 um, never hung across the memory band, and their wires and the designed nets are routed at twice the width and spacing.
* Register chains of ``sg13g2_buf_4`` drove the region trees; they are ``sg13g2_buf_8``, the tree builder spaces its buffers at most 300 um apart, and the last routed repair resizes a small clock buffer whose loads see more than 0.135 ns (three in this layout).

Trials on the placement of 1168975 gave, at the slow corner: balancing on real wires alone 2.757 ns, 0.322 ns and 60 pins over; with the new H-tree 2.672 ns, 0.492 ns and 64; with all the changes 2.686 ns, 0.371 ns and 23. Two changes that were tried made things worse and were dropped: ``sg13g2_buf_16`` register chains and a fanout of five on the designed nets (3.159 ns, 1.091 ns), and a correction reach of 600 um (2.788 ns, 0.718 ns, 44 pins). The memory lead in detailed placement's own repair changed the placement, and the tree built on it missed skew (0.632 ns), so only the placed timing reads it.

What stays open
---------------

Sixteen clock pins exceed 0.15 ns at the slow corner. Ten are on the trunk's end and the first two H-tree nets (0.154 to 0.193 ns), which carry two branches each and the buffers of the gates that need the earliest clock, on double-width wires. Four are inside the tree builder's trees behind ``u_chan_est``'s sum, smooth and scaled gates (0.159 to 0.281 ns), and two in the region tree of sub-tap ``tap_1_1_0_1``. The next change is a branch of its own from the trunk's end for the earliest gates, and a slew aim inside the tree builder's trees. ``make signoff`` fails on them, so the block is not signed off by the project's own checks, although sign-off itself passes.

Not run: ``signoff run --only`` checks after the release run, and no check of the routed netlist's scan chains in simulation (the shift check runs on the placed netlist).
