Integrating Changde-BBRX
========================

``bbrx`` is the dual-antenna 802.11p receive baseband, hardened flat in IHP SG13G2 as one block. You place it whole, feed its supply stripes from TopMetal2, and connect its pins on three edges and its core clock at one corner. It is built with ``CHANNELS`` = 1, one radio with two antennas, and holds four SRAM macros. What the block does at its ports is in the interface specification, and the behaviour behind them in the specification.

Unless a figure names another run, or the Release 1.4 or Release 1.3 section below gives it, it comes from the whole sign-off run of release 1.2 (``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 37621fb), which gave SIGNOFF PASS on the routed and repaired layout (``route_eco.def``, SHA-256 1949bc15d371...), and after which every one of the project's own checks passed. The run record "Fifth whole sign-off run and release 1.2" describes it.

Release 1.4
-----------

Release 1.4 replaces release 1.3. It has the same function, the carrier-offset estimator's vectoring CORDIC scaling a weak vector up to 14 bits, made again as a functional ECO on release 1.2's routed layout with a cut that keeps the micro-rotation logic of release 1.2 (run record "ECO cut at the point of difference and release 1.4"). The figures come from its whole sign-off run (``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of f15e09f), which gave SIGNOFF PASS, as did the release run after it, and after which every one of the project's own checks passed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - In release 1.4
   * - Outline, pins, pin shapes, supply stripes
     - unchanged; the ECO's LEF abstract equals release 1.2's ``views/bbrx.lef`` byte for byte
   * - Clock tree, scan chains
     - unchanged; no register was added, no cell of release 1.2 moved or changed size, and the chains keep their order. Two scan data inputs (``phase_q[0]``, ``y_q[13]``) are fed through one new buffer each, which adds delay on a shift path only
   * - Netlist, SPEF, GDS
     - new: 1,083 cells added and 386 removed in and beside the estimator, all other cells in their places; take them from ``build/eco/views`` after ``make views``
   * - Liberty
     - new views ``views/eco/bbrx_slow.lib`` and ``views/eco/bbrx_fast.lib``. Against release 1.2's views, the arcs of the ADC, demapper and MAC ports are unchanged and those of the AHB ports moved by at most 6.5 ps (``ahb_hrdata``). The setup arcs of the BIST and scan ports on the south edge, whose wires the ECO's routing moved round the new cells, moved by up to 74 ps at the slow corner and 21 ps at the fast (``bist_bm``; ``scan_out`` 23 and 10 ps)
   * - Timing
     - setup inside the block +0.050 ns at the slow corner, on release 1.2's worst endpoint; the ECO's registers +0.091 ns at worst. Hold, the port budgets and the clock tree are those of release 1.2 (hold +0.043 ns fast)
   * - Function
     - as release 1.3: the CORDIC's own error is at most 0.063 kHz in every octave of the vector's length, against up to 2.45 kHz in release 1.2

Release 1.4 has one known difference from the interface specification (Configuration and commands). When the core loads a new ``backoff`` in the cycles from the live strobe ``s`` to ``s + 5`` of a candidate that then decides, the decision takes the new value for its search window and the old one for its read pointer, so the replay starts at the old offset. The specification takes the decision cycle's value for both, and the two-channel derivative does so. The directed bench case ``make backoff_before_fails`` shows the fault at a load in cycle ``s``. The bench's ``reset_min`` run, whose configuration writes land at random cycles, meets it at 6 of 40 seeds in sign-off's simulator (seeds 2, 14, 15, 29, 35 and 40) and at 5 of 40 in the team's simulator (7, 14, 23, 27 and 35), and passes at seed 1, the seed that sign-off runs (run record "Back-off of the pointer load"). A system that changes ``backoff`` only in a write that leaves the channel disabled, and enables the channel with a later write that keeps ``backoff``, never meets the case. A fix needs a functional ECO of release 1.4, which is not planned.

Release 1.3
-----------

Release 1.3 is a functional ECO on the routed layout of release 1.2: the carrier-offset estimator's vectoring CORDIC now scales a weak vector up to 14 bits before its micro-rotations (see the specification's Vectoring CORDIC and RTL freeze sections). For the chip this changes the following. The figures come from the whole sign-off run of release 1.3 (``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 17b168d), which gave SIGNOFF OPEN: the layout is handed off with the setup miss below open, not signed off (run record "Functional ECO and release 1.3").

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - In release 1.3
   * - Outline, pins, pin shapes, supply stripes
     - unchanged; the ECO's LEF abstract equals release 1.2's ``views/bbrx.lef`` byte for byte, so a floorplan built on release 1.2's LEF stands
   * - Clock tree, scan chains
     - unchanged; no register was added, and no cell of release 1.2 moved
   * - Netlist, SPEF, GDS
     - new: 1,224 cells added and 614 removed in and beside the estimator, all other cells in their places; take them from ``build/eco/views`` after ``make views``
   * - Liberty
     - new views ``views/eco/bbrx_slow.lib`` and ``views/eco/bbrx_fast.lib``. Against release 1.2's views, the arcs of the ADC, demapper, MAC and AHB ports moved by at most 2.3 ps. The setup and hold arcs of the BIST and scan ports on the south edge, whose wires the ECO's routing moved round the new cells, moved by up to 91 ps at the slow corner and 26 ps at the fast (``bist_din``; ``scan_out`` 22 and 9 ps)
   * - Timing
     - setup inside the block missed by 0.176 ns at the slow corner on five estimator registers, which release 1.4 closes; the port budgets, hold and the clock tree are those of release 1.2
   * - Function
     - ``STATUS3`` on weak packets: the CORDIC's own error is at most 0.063 kHz in every octave of the vector's length, against up to 2.45 kHz before; the estimate on the weakest packets is limited by the rounding of the lag products (2.55 kHz worst in the testbench, inside the 3 kHz bound)

The block
---------

================  =======================================================================
Item              Value
================  =======================================================================
Die               2250.72 x 1406.16 um (3,164,872 um²), origin at the lower-left corner
Core              2230.56 x 1383.48 um
Macros            ``u_pbuf0``, ``u_pbuf1`` and ``u_chest`` (256x64), ``u_fftbuf`` (64x64)
Placed cells      93,010, 68.8% utilization
Signal routing    Metal1 to Metal5, with no wire on TopMetal1 or TopMetal2
Power grid        Metal1 rails, Metal5 and TopMetal1 stripes
Left to the chip  TopMetal2
================  =======================================================================

``clk_core`` enters on the north edge 60 um from the north-east corner (x = 2190.72 um), and the block's clock trunk starts at that pin. Place the block with its north-east corner toward the PLL, so that the chip's wire from the PLL to the pin stays short. The ADC ports are on the west edge, the demapper and MAC ports on the east edge, and the AHB, BIST and scan ports, ``hclk`` and both resets on the south edge. If you rotate or mirror the block, the edges and the TopMetal2 strap positions given under "Supply connection" turn with it.

Pin map
-------

The table below was generated by ``scripts/pin_map.py`` from the PINS section of the routed DEF. The floorplan fixes the pins, the outline and the grid, and the later flow stages do not move them. Every signal pin is a 0.2 x 0.72 um shape at the die edge, on Metal3 on the west and east edges and on Metal2 on the north and south edges. The bits of a bus are placed beside the registers that they serve, so their order along the edge is not the bit order, and a bus whose bits lie more than 250 um apart is split into rows. Take the exact position of each bit from the LEF abstract. To renew the table, run ``python3 scripts/pin_map.py --only signals build/flow/results/route_eco.def``.

.. Generated by scripts/pin_map.py from build/flow/results/route_eco.def; do not edit by hand.

=====  ==========================  =========  ======  ====  ====================
Edge   Port                        Direction  Layer   Pins  Span (um)
=====  ==========================  =========  ======  ====  ====================
North  ``clk_core``                input      Metal2  1     x 2190.72
East   ``dm_carrier[0..5]``        output     Metal3  6     y 501.90 to 508.62
East   ``dm_last[0]``              output     Metal3  1     y 497.70
East   ``mac_event_code[0..2]``    output     Metal3  3     y 330.54 to 334.74
East   ``mac_event_metric[0..7]``  output     Metal3  8     y 322.14 to 332.22
East   ``mac_event_valid[0]``      output     Metal3  1     y 329.70
East   ``dm_valid[0]``             output     Metal3  1     y 266.70
East   ``dm_q[0..15]``             output     Metal3  16    y 152.46 to 183.54
East   ``dm_i[0..15]``             output     Metal3  16    y 123.90 to 143.22
East   ``dm_weight[0..11]``        output     Metal3  12    y 56.70 to 67.62
South  ``scan_in[0,10]``           input      Metal2  2     x 20.64 to 21.60
South  ``bist_din[0..63]``         input      Metal2  64    x 573.60 to 1954.08
South  ``scan_out[0..15]``         output     Metal2  16    x 773.28 to 790.56
South  ``bist_addr[0,2..7]``       input      Metal2  7     x 799.20 to 1087.20
South  ``bist_bm[0..63]``          input      Metal2  64    x 804.96 to 1960.80
South  ``scan_en``                 input      Metal2  1     x 925.92
South  ``bist_wen``                input      Metal2  1     x 999.84
South  ``bist_ren``                input      Metal2  1     x 1019.04
South  ``ahb_hwdata[0..31]``       input      Metal2  32    x 1106.40 to 1188.00
South  ``bist_dout[0..63]``        output     Metal2  64    x 1125.60 to 1447.20
South  ``ahb_haddr[0..11]``        input      Metal2  12    x 1181.28 to 1281.12
South  ``ahb_hsize[0..2]``         input      Metal2  3     x 1183.20 to 1232.16
South  ``hresetn``                 input      Metal2  1     x 1186.08
South  ``hclk``                    input      Metal2  1     x 1206.24
South  ``ahb_hrdata[0..31]``       output     Metal2  32    x 1210.08 to 1321.44
South  ``bist_sel[0..3]``          input      Metal2  4     x 1225.44 to 1228.32
South  ``ahb_hwrite``              input      Metal2  1     x 1237.92
South  ``ahb_hready``              input      Metal2  1     x 1238.88
South  ``ahb_hsel``                input      Metal2  1     x 1239.84
South  ``ahb_htrans[0,1]``         input      Metal2  2     x 1240.80 to 1394.40
South  ``ahb_hreadyout``           output     Metal2  1     x 1245.60
South  ``ahb_hresp``               output     Metal2  1     x 1246.56
South  ``scan_mode``               input      Metal2  1     x 1325.28
South  ``rst_core_n``              input      Metal2  1     x 1332.00
South  ``bist_men``                input      Metal2  1     x 1590.24
South  ``bist_addr[1]``            input      Metal2  1     x 1627.68
South  ``bist_en``                 input      Metal2  1     x 1632.48
South  ``scan_in[1..9,11..15]``    input      Metal2  14    x 2203.68 to 2229.60
West   ``adc_data[0..47]``         input      Metal3  48    y 683.34 to 1028.58
West   ``adc_valid[0]``            input      Metal3  1     y 762.30
=====  ==========================  =========  ======  ====  ====================

Clock entry and latency
-----------------------

Both clocks enter as single pins and drive the block's own trees. ``clk_core`` runs at 160 MHz (6.25 ns) and ``hclk`` at 80 MHz (12.5 ns). They are asynchronous, and the block crosses between them itself. In the scan shift mode both run at 25 MHz (40 ns). Sign-off timed each clock pin driven by ``sg13g2_buf_8``.

The block's tree delivers the clock to the port registers some time after it reaches the pin, and every port budget counts from the mean of that arrival. Build the chip's tree so that it reaches the block's clock pin earlier than the chip's own registers by the mean arrival below, as for a sink with its own insertion delay. The Liberty views already carry the block's insertion in every arc, so your static timing needs no added latency for the block. The figure is for your clock tree builder.

========  =======  ====================  ===================================
Clock     Corner   Mean arrival at the   Largest offset of a port register
                   port registers (ns)   from the mean (ns)
========  =======  ====================  ===================================
clk_core  slow     2.167                 0.141 (limit 0.5)
clk_core  typical  1.410                 0.096
clk_core  fast     0.986                 0.068
hclk      slow     0.537                 0.007
hclk      typical  0.343                 0.007
hclk      fast     0.237                 0.007
========  =======  ====================  ===================================

These figures are from sign-off's clock check in the functional mode of the whole sign-off run, and the shift mode gives the same arrivals.

The project's clock check (``make check_clocks``) reads the routed layout with the extracted wires scaled for each corner as sign-off scales them, in both modes. On this layout it gives ``clk_core`` 2.502 ns of insertion (mean 2.275 ns) and 0.407 ns of skew at the slow corner, 1.164 ns (mean 1.035 ns) and 0.212 ns at the fast corner, and ``hclk`` 0.574 ns and 0.017 ns at the slow corner. With the early derate on the earliest register, ``clk_core`` skew at the slow corner is 0.607 ns. Every memory clock pin arrives 0.464 to 0.550 ns ahead of its first read register at the slow corner and 0.170 to 0.221 ns at the fast. No clock tree pin is over the 0.15 ns slew limit: the worst is 0.139 ns at the slow corner and 0.089 ns at the fast. Sign-off's own clock check reports 0.388 ns of skew on ``clk_core`` at the slow corner, with the memories' clock pins among the sinks.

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

Every budget is an input or output delay counted from the mean clock arrival at the block's port registers. For an input, the max delay is the latest time after that clock edge at which the chip may change the pin, and the min delay the earliest. For an output, the max delay is the time that the chip's capture needs before the next edge, and the min delay the hold time that it needs after the edge. The functional budgets are those of the specification: ADC inputs 3.1 ns, demapper outputs 2.2 ns, MAC outputs 2.8 ns and AHB 5.0 ns each way. BIST and scan ports take 40% of their clock's period each way, and in the shift mode every port takes 40% of the 40 ns shift period. Sign-off timed every input driven by ``sg13g2_buf_2`` and every output loaded with 20 fF, and each port is buffered at its pin.

The tables were generated by ``scripts/port_budgets.py`` from the output folder of the release run, which signs off the same layout as the whole sign-off run and writes into the same folder. Slack is in ns at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners. A port counts as timed when a path from or to it was the worst path at one of its endpoints, so that the report gives its slack. Of the AHB inputs, ``ahb_haddr[0]``, ``ahb_haddr[1]``, ``ahb_hsel``, ``ahb_hsize[2]`` and ``ahb_htrans[1]`` reach only endpoints where another path is worst, so their slack is at least that of those endpoints, all of which passed; ``ahb_htrans[0]`` is not read at all. For the resets, setup includes recovery and hold includes removal. "none" means that no path of that kind is timed (``rst_core_n`` has no hold check), and "held" that the mode holds the pin constant. After a whole sign-off run you can renew the tables with ``python3 scripts/port_budgets.py build/signoff/bbrx``.

.. Generated by scripts/port_budgets.py from build/signoff/bbrx (verdict PASS, routed DEF 1949bc15d371); do not edit by hand.

Mode ``func``:

===================  ==========  ========  ====================  ==========  ==========  =========  =========
Ports                Timed       Clock     Max / min delay (ns)  Setup slow  Setup fast  Hold slow  Hold fast
===================  ==========  ========  ====================  ==========  ==========  =========  =========
ADC inputs           49 of 49    clk_core  3.1 / 0               +1.508      +2.348      +0.543     +0.203
demapper outputs     52 of 52    clk_core  2.2 / 0               +2.445      +3.342      +0.803     +0.275
MAC outputs          12 of 12    clk_core  2.8 / 0               +1.844      +2.737      +1.027     +0.342
AHB inputs           46 of 52    hclk      5 / 0                 +3.965      +5.870      +0.345     +0.106
AHB outputs          34 of 34    hclk      5 / 0                 +6.184      +6.748      +0.508     +0.175
fabric reset inputs  1 of 1      hclk      5 / 0                 +5.387      +6.427      +0.619     +0.208
core reset inputs    1 of 1      none      max delay 6.25        +4.822      +5.682      none       none
BIST inputs          144 of 144  clk_core  2.5 / 0               +1.794      +2.865      +0.308     +0.058
BIST outputs         64 of 64    clk_core  2.5 / 0               +2.177      +3.053      +0.809     +0.257
scan data inputs     15 of 15    clk_core  2.5 / 0               +1.534      +2.857      +0.513     +0.142
scan data inputs     1 of 1      hclk      5 / 0                 +5.812      +6.643      +0.939     +0.290
scan data outputs    15 of 15    clk_core  2.5 / 0               +1.593      +2.853      +1.045     +0.359
scan data outputs    1 of 1      hclk      5 / 0                 +5.982      +6.679      +0.909     +0.312
scan control inputs  0 of 2      clk_core  2.5 / 0               held at 0   held        held       held
===================  ==========  ========  ====================  ==========  ==========  =========  =========

Mode ``shift``:

===================  ==========  ========  ====================  ==========  ==========  =========  =========
Ports                Timed       Clock     Max / min delay (ns)  Setup slow  Setup fast  Hold slow  Hold fast
===================  ==========  ========  ====================  ==========  ==========  =========  =========
ADC inputs           49 of 49    clk_core  16 / 0                +22.358     +23.198     +0.543     +0.203
demapper outputs     52 of 52    clk_core  16 / 0                +22.395     +23.292     +0.803     +0.275
MAC outputs          12 of 12    clk_core  16 / 0                +22.394     +23.286     +1.027     +0.342
AHB inputs           46 of 52    hclk      16 / 0                +20.465     +22.370     +0.345     +0.106
AHB outputs          34 of 34    hclk      16 / 0                +22.684     +23.248     +0.508     +0.175
fabric reset inputs  1 of 1      hclk      16 / 0                +18.853     +21.784     +0.619     +0.208
core reset inputs    1 of 1      none      max delay 6.25        +1.502      +4.390      none       none
BIST inputs          144 of 144  clk_core  16 / 0                +22.044     +23.115     +0.308     +0.058
BIST outputs         64 of 64    clk_core  16 / 0                +22.427     +23.303     +0.809     +0.257
scan data inputs     15 of 15    clk_core  16 / 0                +21.784     +23.107     +0.513     +0.142
scan data inputs     1 of 1      hclk      16 / 0                +22.312     +23.143     +0.939     +0.290
scan data outputs    15 of 15    clk_core  16 / 0                +21.843     +23.103     +1.045     +0.359
scan data outputs    1 of 1      hclk      16 / 0                +22.482     +23.179     +0.909     +0.312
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
     - 0.133% (1.60 mV)
     - 0.172% (2.06 mV)
     - whole sign-off run
   * - Worst point (um)
     - (471.32, 543.87)
     - (1042.80, 782.07)
     - whole sign-off run
   * - Average current
     - 44.4 mA
     - 44.4 mA
     - 53.30 mW at 1.2 V
   * - Average current per crossing
     - 0.109 mA
     - 0.106 mA
     - 44.4 mA over the crossings
   * - DC current density, worst layer
     - 0.229 of the limit (Metal1)
     - 0.239 of the limit (Metal1)
     - ``make check_current`` on the whole sign-off run
   * - DC current density on TopMetal1
     - 0.008 of the limit
     - 0.008 of the limit
     - ``make check_current`` on the whole sign-off run

Sign-off's power and IR checks in the whole sign-off run fed each supply only at these crossings. The workload took 53.30 mW at the typical corner (1.2 V, 25 C), of which 20.40 mW is the clock and 0.024 mW leakage (release 1.1: 59.70 mW and 26.33 mW). ``runs/power-breakdown-1.2.rst`` splits it by part of the clock network, clock gate, register group and logic. The limits are 3% static drop per rail and DC current density within the technology LEF's limits.

Static drops add across the levels of a hierarchy. The 3% per rail holds from the chip's supply to every cell, so the chip's own drop down to the TopMetal2 straps over the block adds to the block's drop, which was measured with an ideal supply at every crossing. With the block taking 0.133% on VDD and 0.172% on VSS, the chip's grid may drop at most 2.87% (34.4 mV of 1.2 V) on VDD and 2.83% (33.9 mV) on VSS at the worst crossing over the block.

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

``make check_views`` compares each Liberty view with the block's own routed timing at its corner and fails where they differ by more than 20 ps. In the whole sign-off run none of the 1,752 figures of each view differed by more than 2 ps from the routed timing at its corner, and the slow view read at the fast corner failed 1,748 of them, as it must.

Test access
-----------

Scan uses 16 chains. No chain mixes clocks. The 15 ``clk_core`` chains are stitched again once the clock tree is built, in the order of a walk down the tree, so that a flop's neighbour on its chain hangs on the same leaf wherever it can; the routed netlist carries that order. The chain lengths below are from the routed layout.

=======  ===================================  ============  ===================
Chains   Ports                                Clock         Flip-flops
=======  ===================================  ============  ===================
0 to 14  ``scan_in[n]`` to ``scan_out[n]``    ``clk_core``  1,036 to 1,037 each
15       ``scan_in[15]`` to ``scan_out[15]``  ``hclk``      378
=======  ===================================  ============  ===================

Hold ``scan_mode`` high for every scan test, because it bypasses both reset synchronizers. ``scan_en`` shifts every chain, and the clock gates pass the clock while it is high. Shift at 25 MHz on both clocks, the rate at which sign-off timed the shift mode. ``make scan_shift`` shifts a pattern through every chain of the placed netlist in simulation, and ``make scan_shift_routed`` through every chain of the routed netlist that ``make views`` writes, with the clock tree, repair buffers and hold cells in it. Both passed in the release's ``make signoff`` run.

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
     - The block is built and signed off at one channel. Two and three channels were synthesized only.
   * - Density
     - Sign-off's DRC did not check density, and the block holds no metal fill.
   * - Routing rules
     - The router's own checker skips some LEF58_ENCLOSURE rules of the technology LEF and holds nets with a non-default rule to the LEF's spacing. Sign-off's DRC (862 rules) found no violation on the merged GDS.
   * - Extraction
     - The kit's extraction rules are nominal only. The slow and fast corners take the capacitance times 1.12 and 0.88, not a corner extraction.
   * - Equivalence
     - Sign-off's equivalence checks against the synthesized netlist and against the RTL ran with ``scan_en`` low only, and the ``scan_out`` ports were not compared.
   * - RTL compare points
     - In sign-off's register check, 1,388 of 49,064 compare points (derotator outputs) are not proved and rest on random simulation, which found no difference in 64 runs of 20,000 cycles. The project's equivalence run on the routed netlist proves all 162 outputs and 1,124 memory pins equal to the RTL with registers unpaired, so those registers are covered through what they reach, not point by point.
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
     - Every item passes. The closest clock tree pin is 11 ps inside the 0.15 ns slew limit at the slow corner, at ``clk_core_tap_1_1/A``, an input of the H-tree's second level.
   * - Views check
     - ``make check_views`` compares four port kinds and all other ports at their setup, hold and clock-to-output; it does not check the views' power data or their arcs in the shift mode, which the views do not model.
   * - Testbench
     - Three mutants survive (28, 94 and 98, on registers without reset), and 11 coverage points in code that constants switch off are not counted.

Two-channel derivative
----------------------

``bbrx_2ch`` builds the function of release 1.4 at ``CHANNELS`` = 2 as a flat block of its own, for a chip that takes both radios into one block. Its layout cell and every hand-off view are named ``bbrx_2ch``, so that they are never mistaken for those of ``bbrx``. The clocks, resets, modes and port names are those of ``bbrx``, and every port that the interface specification sizes by ``CHANNELS`` is two channels wide (for example ``adc_valid[1:0]`` and ``adc_data[95:0]``). The block holds eight memories, and ``bist_sel`` numbers them 0 to 7 by the rule under "Test access". Its outline is derived in the specification (Floorplan and clocking plan).

The derivative has no spare cells. A spare flip-flop would be a register outside the scan chains of a full-scan block and an endpoint with no clock, so a change after hand-off is made as a functional ECO on all layers, as release 1.4's was.

Release 2.0 hands off the derivative. Its layout is built by the flow of commit af23fbf, and the figures below come from the release run, a clean clone of af23fbf moved to 1bd57f7 once its views were committed (run record "Release 2.0 of the two-channel derivative"), unless a row names another run. The pointer load of its replay takes the back-off of the decision's cycle, as the interface specification states, where release 1.4's takes that of the live strobe (section Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.0, ``bbrx_2ch``
   * - Outline
     - 3167.04 um by 1980.72 um, core 3146.88 um by 1958.04 um; supply stripes, grid and pin layers as ``bbrx``
   * - Views
     - ``views/2ch/bbrx_2ch.lef``, ``views/2ch/bbrx_2ch_slow.lib`` and ``views/2ch/bbrx_2ch_fast.lib`` in the repository; ``make 2ch_views`` writes them with the GDS, netlists, SPEF and SDC under ``build/2ch/views``
   * - Clocks
     - ``clk_core`` on the north edge, 60 um from the north-east corner (x = 3107.04 um); ``hclk`` on the south edge beside the AHB pins
   * - Clock latency at the port registers
     - ``clk_core``: 2.350 ns (channel 0's band) and 2.476 ns (channel 1's band) at the slow corner, 1.111 ns and 1.183 ns at the fast corner, every port register within 0.188 ns of its band's mean (the project's clock check on ``route_eco.def``); insertion 2.721 ns at worst at the slow corner, 21 ps over the specification's 2.7 ns (listed in ``signoff/pending``), skew 0.479 ns.
   * - Timing inside the block
     - setup +0.066 ns at the slow corner, hold +0.118 ns at the fast corner, both capture loops single-cycle
   * - Power at the workload
     - 130.81 mW, clock network 66.41 mW (sign-off's power check)
   * - Static IR drop
     - 0.171% (2.05 mV) of the block's own, with the supply fed at the 779 VDD and 840 VSS points where the chip's TopMetal2 straps cross its stripes; current density at most 0.238 of the technology LEF's limit
   * - Spare cells
     - none; a change after hand-off is a functional ECO on all layers

The pins by edge, from the routed DEF:

.. Generated by scripts/pin_map.py from build/2ch/results/route_close.def; do not edit by hand.

=====  ===========================  =========  ======  ====  ====================
Edge   Port                         Direction  Layer   Pins  Span (um)
=====  ===========================  =========  ======  ====  ====================
North  ``clk_core``                 input      Metal2  1     x 3107.04
East   ``dm_carrier[0..5]``         output     Metal3  6     y 1303.26 to 1311.66
East   ``dm_last[0]``               output     Metal3  1     y 1309.14
East   ``dm_valid[0]``              output     Metal3  1     y 1213.38
East   ``mac_event_code[0..2]``     output     Metal3  3     y 1190.70 to 1200.78
East   ``mac_event_metric[0..7]``   output     Metal3  8     y 1175.58 to 1199.10
East   ``mac_event_valid[0]``       output     Metal3  1     y 1197.42
East   ``dm_q[0..31]``              output     Metal3  32    y 968.10 to 1076.46
East   ``dm_weight[0..23]``         output     Metal3  24    y 964.74 to 1052.94
East   ``dm_i[0..31]``              output     Metal3  32    y 952.14 to 1037.82
East   ``mac_event_metric[8..15]``  output     Metal3  8     y 809.34 to 821.10
East   ``mac_event_valid[1]``       output     Metal3  1     y 817.74
East   ``mac_event_code[3..5]``     output     Metal3  3     y 801.78 to 803.46
East   ``dm_valid[1]``              output     Metal3  1     y 796.74
East   ``dm_carrier[6..11]``        output     Metal3  6     y 697.62 to 702.66
East   ``dm_last[1]``               output     Metal3  1     y 701.82
South  ``scan_in[0,10..15]``        input      Metal2  7     x 20.64 to 26.40
South  ``bist_din[0..63]``          input      Metal2  64    x 617.76 to 2715.36
South  ``bist_bm[0..63]``           input      Metal2  64    x 650.40 to 2717.28
South  ``bist_addr[0,2,6,7]``       input      Metal2  4     x 955.68 to 1157.28
South  ``bist_wen``                 input      Metal2  1     x 1005.60
South  ``bist_men``                 input      Metal2  1     x 1188.00
South  ``ahb_hrdata[0..31]``        output     Metal2  32    x 1204.32 to 1429.92
South  ``ahb_hwdata[0..31]``        input      Metal2  32    x 1208.16 to 1381.92
South  ``ahb_haddr[0..11]``         input      Metal2  12    x 1218.72 to 1239.84
South  ``ahb_hreadyout``            output     Metal2  1     x 1225.44
South  ``ahb_hresp``                output     Metal2  1     x 1226.40
South  ``ahb_hsize[0..2]``          input      Metal2  3     x 1238.88 to 1248.48
South  ``scan_out[0..15]``          output     Metal2  16    x 1240.80 to 1273.44
South  ``ahb_hready``               input      Metal2  1     x 1244.64
South  ``ahb_hsel``                 input      Metal2  1     x 1246.56
South  ``ahb_htrans[1]``            input      Metal2  1     x 1252.32
South  ``ahb_hwrite``               input      Metal2  1     x 1268.64
South  ``rst_core_n``               input      Metal2  1     x 1272.48
South  ``scan_mode``                input      Metal2  1     x 1274.40
South  ``hclk``                     input      Metal2  1     x 1275.36
South  ``hresetn``                  input      Metal2  1     x 1356.96
South  ``scan_en``                  input      Metal2  1     x 1357.92
South  ``bist_addr[5]``             input      Metal2  1     x 1428.00
South  ``bist_sel[0..3]``           input      Metal2  4     x 1589.28 to 1644.00
South  ``bist_dout[0..63]``         output     Metal2  64    x 1599.84 to 2092.32
South  ``ahb_htrans[0]``            input      Metal2  1     x 1961.76
South  ``bist_addr[1,3,4]``         input      Metal2  3     x 2224.80 to 2314.08
South  ``bist_en``                  input      Metal2  1     x 2250.72
South  ``bist_ren``                 input      Metal2  1     x 2334.24
South  ``scan_in[1..9]``            input      Metal2  9     x 3130.08 to 3146.40
West   ``adc_data[0..47]``          input      Metal3  48    y 1183.14 to 1582.14
West   ``adc_valid[0]``             input      Metal3  1     y 1492.26
West   ``adc_valid[1]``             input      Metal3  1     y 516.18
West   ``adc_data[48..95]``         input      Metal3  48    y 147.42 to 515.34
=====  ===========================  =========  ======  ====  ====================

Each channel's ADC pins sit on the west edge of its band and its demapper and MAC pins on the east edge of its band, channel 0 in the north band. Port timing is in the Liberty views, counted from the mean clock arrival at each band's port registers as for ``bbrx``.
