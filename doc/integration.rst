Integrating Changde-BBRX
========================

You place ``bbrx`` as one hard block. This page lists what the chip must provide around it. The port list and register map are in the interface specification, and the behaviour behind them in the specification.

Placement and pins
------------------

The ADC ports lie on the west edge, antenna 0 of each channel above antenna 1. The demapper streams and MAC events lie on the east edge, each channel beside its band. The AHB-Lite port, ``hclk``, both resets, BIST and scan lie on the south edge, with the AHB pins and ``hclk`` near its middle. ``clk_core`` enters on the north edge next to the north-east corner, so place the block with that corner toward the PLL. Signal pins are on Metal2 and Metal3. The block routes signals on Metal1 to Metal5 and leaves TopMetal2 to the chip.

Clocks and resets
-----------------

Drive ``clk_core`` at 160 MHz from the PLL and ``hclk`` at 80 MHz from the fabric. The two are asynchronous and the block crosses between them itself. Port budgets count from the block's mean clock arrival at its port registers, so you time the chip's side of each port against that arrival, which the block's timing views give.

``rst_core_n`` may be asserted at any time. Hold it for at least 50 ns. ``hresetn`` must be released on an ``hclk`` edge, as AMBA requires, and held for at least four ``hclk`` cycles. Either reset may come alone, and the block resends its configuration to the core after each.

Power
-----

The block's supply pins are its TopMetal1 stripes, ``VDD`` and ``VSS``. Feed them from TopMetal2 straps across the block. The static-drop limit of 3% per rail is met with feed points where the straps cross the stripes, at the strap pitch stated in the specification. In a hierarchy the drop limit is shared between the levels, since their drops add.

Test
----

Scan has 16 chains: ``scan_in[0..14]`` and ``scan_out[0..14]`` on ``clk_core`` and chain 15 on ``hclk``. Hold ``scan_mode`` high for scan tests: it bypasses both reset synchronizers. The chains' order is set by placement and is written with the layout. The memories are tested through the ``bist_`` port with the macros' own BIST pins, five cycles from a read on the ports to ``bist_dout``.

Hand-off views
--------------

The hand-off is GDS, LEF, slow and fast Liberty models, the netlist, extracted parasitics and the SDC of each mode. The flow reaches detailed placement today, so none of these are built yet.
