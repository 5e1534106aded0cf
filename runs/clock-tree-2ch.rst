Clock tree of the two-channel derivative
========================================

The derivative's first routed tree, from the tree builder alone, had 3.202 ns of insertion at the slow corner against the 2.7 ns limit (run record "Clock diagnosis of the two-channel derivative"). This record covers the trees that were tried after it, the tree by regions that the specification now plans (Floorplan and clocking plan), its review, and its routed figures.

Runs
----

Each trial built a tree on a placement with a script of its own (outside the repository, in the layout tool, three or four threads) and was read by the project's clock check (``scripts/check_clocks.tcl``) with estimated wires at the slow corner in functional mode, as ``make 2ch_check_clocks_trial`` reads a tree before routing. Trials 1 to 26 ran on the placement of the first pass (the sources of commit eb3f257). Trials 27 and 28 ran the flow's own tree stage (``flow/cts.tcl`` with ``flow/cts_regions.tcl``) on the placement of the fixed RTL (``derivative/pointer_backoff.patch``), and the flow's ``make 2ch_cts`` on that placement gave trial 28's tree exactly. The fast corner and shift mode were not read for the trials.

Three designs
-------------

The tree builder alone was tried with its wire model on Metal4 and Metal5, with a ``sg13g2_buf_16`` root, and with the tree's upper nets at double width. Its result moved by up to 0.3 ns between runs that differed in small ways (trial 3 had four unused buffers hanging on the port), and it never took fewer than 12 levels from the pin to a register, because it covers the 2.5 mm from the north-east pin with buffers of fan-out one and then holds the ungated registers back to meet the largest gated groups. The flow with trial 2's settings (``flow/cts_builder.tcl`` with ``builder_layers``), run through routing on the fixed RTL's placement with the tree's upper nets at double width, had 3.031 ns of insertion, 0.487 ns of skew and 0.317 ns of slew (48 pins over) at the slow corner on the extracted wires, and -0.215 ns of setup slack.

A designed trunk to the core's centre, alone or with an H-tree to 16 or 8 regional roots, was then tried with the tree builder below it. Over the whole clock the builder traced through the designed buffers and still used 14 to 17 levels (trials 5 to 7). Run on each regional net and each gate's net apart (trials 8 and 9), it balanced nothing between them, and the gated registers came 1.6 ns after the ungated ones.

The third design cuts each gate into parts by region, gives each part a tree of its own, and hangs each part on its region's ladder at the time that it needs (specification, Floorplan and clocking plan). With the tree builder under each part (trials 10 to 19) the parts' own trees took 0.7 to 0.9 ns even for five registers, since the builder put their buffers up to 380 um away where the rows had room. Trees of compact clusters of eight under each part (trials 20 to 26) brought the latest part hung straight on its leaf from 2.57 to 2.39 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 52 14 10 18

   * - Trial
     - Tree
     - Insertion max / mean (ns)
     - Skew (ns)
     - Slew worst (ns), pins over
   * - 1
     - tree builder alone, wires priced on Metal4, ``sg13g2_buf_16`` root, every level at double width
     - 3.052 / 2.888
     - 0.337
     - 0.207, 63
   * - 2
     - tree builder alone, wires priced and routed on Metal4 and Metal5
     - 2.941 / 2.786
     - 0.348
     - 0.166, 33
   * - 3
     - as 2, with four unused buffers on the port
     - 2.671 / 2.522
     - 0.365
     - 0.169, 95
   * - 4
     - as 2, gates cut into copies of at most 128 registers within 350 um
     - 2.861 / 2.745
     - 0.334
     - 0.178, 86
   * - 5
     - designed trunk to the centre, tree builder below
     - 2.997 / 2.825
     - 0.362
     - 0.179, 30
   * - 6
     - trunk and H-tree to 16 roots, tree builder over the whole clock
     - 3.150 / 2.915
     - 0.479
     - 0.228, 67
   * - 7
     - as 6, gates cut into copies of at most 512 registers within 700 um
     - 3.230 / 3.042
     - 0.531
     - 0.195, 38
   * - 8
     - trunk and H-tree to 8 roots, tree builder on each root's and each gate's net apart
     - 3.649 / 3.138
     - 1.576
     - 0.285, 15
   * - 9
     - as 8 with 4 roots
     - 3.720 / 3.143
     - 1.741
     - 0.285, 19
   * - 10
     - regions (32), parts of 256, tree builder under each part, one ladder pass
     - 3.113 / 2.936
     - 0.480
     - 0.286, 18
   * - 14
     - regions (32), parts of 256 within 300 um, ladders of six loads with the stages fitted to the leaf, four passes
     - 2.790 / 2.674
     - 0.376
     - 0.171, 4
   * - 15
     - as 14, with twins of the leaf
     - 2.809 / 2.675
     - 0.454
     - 0.171, 4
   * - 19
     - as 15, parts moved by their miss on each pass
     - 2.805 / 2.635
     - 0.453
     - 0.171, 4
   * - 20
     - as 15, parts of 64 with clusters of eight of their own in place of the tree builder
     - 2.763 / 2.613
     - 0.478
     - 0.194, 113
   * - 22
     - as 20 with parts of 128, an ``sg13g2_buf_16`` beside each gate copy, six passes (the plan that was reviewed)
     - 2.840 / 2.675
     - 0.428
     - 0.171, 14
   * - 27
     - as 22, on the fixed RTL's placement, with a driver for each branch over 400 um and an ``sg13g2_buf_8`` beside each gate copy
     - 2.656 / 2.521
     - 0.392
     - 0.130, 0
   * - 28
     - as 27, with the fourth H-tree level unbuffered and the best pass kept (the flow's tree)
     - 2.596 / 2.451
     - 0.355
     - 0.146, 0

The trials left out of the table (11 to 13, 16 to 18, 21, 23 to 26, and one of the tree builder after gates were cut into copies of 256 within 500 um) varied the part size (64 to 256), the span (250 to 400 um), the stage loads (4 to 8) and the number of regions (16 or 32) and gave 2.79 to 3.07 ns.

Review
------

The plan of trial 22 was reviewed from the specification alone before any layout was routed with it. The review worked the latest part through the tree at 2.95 ns with the derate, found 0.168 ns of slew where one driver took two 787 um branches, and found the gate's output near its slew limit with an ``sg13g2_buf_16`` beside it. A driver for each long branch, the ``sg13g2_buf_8`` beside each gate, the unbuffered fourth level and the kept pass came from it (trials 27 and 28). The findings are items C1 to C17 of the design review.

The flow's tree
---------------

Three layouts were routed with the tree by regions, each through ``make 2ch_route 2ch_gds 2ch_timing_routed`` and read by the project's clock check on the scaled extracted wires (functional mode, slow corner unless a row says otherwise):

.. list-table::
   :header-rows: 1
   :widths: 34 16 10 20 20

   * - Layout
     - Insertion max / mean (ns)
     - Skew (ns)
     - Slew worst (ns), pins over
     - Slow setup / fast hold (ns)
   * - first, the plan as built after the review (trial 28), die 3171.84 um wide
     - 2.443 / 2.299
     - 0.374
     - 0.239, 13
     - +0.175 / +0.045
   * - repeaters round memory rows on the H-tree, four loads a leaf, parts and clusters split by memory rows (af23fbf's tree), die 3171.84 um wide
     - 2.561 / 2.393
     - 0.334
     - 0.157, 2
     - +0.263 / +0.094
   * - the same tree with the handed-off outline, 3167.04 um wide (af23fbf, released)
     - 2.721 / 2.402
     - 0.479
     - 0.184, 14
     - +0.066 / +0.118

The first two layouts were built on a die that the fixed RTL's synthesis had sized 4.8 um wider than the handed-off outline (the locked outline goal allows at most 6,274,000 um²). Held to the outline, the placement changed, and with it every part's place and the ladders. The released layout's tree is in the stage's log::

    Gates: 182 split into 1008 parts with 826 copies
    Ungated registers: 218 parts
    Part trees: 7308 buffers
    Trunk: 4 buffers, H-tree: 32 leaves
    Detour: 6 repeaters
    Ladder pass 1: latest part 2.490 ns
    Ladder pass 4: 731 buffers, parts from 2.383 to 2.594 ns, latest straight on its leaf 2.489 ns, stage 0.136 ns
    Ladder pass 6: 738 buffers, parts from 2.384 to 2.586 ns, latest straight on its leaf 2.489 ns, stage 0.136 ns
    Ladders of pass 6 kept, latest part 2.586 ns

On extracted wires the released tree is 0.1 ns faster on average than its estimate (2.402 against 2.5 ns), since the double-width nets have half the resistance that the estimate prices, but its latest registers, channel 1's reorder buffer behind a part that the ladders set on estimated wires, come at 2.721 ns, 21 ps over the limit. At the fast corner it has 1.344 ns of insertion, 0.290 ns of skew and 0.140 ns of slew, and the port registers lie within 0.188 ns of their band's mean at both corners in both modes; every memory's ``A_CLK`` is 0.563 ns or more ahead of its first read register at the slow corner and 0.225 ns at the fast. Fourteen pins on seven nets miss the slew limit at the slow corner, by 3 to 34 ps: five region leaves in the east of both bands, whose three or four stage buffers stand on both sides of the second memory strip, and two H-tree branches of 440 and 790 um. Both misses stay in ``signoff/pending``. The ladders were judged on estimated wires only; setting them again on the global routes or the extracted wires, and a twin driver for each leaf whose loads straddle a strip, were not tried.

Timing closure
--------------

The routed layout is repaired twice on extracted wires. ``route_eco`` repairs the detailed routes and routes the touched nets again; on the first layout with this tree that rerouting took one net 2 mm round a congested area, and a buffer of size 2 drove it (0.415 pF, 1.29 ns of slew), which left -0.238 ns on 48 endpoints of channel 1's channel estimation. ``route_close`` runs the same repair on ``route_eco``'s own extracted wires and took that layout to +0.079 ns in 20 s. On the released layout it changed 34 cells and rerouted 65 nets (slow setup +0.071 to +0.066 ns, fast hold +0.100 to +0.118 ns, from its log).

Routed timing of the released layout (``make 2ch_timing_routed``, OpenROAD on sign-off's wire factors)::

    slow  Setup WNS    0.066 ns  TNS      0.000 ns  0 failing endpoints
    slow  Hold  WNS    0.350 ns  TNS      0.000 ns  0 failing endpoints
    Capture loop slow setup    0.318 ns from the controller,    0.306 ns into it,    0.341 ns from it into the antenna paths
    Capture loop slow hold     0.513 ns from the controller,    0.513 ns into it,    0.517 ns from it into the antenna paths
    fast  Setup WNS    2.307 ns  TNS      0.000 ns  0 failing endpoints
    fast  Hold  WNS    0.118 ns  TNS      0.000 ns  0 failing endpoints
    Capture loop fast setup    2.372 ns from the controller,    3.757 ns into it,    3.766 ns from it into the antenna paths
    Capture loop fast hold     0.133 ns from the controller,    0.133 ns into it,    0.164 ns from it into the antenna paths

The capture loop of each channel is single-cycle at both corners: the figures are the worst over both channels' controllers.

The ten worst ``clk_core`` setup endpoints at the slow corner and the five worst hold endpoints at the fast corner, from an OpenROAD session of their own on ``route_close.def`` and its scaled wires, one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Slack (ns)
     - Path
     - Cause and fix
   * - +0.066
     - channel 1 ``u_chan_est.sum_lane[2][5]`` to ``scaled_lane[2][23]``
     - the channel-estimate scaling, 28 cells and 5.5 ns of logic with two nets of 0.14 to 0.22 pF, launched 0.30 ns later than captured; met after both repairs, no further fix
   * - +0.145, +0.146, +0.180
     - the same start to ``scaled_lane[2][20]``, ``[22]``, ``[21]``
     - the same path
   * - +0.161, +0.183
     - ``u_fftbuf.rd_data_q`` of channel 1 and 0 to ``u_mrc.real_high``
     - the memory read register into the combiner's multiply; the read register sits at the strip's pins, the combiner beside them; met
   * - +0.171
     - channel 1 ``u_chan_est.phase[0]`` to ``sum_lane[1][15]``
     - the estimate's phase rotation into the sums; met
   * - +0.190, +0.193, +0.193
     - ``u_chest.rd_data_q`` to ``u_mrc`` of both channels
     - the channel-estimate store's read into the combiner; met
   * - hold +0.118
     - channel 1 ``u_fftbuf.stage_mask_q[10]`` to the memory's ``A_BM[10]``
     - the memory's clock leads its staging registers on purpose (0.225 ns or more at the fast corner), which the hold at its inputs pays; the repairs' hold margin keeps it above zero
   * - hold +0.119, +0.122, +0.129, +0.130
     - channel 1 ``u_pbuf0`` staging and BIST registers to its ``A_BIST_DIN``, ``A_DIN`` and ``A_BM`` pins
     - the same cause

Runs
----

* The trials: see above. The routed layouts: ``make 2ch_route 2ch_gds 2ch_timing_routed`` on the working tree before 57bd25d (first row), at ec784fa (second row) and af23fbf (third row), routing on eight threads. The clock check: ``scripts/check_clocks.tcl`` on ``route_eco.def`` of each layout in both modes at both corners for the released one, in functional mode at the slow corner for the others.
* The worst paths: ``report_checks`` and ``find_timing_paths`` on ``route_close.def`` with ``route_close_slow.spef`` and ``route_close_fast.spef``.

What went unchecked
-------------------

* The trials read the slow corner in functional mode only, with estimated wires.
* The clock check of the three routed layouts was read on ``route_eco.def``. For the released layout ``make 2ch_check_clocks`` also read ``route_close.def``, after ``route_close`` had changed 34 cells: the same figures but 0.480 ns of skew and 0.185 ns of slew.
* The ladders are set on estimated wires; no pass on global-route or extracted wires was tried. The memory buffers hang midway to their nets as in the first pass, and one of them was among the slew misses of the second layout.
