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

``make 2ch_cts`` on the fixed RTL's placement: 182 gates cut into 770 parts with 588 copies, 217 ungated parts, 7,026 buffers in the parts' trees, a trunk of four buffers, 32 leaves and 315 ladder buffers. The ladder passes, from the stage's log::

    Ladder pass 1: latest part 2.376 ns
    Ladder pass 2: 314 buffers, parts from 2.171 to 2.694 ns, latest straight on its leaf 2.383 ns, stage 0.153 ns
    Ladder pass 3: 316 buffers, parts from 2.155 to 2.605 ns, latest straight on its leaf 2.393 ns, stage 0.150 ns
    Ladder pass 4: 315 buffers, parts from 2.222 to 2.541 ns, latest straight on its leaf 2.393 ns, stage 0.150 ns
    Ladder pass 5: 316 buffers, parts from 2.230 to 2.614 ns, latest straight on its leaf 2.393 ns, stage 0.149 ns
    Ladder pass 6: 323 buffers, parts from 2.142 to 2.569 ns, latest straight on its leaf 2.393 ns, stage 0.149 ns
    Ladders of pass 4 kept, latest part 2.541 ns

The passes do not settle: moving a part changes the loads of its stage nets, so each pass moves 60 to 130 parts again, and the pass kept is the best of six, not a fixed point.
