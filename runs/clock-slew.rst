Clock-path slew round the memory rows
=====================================

Releases 1.5 (``bbrx``) and 2.1 (``bbrx_2ch``) missed the 0.15 ns limit on clock-path slew at a few tree pins. Both blocks build their tree by regions (``flow/cts_regions.tcl``), so the mend went there, and both blocks were laid out again with it (flow of d771592).

The miss
--------

A build of 7211c15 from an empty ``build/`` reproduced both layouts. The project's clock check at the slow corner in the functional mode, with the limit lowered to 0.125 ns to list the pins near it (``CLOCK_MAX_SLEW=0.125 make check_clocks`` and ``make 2ch_check_clocks``):

=========================  =================================  ==============================================================
Block                      Worst, pins over 0.15 / 0.125 ns   Pins over 0.15 ns and their drivers
=========================  =================================  ==============================================================
``bbrx``                   0.181 ns, 5 / 9                    ``clk_core_r11_s1_0``, ``_s1_2`` on the leaf ``clk_core_h5_11``; ``clk_core_r14_s1_2``, ``_s1_3`` and a gate copy on the twin ``clk_core_r14_t1``
``bbrx_2ch``               0.227 ns, 8 / 24                   stage buffers on the leaves of regions 12, 9, 19 and 27; ``clk_core_h2_0`` on ``clk_core_h1_0``; the memory buffer ``clk_core_tmem_5`` on the leaf ``clk_core_h5_19``
=========================  =================================  ==============================================================

At the fast corner the derivative had 2 pins over (0.176 ns, region 12) and ``bbrx`` none.

Cause
-----

The geometry on the derivative's routed layout (``route_skew.odb`` of 7211c15; memories block Metal4, the vertical layer, so a vertical run across a memory row goes round its end):

* ``clk_core_h5_12``, the leaf of region 12, stands at (2560, 250) um, south of ``u_fftbuf`` of channel 1 (y 374 to 439 um, x 1979 to 2763 um). Two of its three stage buffers stand at y 488 and 514 um, north of that memory, so its net ran round the memory's east end: 1,201 um of wire, and 0.227 ns at ``clk_core_r12_s1_0/A``. Regions 9, 19 and 27 and ``bbrx``'s regions 11 and 14 (the memories of the estimator channel, design review C18) are the same case, on a leaf or on a twin beside it. The ladders are built after the trunk's and H-tree's detours are repeated, so no leaf, twin or stage net was repeated.
* ``clk_core_h1_0`` at (1586, 503) um drives the second-level node ``clk_core_h2_0`` alone. That node's centre falls between the two preamble memories of channel 1, so legalization moved it to (799, 367) um: 923 um from its driver, routed 1,150 um long, 0.180 ns at its input.
* ``clk_core_tmem_5``, the buffer of ``u_pbuf1``'s clock, was hung midway between the memory's pin and the nearest load of the leaf net ``clk_core_h5_19``, whose driver stands north of both preamble memories of channel 0; the net took 784 um of wire and 0.170 ns at that buffer.

Mend
----

Commit d771592 changes the tree by regions in three places:

1. Ladders. In every ladder pass, after a region's stages are built, each load of the region's leaf, its twins and its stages that lies across a memory row from its driver (both L-shaped paths between them cross a memory) is moved behind a repeater (``sg13g2_buf_16``) at the row's end, one repeater for the loads that share a detour. The passes time the repeaters, so the ladder stages allow for them.
2. Memory buffers. A memory's own buffer that lies across a memory row from its net's driver is repeated the same way.
3. Long H-tree branches. Once the H-tree's nodes stand in legal places, a branch whose load stands more than ``trunk_spacing`` (850 um) from its driver gets a buffer midway, on an L-shaped path clear of the memories where one is, as the trunk has a buffer every 850 um.

What each part did, from the tree stage's log (``build/flow/logs/cts.log``, ``build/2ch/logs/cts.log``):

=========================  =============================================  ===============================  ================
Block                      Ladder repeaters (regions)                     H-tree branch buffers            Memory repeaters
=========================  =============================================  ===============================  ================
``bbrx``                   6 (11, 14, 25, 28; two in 11 and 28)           0                                0
``bbrx_2ch``               8 (9, 11, 12, 14, 25, 27, 28, 30)              2 (``clk_core_h1_0``, ``h1_1``)  0
=========================  =============================================  ===============================  ================

The memory repeaters acted on neither layout: with the new ladders no memory buffer was hung across a row from its net's driver. That part stands untried on a layout.

Result
------

``make check_clocks`` and ``make 2ch_check_clocks`` on the new layouts, flow of d771592 (in the development build; the same figures in both modes):

================================  =====================  ==================================  ========================  ================================
Slow corner unless stated         ``bbrx`` release 1.5   ``bbrx`` new                        ``bbrx_2ch`` release 2.1  ``bbrx_2ch`` new
================================  =====================  ==================================  ========================  ================================
Clock-path slew, worst            0.181 ns, 5 pins over  0.106 ns (``clk_core_g45_root/A``)  0.227 ns, 8 pins over     0.127 ns (``clk_core_tmem_3/A``)
Clock-path slew, fast corner      0.136 ns               0.064 ns                            0.176 ns, 2 pins over     0.090 ns
Insertion, max / mean             2.194 / 2.031 ns       2.169 / 2.040 ns                    2.622 / 2.388 ns          2.561 / 2.398 ns
Skew                              0.312 ns               0.204 ns                            0.387 ns                  0.365 ns
Port registers, within            0.149 ns               0.126 ns                            0.116 ns                  0.158 ns
Memory clocks, ahead by at least  0.392 ns               0.481 ns                            0.538 ns                  0.543 ns
Routed setup slow / hold fast     +0.072 / +0.024 ns     +0.301 / +0.065 ns                  +0.015 / +0.099 ns        +0.155 / +0.073 ns
================================  =====================  ==================================  ========================  ================================

Insertion, skew, port registers and memory clocks pass in both blocks at both corners and in both modes. In the derivative the closing repair changed 18 cells and the clock skew repair found no register to move (no setup path within 0.03 ns of failing), so its stage ``route_skew`` leaves the layout as it was.

Whole sign-off of ``bbrx``
--------------------------

``make signoff SIGNOFF_FLAGS="--record -j 6"`` in the development build at bbb1927, on the layout of d771592 with the views committed as a32302d, beside the derivative's routing, views and own checks (its largest process took 14.7 GB)::

    SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, levels, faults, record
    PASS  slack        42 of 42 items passed, 236 s
    PASS  clocks       16 of 16 items passed, 510 s
    PASS  drc          3 of 3 items passed, 3493 s
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 404 compare points are not decided
    signoff: 1 of the project's own checks failed

Sign-off's figures: setup +0.301 ns slow, +1.996 ns typical, +2.334 ns fast, +2.820 ns slow in shift mode; hold +0.074 ns fast in both modes; 62.72 mW at the workload (clock network 29.39 mW); static drop 0.144% (1.73 mV); clock-pin slew 46.8 ps and skew 0.194 ns at the slow corner; 103,356 placed cells, 72.5% of the core; mutants 28 of 30 and 18 of 20 (survivors 23, 28, 94 and 98, as in release 1.5). The project's own checks: 21 of 22 steps passed, with the clock check and its failing run among them; the routed netlist's own proof stopped at its 30-minute budget with 404 compare points open (436 on release 1.5's layout). ``make signoff`` took 5,846 s and failed on that proof. This is release 1.6.

The derivative's last stage
---------------------------

On the new layout the clock skew repair ``route_skew`` found no register launching a setup path within 0.03 ns of failing (``Registers launching setup paths under 0.03 ns: 0``), and its DEF was byte for byte the closing repair's (``cmp`` of ``route_close.def`` and ``route_skew.def``). The derivative's flow therefore ends at the closing repair since 620ff25; ``flow/route_skew.tcl`` and its make rule stay in the tree and run at fae3244. The closing repair still acts on this layout: it padded 24 endpoints whose hold was narrow (6 hold buffers, 4 cells resized) and mended 2 slew misses at its margin (5 buffers). The views rebuilt from ``route_close.def`` equal those committed as 36cfda6. A first whole sign-off run at fae3244, on ``route_skew.def``, was stopped after 3 minutes for this change.

Whole sign-off of the derivative
--------------------------------

``signoff run signoff/bbrx_2ch.toml --record -j 6`` in the development build at 620ff25, alone on the machine (1 h 51 min; its largest process took 15.1 GB)::

    SIGNOFF PASS bbrx_2ch: 30 passed; not applicable: frozen, levels, faults, record
    PASS  electrical   19 of 19 items passed, 723 s
    PASS  slack        42 of 42 items passed, 734 s
    PASS  clocks       16 of 16 items passed, 2048 s
    PASS  drc          3 of 3 items passed, 6632 s

Sign-off's figures: setup +0.155 ns slow, +1.904 ns typical, +2.265 ns fast, +2.703 ns slow in shift mode; hold +0.073 ns fast (+0.074 ns in shift mode); 127.35 mW at the workload (clock network 62.81 mW); static drop 0.144% (1.73 mV) on VDD and 0.115% on VSS; clock-pin slew 46.6 ps and skew 0.348 ns; 197,749 placed cells, 71.4% of the core; mutants 29 of 30 and 16 of 20 (survivors 7, 99, 104, 106 and 107, as in releases 2.0 and 2.1). This is release 2.2.

The project's own checks on ``route_close.def`` after the run (``make 2ch_<check>``): the clock check in both modes at both corners and its failing runs, the routed check, the routed layout check (16 chains, every flip-flop on a chain), the four-state check, the views check (0 of 2,204 figures off at each corner), the routed scan shift (0 mismatches over 16 chains) and current density (worst 0.252 of the limit, VDD Metal1) all passed. The routed netlist's own proof (``make 2ch_equiv_routed``), run on ``route_skew.def`` before the flow's change (the same bytes, so the same netlist), stopped at its 30-minute budget with 931 compare points open (900 on release 2.1's earlier layout). The failing runs of the routed check, layout check, four-state check, views check and routed scan shift on bad inputs have no two-channel targets and were not run.

Clean-clone CI
--------------

``.ci/run`` in a clean clone of 937cfc2 with an empty home, alone on the machine, passed 27 of 27 steps in 2,070 s. Its layouts were byte for byte those signed off: ``route_eco.def`` of ``bbrx`` has SHA-256 7781129a2750... and ``route_close.def`` of ``bbrx_2ch`` ed68151690d7..., as in the development build (routed setup +0.301 and +0.155 ns at the slow corner, hold +0.065 and +0.073 ns at the fast).
