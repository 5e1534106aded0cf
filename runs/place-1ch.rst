Placement at one channel
========================

Runs: ``make timing_placed`` on 8 threads, slow corner (1.08 V, 125 C), ideal clocks, 5% derate on cells and nets, 0.2 ns setup uncertainty on ``clk_core``, scan flip-flops and clock gates in place, wires estimated from placement. Scripts at commit 3fda3f6.

The first placed run was made at two channels, before the first synthesis set ``CHANNELS``, and missed by 1.19 ns. Its worst paths ran 30 logic levels from the channel estimate into the combiner over long nets between the two bands, and 27 levels from the autocorrelators' window power through ``lg()`` and the end-of-packet compare into ``u_capture.low_q``, which put the capture controller's own inputs at -0.545 ns. At one channel the first of these no longer crosses a band and met; the second still closed only by 0.09 ns, so the RTL now adds the two window powers a cycle earlier (commit c8e32e5), at the same cycle as the specification's compare.

Placement at one channel also stopped once in scan stitching: timing-driven placement had put a buffer between a reset synchronizer's two stages, which the stitching script refuses, since the first stage must feed its second and nothing else. The synchronizer nets are now held from global placement on and freed only while scan rewires them.

.. list-table::
   :header-rows: 1

   * - Run
     - Channels
     - WNS clk_core (ns)
     - TNS (ns)
     - Failing ends
     - Capture loop into the controller (ns)
     - WNS hclk (ns)
   * - first placement
     - 2
     - -1.190
     - -66.6
     - 388
     - -0.545
     - +3.500
   * - one channel, RTL of e62b53e
     - 1
     - -0.062
     - -0.514
     - 48
     - +0.091
     - +3.962
   * - power sum a cycle earlier, c8e32e5 with 3fda3f6
     - 1
     - -0.019
     - -0.205
     - 26
     - +0.240
     - +4.199

The remaining 26 failing ends are all SRAM read registers, measured with ideal clocks. The worst one::

    Startpoint: g_chan[0].u_channel.u_pbuf1.u_macro
    Endpoint: g_chan[0].u_channel.u_pbuf1.rd_data_q[2]$_DFFE_PN0P_
      0.000    0.000 ^ u_pbuf1.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
      5.415    5.415 ^ u_pbuf1.u_macro/A_DOUT[2]
      0.164    5.580 ^ rebuffer176/X (sg13g2_buf_1)
      0.088    5.667 v remap16095/Y (sg13g2_nand2_2)
      0.066    5.733 ^ _096085_/Y (sg13g2_nand2_1)
              5.714   data required time (6.250 - 0.200 uncertainty - 0.336 setup)
             -0.019   slack (VIOLATED)

The plan clocks each macro one buffer level (about 0.35 ns) ahead of its read registers, which this ideal-clock report cannot show. The capture loop by itself, from the same report::

    Capture loop    0.383 ns from the 281 controller registers
    Capture loop    0.240 ns into the controller registers
    Capture loop    0.383 ns from the controller into the antenna paths

Floorplan: die 2251.68 x 1406.16 um (1.60:1, 3.166 mm²), core 2231.52 x 1383.48 um, cell area with scan flip-flops 1,586,312 um² and macros 330,031 um², 62.1% at start and 64.0% after detailed placement. Scan: 15 chains of 1,036 to 1,038 flip-flops on ``clk_core`` and one of 378 on ``hclk``.

Not checked here: hold, the fast corner, clock skew and insertion (no clock tree in this run), routing.
