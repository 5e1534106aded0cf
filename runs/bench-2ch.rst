Testbench at two channels
=========================

One bench source serves release 1.4 (``bbrx``, one channel) and the two-channel derivative (``bbrx_2ch``). The channel count and the module under test come from two bench defines, ``BBRX_CHANNELS`` and ``BBRX_TOP``, which ``scripts/derivative_design.py`` adds to ``build/2ch/design.json``. Without them the bench builds ``bbrx`` at one channel. The instance stays ``dut``, no parameter is overridden, and the bench still compares ``PARAM`` with its channel count at power-up. At two channels the ``restart`` run reads ``tests/cases/restart_2ch.memh`` in place of ``tests/cases/restart.memh``, and the design file lists both.

Run: ``make 2ch_src``, then ``signoff run signoff/bbrx_2ch.toml --only lock,design,bench,coverage,mutants --out build/signoff-2ch-src`` on six cores. Lock and design pass. The bench passes 15 of 16 items and fails ``reset_min``, so coverage and mutants cannot run, and the configuration is not signed off::

    FAIL  bench        15 of 16 items passed, 50 s
            fail run/test=reset_min,seed=1: BENCH FAIL bist_dout differs from the model in core cycle 1455, after: [    9.094 us] reset_min: MISMATCH core cycle 1455 port bist_dout expected 5006801470177fff actual a0b5ff9cb08b0497
    ERROR coverage     1 of 2 items passed, 50 s
    ERROR mutants      0 of 1 items passed, 97 s
    figures: bench_symbol_cycles=1280

The twelve runs take 7.97 s of simulator time together (``rtl_simulation_s``), against 5.19 s at one channel.

Runs at two channels
--------------------

The plusargs are those of one channel. Every run compares every output and event of both channels with the model in every cycle, so the table lists only what each run adds at two channels.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Two channels
   * - ``workload``
     - BENCH PASS
     - nine data symbols on each channel, 3 us apart, with their own level, offset, DC and antenna gains. The bench fails unless the channels' symbols overlap. ``FIGURE symbol_cycles 1280`` is the worst interval over both channels. Sign-off takes power from this run.
   * - ``long_offset``
     - BENCH PASS
     - a long packet on each channel, at 200 and -190 kHz, with its constellation error checked
   * - ``restart``
     - BENCH PASS
     - eight 6 dB restarts, four on each channel (channel 0 at 10, 33, 20 and 30 us, channel 1 at 20, 30, 10 and 42 us). Each RESTART must find the other channel in mid-packet. The first on each channel is followed to its first symbol, and the 33 us case must decide in the first packet's window evaluation cycle. Each estimate read over AHB lies within 3 kHz of the second packet's offset (worst 2.95 kHz, channel 1 at 10 us).
   * - ``ends``
     - BENCH PASS
     - besides channel 0's ends, channel 1 ends one packet by power, is aborted in SYNC through its own ``CMD``, and ends another packet at a limit of three symbols
   * - ``nosync``, ``noisy_timing``
     - BENCH PASS
     - a tone and a packet on each channel, and a packet on channel 1 during channel 0's first
   * - ``reset_core``
     - BENCH PASS
     - the core reset finds channel 1 in RECEIVE. Channel 1 must START on its next packet, and the counters of both channels are checked.
   * - ``reset_fabric``
     - BENCH PASS
     - the second fabric reset falls while channel 1 is in a packet. Both channels' signatures are checked.
   * - ``reset_min +seed=1``
     - BENCH FAIL
     - random packets and configuration on both channels, with each reset alone and both together (see below)
   * - ``overrun``
     - BENCH PASS
     - a valid in every cycle on channel 1, and its overrun count
   * - ``ahb``
     - BENCH PASS
     - every register of both channels with every size and lane, errors on channel 1's registers and above the last channel
   * - ``bist``
     - BENCH PASS
     - all eight memories (``bist_sel`` 0 to 7) written and read back, 8 to 15 read as 0. BIST entry must cut channel 1's packet with END/CUT in the same cycle as channel 0's.

The back-off of the pointer load
--------------------------------

``reset_min`` fails in the cycle after a START on channel 0. In core cycle 1446 a write of ``CFG0`` reached the core, which set ``enable`` after a fabric reset and changed ``backoff`` from 32 to 57, and the decision came 6 cycles later. The RTL loaded the read pointer with the old back-off (it read word 28, the model word 15). ``bist_sel`` is 0, so ``bist_dout`` shows that read register. The specification takes ``backoff`` for the pointer load in cycle ``s + 6``, the decision's cycle, and the model does the same. The replay's start position is registered at the live strobe ``s`` from the back-off of that cycle, so a change in cycles ``s + 1`` to ``s + 6`` reaches the window bounds but not the pointer. The fault is release 1.4's as well. The ECO configuration's bench (``build/signoff-1ch-src``) fails ``reset_min`` at ``+seed=2``, ``14`` and ``15``::

    [   13.894 us] reset_min: MISMATCH core cycle 2223 port bist_dout expected 7fee000260000038 actual afca02a5b10082cc
    [    6.894 us] reset_min: MISMATCH core cycle 1103 port bist_dout expected 9fcb81d0af493fca actual 90553e51a09ffecd
    [    7.694 us] reset_min: MISMATCH core cycle 1231 port bist_dout expected 2fffc00300000000 actual a0cbc264b10740ec

With seeds 2 to 41, 7 of 40 runs fail on the RTL of ``design.json`` and 9 of 40 at two channels, all on ``bist_dout``. A throwaway copy of the model took the back-off at the live strobe instead, and with it all 80 runs pass. Seed 1 does not meet the case at one channel, which is why release 1.4 passed. A fix needs an RTL change (an ECO patch) or a change to the specification and the model, and neither is part of this run. The failing run stays in the list.

Coverage and mutants on a throwaway copy
----------------------------------------

These figures do not come from a sign-off run. They come from ``signoff run`` on a copy of the configuration that points at a copy of ``build/2ch/src`` with the throwaway model above, output in ``build/signoff-2ch-probe``. The RTL and the bench are unchanged, so the mutant draw is the same. All 16 bench items pass, and coverage passes with 97.65% of lines (1,664 of 1,704) and 93.81% of branches (712 of 759). Mutants pass with 29 of 30 in the draw over all modules (one proved equivalent and replaced) and 16 of 20 in control logic (one set aside), in 533 s. Of the 52 mutants simulated or replaced, 23 lie in channel 1, 22 in channel 0 and 7 in the shared logic. The survivors:

* 7: bit 1 of a first-level sum in channel 1's antenna-0 long-training correlator, stuck at 0. It moves the antenna's magnitude by at most 2. The timing search drops 3 bits of the two antennas' sum before scoring, so the peak or the SYNC metric changes only where a score is within one step of a tie.
* 99 and 104: channel 0's derotator ``out_valid`` and estimator sample counter without their reset. These are release 1.4's survivors 94 and 98, with the same reasons (see Testbench on the RTL).
* 106: channel 1's ``u_pbuf1`` read register loaded in every cycle. The macro's output changes only on a read, which the register takes anyway. The mutant differs only between a core reset and the memory's next read, when ``bist_dout`` may show it. The specification does not give the read register's value after a reset, and the model holds it unknown, so no run can check it.
* 107: channel 1's framer without the decision's and the cut's clear of its slot and flush timers. A decision comes at a fixed phase of the live strobes, when no second slot is pending. The decision also drops the pending end, so a flush that runs on does nothing. A cut also clears the FFT, and the next decision clears it again before a stray slot can complete a frame. A throwaway build of ``noisy_timing`` with the mutant placed a stronger packet on channel 1 at 18 arrivals around the end of the previous packet's flush, which gave RESTARTs from 1.1 us before its END to one cycle before it. None failed with the mutant on.

One channel
-----------

Run: ``signoff run signoff/bbrx.toml --only design,bench`` before the change (``build/signoff-1ch-before``) and ``--only lock,design,bench`` after it (``build/signoff-1ch-after``). Then ``make eco_src`` and ``signoff run signoff/bbrx_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff-1ch-src``, and for comparison the ECO's bench before the change from a throwaway copy (``build/signoff-1ch-eco-before``). In both configurations every one of the twelve runs prints the same lines as before, with the same times, events, figures and BENCH PASS. ``eco/weak_offset_bench.patch`` still applies, with offsets.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Before
     - After
   * - ``bbrx`` (``design.json``), 12 runs
     - 12 BENCH PASS, ``symbol_cycles`` 1280
     - 12 BENCH PASS, ``symbol_cycles`` 1280, every progress line the same
   * - ``bbrx_eco``, 12 runs
     - 12 BENCH PASS, ``symbol_cycles`` 1280
     - 12 BENCH PASS, ``symbol_cycles`` 1280, every progress line the same
   * - ``bbrx_eco`` coverage
     - not run here
     - pass, lines 97.65%, branches 94.07%
   * - ``bbrx_eco`` mutants
     - not run here
     - 29 of 30, 18 of 20, 348 s. The survivors are 28, 94 and 98, as in Testbench on the RTL.

What was not done or checked
----------------------------

* The derivative's copy takes ``eco/cordic_scale_up.patch`` but not ``eco/weak_offset_bench.patch``, so at two channels ``long_offset`` has no weak packets. The carrier-offset estimator's scale-up is then checked only at ordinary levels on both channels.
* Gate-level simulation at two channels was not run.
* Only channel 0 runs the 520 aborts of ``ends``, the BIST phase sweep and the clipped packet. Channel 1 is cut by BIST only in SYNC.
* The restart cases at two channels keep the first packet cut where the second begins, as at one channel.
* The 33 us case meets the evaluation cycle for this scene only. A change to the channel's noise or to the gains drawn before it can move the decision off that cycle, and the case then fails.
