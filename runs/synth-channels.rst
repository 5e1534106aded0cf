First synthesis: cell count and CHANNELS
========================================

Run: synthesis of the full RTL at commit e6dac00, slow corner, registers kept by name (the register policy that holds until the outline is frozen), once for each value of ``CHANNELS``. Four threads each, the three side by side. The counts come from the synthesis script's own count report; the slack line is synthesis' estimate of the layout (FLOW-040).

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - All cells
     - Without buffers and ties
     - Flip-flops
     - Cell area (um²)
     - Macros
     - Distance from 110,000 (all / without)
   * - 1
     - 75,998
     - 74,851
     - 15,896
     - 1,356,512
     - 4
     - 34,002 / 35,149
   * - 2
     - 151,431
     - 149,290
     - 31,456
     - 2,694,427
     - 8
     - 41,431 / 39,290
   * - 3
     - 231,956
     - 228,584
     - 47,016
     - 4,077,937
     - 12
     - 121,956 / 118,584

``CHANNELS`` is set to **1**, the value nearest to the specification's planned 110,000 cells by both counts. A channel is about 74,000 cells against the plan's 50,000. Its flip-flops are the cause: 15,700 a channel against the plan's estimate of about 10,300, of which the FFT's delay lines hold 4,550, each antenna's front end about 3,260 (48-sample autocorrelator line, 64-sample cross-correlator line, halfband history, derotator), the timing search's magnitude line 960, and the memory wrappers' staging, read and BIST registers about 1,360.

At ``CHANNELS`` = 2 the block would also be at the edge of what the sign-off command fits on this machine in one level (about 150,000 cells at 130 nm), before scan, the clock tree and repair add their 15 to 20%.

The two-channel block remains a supported value of the parameter, and the RTL, model and flow scripts are written for 1 to 3. The specification's two-channel plan (eight macros, two bands) is built with ``CHANNELS`` = 2; the one-channel block has four macros in one band.

Synthesis estimated the clock met at ``CHANNELS`` = 1 with 0.02 ns to spare (FLOW-040), and its unrepaired path report with ideal clocks and fan-out wires shows -1.50 ns, mostly on the channel estimate's smoothing multiply, the estimator's CORDIC and the derotator's gain multiply. Placed timing decides.
