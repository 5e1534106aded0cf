Clock tree and routing at one channel
=====================================

Runs: ``make cts``, ``make route_global``, ``make route``, ``make gds`` and ``make check_clocks`` on 8 threads, from the netlist and placement of commit 2de851b with the working tree's flow scripts. Timing in the flow is at the slow corner (1.08 V, 125 C) up to the tree and at the slow and fast corners from global routing on, with the 5% derates of the layout constraints. The clock figures are those of ``scripts/check_clocks.tcl`` in OpenROAD, on placement estimates after the tree and on extracted wires after detailed routing.

The first tree had 1.40 to 2.33 ns of insertion and 0.93 ns of skew, and its hold repair added 1,908 buffers. Its latency report, grouped by the net that each register hangs on, showed three causes. The sub-taps of the H-tree split the registers' box by area, so they held from 3 to 311 ungated registers and the trees below them took from 23 to 417 ps. The clock gates had been lifted by a count of buffer levels, which put 20 gates with wires of up to 1 mm on the trunk's last net (fanout 22) and slowed the whole H-tree below it. And the trees behind the gates take from 0.1 to 1.6 ns, so a level count left gated groups from 1.64 to 2.63 ns against ungated registers at about 2.2 ns. The memories hung one level above their read registers ended 0.01 to 0.07 ns ahead of them, one 0.013 ns behind.

The tree now splits each half at the median register, so every sub-tap serves 118 to 149 ungated registers. Each sub-tap drives a chain of four ``sg13g2_buf_4`` for its registers, which holds them back until the largest gated group (2,087 registers of FFT stage 1, 1.5 ns behind its gate) can meet them, and a chain of six ``sg13g2_buf_16`` that offers the region's gates and memories places at 0.1 ns steps. The chains of the regions are trimmed by a stage where their registers differ. Every gate and memory hangs on a ``sg13g2_buf_8`` of its own, on the net whose arrival fits, so that its wire loads that buffer and not the tree; a first try without those buffers slowed the chains by 0.7 ns. Later passes move the buffers that are still more than 0.06 ns off by 0.7 of their miss, since buffers that move together load their new nets. The same passes run again on the global routes and on extracted wires after detailed routing, because placement estimates price long wires higher than extraction does: once routed, the gated groups came out 0.15 ns earlier than the ungated registers. Each memory now arrives 0.5 ns ahead of its earliest read register on estimates, 0.42 to 0.51 ns once routed.

.. list-table::
   :header-rows: 1

   * - Layout, corner
     - Insertion (ns)
     - Skew (ns)
     - Port registers from the mean (ns)
     - Memory ahead of its read registers (ns)
     - Hold buffers of the tree stage
   * - first tree, slow, estimated
     - 2.709
     - 0.644
     - -0.118
     - -0.013 to 0.071
     - 1,908
   * - new tree, slow, estimated
     - 2.667
     - 0.578
     - -0.096
     - 0.469 to 0.519
     - 973
   * - new tree, fast, estimated
     - 1.259
     - 0.290
     - -0.057
     - 0.184 to 0.202
     - -
   * - routed, slow, extracted
     - 1.882
     - 0.480
     - +0.161
     - 0.423 to 0.512
     - -
   * - routed, fast, extracted
     - 0.814
     - 0.202
     - +0.063
     - 0.179 to 0.218
     - -

Skew is the latest late arrival less the earliest early arrival over the registers of ``clk_core``, derates included; the memories' clock pins are left out of it, since they are early by design. The first tree's row was measured on its database before these changes, with the same script.

Global routing routes every net with no overflow: 1,533 gcell edges exceed the capacity left by the layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above), all with free tracks. Its estimates read setup at -3.155 ns (TNS -38.3 ns) on one cone of the channel estimator, where an ``sg13g2_o21ai_1`` drives a net that the estimate prices at a 2.9 ns slew, and hold at -0.224 ns (TNS -12.9 ns). Detailed routing on Metal1 to Metal5, with the clock balanced again and the timing repaired on extracted wires, ends with no router violation and no antenna violation, and in the layout tool's session with both corners at setup +0.013 ns and hold +0.162 ns::

    [INFO RCX-0911] Round 4 kept: setup slack 0.014, total 0.000, hold slack 0.162, pins at or over limits 256.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
     - Overflow
     - Router violations
     - Antenna violations
   * - tree, slow, estimated
     - -0.112
     - -
     - -
     - -
     - -
     - -
     - -
   * - global routing, estimated
     - -3.155
     - -38.283
     - -0.224
     - -12.869
     - 0
     - -
     - 48 diodes added
   * - detailed routing, extracted
     - +0.013
     - 0.000
     - +0.162
     - 0.000
     - -
     - 0
     - 0

Open after this run: a session that reads the kit's fast Liberty of the memories alone reads hold into their data and BIST inputs 0.108 ns short (TNS -4.75 ns), which the layout tool's two-corner session does not see (``tools/README.rst``); sign-off passes hold at every corner. The 256 pins at or over a limit in the layout tool's report are the memories' ``A_DOUT`` pins, whose Liberty capacitance limit no wire meets and which sign-off holds to the SDC's limits. The hold margin of the routed stages is 0.2 ns, which took about 10,000 cells more than a margin of 0.05 ns and left setup at +0.013 ns. A trial with a setup margin of 0.35 ns and a capacitance margin of 15% in the routed repair ended at setup +0.030 ns, short of the margin, and was not kept.
