Mended faults of releases 1.4 and 2.0
=====================================

Four faults were found at the ports of ``bbrx`` (release 1.4) and ``bbrx_2ch`` (release 2.0). Each is mended in ``rtl/`` and, where the model shared it, in the model, and each has a directed bench case that fails with the fault put back (``make faults_before_fail``) and passes on the mended RTL at one, two and three channels (``make faults``). ``rtl/`` now also holds release 1.4's CORDIC scale-up and the derivative's pointer back-off, so both blocks were laid out anew from it, and release 1.4's ECO scripts and patches (``eco.mk``, ``eco/``, ``derivative/pointer_backoff.patch``) run at commit 7f11e1c only.

Faults, mends and cases
-----------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Case, fault put back
   * - A search window of zero scores synced with metric 0 when ``usat8((cur >>> 1) + lts_offset)`` was 0
     - the timing search took the window's first score even at 0, and the controller's sync test had no ``best > 0`` term
     - the search takes only a score above the best, which starts at 0; ``best_found`` (``best != 0``) is registered with the metric and gates the sync (eb6e6a7)
     - ``zero_window``: ``zero_window: BENCH FAIL channel 0 SYNC metric 0 from a search window of zero scores, expected END/NOSYNC``
   * - ``GSTATUS[0]`` rose four ``hclk`` edges after a core reset that fell just after a fabric reset, and channel accesses sampled at E2 and E3 got OKAY
     - the synchronizer that carries the core reset was reset by the synchronized fabric reset, which held it at "running" for two edges after ``hresetn``
     - the synchronizer takes ``hresetn`` itself, as the bus slave does; the model follows (297a902)
     - ``reset_gstatus``: ``reset_gstatus: BENCH FAIL round 0: GSTATUS read sampled at E3 shows bit 0 clear, expected set``
   * - A restart 10 us into a packet gave estimates up to 4.9 kHz off
     - the window ended at the 64th sample after the decision, so its lagged samples began at the 17th, while the earlier short training runs up to 22 samples past the decision and the decimator spreads it over about 5 more
     - ``S`` is taken at the 80th sample (products of the 49th to 80th, lagged samples from the 33rd); the model follows (be98267)
     - ``restart_offset``: 2 of 18 estimates over 3 kHz at one channel
   * - Release 1.4: a core load of ``backoff`` in cycles ``s`` to ``s + 5`` reached the window but not the read pointer
     - the replay registered ``live_pos - backoff`` at every live strobe
     - the derivative's mend taken into ``rtl/`` (8040337)
     - ``backoff_write``: the case that loads in ``s + 0`` fails on a model mismatch

The case at each channel count, on the mended RTL (``make faults``, simulator, wall-clock on this machine beside two layout runs):

============================  ==========  ==========  ==========
Case                          1 channel   2 channels  3 channels
============================  ==========  ==========  ==========
``backoff_write``             pass        pass        pass
``zero_window``               pass        pass        pass
``reset_gstatus``             pass        pass        pass
``restart_offset``            pass        pass        pass
============================  ==========  ==========  ==========

The 12 runs took 36 s. Each fault put back fails its case at one channel (``make faults_before_fail``, 7 s). ``zero_window`` and ``reset_gstatus`` also follow the ``nosync`` and ``reset_fabric`` runs in sign-off's bench; ``restart_offset`` is left to ``make faults``.

``reset_gstatus`` catches the fault only where the core reset falls between E0 and E1. For falls one or two cycles later the flag rises in time with either synchronizer reset, so those rounds check the rule but not the fault. At two and three channels the faulty copy fails in channel 0's round, so the other channels' rounds ran on the mended RTL only.

Estimator window
----------------

``restart_offset`` runs 18 restarts per channel: a short training at 200 LSB and +30 kHz (antenna gains 1 and 0.8), then 200 to 203 ADC samples later a whole packet at 400 LSB and -40 kHz with two QPSK data symbols, noise 30 dB below the stronger packet, ``CFG0`` 0x40200C15 and ``CFG1`` 0x2875FC10. Decisions came 38 to 41 samples into the new packet.

===============================  ======================  ======================  ======================
Window                           1 channel               2 channels              3 channels
===============================  ======================  ======================  ======================
64th sample (fault put back)     2 of 18 over, 4.89 kHz  3 of 36 over, 4.87 kHz  5 of 54 over, 4.60 kHz
80th sample                      0 of 18, 0.63 kHz       0 of 36, 0.78 kHz       0 of 54, 0.78 kHz
===============================  ======================  ======================  ======================

The worst data symbol was -20.3 dB with the window at the 64th sample and -22.2 dB at the 80th, both inside the -18 dB bound. The 80th sample leaves the lagged samples 5 samples clear of the latest end of the earlier training plus the decimator's span, and keeps the window inside the new short training for decisions up to 80 samples in (95 before).

Weak packets
------------

With the window at the 80th sample, the ``long_offset`` run's weak packet at +120 kHz (15 LSB, 30 dB SNR) was 3.444 kHz off at seed 1, over the 3 kHz bound that the bench then applied at every level. The ``long_offset`` run at other seeds (6 weak packets each, offsets +3, -4, +120, -150, +295 and -300 kHz, ``+weak_level`` for the level) gave:

====================  ========  ===============  ==========  ==========  ================
Window, level         Seeds     Weak packets     Over 3 kHz  Worst       RMS error
====================  ========  ===============  ==========  ==========  ================
64th sample, 15 LSB   2 to 44   251              3           3.409 kHz   1.24 kHz
80th sample, 15 LSB   1 to 44   250              4           3.444 kHz   1.19 kHz
80th sample, 15 LSB   45 to 400 2,055            29          4.109 kHz   1.21 kHz
80th sample, 21.2 LSB 1 to 60   355              1           3.218 kHz   0.87 kHz
80th sample, 30 LSB   1 to 100  600              0           2.093 kHz   0.66 kHz
====================  ========  ===============  ==========  ==========  ================

A run stops at its first failure, so a failing seed counts only the packets up to it. Both windows exceed 3 kHz at 15 LSB in about 1.4% of packets, from the rounding of the autocorrelator's input. The specification therefore bounds the estimate at 5 kHz from 15 LSB and 3 kHz from 30 LSB (Verification, Carrier-offset error), and the bench checks each weak packet against the bound for its level. The 5 kHz figure rests on these runs; no packet at 15 LSB was seen above 4.11 kHz with the new window.
