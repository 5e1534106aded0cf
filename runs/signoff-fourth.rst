Fourth whole sign-off run and release 1.1
=========================================

Run: in a clean clone of commit 9a4c060 (the flow of d8d1497 and the views that it builds) with an empty ``build/``, ``make signoff SIGNOFF_FLAGS=--record``, then ``make views`` and ``signoff run signoff/bbrx.toml --release``. The RTL is that of the freeze (2fd5406). The clone's routed DEF was byte for byte the one of the fourth attempt in the development build (SHA-256 f17727b6...), and its three committed views equal the ones it built.

``make signoff`` ran from 17:09 to 18:30, 81 minutes: 9 for the flow from synthesis to the last routed repair, 6 for the routed timing and the views, 57 for the sign-off command by its own count (3,432 s to its last item, most of it in DRC) and 9 for the project's checks. A CI run in another clone shared the machine from 17:57 to 18:18, while sign-off ran its DRC. The views were then up to date, and the release run took 18:30 to 18:52.

Lines from the whole run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 200 s
    PASS  clocks       16 of 16 items passed, 451 s
    PASS  mutants      2 of 2 items passed, 576 s
            note: survivor 28 (all), 94 (control), 98 (control)
    PASS  ir           2 of 2 items passed, 789 s
            note: static, with ideal supplies: VDD at the 406 points of power.sources; VSS at the 420 points of power.sources
    PASS  rtl          7 of 7 items passed, 1348 s
            note: not a full proof: 1392 of 49064 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 3432 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, levels, faults, record
    signoff: 0 of the project's own checks failed

The release run that followed gave::

    PASS  drc          3 of 3 items passed, 901 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bbrx: 31 passed; not applicable: frozen, levels, faults

Worst slack of each mode and corner, from the whole run's report::

    setup/func/slow_1p08V_125C   +0.263 ns  u_pbuf0.u_macro/A_DOUT[45] to u_pbuf0.rd_data_q[45]
    setup/func/fast_1p32V_m40C   +2.411 ns  adc_valid[0] to u_adc_input.valid_q
    hold/func/fast_1p32V_m40C    +0.102 ns  ahb_hwdata[2] to u_ahb.hwdata_q[2]
    removal/func/fast_1p32V_m40C +0.081 ns  hresetn to u_ahb.data_addr_q[6]
    hold/func/slow_1p08V_125C    +0.283 ns  u_pbuf0.stage_mask_q[15] to u_pbuf0.u_macro/A_BM[15]
    setup/shift/slow_1p08V_125C  +1.556 ns  rst_core_n to u_fftbuf.u_macro/A_MEN

Figures: 75,412 synthesized cells, 99,156 placed, utilization 71.3%, cell area 1,870,113 um², die 3,164,872 um² (goal 3,149,000 to 3,165,000), wire 4.63 m, 722,262 vias, router violations 0, DRC 0, LVS clean with the memories as black boxes, power 59.7 mW over the workload (clock 26.3 mW), static drop 0.138% on VDD and 0.210% on VSS, sign-off's clock latency 2.126 ns and skew 0.469 ns at the slow corner, port skew 0.100 ns, clock-pin slew 51.1 ps at typical, lines 97.6%, branches 93.9%, mutants 29 of 30 and 18 of 20.

The project's own checks after it: every one passed, and each run on a bad input failed as it must. ``check_current`` worst 0.278 of the limit (VSS Metal1); ``check_clocks`` 0 of 23,143 ``clk_core`` tree pins over 0.15 ns in either mode at either corner (worst 0.147 ns slow, 0.111 ns fast); ``check_layout`` 62.0% at the start, 64.4% placed, outline 1.601:1, 16 chains; ``xcheck`` no unknown control output in 2,000 cycles; ``scan_shift`` and ``scan_shift_routed`` 0 mismatches over 16 chains; ``check_routed`` setup +0.263 ns slow, hold +0.081 ns fast, 0 router violations, 0 antenna violations, 0 unrouted nets; ``check_views`` 0 of 1,752 figures of each view more than 20 ps from the routed timing at its corner (worst 1 ps), and the slow view at the fast corner failed 1,746 of them.

Clock-path slew
---------------

Release 1.0 left 16 tree pins over the layout constraints' 0.15 ns clock-path slew at the slow corner and one at the fast corner. Each group of pins was read on its routes before a change was made, and each trial was judged on the routed layout with the scaled extracted wires, through ``make check_clocks``, not through a whole sign-off run. The tree rework of 8a8fe9d counts as the first attempt. Three further attempts followed, each built from the placement of 8a8fe9d (the placement stages are unchanged and reproduce it).

What the routes showed:

* The trunk's end (``clk_core_trunk_net_3``) drove both H-tree branches and six gate buffers, two of them 440 um away where the correction passes had left them. Its driver's output slew was already 0.127 ns with 0.28 pF on it, and the far gate buffers saw 0.193 ns. The first H-tree nets were alike: ``clk_core_tap_0_net`` drove two branches and six gate buffers, and ``clk_core_tap_1_net`` carried a 764 um branch to the north-west and a 400 um one to the east, so its far input saw 0.176 ns.
* The worst pins, behind ``u_chan_est``'s sum, smooth and scaled gates and in the region tree of sub-tap ``tap_1_1_0_1``, were on tree builder nets whose driver sits in the channel between the two east memories and whose load sits south of the fast-Fourier buffer memory. The memories block Metal2 and Metal4, the vertical layers, so the router took each such wire round the memory's west or east end: 1,123 um of wire for 286 um between the pins, and 1,585 um on a three-load net. The drivers' output slew was only 0.08 ns; the wire made the rest (0.281 ns at ``clkbuf_leaf_16__000404_/A``). A slew aim or a smaller cluster in the tree builder would not have changed these wires, so neither was changed.

The attempts, at the slow corner unless named:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Attempt and change
     - Pins over 0.15 ns (worst)
     - Insertion, skew (ns)
     - Setup slow, hold fast (ns)
     - Result
   * - 1. Tree rework of 8a8fe9d (release 1.0)
     - 16 (0.281), fast 1 (0.204)
     - 2.686, 0.409
     - +0.089, +0.099 (sign-off)
     - released as 1.0
   * - 2. Early twins beside every trunk and H-tree buffer above the sub-taps, gates hung only on the twins, each twin offering its own place alone; trunk's end and first level at their branches' midpoint; 30 repeaters round the memories
     - 2 (0.151), fast 0
     - 2.648, **0.613**
     - +0.155, +0.045
     - skew missed: a twin's single place left the gates far from the centre no earlier clock within reach, so the ADC overrun gate's registers came 0.33 ns late and could not be corrected
   * - 3. Twins only for the trunk and the first H-tree level, each offering its own place and the places where its sibling's branches end; deeper H-tree nets take gate buffers again
     - 2 (0.178), fast 0
     - 2.513, 0.513
     - +0.137, +0.101
     - two gate buffers in the channel above the fast-Fourier buffer memory had been moved by the routing stage's correction onto a sub-tap 660 um away, south of the memory band, through the place of a memory buffer that later moved away
   * - 4. As 3, with a buffer's reach counted from the net's driver and its tree cells only, never from another gate's or memory's buffer
     - 0 (0.147), fast 0 (0.111)
     - 2.475, 0.493
     - +0.263, +0.081
     - kept (commit d8d1497)

Worst slew by cause, on the scaled extracted wires of each layout (OpenROAD, one corner a session):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Cause
     - Release 1.0 (8a8fe9d), slow / fast
     - Release 1.1 (d8d1497), slow / fast
   * - Trunk's end
     - 0.193 / 0.139 ns at ``clk_core_tgate_8/A``
     - 0.072 / 0.036 ns at ``clk_core_tap_0/A``; its early twin 0.030 / 0.015 ns
   * - First H-tree nets
     - 0.176 / 0.125 ns at ``clk_core_tap_1_0/A`` (``tap_0``: 0.161 / 0.109 ns)
     - 0.138 / 0.081 ns at ``clk_core_tap_1_1/A`` (``tap_0``: 0.070 / 0.036 ns); twins 0.107 / 0.073 ns
   * - Trees behind ``u_chan_est``'s sum, smooth and scaled gates
     - 0.281 / 0.204 ns at ``clkbuf_leaf_16__000404_/A``; 0.210 / 0.146 and 0.189 / 0.134 ns
     - 0.128 / 0.080 ns at ``clk_detour_25/A``; 0.081 / 0.050 and 0.107 / 0.072 ns
   * - Region tree of sub-tap ``tap_1_1_0_1``
     - 0.183 / 0.121 ns at ``clkbuf_leaf_9_clk_core_tap_1_1_0_1_delay_3_net/A``
     - 0.095 / 0.060 ns at ``clk_detour_7/A``
   * - Every tree pin, both clocks
     - 0.281 / 0.204 ns, 16 / 1 over
     - 0.147 / 0.111 ns at ``clkbuf_1_0_0_clk_core_tap_1_0_0_1_delay_3_net/A``, 0 / 0 over

The closest pin, 3 ps inside the limit at the slow corner, is in the region tree of sub-tap ``tap_1_0_0_1``, where no memory lies between driver and load.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0 (8a8fe9d)
     - Release 1.1 (this run)
   * - Clock-path slew, pins over 0.15 ns (worst), slow / fast
     - 16 (0.281 ns) / 1 (0.204 ns)
     - 0 (0.147 ns) / 0 (0.111 ns)
   * - ``clk_core`` insertion, slow / fast
     - 2.686 / 1.284 ns
     - 2.475 / 1.160 ns
   * - ``clk_core`` skew, slow / fast
     - 0.409 / 0.230 ns
     - 0.493 / 0.275 ns
   * - Port registers against the mean, slow / fast
     - 0.119 / 0.076 ns
     - 0.105 / 0.068 ns
   * - Memory clocks ahead of their read registers, slow / fast
     - 0.356 to 0.509 / 0.149 to 0.199 ns
     - 0.425 to 0.531 / 0.169 to 0.221 ns
   * - Setup, slow / fast (sign-off, func)
     - +0.089 / +2.422 ns
     - +0.263 / +2.411 ns
   * - Hold data and removal, fast (sign-off)
     - +0.099 and +0.083 ns
     - +0.102 and +0.081 ns
   * - Capture loop, slow setup from / into the controller, fast hold
     - +0.380 / +0.249 ns, +0.126 ns
     - +0.410 / +0.402 ns, +0.163 ns
   * - Clock power over the workload (total)
     - 25.9 mW (58.9 mW)
     - 26.3 mW (59.7 mW)
   * - Placed cells, utilization, cell area
     - 93,663, 69.3%, 1,808,950 um²
     - 99,156, 71.3%, 1,870,113 um²
   * - Static drop VDD / VSS
     - 0.165% / 0.145%
     - 0.138% / 0.210%

The skew grew by 0.08 ns at the slow corner and stays within the 0.6 ns limit. Its two ends are both in ``u_chan_est``: the earliest register is ``sum_lane[2][13]`` behind the sum gate (1.982 ns), the latest ``smooth_result[60]`` behind the smooth gate (2.475 ns). Of the 5,493 more placed cells, 3,627 are on the scan paths: the routed netlist has 6,246 buffers, delay cells and inverters between scan flops (2,111 delay cells), against 2,619 in release 1.0 (1,017 delay cells) and 471 in the placed netlist, so the hold repairs after the tree added them for the new clock arrivals of neighbouring flops on the chains. Shift hold is met at every corner. The worst VSS drop is now at a gate-chain buffer of sub-tap ``tap_1_0_0_1`` and stays far inside the 3% limit.

Routed scan chains
------------------

``make scan_shift_routed`` traces the 16 chains of the routed netlist without supply pins (the one ``make views`` writes) and shifts a pattern through all of them in simulation. In this run: the trace found every one of the 15,930 scan flops on exactly one chain (15 chains of 1,036 to 1,040 flops on ``clk_core``, one of 378 on ``hclk``), with 6,246 buffers, delay cells and inverters between flops, and the shift gave 0 mismatches over the 16 chains. Its run on a bad input (``scan_shift_routed_fails``) writes two broken copies of that netlist: one with the output of a buffer in chain 7 left open, which the trace must report as a break, and one with the scan enable of flop 189 of chain 15 tied low, where the simulation must find wrong bits in that chain alone and none ahead of that flop. Both failed as they must. The cell models have no delays, and many flops are clocked through more tree cells than the flop ahead of them on the chain. The simulator lets each clock edge reach every flop before any output changes, so they do not race; a simulator that orders events otherwise would show mismatches that are not in the netlist.

What stays open
---------------

Nothing of the clock-path slew item stays open. Its closest pin is 3 ps inside the limit at the slow corner, so a layout change near sub-tap ``tap_1_0_0_1`` can bring it back, and ``make signoff`` would then fail on it.

The items that the README lists stay as they were: sign-off's register check rests 1,392 derotator compare points on random cycles, equivalence is proved with ``scan_en`` low only, mutants 28, 94 and 98 survive, and the block is built at one channel.

Not run: ``signoff run --only`` checks after the release run.
