Fifth whole sign-off run and release 1.2
========================================

Run: in a clean clone of commit 37621fb (the flow of b6512e5, the views and layout picture of 593fc85, and the power breakdown scripts) with an empty ``build/``, ``make signoff SIGNOFF_FLAGS=--record``, then ``make views`` and ``signoff run signoff/bbrx.toml --release``. The RTL is that of the freeze (2fd5406), and the testbench is the locked one. The clone's routed DEF was byte for byte the one of attempt 6 in the development build (SHA-256 1949bc15d371...), and its three committed views equal the ones it built. A first clean-clone run of 593fc85 was started on an earlier machine and ended when that machine was shut down; nothing of it is used here.

``make signoff`` ran from 23:18 to 00:39, 81 minutes (4,858 s): 9 for the flow from synthesis to the last routed repair, 6 for the routed timing and the views, 58 for the sign-off command (3,490 s to its last item, most of it in DRC) and 8 for the project's checks. A CI run in another clone shared the machine from 23:33 to 23:57. The views were then up to date (``make views`` took 2 s and changed nothing), and the release run took 23 minutes (1,379 s, 00:39 to 01:02). The whole run, from the start of ``make signoff`` to the release run's verdict, took 104 minutes (6,239 s).

Lines from the whole run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 335 s
    PASS  power        4 of 4 items passed, 595 s
    PASS  clocks       16 of 16 items passed, 609 s
    PASS  mutants      2 of 2 items passed, 785 s
            note: survivor 28 (all): rtl/bbrx_sync2.sv:15: u_cfg_cross.u_ack_sync.stage1_q is never reset
            note: survivor 94 (control): rtl/bbrx_derotator.sv:285: g_chan[0].u_channel.g_ant[0].u_derotator.out_valid is never reset
            note: survivor 98 (control): rtl/bbrx_cfo_estimator.sv:87: g_chan[0].u_channel.u_cfo_estimator.sample_count_q is never reset
    PASS  ir           2 of 2 items passed, 919 s
    PASS  rtl          7 of 7 items passed, 1500 s
            note: not a full proof: 1388 of 49064 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 3490 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, levels, faults, record
    signoff: 0 of the project's own checks failed

The release run that followed gave::

    PASS  drc          3 of 3 items passed, 972 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bbrx: 31 passed; not applicable: frozen, levels, faults

Worst slack of each mode and corner, from the whole run's report::

    setup/func/slow_1p08V_125C    +0.050 ns  u_fftbuf.rd_data_q[46] to u_mrc.imaginary_high[22]
    setup/func/fast_1p32V_m40C    +2.348 ns  adc_data[32] to u_adc_input.data_q[32]
    hold/func/fast_1p32V_m40C     +0.043 ns  u_fftbuf.bist_bm_q[5] to u_fftbuf.u_macro/A_BIST_BM[5]
    removal/func/fast_1p32V_m40C  +0.208 ns  hresetn to u_ahb.hwdata_q[0]
    hold/func/slow_1p08V_125C     +0.226 ns  u_fftbuf.bist_bm_q[5] to u_fftbuf.u_macro/A_BIST_BM[5]
    setup/shift/slow_1p08V_125C   +1.502 ns  rst_core_n to u_fftbuf.u_macro/A_MEN
    hold/shift/fast_1p32V_m40C    +0.043 ns  u_fftbuf.bist_bm_q[5] to u_fftbuf.u_macro/A_BIST_BM[5]
    removal/shift/fast_1p32V_m40C +0.208 ns  hresetn to u_ahb.hwdata_q[0]

Figures: 75,412 synthesized cells, 93,010 placed, utilization 68.8%, cell area 1,792,783 um², die 3,164,872 um², wire 4.54 m, 695,086 vias, router violations 0, DRC 0, LVS clean with the memories as black boxes, power 53.30 mW over the workload (clock 20.40 mW, leakage 0.024 mW), static drop 0.133% on VDD and 0.172% on VSS, sign-off's clock latency 2.167 ns and skew 0.388 ns at the slow corner, port skew 0.141 ns, clock-pin slew 59.1 ps at typical, lines 97.6%, branches 93.9%, mutants 29 of 30 and 18 of 20.

The project's own checks after it: every one passed, and each run on a bad input failed as it must. ``check_current`` worst 0.239 of the limit (VSS Metal1); ``check_clocks`` insertion 2.502 / 1.164 ns and skew 0.407 / 0.212 ns (slow / fast, both modes), port registers within 0.117 / 0.064 ns of the mean in the functional mode and 0.148 / 0.071 ns in the shift mode, every ``A_CLK`` 0.464 to 0.550 ns ahead of its read registers at the slow corner and 0.170 to 0.221 ns at the fast, 0 of 23,029 ``clk_core`` tree pins over 0.15 ns (worst 0.139 ns slow at ``clk_core_tap_1_1/A``, 0.089 ns fast), ``hclk`` 0.574 ns and 0.017 ns; ``check_layout`` 62.0% at the start, 64.4% placed, outline 1.601:1, 16 chains (1,036 to 1,040 and 378 flops), and on the routed layout 68.8% placed and 16 chains of 1,036 to 1,037 and 378 flops; ``xcheck`` no unknown control output in 2,000 cycles; ``scan_shift`` and ``scan_shift_routed`` 0 mismatches over 16 chains; ``check_routed`` setup +0.050 ns slow, hold +0.043 ns fast, 0 router violations, 0 antenna violations, 0 unrouted nets; ``check_views`` 0 of 1,752 figures of each view more than 20 ps from the routed timing at its corner (worst 2 ps), and the slow view at the fast corner failed 1,748 of them.

Power of release 1.1
--------------------

``make power_breakdown`` splits the workload's power from sign-off's per-instance table by part of the clock network, by clock gate and by register, and reads the clock network, the scan paths and the logic's slack from the routed layout at each corner. On the layout of release 1.1 (d8d1497, sign-off's power run of the release clone), before any change, it gave the figures below. The whole report is ``runs/power-breakdown-1.1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Cells
     - Power (mW)
     - Note
   * - Trunk and its early twins
     - 7 x buf_16
     - 0.30
     -
   * - H-tree and its early twins
     - 32 x buf_16
     - 1.44
     -
   * - Sub-tap register chains
     - 62 x buf_8, 1 x buf_16
     - 1.20
     -
   * - Sub-tap gate chains
     - 96 x buf_16
     - 2.97
     - 16 stages drive nothing, 48 only the next stage
   * - Gates' own buffers
     - 91 x buf_16
     - 3.33
     - median load 64 fF
   * - Memories' own buffers
     - 4 x buf_16
     - 0.10
     -
   * - Repeaters round the memories
     - 30 x buf_16
     - 0.34
     -
   * - Clock gates
     - 91 x slgcp_1
     - 0.31
     -
   * - Tree builder, ungated
     - 420 x buf_8, 107 x buf_16, 6 x buf_4
     - 11.65
     - 2,158 registers; 413 leaves of 5.2 registers and 25 fF each
   * - Tree builder, behind gates
     - 1,183 x buf_4, 1,182 x buf_8, 479 x buf_16
     - 3.90
     - 13,394 registers
   * - ``hclk`` tree
     - 68 buffers
     - 0.79
     -
   * - Clock network
     -
     - 26.33
     - sign-off's clock figure
   * - Registers, ungated on ``clk_core``
     - 2,158
     - 14.25
     - 994 of them never change in the workload (6.89 mW), 721 of those in the BIST logic (5.00 mW); counted from the same activity apart from the report, which then had no such table
   * - Registers behind gates
     - 13,394
     - 11.20
     -
   * - Registers on ``hclk``
     - 378
     - 1.39
     -
   * - Cells on the scan chains' hops
     - 6,210
     - 0.46
     - 3,078 x buf_1, 2,111 delay cells; 6,178 between two flops, the rest after a scan input; within the hold cells, delay cells and logic below
   * - Memories
     - 4
     - 0.31
     -
   * - Logic larger than its slack needs
     - 2,320
     - 0.23
     - setup slack over 1.0 ns slow and hold over 0.1 ns fast; 0.09 mW at the smallest drive; within the logic below
   * - Logic
     - 70,512
     - 5.72
     -
   * - Hold cells
     - 8,657
     - 0.44
     -
   * - Delay cells
     - 198
     - 0.06
     -
   * - Total
     -
     - 59.70
     - sign-off's figure

Of the clock network's switching power (9.09 mW), 25% charges the registers' clock pins, 34% the tree cells' and memories' pins and 41% the wire. Of the 91 clock gates, the eight largest hold 8,580 registers; FFT stage 1's gate has 2,087 and an enable duty of 7.6%. Across all gates the duty lies between 0 and 17.6%, except the two derotators' rotate gates (83%). The whole table is in the report.

The scan hops showed where the cells between scan flops come from. Of 15,930 hops, 4,037 join two flops on one leaf of the tree, and those carry 97 cells. A hop whose capture flop sits one tree cell below the point where the two clock paths part carries a cell on 26% of hops, two cells below on 43%, and eight or more on 61 to 100%. The arrival difference between the two flops was within 25 ps on 14,310 hops, so the cause is not late capture but the on-chip variation on the parted paths, which the hold check charges to both.

The largest reducible causes, by the figures above:

1. The ungated register trees (11.65 mW for 14% of the registers). Their leaves are ``sg13g2_buf_8`` cells driving 25 fF, which leave 44 ps of slew against the 150 ps limit.
2. The gate chains' idle stages. 16 of the 96 ``sg13g2_buf_16`` stages drive nothing and 48 drive only the next stage, so every stage past the last one with a gate or memory on it clocks nothing (31 uW each).
3. The scan order (6,210 cells, 0.46 mW, and most of the 5,493 cells that release 1.1 added over release 1.0).
4. The ungated registers that hold constant data in the workload (6.89 mW of flops, and their share of the ungated trees). This cause lies in the RTL: these registers have no clock gate. It is discussed under What stays open.

The gates' own buffers (3.33 mW) and the gate chains' remaining stages could be made smaller too, but the trials below showed that this moves the gates' hang points and breaks the clock check.

Attempts
--------

Each trial was built from the placement of release 1.1 (the placement stages are unchanged and reproduce it) with seven threads, and judged on the routed layout through ``make check_clocks`` (both modes, both corners, scaled extracted wires) and, where that passed or the power was in question, through ``signoff run signoff/bbrx.toml -D build=build/NAME --only ...`` with its own ``--out``. No whole sign-off run was made for a trial.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Attempt and change
     - Power, clock (mW)
     - Cells on the scan chains' hops (breakdown), placed cells
     - Result
   * - 1. Chains stitched again along the built tree
     - 59.36, 26.28 (power, timing)
     - 527, 93,220
     - every clock check item passes (skew 0.508 ns slow, worst pin 0.147 ns); kept (0714680)
   * - 2. As 1; tree builder leaves of ``sg13g2_buf_4`` within 100 um; gates' own buffers and gate chains ``sg13g2_buf_8``; idle gate-chain stages removed
     - 50.30, 17.45 (power only)
     - -, -
     - skew 0.609 ns and 5 pins over the slew limit (0.206 ns): with slower gate buffers, three ``u_chan_est`` gates hung on the trunk's early twin through 850 um of wire; one router and three antenna violations left
   * - 3. As 2, with an early twin offering only places within 400 um of itself
     - not run
     - -, -
     - ``u_chan_est``'s gates found no net early enough: insertion 3.183 ns, skew 1.225 ns
   * - 4. As 1; leaves of ``sg13g2_buf_4`` within 100 um; idle gate-chain stages removed; gates' buffers and chains as in release 1.1
     - 51.95, 19.16 (power, timing, placement)
     - -, 91,605
     - 5 pins over the slew limit (0.163 ns: a clock gate driving three leaves spread by the wider clusters, and a gate buffer's 0.8 mm wire); sign-off's electrical check failed on three region roots with 17 and 18 leaves (the tree builder no longer added a level) and on a ``sg13g2_buf_1`` hold cell driving a memory pin 200 um away (0.80 ns)
   * - 5. As 4, with nets over eight loads split, repeaters beside gates and halfway along buffers' wires, and slew repaired after the last hold repair
     - not run
     - -, -
     - the wider clusters again hung ``u_chan_est``'s gates on the trunk's early twin; its repeater, halfway across the memory band, left 0.313 ns; skew 0.777 ns, fast hold -0.017 ns
   * - 6. As 1; the leaf clusters of release 1.1; the ungated trees sized down after the tree builder; idle gate-chain stages removed; repeaters beside gates only; slew repaired after the last hold repair; the route closed after it
     - 53.30, 20.40 (power, timing, placement)
     - 674, 93,010
     - every clock check item passes (insertion 2.502 / 1.164 ns, skew 0.407 / 0.212 ns, worst pin 0.139 / 0.089 ns); kept (b6512e5)

Attempts 2 to 5 show that what the gates hang on is the sensitive part: any change that slows the gated trees or the gates' own buffers moves some of the 91 gates to other nets, and ``u_chan_est``'s gates, which need the earliest clock, then end up on the trunk's twin with a long wire. Attempt 6 leaves the gated trees and the gates' buffers as they were and takes the savings where they are clocked in every cycle.

Power of release 1.2
--------------------

``make power_breakdown`` on the release clone's layout and sign-off power run gave the figures below; the whole report is ``runs/power-breakdown-1.2.rst``. The clock network's parts, by the same split as the breakdown of release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Part (mW)
     - Release 1.1
     - Release 1.2
   * - Trunk and its early twins
     - 0.30 (7 x buf_16)
     - 0.26 (6 x buf_16)
   * - H-tree and its early twins
     - 1.44
     - 1.36
   * - Sub-tap register chains
     - 1.20
     - 1.10
   * - Sub-tap gate chains
     - 2.97 (96 stages)
     - 1.34 (37 stages)
   * - Gates' own buffers
     - 3.33
     - 3.41
   * - Memories' own buffers
     - 0.10
     - 0.10
   * - Repeaters round the memories
     - 0.34
     - 0.33
   * - Clock gates
     - 0.31
     - 0.31
   * - Tree builder, ungated
     - 11.65 (420 x buf_8, 107 x buf_16, 6 x buf_4)
     - 7.48 (430 x buf_4, 90 x buf_8, 13 x buf_16)
   * - Tree builder, behind gates
     - 3.90
     - 3.91
   * - ``hclk`` tree
     - 0.79
     - 0.79
   * - Clock switching into register clock pins, tree and memory clock pins, wire
     - 2.29, 3.08, 3.73
     - 2.29, 2.13, 3.70
   * - Clock network (sign-off's clock figure)
     - 26.33
     - 20.40
   * - Registers, ungated on ``clk_core`` / behind gates / on ``hclk``
     - 14.25 / 11.20 / 1.39
     - 14.23 / 11.13 / 1.39
   * - Cells on the scan chains' hops (data side, within the hold cells and logic)
     - 0.46
     - 0.17
   * - Hold cells
     - 0.44 (8,657 cells)
     - 0.17 (2,515 cells)
   * - Memories
     - 0.31
     - 0.31
   * - Logic larger than its slack needs
     - 0.23 (2,320 cells)
     - 0.21 (2,262 cells)
   * - Total (sign-off's figure)
     - 59.70
     - 53.30

The rows for the scan chains' hops, the hold cells and the larger logic overlap, and the logic outside them has no row, so the rows do not add up to the total.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 (d8d1497)
     - Release 1.2 (this run)
     - Target of release 1.2
   * - Workload power (sign-off)
     - 59.70 mW
     - 53.30 mW
     - at most 56.7 mW: met
   * - Clock network power (sign-off)
     - 26.33 mW
     - 20.40 mW
     - at most 23.7 mW: met
   * - Buffers, delay cells and inverters between scan flops in the routed netlist (``make scan_shift_routed``, ports included)
     - 6,246 (2,111 delay cells)
     - 734 (18 delay cells)
     - at most 1,500: met
   * - The same on the chains' hops, by the breakdown (between two flops)
     - 6,210 (6,178)
     - 674 (630)
     -
   * - Placed cells
     - 99,156
     - 93,010
     - at most 95,000: met
   * - Cell area
     - 1,870,113 um²
     - 1,792,783 um²
     - below 1,870,113 um²: met
   * - Utilization (routed)
     - 71.3%
     - 68.8%
     -
   * - ``clk_core`` insertion, slow / fast
     - 2.475 / 1.160 ns
     - 2.502 / 1.164 ns
     - at most 2.7 ns: kept
   * - ``clk_core`` skew, slow / fast
     - 0.493 / 0.275 ns
     - 0.407 / 0.212 ns
     - at most 0.6 ns: kept
   * - Worst clock-path slew at a tree pin, slow / fast
     - 0.147 / 0.111 ns
     - 0.139 / 0.089 ns
     - at most 0.15 ns: kept
   * - Port registers against the mean, slow / fast
     - 0.105 / 0.068 ns
     - 0.117 / 0.064 ns (shift mode 0.148 / 0.071 ns)
     - within 0.5 ns: kept
   * - Memory clocks ahead of their read registers, slow / fast
     - 0.425 to 0.531 / 0.169 to 0.221 ns
     - 0.464 to 0.550 / 0.170 to 0.221 ns
     - every ``A_CLK`` ahead: kept
   * - Setup, slow / fast (sign-off, func)
     - +0.263 / +2.411 ns
     - +0.050 / +2.348 ns
     - met: kept
   * - Hold data and removal, fast (sign-off, func)
     - +0.102 and +0.081 ns
     - +0.043 and +0.208 ns
     - met: kept
   * - Hold, slow (sign-off, func)
     - +0.283 ns
     - +0.226 ns
     - met: kept
   * - Shift mode: setup slow, hold and removal fast (sign-off)
     - +1.556 ns, met (hold figure not written in the run record of release 1.1)
     - +1.502 ns, +0.043 and +0.208 ns
     - met: kept
   * - Capture loop, slow setup from / into the controller, fast hold
     - +0.410 / +0.402 ns, +0.163 ns
     - +0.269 / +0.266 ns, +0.156 ns
     - single-cycle: kept
   * - Static drop VDD / VSS
     - 0.138% / 0.210%
     - 0.133% / 0.172%
     - at most 3%: kept
   * - Current density, worst
     - 0.278 of the limit
     - 0.239 of the limit
     - within the LEF: kept
   * - Sign-off's clock latency, skew, port skew (slow), clock-pin slew (typical)
     - 2.126, 0.469, 0.100 ns, 51.1 ps
     - 2.167, 0.388, 0.141 ns, 59.1 ps
     - kept
   * - Chains shifting, placed and routed netlists
     - 16 and 16
     - 16 and 16
     - kept
   * - Views rebuilt equal
     - 3 of 3
     - 3 of 3
     - kept

Setup at the slow corner fell from +0.263 to +0.050 ns. The worst path is now from the fast-Fourier buffer's read register ``rd_data_q[46]`` into ``u_mrc.imaginary_high[22]``, where release 1.1's was a memory read into ``u_pbuf0.rd_data_q[45]``. The read registers are ungated and hang on the trees that attempt 6 sized down; the path was not traced further, and it meets timing at every corner in both modes. Hold at the fast corner fell from +0.102 to +0.043 ns, on a BIST input into ``u_fftbuf``'s memory, with shift hold at the same figure. The capture loop kept its single cycle with 0.14 ns less setup margin at the slow corner. Placed cells fell by 6,146 and the hold cells, by the breakdown's count, by 6,142 (8,657 to 2,515): the re-stitched chains took away almost all of the count, while the smaller ungated trees and the 59 removed gate-chain stages took away area and power. Cell area fell by 77,330 um²; it was not split by cause.

What stays open
---------------

Every aim of release 1.2 was met by attempt 6, so no target goes into ``signoff/pending``, and every figure that release 1.1 kept is kept.

What the breakdown shows as left:

* The ungated registers that hold constant data. 994 of the 2,158 ungated ``clk_core`` registers never change over the workload and take 6.86 mW of flop power (6.89 mW in release 1.1), plus their share of the ungated trees, whose tree builder cells take 7.48 mW for all 2,158 ungated registers. 721 of them are in the BIST logic, 678 of those the data, mask and address input registers (``bist_din_q``, ``bist_bm_q`` and ``bist_addr_q``) at the south edge and beside each memory; the rest are the configuration and status crossings and the capture counters. These registers have no clock gate in the RTL. A gate on them is an RTL change, which the freeze allows for such a group; none was made, because the layout changes met every aim. The figure for release 1.1 was computed from that release's activity before the breakdown script had its table of these registers, so ``runs/power-breakdown-1.1.rst`` does not list them.
* The gates' own buffers (3.41 mW) and the gate chains' remaining stages (1.34 mW). Attempts 2 to 5 show that smaller cells there move the gates' hang points and break the clock check.
* The logic above the smallest drive with slack to spare: 2,262 cells, 0.21 mW, of which about 0.09 mW would remain at the smallest drive. It was not resized: by that estimate the gain is about 0.12 mW, 0.2% of the total.

Margins that fell, all met: setup at the slow corner +0.050 ns (release 1.1: +0.263 ns), hold at the fast corner +0.043 ns (+0.102 ns), and the capture loop's slow setup +0.266 ns (+0.402 ns). The closest clock pin is 11 ps inside the slew limit, at ``clk_core_tap_1_1/A`` (release 1.1: 3 ps).

The items that the README lists stay as they were: sign-off's register check rests 1,388 derotator compare points on random cycles (1,392 in release 1.1), equivalence is proved with ``scan_en`` low only, mutants 28, 94 and 98 survive, and the block is built at one channel.

Release 1.1 still builds from its commit: in a clean clone of d36232c with an empty ``build/``, ``make route views`` took 15 minutes (895 s) after the release run and gave its routed DEF byte for byte (SHA-256 f17727b6...) and views equal to the ones committed there. Sign-off was not run again on it.

Not run: ``signoff run --only`` checks after the release run.
