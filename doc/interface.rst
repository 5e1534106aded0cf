Changde-BBRX interface
======================

This is what you see at the ports and registers of ``bbrx``. Channel ``c`` of a packed port takes slice ``c`` of it. The receive behaviour behind these ports, and every rule that decides an output's value or cycle, is in the specification (``doc/specification.rst``).

Ports
-----

Every output comes straight from a flip-flop. Every input is registered by the first flip-flop behind it, with no logic in between, except the AHB address-phase inputs (``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_haddr``), which are decoded during the address phase into the ``ahb_hreadyout``, ``ahb_hresp`` and read-data flip-flops.

======================  =====  ================  =========  ======  ===============================================================
Port                    Dir    Width             Clock      Edge    Function
======================  =====  ================  =========  ======  ===============================================================
``clk_core``            in     1                            north   core clock, 160 MHz, pin next to the north-east corner
``rst_core_n``          in     1                 async      south   core reset, active low, released through a synchronizer
``hclk``                in     1                            south   fabric clock, 80 MHz
``hresetn``             in     1                 ``hclk``   south   fabric reset, active low, released on an ``hclk`` edge
``adc_data``            in     ``48 CHANNELS``   core       west    per channel antenna 0 then 1, each I[11:0] then Q[11:0]
``adc_valid``           in     ``CHANNELS``      core       west    one per channel, both antennas sampled together
``dm_valid``            out    ``CHANNELS``      core       east    one cycle per combined subcarrier
``dm_i``, ``dm_q``      out    ``16 CHANNELS``   core       east    combined subcarrier
``dm_weight``           out    ``12 CHANNELS``   core       east    combined-power weight, unsigned
``dm_carrier``          out    ``6 CHANNELS``    core       east    carrier index, two's complement, -26 to +26 without 0
``dm_last``             out    ``CHANNELS``      core       east    last subcarrier of a symbol (carrier -1)
``mac_event_valid``     out    ``CHANNELS``      core       east    one cycle per event
``mac_event_code``      out    ``3 CHANNELS``    core       east    event code (specification, Events)
``mac_event_metric``    out    ``8 CHANNELS``    core       east    event metric
``ahb_hsel``            in     1                 ``hclk``   south   AHB-Lite slave select
``ahb_haddr``           in     12                ``hclk``   south   byte address
``ahb_htrans``          in     2                 ``hclk``   south   IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``          in     1                 ``hclk``   south
``ahb_hsize``           in     3                 ``hclk``   south   0 byte, 1 halfword, 2 word
``ahb_hwdata``          in     32                ``hclk``   south
``ahb_hready``          in     1                 ``hclk``   south   bus ready
``ahb_hrdata``          out    32                ``hclk``   south
``ahb_hreadyout``       out    1                 ``hclk``   south
``ahb_hresp``           out    1                 ``hclk``   south   0 OKAY, 1 ERROR
``bist_en``             in     1                 core       south   puts every macro in BIST mode
``bist_sel``            in     4                 core       south   memory ``4c + k``: k = 0 ``u_pbuf0``, 1 ``u_pbuf1``, 2 ``u_chest``, 3 ``u_fftbuf``
``bist_addr``           in     8                 core       south   word address (bits 5:0 for ``u_fftbuf``)
``bist_din``            in     64                core       south   write data
``bist_bm``             in     64                core       south   write bit mask, 1 writes the bit
``bist_men``            in     1                 core       south   memory enable of the selected macro
``bist_wen``            in     1                 core       south   write enable
``bist_ren``            in     1                 core       south   read enable
``bist_dout``           out    64                core       south   read register of the selected memory
``scan_en``             in     1                 both       south   scan shift enable
``scan_mode``           in     1                 both       south   test mode: reset synchronizers bypassed
``scan_in``             in     16                both       south   chains 0 to 14 on ``clk_core``, chain 15 on ``hclk``
``scan_out``            out    16                both       south   chain outputs (0 in the RTL; in the layout each shows its chain's last flip-flop)
======================  =====  ================  =========  ======  ===============================================================

Port timing budgets count from the mean clock arrival at the port registers: ADC inputs 3.1 ns of input delay, demapper outputs 2.2 ns and MAC outputs 2.8 ns of output delay, AHB 5.0 ns each way. BIST and scan ports have 40% of their clock's period each way.

ADC samples
~~~~~~~~~~~

A channel accepts a registered ``adc_valid`` when at least 8 cycles have passed since its last accepted sample, and drops it otherwise, counting the drop in ``STATUS0.overrun``. The first valid after a core reset is accepted. ``adc_data`` is read only with an accepted valid. During a core reset the ADC ports are ignored. The receive path advances only on accepted samples, so while ``adc_valid`` pauses, a packet's remaining symbols and its END wait for samples.

Demapper and MAC outputs
~~~~~~~~~~~~~~~~~~~~~~~~

``dm_valid`` and ``mac_event_valid`` are high for one cycle per output or event. The data ports of each, ``dm_last`` included, hold their last values between outputs, and reset to 0. A channel's combined outputs and events follow the order and cycle rules of the specification. Outputs of different channels are independent.

Register map
------------

All registers are 32 bits wide and little-endian. Reserved bits read 0 and ignore writes. An access to an address that is not listed ends with an ERROR response and has no effect.

==================  ===========  ======  ============  =============================================
Address             Name         Access  Reset         Contents
==================  ===========  ======  ============  =============================================
0x000               ``ID``       RO      0x42525831    block identifier
0x004               ``PARAM``    RO      CHANNELS      [1:0] number of channels
0x008               ``GSTATUS``  RO      0x2           [0] core in reset (as seen on ``hclk``), [1] configuration transfer queued or in flight
0x100 (c+1) + 0x00  ``CFG0``     RW      0x40200C14    [0] enable, [4:1] dc_shift, [11:8] plateau_level, [22:16] backoff, [31:24] det_thr
0x100 (c+1) + 0x04  ``CFG1``     RW      0x2864FC10    [4:0] margin, [15:8] lts_offset (signed), [23:16] end_thr, [31:24] end_time
0x100 (c+1) + 0x08  ``CFG2``     RW      0x0A080000    [10:0] max_symbols, [19:16] out_shift, [28:24] weight_shift
0x100 (c+1) + 0x0C  ``CMD``      WO      0             [0] write 1 to abort the channel's packet; reads 0
0x100 (c+1) + 0x10  ``STATUS0``  RO      0             [1:0] state (0 IDLE, 1 SYNC, 2 RECEIVE), [15:8] overrun count (saturating), [31:16] configuration signature
0x100 (c+1) + 0x14  ``STATUS1``  RO      0             [15:0] START count, [31:16] RESTART count
0x100 (c+1) + 0x18  ``STATUS2``  RO      0             [15:0] SYNC count, [31:16] END count
0x100 (c+1) + 0x1C  ``STATUS3``  RO      0             [15:0] phase step (signed, 2π/2^20 per sample), [23:16] last SYNC metric, [31:24] clip count
==================  ===========  ======  ============  =============================================

Channel registers exist for ``c < CHANNELS``. Counters wrap at 2^16, and they and the state reset with the core. ``end_time`` of 0 acts as 1, and ``backoff`` below 4 acts as 4. The clip count counts, from the first framed sample of each packet, antenna samples whose gain tag is 13 or 14 (within 6 dB of full scale), saturating at 255.

The configuration signature is the XOR of the six 16-bit halves of ``CFG0``, ``CFG1`` and ``CFG2`` as the core holds them, with reserved bits 0. It equals the XOR of the values that a read of the three registers returns once the transfer has reached the core, so you can check that the core runs on what a read returns.

Writes to RO registers are ignored and answered OKAY. Every OKAY write, to any register and with any lanes, is followed by the one wait state of a read in its data phase, and an ERROR response takes precedence over that wait state. Every OKAY write to ``CFG0`` to ``CFG2`` or ``CMD`` queues a transfer, whatever its lanes, and ``GSTATUS[1]`` is the queue flag OR the request. Status registers show the core's last snapshot, which the status crossing renews at least every 400 ns.

Configuration and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every write to ``CFG0`` to ``CFG2`` or ``CMD`` queues a transfer of the whole configuration to the core (specification, Configuration crossing). A ``CMD`` abort sets the channel's abort flag, which the next transfer carries and then clears. The core loads the configuration in one cycle, acts on it from the next, and treats a set abort flag as the channel's abort command in that next cycle. Several writes before a transfer starts are sent together, and a transfer that starts during a write's data phase carries the value from before it. The end of ``hresetn`` and the end of a core reset each queue a transfer, so the core always ends up on what a read returns.

A decision takes one ``backoff`` for both its search window and its read-pointer load: the value that the core holds in the decision's cycle ``s + 6``, where ``s`` is the live strobe of the sample whose candidate decided (specification, Timing summary). The table gives the effect of a core load of a new ``backoff`` in each cycle from one before the live strobe to the decision. A load in cycle ``c`` is held from cycle ``c + 1``.

=======================================  ==========================================================================
Core load of the new ``backoff``         Effect on the decision in cycle ``s + 6``
=======================================  ==========================================================================
``s - 1`` to ``s + 5``                   window bounds and read pointer both from the new value
``s + 6`` (the decision's own cycle)     window bounds and read pointer both from the old value; the new value serves the next decision
=======================================  ==========================================================================

AHB-Lite transfers
------------------

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers, and cycles with ``ahb_hsel`` low, get a zero-wait OKAY.

====================================================  ===============================================================================
Case                                                  Response
====================================================  ===============================================================================
Read of a mapped register                             zero wait, OKAY, the whole word on ``ahb_hrdata`` (the master picks the lanes)
Write of a mapped register                            zero wait, OKAY; the addressed byte lanes are written at the end of the cycle after the data phase
Read whose address phase is a write's data phase      one wait state, then the data with that write applied
Later read of a register just written                 the written value (the pending write is forwarded)
``ahb_hsize`` above 2                                 ERROR
Address not aligned to ``ahb_hsize``                  ERROR
Unmapped address, or a channel ``c >= CHANNELS``      ERROR
Channel register while the core is in reset           ERROR (``GSTATUS[0]`` set); global registers answer normally
During ``hresetn``                                    ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY, no transfer taken
First cycle after ``hresetn`` ends                    the transfer is taken and answered normally
====================================================  ===============================================================================

An ERROR response is two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high. An errored write changes nothing, and an errored read returns 0. ``ahb_hrdata`` holds its value outside read data phases.

Byte and halfword writes change only their lanes (byte at ``haddr[1:0]`` on ``hwdata[8 haddr[1:0] + 7 : 8 haddr[1:0]]``). A ``CMD`` byte write to lane 0 with bit 0 set aborts, and other lanes do nothing.

Core reset as seen from AHB. ``GSTATUS[0]`` follows the core's synchronized reset through a two-flop synchronizer on ``hclk``, which ``hresetn`` itself sets to "running" so that a channel access in the first cycle after ``hresetn`` is answered. It rises at the second or third ``hclk`` edge after ``rst_core_n`` falls, also when the fall comes in the first cycles after ``hresetn``, and falls at the second or third ``hclk`` edge after the core's reset releases (two ``clk_core`` edges after ``rst_core_n`` rises). Channel accesses whose address phase is sampled after the edge at which it rises, up to the edge at which it falls, get ERROR. A configuration write accepted before it was set is kept in the register file and sent after the core reset ends.

BIST
----

BIST drives the macros' own BIST pins. The ``bist_`` inputs are registered at the south edge and once more beside each memory, and ``bist_dout`` is the selected memory's read register, muxed and registered at the south edge. A BIST read on the ports in cycle ``t`` reaches ``bist_dout`` in cycle ``t + 5``. ``bist_dout`` reloads every cycle from the read register of the memory that ``bist_sel`` named five cycles earlier, and reads 0 for a ``bist_sel`` that names no memory.

``bist_en`` reaches every macro's ``A_BIST_EN`` two cycles after the port. The macro allows no access in the cycle before or after ``A_BIST_EN`` changes, so in those two cycles the wrapper holds both its functional and BIST enables low: a BIST access that falls in them is dropped, and a staged functional write waits. While BIST is on, functional reads and writes are dropped, every channel is held in IDLE, and a packet in flight ends with END/CUT. ``bist_men``, ``bist_wen`` and ``bist_ren`` act only while ``bist_en`` is high, and only on the memory that ``bist_sel`` names. Leaving BIST restarts every channel from IDLE.

Scan
----

``scan_en`` shifts every chain. ``scan_mode`` bypasses the reset synchronizers, so the reset pins reach the flip-flops directly, and the clock gates pass the clock while ``scan_en`` is high. Chains 0 to 14 are on ``clk_core`` and chain 15 on ``hclk``. The chain order is set by placement and is listed with the layout.
