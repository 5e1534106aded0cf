Integrating Changde-BBRX
========================

``bbrx`` is the dual-antenna 802.11p receive baseband, hardened flat in IHP SG13G2 as one block. You place it whole, feed its supply stripes from TopMetal2, and connect its pins on three edges and its core clock at one corner. It is built with ``CHANNELS`` = 1, one radio with two antennas, and holds four SRAM macros. What the block does at its ports is in the interface specification, and the behaviour behind them in the specification.

Unless a figure names another run, it comes from the whole sign-off run of release 1.6, ``make signoff SIGNOFF_FLAGS="--record -j 6"`` in the development checkout at bbb1927 on the layout of the flow of d771592 (views of a32302d), not in a clean clone. It gave SIGNOFF PASS (30 passed) on the routed and repaired layout (``route_eco.def``, SHA-256 7781129a2750...). Of the project's 22 own check steps, 21 passed; the routed netlist's equivalence with the RTL left 404 compare points undecided after its 30 minutes (under "What was not checked"). ``make signoff`` therefore failed, and release 1.6 is not signed off. The run record "Clock-path slew round the memory rows" describes the layout.

Release 1.6
-----------

Release 1.6 is a new layout of release 1.5's RTL and synthesized netlist whose clock tree repeats the wires that went round the memory rows (run record "Clock-path slew round the memory rows"). For a chip that took release 1.5:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - In release 1.6
   * - Outline, pins, supply stripes
     - unchanged: every pin keeps its position (the pin map below, generated from the new DEF, is release 1.5's), and the stripes under "Supply connection" stand
   * - Netlist, Liberty, LEF, SPEF, GDS, SDC
     - all new. The LEF abstract changes only in the antenna figures of the pins, and the Liberty views in their timing. Read the chip's timing again with the new views.
   * - Clock tree
     - the same tree by regions, with six repeaters where region leaf and twin nets crossed the estimator channel's memories. The mean clock arrival at the registers is 1.943 ns at the slow corner (release 1.5: 1.934 ns), so balance the chip's tree with the figures under "Clock entry and latency"
   * - Timing
     - setup +0.301 ns at the slow corner and hold +0.074 ns at the fast corner, the worst of both modes, with the port budgets under "Port budgets"
   * - Power
     - 62.72 mW at the workload, 29.39 mW of it in the clock network (release 1.5: 61.45 and 28.08 mW)

Release 1.5
-----------

Release 1.5 is a new layout of ``bbrx`` from the RTL in ``rtl/``, which holds the function of release 1.4, the read-pointer load from the decision's own ``backoff`` and the mends of four faults (run record "Mended faults of releases 1.4 and 2.0"). Releases 1.3 and 1.4 were functional ECOs on the routed layout of release 1.2, and the release history describes them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - In release 1.5
   * - Outline, supply stripes
     - unchanged: 2250.72 x 1406.16 um in 366 rows of 4647 sites, with the same TopMetal1 stripes, so the TopMetal2 straps under "Supply connection" stand
   * - Pins
     - every port keeps its edge, layer and pin shape, but the floorplan placed the pins afresh for the new netlist. Against release 1.2's LEF abstract, 418 of the 445 signal pins moved along their edge, 135 of them by more than 100 um and ``bist_bm[41]`` by 799 um, and the order of the bits along each edge changed. ``clk_core`` and the 16 ``scan_in`` pins kept their places. Take every position from the new LEF abstract. The pin map below was generated from the new DEF.
   * - Netlist, Liberty, LEF, SPEF, GDS, SDC
     - all new. ``views/bbrx.lef``, ``views/bbrx_slow.lib`` and ``views/bbrx_fast.lib`` are in the repository, and ``make views`` writes the rest under ``build/views``. The ECO views of releases 1.3 and 1.4 (``views/eco/``) no longer exist.
   * - Clock tree
     - built by regions, as the derivative's, with 32 regions of 279 by 346 um (specification, Floorplan and clocking plan), in place of release 1.2's designed tree
   * - Scan chains
     - 16 chains of the same lengths, in a new order that follows the new tree

The function is that of release 1.4, with its CORDIC that scales a weak vector up to 14 bits. The four mends show at the ports as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - At the ports of release 1.5
   * - A long-training search window whose scores are all zero (for example with ``lts_offset`` at -128)
     - END with code NOSYNC, then IDLE with ``det_thr`` in force again, where the block used to send SYNC with metric 0 and frame the zeros (specification, Long-training cross-correlator and timing search)
   * - A core reset that falls in the first cycles after a fabric reset
     - ``GSTATUS[0]`` rises at the second or third ``hclk`` edge after ``rst_core_n`` falls, as after any core reset, and channel accesses sampled after that edge get ERROR. It used to rise up to four edges late, and accesses in between got OKAY (interface specification, AHB-Lite transfers).
   * - The carrier-offset estimate in ``STATUS3`` after any decision
     - taken over the window that ends at the 80th sample after the decision, 16 samples later than before, so that a packet that restarts another 10 us in is not measured over the earlier short training. The estimate must be within 3 kHz of the offset from 30 LSB and within 5 kHz from 15 LSB (specification, Carrier-offset estimator and Verification).
   * - A core load of a new ``backoff`` in cycles ``s`` to ``s + 5`` of a strobe whose candidate decides
     - the new value serves both the search window and the read-pointer load, so the replay starts at the new offset (interface specification, Configuration and commands)

The block
---------

================  =======================================================================
Item              Value
================  =======================================================================
Die               2250.72 x 1406.16 um (3,164,872 um²), origin at the lower-left corner
Core              2230.56 x 1383.48 um
Macros            ``u_pbuf0``, ``u_pbuf1`` and ``u_chest`` (256x64), ``u_fftbuf`` (64x64)
Placed cells      104,871, 72.8% utilization
Signal routing    Metal1 to Metal5, with no wire on TopMetal1 or TopMetal2
Power grid        Metal1 rails, Metal5 and TopMetal1 stripes
Left to the chip  TopMetal2
================  =======================================================================

``clk_core`` enters on the north edge 60 um from the north-east corner (x = 2190.72 um), and the block's clock trunk starts at that pin. Place the block with its north-east corner toward the PLL, so that the chip's wire from the PLL to the pin stays short. The ADC ports are on the west edge, the demapper and MAC ports on the east edge, and the AHB, BIST and scan ports, ``hclk`` and both resets on the south edge. If you rotate or mirror the block, the edges and the TopMetal2 strap positions given under "Supply connection" turn with it.

Pin map
-------

The table below was generated by ``scripts/pin_map.py`` from the PINS section of the routed DEF. The floorplan fixes the pins, the outline and the grid, and the later flow stages do not move them. Every signal pin is a 0.2 x 0.72 um shape at the die edge, on Metal3 on the west and east edges and on Metal2 on the north and south edges. The bits of a bus are placed beside the registers that they serve, so their order along the edge is not the bit order, and a bus whose bits lie more than 250 um apart is split into rows. Take the exact position of each bit from the LEF abstract. To renew the table, run ``python3 scripts/pin_map.py --only signals build/flow/results/route_eco.def``.

.. Generated by scripts/pin_map.py from build/flow/results/route_eco.def; do not edit by hand.

=====  =============================  =========  ======  ====  ====================
Edge   Port                           Direction  Layer   Pins  Span (um)
=====  =============================  =========  ======  ====  ====================
North  ``clk_core``                   input      Metal2  1     x 2190.72
East   ``dm_carrier[0..5]``           output     Metal3  6     y 494.34 to 506.10
East   ``dm_last[0]``                 output     Metal3  1     y 492.66
East   ``mac_event_code[0..2]``       output     Metal3  3     y 338.94 to 343.14
East   ``mac_event_metric[0..7]``     output     Metal3  8     y 316.26 to 335.58
East   ``mac_event_valid[0]``         output     Metal3  1     y 333.06
East   ``dm_valid[0]``                output     Metal3  1     y 199.50
East   ``dm_i[0..15]``                output     Metal3  16    y 167.58 to 195.30
East   ``dm_q[0..15]``                output     Metal3  16    y 123.06 to 146.58
East   ``dm_weight[0..11]``           output     Metal3  12    y 77.70 to 87.78
South  ``scan_in[0,10]``              input      Metal2  2     x 20.64 to 21.60
South  ``bist_din[0]``                input      Metal2  1     x 270.24
South  ``bist_bm[0..63]``             input      Metal2  64    x 528.48 to 1963.68
South  ``bist_din[1..46,49..52,54]``  input      Metal2  51    x 611.04 to 1413.60
South  ``bist_addr[6,7]``             input      Metal2  2     x 648.48 to 654.24
South  ``scan_out[0..15]``            output     Metal2  16    x 823.20 to 840.48
South  ``bist_addr[0..5]``            input      Metal2  6     x 962.40 to 1130.40
South  ``scan_en``                    input      Metal2  1     x 1065.12
South  ``bist_men``                   input      Metal2  1     x 1108.32
South  ``bist_wen``                   input      Metal2  1     x 1109.28
South  ``bist_dout[0..63]``           output     Metal2  64    x 1119.84 to 1383.84
South  ``ahb_hwdata[0..31]``          input      Metal2  32    x 1136.16 to 1214.88
South  ``ahb_haddr[0..11]``           input      Metal2  12    x 1194.72 to 1246.56
South  ``ahb_hsize[0..2]``            input      Metal2  3     x 1197.60 to 1239.84
South  ``hresetn``                    input      Metal2  1     x 1216.80
South  ``ahb_hsel``                   input      Metal2  1     x 1240.80
South  ``ahb_hready``                 input      Metal2  1     x 1241.76
South  ``ahb_htrans[0,1]``            input      Metal2  2     x 1242.72 to 1394.40
South  ``hclk``                       input      Metal2  1     x 1244.64
South  ``ahb_hwrite``                 input      Metal2  1     x 1247.52
South  ``ahb_hrdata[0..31]``          output     Metal2  32    x 1248.48 to 1342.56
South  ``ahb_hreadyout``              output     Metal2  1     x 1251.36
South  ``ahb_hresp``                  output     Metal2  1     x 1252.32
South  ``bist_sel[0..3]``             input      Metal2  4     x 1254.24 to 1260.96
South  ``bist_en``                    input      Metal2  1     x 1331.04
South  ``scan_mode``                  input      Metal2  1     x 1371.36
South  ``rst_core_n``                 input      Metal2  1     x 1373.28
South  ``bist_ren``                   input      Metal2  1     x 1642.08
South  ``bist_din[47,48,53,55..63]``  input      Metal2  12    x 1797.60 to 1954.08
South  ``scan_in[1..9,11..15]``       input      Metal2  14    x 2203.68 to 2229.60
West   ``adc_data[0..47]``            input      Metal3  48    y 683.34 to 994.98
West   ``adc_valid[0]``               input      Metal3  1     y 765.66
=====  =============================  =========  ======  ====  ====================

Clock entry and latency
-----------------------

Both clocks enter as single pins and drive the block's own trees. ``clk_core`` runs at 160 MHz (6.25 ns) and ``hclk`` at 80 MHz (12.5 ns). They are asynchronous, and the block crosses between them itself. In the scan shift mode both run at 25 MHz (40 ns). Sign-off timed each clock pin driven by ``sg13g2_buf_8``.

The block's tree delivers the clock to its registers some time after it reaches the pin, and every port budget counts from the mean of that arrival. Build the chip's tree so that it reaches the block's clock pin earlier than the chip's own registers by the mean arrival below, as for a sink with its own insertion delay. The Liberty views already carry the block's insertion in every arc, so your static timing needs no added latency for the block. The figure is for your clock tree builder.

========  =======  ====================  ===================================
Clock     Corner   Mean arrival at the   Largest offset of a port register
                   registers (ns)        from the mean (ns)
========  =======  ====================  ===================================
clk_core  slow     1.943                 0.120 (limit 0.5)
clk_core  typical  1.274                 0.077
clk_core  fast     0.900                 0.056
hclk      slow     0.503                 0.008
hclk      typical  0.318                 0.005
hclk      fast     0.214                 0.006
========  =======  ====================  ===================================

These figures are from sign-off's clock check in the functional mode of the whole sign-off run, and the shift mode gives the same arrivals.

The project's clock check (``make check_clocks``) reads the routed layout with the extracted wires scaled for each corner as sign-off scales them, in both modes. On this layout it gives ``clk_core`` 2.169 ns of insertion (mean 2.040 ns) and 0.204 ns of skew at the slow corner, 1.006 ns (mean 0.945 ns) and 0.102 ns at the fast corner, and ``hclk`` 0.536 ns and 0.017 ns at the slow corner. With the early derate on the earliest register, ``clk_core`` skew at the slow corner is 0.391 ns. Every memory clock pin arrives 0.481 to 0.539 ns ahead of its first read register at the slow corner and 0.213 to 0.232 ns at the fast. Clock-path slew is 0.106 ns at worst at the slow corner and 0.064 ns at the fast, within the 0.15 ns limit at every tree pin in both modes. Sign-off's own clock check reports 0.194 ns of skew on ``clk_core`` at the slow corner, over the 15,553 register clock pins.

Resets
------

Both resets are active low, and either may come alone. The minimum lengths are those of the specification (Clocking and resets).

.. list-table::
   :header-rows: 1
   :widths: 14 22 36 28

   * - Reset
     - Assertion
     - Release
     - Minimum assertion
   * - ``rst_core_n``
     - asynchronous, at any time
     - through a two-flop synchronizer on ``clk_core``
     - 50 ns (4 ``hclk`` or 8 core cycles)
   * - ``hresetn``
     - by the chip
     - on an ``hclk`` edge, as AMBA requires
     - 4 ``hclk`` cycles

A shorter reset is outside the specification. Both resets may overlap in any order. While ``rst_core_n`` is asserted, the ADC inputs are ignored, ``dm_valid`` and ``mac_event_valid`` stay low, and AHB accesses to channel registers end with an ERROR response. While ``hresetn`` is asserted, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and no transfer is taken, and the first transfer after its release is answered. After either reset ends, the register file sends its whole configuration to the core again.

``hresetn`` has the AHB input budget of 5.0 ns on ``hclk``, and its recovery and removal slack are in the port budget tables. ``rst_core_n`` has no clock, and every path from its pin is bounded to 6.25 ns inside the block. In ``scan_mode`` both synchronizers pass the pin straight through, so the tester controls both resets.

Port budgets
------------

Every budget is an input or output delay counted from the mean clock arrival at the block's registers. For an input, the max delay is the latest time after that clock edge at which the chip may change the pin, and the min delay the earliest. For an output, the max delay is the time that the chip's capture needs before the next edge, and the min delay the hold time that it needs after the edge. The functional budgets are those of the specification: ADC inputs 3.1 ns, demapper outputs 2.2 ns, MAC outputs 2.8 ns and AHB 5.0 ns each way. BIST and scan ports take 40% of their clock's period each way, and in the shift mode every port takes 40% of the 40 ns shift period. Sign-off timed every input driven by ``sg13g2_buf_2`` and every output loaded with 20 fF, and each port is buffered at its pin.

The tables were generated by ``scripts/port_budgets.py`` from the output folder of the whole sign-off run. Slack is in ns at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners. A port counts as timed when a path from or to it was the worst path at one of its endpoints, so that the report gives its slack. Of the AHB inputs, ``ahb_haddr[0]``, ``ahb_hready``, ``ahb_hsize[1]`` and ``ahb_hsize[2]`` reach only endpoints where another path is worst, so their slack is at least that of those endpoints, all of which passed; ``ahb_htrans[0]`` is not read at all. For the resets, setup includes recovery and hold includes removal. "none" means that no path of that kind is timed (``rst_core_n`` has no hold check), and "held" that the mode holds the pin constant. After a whole sign-off run you can renew the tables with ``python3 scripts/port_budgets.py build/signoff/bbrx``.

.. Generated by scripts/port_budgets.py from build/signoff/bbrx (verdict PASS, routed DEF 7781129a2750); do not edit by hand.

Mode ``func``:

===================  ==========  ========  ====================  ==========  ==========  =========  =========
Ports                Timed       Clock     Max / min delay (ns)  Setup slow  Setup fast  Hold slow  Hold fast
===================  ==========  ========  ====================  ==========  ==========  =========  =========
ADC inputs           49 of 49    clk_core  3.1 / 0               +1.408      +2.334      +0.533     +0.175
demapper outputs     52 of 52    clk_core  2.2 / 0               +2.559      +3.389      +0.754     +0.259
MAC outputs          12 of 12    clk_core  2.8 / 0               +1.989      +2.777      +0.863     +0.302
AHB inputs           48 of 52    hclk      5 / 0                 +4.345      +6.033      +0.301     +0.097
AHB outputs          34 of 34    hclk      5 / 0                 +6.141      +6.724      +0.646     +0.214
fabric reset inputs  1 of 1      hclk      5 / 0                 +5.615      +6.527      +0.606     +0.198
core reset inputs    1 of 1      none      max delay 6.25        +5.665      +6.014      none       none
BIST inputs          144 of 144  clk_core  2.5 / 0               +1.886      +2.909      +0.331     +0.074
BIST outputs         64 of 64    clk_core  2.5 / 0               +2.102      +3.017      +0.828     +0.279
scan data inputs     15 of 15    clk_core  2.5 / 0               +1.762      +2.899      +0.631     +0.161
scan data inputs     1 of 1      hclk      5 / 0                 +5.912      +6.670      +0.857     +0.273
scan data outputs    15 of 15    clk_core  2.5 / 0               +1.315      +2.692      +0.863     +0.294
scan data outputs    1 of 1      hclk      5 / 0                 +6.003      +6.688      +0.892     +0.306
scan control inputs  0 of 2      clk_core  2.5 / 0               held at 0   held        held       held
===================  ==========  ========  ====================  ==========  ==========  =========  =========

Mode ``shift``:

===================  ==========  ========  ====================  ==========  ==========  =========  =========
Ports                Timed       Clock     Max / min delay (ns)  Setup slow  Setup fast  Hold slow  Hold fast
===================  ==========  ========  ====================  ==========  ==========  =========  =========
ADC inputs           49 of 49    clk_core  16 / 0                +22.258     +23.184     +0.533     +0.175
demapper outputs     52 of 52    clk_core  16 / 0                +22.509     +23.339     +0.754     +0.259
MAC outputs          12 of 12    clk_core  16 / 0                +22.539     +23.327     +0.863     +0.302
AHB inputs           48 of 52    hclk      16 / 0                +20.845     +22.533     +0.301     +0.097
AHB outputs          34 of 34    hclk      16 / 0                +22.641     +23.224     +0.647     +0.214
fabric reset inputs  1 of 1      hclk      16 / 0                +19.433     +21.995     +0.606     +0.198
core reset inputs    1 of 1      none      max delay 6.25        +2.820      +4.887      none       none
BIST inputs          144 of 144  clk_core  16 / 0                +22.136     +23.159     +0.331     +0.074
BIST outputs         64 of 64    clk_core  16 / 0                +22.352     +23.267     +0.828     +0.279
scan data inputs     15 of 15    clk_core  16 / 0                +22.012     +23.149     +0.631     +0.161
scan data inputs     1 of 1      hclk      16 / 0                +22.412     +23.170     +0.857     +0.273
scan data outputs    15 of 15    clk_core  16 / 0                +21.565     +22.942     +0.863     +0.293
scan data outputs    1 of 1      hclk      16 / 0                +22.503     +23.188     +0.892     +0.306
scan control inputs  0 of 2      clk_core  16 / 0                held at 1   held        held       held
===================  ==========  ========  ====================  ==========  ==========  =========  =========

Supply connection
-----------------

The block's supply pins are its vertical TopMetal1 stripes, which run over nearly the whole height of the die. The table was generated by ``scripts/pin_map.py --only supplies`` from the routed DEF.

.. Generated by scripts/pin_map.py from build/flow/results/route_eco.def; do not edit by hand.

=======  =========  =======  ============================  ==========  ================
Supply   Layer      Stripes  Centre x (um), k = 0, 1, ...  Width (um)  Extent y (um)
=======  =========  =======  ============================  ==========  ================
``VDD``  TopMetal1  29       61.48 + 75.6 k                2.2         11.12 to 1395.04
``VSS``  TopMetal1  30       23.68 + 75.6 k                2.2         10.71 to 1395.45
=======  =========  =======  ============================  ==========  ================

Feed the stripes from horizontal TopMetal2 straps 10 um wide, with each net's strap repeating every 100 um. VSS straps are centred at y = 25 + 100k um and VDD straps at y = 75 + 100k um above the block's origin, 14 of each over the block. Join each strap to every stripe of its own net that it crosses with a column of five TopVia2 cuts. Sign-off's static drop analysis takes its feed points at exactly these crossings, which ``scripts/supply_sources.py`` writes into the sign-off configuration from the routed DEF. If your straps lie elsewhere, the figures below do not hold, and the feed points and the power and IR checks must be run again.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - VDD
     - VSS
     - Run
   * - Crossings (feed points)
     - 406
     - 420
     - ``scripts/supply_sources.py`` on the routed DEF
   * - Static drop, ideal supply at the crossings
     - 0.123% (1.47 mV)
     - 0.144% (1.73 mV)
     - whole sign-off run
   * - Worst point (um)
     - (986.99, 869.73)
     - (1280.27, 865.87)
     - whole sign-off run
   * - Average current
     - 52.3 mA
     - 52.3 mA
     - 62.72 mW at 1.2 V
   * - Average current per crossing
     - 0.129 mA
     - 0.124 mA
     - 52.3 mA over the crossings
   * - DC current density, worst layer
     - 0.211 of the limit (Metal1)
     - 0.206 of the limit (Metal1)
     - ``make check_current`` on the whole sign-off run
   * - DC current density on TopMetal1
     - 0.009 of the limit
     - 0.009 of the limit
     - ``make check_current`` on the whole sign-off run

Sign-off's power and IR checks in the whole sign-off run fed each supply only at these crossings. The workload took 62.72 mW at the typical corner (1.2 V, 25 C), of which 29.39 mW is the clock network and 0.027 mW leakage. The limits are 3% static drop per rail and DC current density within the technology LEF's limits.

Static drops add across the levels of a hierarchy. The 3% per rail holds from the chip's supply to every cell, so the chip's own drop down to the TopMetal2 straps over the block adds to the block's drop, which was measured with an ideal supply at every crossing. With the block taking 0.123% on VDD and 0.144% on VSS, the chip's grid may drop at most 2.877% (34.5 mV of 1.2 V) on VDD and 2.856% (34.3 mV) on VSS at the worst crossing over the block.

Over the block
--------------

The block routes signals on Metal1 to Metal5 and its grid on Metal1, Metal5 and TopMetal1, so route no chip wire on those layers over it. The LEF abstract obstructs all six layers over the whole die except at the pins.

TopMetal2 is the chip's. Over the block it must carry the supply straps at the positions given under "Supply connection". You may route chip signals on TopMetal2 between the straps, but note that the block's extracted wires assume nothing above TopMetal1, so the timing views include no coupling to such wires.

The block's GDS contains the cells' layouts (with the filler cells in the rows), the memories' layouts, the routed wires and the power grid. The block flow inserts no metal fill: the layout scripts place only filler cells, and the GDS merge adds only the kit's cell and memory layouts to the routed DEF. Sign-off's DRC did not check density. If your fill step fills the block area to meet the kit's density rules, add no more than the rules require, because fill adds wire capacitance that the block's timing views do not include, and time the block again with it.

Hand-off views
--------------

``make views`` builds every view from the final routed layout and writes a manifest that lists them. The LEF abstract and both Liberty views are committed, and the GDS, netlists, parasitics and SDC are rebuilt from the checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - What it assumes
   * - GDS
     - the routed layout merged with the kit's cell and memory layouts, with no metal fill
   * - LEF abstract (``views/bbrx.lef``)
     - outline, signal pins, the TopMetal1 supply stripes as pins, an obstruction on Metal1 to Metal5 and TopMetal1 over the whole die except at the pins, and antenna data on each signal pin (gate and diffusion area on its net, metal and cut area of its routed wire by layer)
   * - Liberty, slow (``views/bbrx_slow.lib``)
     - cells ``slow_1p08V_125C``, memories ``slow_1p08V_125C``, extracted wires scaled by 1.12
   * - Liberty, fast (``views/bbrx_fast.lib``)
     - cells ``fast_1p32V_m40C``, memories ``fast_1p32V_m55C``, extracted wires scaled by 0.88
   * - Netlists
     - the routed netlist with and without supply pins, with the scan chains in their placed order
   * - SPEF
     - the extracted wires of the routed layout, scaled by 1.12 (slow) and 0.88 (fast)
   * - SDC
     - one file per mode (``func``, ``shift``), with the block's port budgets counted from a register near the mean clock arrival

Each Liberty view is written in a session that reads its corner alone. The kit's extraction rules are nominal only, so the wires are scaled as sign-off scales them for its slow and fast corners. Clocks are propagated, so the block's insertion delay is in every arc. Setup and hold carry the block's 5% timing derate, because the model writer leaves derates out and the script measures those checks again with it; the delay arcs are nominal at their corner, for your own derate to scale. The inputs are driven with the slews that ``sg13g2_buf_2`` gives at the corner. The clock pins have no driving cell, because its delay would appear in every arc and the chip drives the pins itself. The views model the functional mode (``scan_en`` and ``scan_mode`` low), so for scan timing use the netlist, the SPEF and the shift SDC. The kit has no memory view at -40 C, so the fast view pairs cells at -40 C with memories at -55 C, as sign-off's fast corner does.

``make check_views`` compares each Liberty view with the block's own routed timing at its corner and fails where they differ by more than 20 ps. In the whole sign-off run none of the 1,752 figures of each view differed by more than 1 ps from the routed timing at its corner, and the slow view read at the fast corner failed 1,710 of the 1,752, as it must.

Test access
-----------

Scan uses 16 chains. No chain mixes clocks. The 15 ``clk_core`` chains are stitched again once the clock tree is built, in the order of a walk down the tree, so that a flop's neighbour on its chain hangs on the same leaf wherever it can; the routed netlist carries that order. The chain lengths below are from the routed layout.

=======  ===================================  ============  ===================
Chains   Ports                                Clock         Flip-flops
=======  ===================================  ============  ===================
0 to 14  ``scan_in[n]`` to ``scan_out[n]``    ``clk_core``  1,036 to 1,037 each
15       ``scan_in[15]`` to ``scan_out[15]``  ``hclk``      378
=======  ===================================  ============  ===================

Hold ``scan_mode`` high for every scan test, because it bypasses both reset synchronizers. ``scan_en`` shifts every chain, and the clock gates pass the clock while it is high. Shift at 25 MHz on both clocks, the rate at which sign-off timed the shift mode. ``make scan_shift`` shifts a pattern through every chain of the placed netlist in simulation, and ``make scan_shift_routed`` through every chain of the routed netlist that ``make views`` writes, with the clock tree, repair buffers and hold cells in it. Both passed in the whole sign-off run.

The memories are tested through the ``bist_`` port, which drives their own BIST pins. ``bist_sel`` names memory ``4c + k``, with k = 0 for ``u_pbuf0``, 1 for ``u_pbuf1``, 2 for ``u_chest`` and 3 for ``u_fftbuf``, so 0 to 3 at one channel. The inputs are registered at the south edge and once more beside each memory. A read on the ports in cycle t reaches ``bist_dout`` in cycle t + 5, and ``bist_dout`` reads 0 for a ``bist_sel`` that names no memory. ``bist_en`` reaches the macros two cycles after the port, and a BIST access in the cycle before or after that change is dropped. While BIST is on, every channel is held idle and a packet in flight ends with END/CUT. The ``bist_`` ports are timed on ``clk_core`` with 2.5 ns each way in the functional mode.

What was not checked
--------------------

The table gives every known limit of the hand-off, with what was run and what was not.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - What was run, and what was not
   * - Memories
     - DRC and LVS treat the four macros as black boxes, and nothing inside them was checked. Their timing and power rest on the kit's Liberty, and their function in simulation on the kit's Verilog model.
   * - Size
     - The block is built and passed sign-off at one channel. Two channels are built as the derivative below. Three channels were synthesized, and simulated in the mended faults' cases, but not laid out.
   * - Density
     - Sign-off's DRC did not check density, and the block holds no metal fill.
   * - Routing rules
     - The router's own checker skips some LEF58_ENCLOSURE rules of the technology LEF and holds nets with a non-default rule to the LEF's spacing. Sign-off's DRC (862 rules) found no violation on the merged GDS.
   * - Extraction
     - The kit's extraction rules are nominal only. The slow and fast corners take the capacitance times 1.12 and 0.88, not a corner extraction.
   * - Equivalence
     - Sign-off's equivalence checks against the synthesized netlist and against the RTL ran with ``scan_en`` low only, and the ``scan_out`` ports were not compared.
   * - RTL compare points
     - In sign-off's register check, 1,399 of 49,068 compare points (derotator outputs) are not proved and rest on random simulation of 20,000 cycles, which found no difference. Sign-off's netlist check proves the routed netlist equal to the synthesized one at all 15,931 registers and 162 outputs.
   * - Routed equivalence
     - The project's own proof of the routed netlist against the RTL (``make equiv_routed``), with registers unpaired, did not decide. It stopped at its 30-minute budget with 404 compare points open (INCONCLUSIVE), because the tree by regions copies the clock gates.
   * - Scan chains
     - The shift simulations, of the placed and of the routed netlist, have no cell delays. They show each chain's order and connection; shift timing is left to sign-off's shift mode.
   * - Clock-domain crossings
     - Sign-off checked the structure of the crossings in the functional mode. The shift mode was not searched, and the data's stability is left to the testbench.
   * - Core reset
     - ``rst_core_n`` is timed by its maximum delay alone, with no port budget.
   * - Memory outputs
     - 256 ``A_DOUT`` pins are held to the SDC's capacitance limit in place of their own, because the kit's Liberty gives that limit in the wrong unit.
   * - Power
     - Activity comes from the workload run without cell delays, so glitch power is not counted. Power is at the typical corner only.
   * - Static drop
     - Static only, with an ideal supply at each crossing. Dynamic drop and the chip's grid were not analysed.
   * - Current density
     - DC (average) current only.
   * - Clock check on scaled wires
     - Every item passes at both corners in both modes (under "Clock entry and latency"). Sign-off's own clock check holds only the register clock pins to 150 ps, at the typical corner, where they reach 46.8 ps.
   * - Views check
     - ``make check_views`` compares four port kinds and all other ports at their setup, hold and clock-to-output; it does not check the views' power data or their arcs in the shift mode, which the views do not model.
   * - Testbench
     - Four mutants survive (23, 28, 94 and 98, on registers without reset), and sign-off's mutant check caught 28 of 30 over all modules and 18 of 20 in control logic. Coverage leaves out 11 points in code that constants switch off.

Two-channel derivative
----------------------

``bbrx_2ch`` builds the function of ``bbrx`` (release 1.6) at ``CHANNELS`` = 2 as a flat block of its own, for a chip that takes both radios into one block. Its layout cell and every hand-off view are named ``bbrx_2ch``, so that they are never mistaken for those of ``bbrx``. The clocks, resets, modes and port names are those of ``bbrx``, and every port that the interface specification sizes by ``CHANNELS`` is two channels wide (for example ``adc_valid[1:0]`` and ``adc_data[95:0]``). The block holds eight memories, and ``bist_sel`` numbers them 0 to 7 by the rule under "Test access". Its outline is derived in the specification (Floorplan and clocking plan).

The derivative has no spare cells. A spare flip-flop would be a register outside the scan chains of a full-scan block and an endpoint with no clock, so a change after hand-off is made as a functional ECO on all layers, as release 1.4's was.

Release 2.2 hands off the derivative laid out again from release 2.1's RTL, with the clock tree's repeaters round the memory rows (run record "Clock-path slew round the memory rows"). Its flow ends with the closing repair ``route_close``, and its views are those of commit 36cfda6 (flow of d771592). Unless a row names another run, its figures come from the release's whole sign-off run, ``signoff run signoff/bbrx_2ch.toml --record -j 6`` in the development build at 620ff25 (SIGNOFF PASS, 30 passed), on the routed layout ``build/2ch/results/route_close.def``. The clock rows come from the project's clock check on that layout, and the pin map from the routed DEF. The project's own proof of the routed netlist did not decide (under "What was not checked" for ``bbrx``), so release 2.2 is not signed off.

For a chip that took release 2.1: the outline and every pin are unchanged (the pin map below, generated from the new DEF, is release 2.1's); the LEF abstract changes only in the pins' antenna figures and the Liberty views in their timing, so read the chip's timing again with the new views. Release 2.1 had placed the pins afresh against release 2.0.

For a chip that took release 2.0: the outline, and each port's edge, layer and pin shape, are unchanged, but release 2.1's floorplan placed the pins afresh for the new netlist. Against release 2.0's LEF abstract (commit 1bd57f7), 523 of the 558 signal pins moved along their edge, 283 of them by more than 100 um and ``bist_din[48]`` by 1,390 um; ``clk_core``, the 16 ``scan_in`` pins and 18 others kept their places. Take every position from the new LEF abstract, and read the chip's timing again with the new Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.2 of ``bbrx_2ch``
   * - Outline
     - 3167.04 um by 1980.72 um, core 3146.88 um by 1958.04 um; supply stripes, grid and pin layers as ``bbrx``
   * - Views
     - ``views/2ch/bbrx_2ch.lef``, ``views/2ch/bbrx_2ch_slow.lib`` and ``views/2ch/bbrx_2ch_fast.lib`` in the repository; ``make 2ch_views`` writes them with the GDS, netlists, SPEF and SDC under ``build/2ch/views``
   * - Clocks
     - ``clk_core`` on the north edge, 60 um from the north-east corner (x = 3107.04 um); ``hclk`` on the south edge beside the AHB pins
   * - Clock latency at the port registers
     - ``clk_core``: 2.344 ns (channel 0's band) and 2.375 ns (channel 1's band) at the slow corner, 1.106 ns and 1.115 ns at the fast corner, every port register within 0.158 ns of its band's mean in both modes (the project's clock check on ``route_close.def``). Insertion is 2.561 ns at worst (mean 2.398 ns) and skew 0.365 ns at the slow corner, within the specification's 2.7 and 0.6 ns. Clock-path slew is 0.127 ns at worst at the slow corner and 0.090 ns at the fast, within the 0.15 ns limit at every tree pin in both modes.
   * - Timing inside the block
     - setup +0.155 ns at the slow corner, hold +0.073 ns at the fast corner (sign-off's slack check); both capture loops single-cycle (+0.262 ns of setup at the slow corner, +0.160 ns of hold at the fast), from the flow's routed timing (``build/2ch/reports/timing_routed.rpt``)
   * - Power at the workload
     - 127.35 mW, clock network 62.81 mW (sign-off's power check)
   * - Static IR drop
     - 0.144% (1.73 mV) on VDD and 0.115% (1.38 mV) on VSS of the block's own, with the supply fed at the points where the chip's TopMetal2 straps cross its stripes; current density at most 0.252 of the technology LEF's limit (``make 2ch_check_current`` on the run's drop analysis)
   * - Spare cells
     - none; a change after hand-off is a functional ECO on all layers

The pins by edge, from the routed DEF:

.. Generated by scripts/pin_map.py from build/2ch/results/route_close.def; do not edit by hand.

=====  ===========================  =========  ======  ====  ====================
Edge   Port                         Direction  Layer   Pins  Span (um)
=====  ===========================  =========  ======  ====  ====================
North  ``clk_core``                 input      Metal2  1     x 3107.04
East   ``dm_last[0]``               output     Metal3  1     y 1351.98
East   ``dm_carrier[0..5]``         output     Metal3  6     y 1346.10 to 1351.14
East   ``dm_i[0..15]``              output     Metal3  16    y 1130.22 to 1158.78
East   ``dm_q[0..15]``              output     Metal3  16    y 1089.90 to 1134.42
East   ``dm_valid[0]``              output     Metal3  1     y 1099.98
East   ``mac_event_code[0..2]``     output     Metal3  3     y 1048.74 to 1056.30
East   ``mac_event_metric[0..7]``   output     Metal3  8     y 1033.62 to 1055.46
East   ``mac_event_valid[0]``       output     Metal3  1     y 1039.50
East   ``dm_weight[0..23]``         output     Metal3  24    y 743.82 to 1007.58
East   ``dm_i[16..31]``             output     Metal3  16    y 805.98 to 834.54
East   ``dm_q[16..31]``             output     Metal3  16    y 760.62 to 778.26
East   ``dm_carrier[6..11]``        output     Metal3  6     y 707.70 to 714.42
East   ``dm_last[1]``               output     Metal3  1     y 713.58
East   ``dm_valid[1]``              output     Metal3  1     y 706.86
East   ``mac_event_metric[8..15]``  output     Metal3  8     y 651.42 to 667.38
East   ``mac_event_valid[1]``       output     Metal3  1     y 657.30
East   ``mac_event_code[3..5]``     output     Metal3  3     y 649.74 to 654.78
South  ``scan_in[0,10..15]``        input      Metal2  7     x 20.64 to 26.40
South  ``bist_din[0..63]``          input      Metal2  64    x 635.04 to 2695.20
South  ``bist_bm[0..63]``           input      Metal2  64    x 659.04 to 2686.56
South  ``bist_addr[2,3,6,7]``       input      Metal2  4     x 950.88 to 979.68
South  ``bist_wen``                 input      Metal2  1     x 966.24
South  ``bist_ren``                 input      Metal2  1     x 1021.92
South  ``bist_men``                 input      Metal2  1     x 1068.96
South  ``scan_out[0..15]``          output     Metal2  16    x 1152.48 to 1170.72
South  ``rst_core_n``               input      Metal2  1     x 1219.68
South  ``scan_mode``                input      Metal2  1     x 1222.56
South  ``ahb_hwdata[0..31]``        input      Metal2  32    x 1236.00 to 1360.80
South  ``hresetn``                  input      Metal2  1     x 1331.04
South  ``ahb_haddr[0..11]``         input      Metal2  12    x 1332.96 to 1364.64
South  ``ahb_hsize[0..2]``          input      Metal2  3     x 1334.88 to 1338.72
South  ``ahb_hready``               input      Metal2  1     x 1345.44
South  ``ahb_hwrite``               input      Metal2  1     x 1346.40
South  ``ahb_hsel``                 input      Metal2  1     x 1347.36
South  ``ahb_htrans[1]``            input      Metal2  1     x 1350.24
South  ``ahb_hresp``                output     Metal2  1     x 1366.56
South  ``ahb_hreadyout``            output     Metal2  1     x 1367.52
South  ``ahb_hrdata[0..31]``        output     Metal2  32    x 1380.00 to 1554.72
South  ``hclk``                     input      Metal2  1     x 1391.52
South  ``scan_en``                  input      Metal2  1     x 1398.24
South  ``bist_addr[0,1,4,5]``       input      Metal2  4     x 1522.08 to 1630.56
South  ``bist_sel[0..3]``           input      Metal2  4     x 1627.68 to 1633.44
South  ``bist_dout[0..63]``         output     Metal2  64    x 1685.28 to 1894.56
South  ``ahb_htrans[0]``            input      Metal2  1     x 1961.76
South  ``bist_en``                  input      Metal2  1     x 2331.36
South  ``scan_in[1..9]``            input      Metal2  9     x 3130.08 to 3146.40
West   ``adc_data[0..47]``          input      Metal3  48    y 1309.14 to 1661.94
West   ``adc_valid[0]``             input      Metal3  1     y 1486.38
West   ``adc_data[48..95]``         input      Metal3  48    y 114.66 to 549.78
West   ``adc_valid[1]``             input      Metal3  1     y 543.90
=====  ===========================  =========  ======  ====  ====================

Each channel's ADC pins sit on the west edge of its band and its demapper and MAC pins on the east edge of its band, channel 0 in the north band. Port timing is in the Liberty views, counted from the mean clock arrival at each band's port registers as for ``bbrx``.
