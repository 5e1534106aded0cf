Testbench on the RTL
====================

Run: the twelve bench runs in the simulator, built once from ``rtl/files.f``, the model and ``tb/``, on the RTL and model of commit 94c23dc, and the same runs under ``signoff run signoff/bbrx.toml --only lock,design,bench``: lock and design pass, and all 16 bench items pass in 33 s, with ``bench_symbol_cycles`` 1280. Coverage, run by the sign-off command over all runs, passes (lines and branches of every module over 90%).

The first integration of RTL, model and bench failed three runs (``restart``, ``reset_core``, ``reset_min``) on one mismatch: a ``GSTATUS`` read one ``hclk`` cycle after a core reset returned 0x0 where the model expected 0x2. The register file queues the configuration resend from its registered copy of the core-reset flag, an edge after the flag falls, and the model set it on the same edge. The specification now names the edge and the model follows it; all twelve runs pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Own check beside the model
   * - ``workload``
     - BENCH PASS
     - ``FIGURE symbol_cycles 1280``
   * - ``long_offset``
     - BENCH PASS
     - worst constellation error -23.6 dB over 15 symbols, three buffer wraps at 200 kHz (bound -18 dB)
   * - ``restart``
     - BENCH PASS
     - estimates -49.2, -30.2, 141.7 kHz and more for offsets of -50, -30, 140 kHz (bound 3 kHz)
   * - ``ends``
     - BENCH PASS
     - every framed symbol before its END; END count 524 in ``STATUS2`` after 520 aborts in SYNC
   * - ``nosync``, ``noisy_timing``
     - BENCH PASS
     - END/NOSYNC on the lag-16 tone; -23.6 dB
   * - ``reset_core``, ``reset_fabric``, ``reset_min``
     - BENCH PASS
     - configuration signature equals the reads after every reset
   * - ``overrun``, ``ahb``, ``bist``
     - BENCH PASS
     - overrun count, every AHB response, BIST read-back

Weaknesses that the runs leave, found while writing and running them:

* Only channel 0 exists at ``CHANNELS`` = 1, so the two-channel block is not simulated by this bench.
* ``scan_en`` and ``scan_in`` are held low; ``scan_mode`` is raised only for one core reset with the bus quiet.
* ``hclk`` runs at exactly half the core clock's frequency with a fixed phase offset.
* Only flat channels are generated, and SIGNAL carries random BPSK.
* The carrier-offset bound is checked with the first packet cut where the second arrives; with the first still on air 6 dB below, the estimate's spread would be about 9 kHz.
* Release 1.2's vectoring CORDIC only scaled a vector down. In ``make cordic_before_fails`` its worst error is over the specification's 0.1 kHz in every octave of ``max(|Sr|, |Si|)`` below 2^12 (2.45 kHz from 2^7, 0.20 kHz from 2^11), and four weak packets of ``long_offset`` exceed it (0.107 to 0.250 kHz). Release 1.3 scales the vector up as well, and ``make cordic`` gives at most 0.063 kHz in every octave (see Weak packets and the CORDIC below).
* Near the detection threshold a packet can be decided up to 167 samples into its short training, and the estimator's window then reaches past it. While the weak packets were tested, a packet decided 161 samples in gave an estimate 62 kHz off, with release 1.2's RTL and with the ECO alike. The specification's 3 kHz bound covers decisions up to 95 samples in. The weak packets of ``long_offset`` are decided about 43 samples in, and no run checks a late decision.
* At the weakest level the rounding of the autocorrelator input, from which the lag products are formed, dominates the carrier-offset error. The worst weak packet is 2.55 kHz off after the ECO, 0.45 kHz inside the bound. The specification's error budget left this term out and now states it.
* Twiddle products can saturate on full-scale inputs (1 to 3 frames in 300 random ones), as the specification allows.
* Registers behind a gated clock take their asynchronous reset only on a falling reset edge in a two-state simulator, so the bench releases and asserts both resets at power-up.

Mutants and coverage
--------------------

Run: ``signoff run signoff/bbrx.toml --only mutants,coverage`` on the RTL and bench of commit 94c23dc (206 s for the mutants, 33 s for coverage). Coverage passes. The mutants pass their bars: 28 of 30 caught in the draw over all modules (two more proved equivalent and replaced) and 17 of 20 in control logic (one proved equivalent). The survivors, which get better tests:

* 19: the DC-removal output's saturation (``~raw[12]`` stuck at 0): no run drives ``x - m`` past 12 bits with DC removal on.
* 28: the configuration crossing's acknowledge synchronizer without its reset (``u_ack_sync.stage1_q``).
* 94: the derotator's ``out_valid`` without its reset.
* 98: the estimator's sample counter without its reset.
* 107: bit 9 of the END counter stuck at 0, which needs 512 ends: a long counter that no short run reaches. The same mutant is number 108 in the draw of the second whole sign-off run, on the frozen RTL.

After the better test for survivor 19 (the ``ends`` run's clipped packet now comes with a 16-sample DC time constant), the mutation check catches 29 of 30 and 17 of 20 (182 s). The other survivors were studied and kept: with the reset taken off, 28's synchronizer stage still samples the acknowledge, which the core drops within three core cycles of a fabric reset, well inside the fabric reset's minimum length; 94's ``out_valid`` loads 0 at the first clock edge in reset, and the correlator it feeds is held in reset meanwhile; 98's counter is read only while the estimator is armed, and the decision that arms it also clears the counter. A throwaway run with all three mutants on and 17 core resets, one at each core-cycle phase after a decision, passed. No in-specification stimulus was found that shows them at a port, so they stay as survivors, and 107 as a long counter.

The ``ends`` run now takes the END count past 512 for survivor 107 (108 in the draw on the frozen RTL). It is part of ``ends`` and not a run of its own because sign-off allows at most twelve bench runs, and the bench has twelve. After the clipped packet the channel goes back to the reset configuration and receives a train of 120 short trainings, 16 us each, cut from one packet and each given its own level, offset, phase and antenna gains. Every capture that the train starts is aborted through ``CMD`` as soon as its START is seen, and must end at once with END/ABORT and metric 0. A new decision needs a full window again, so a capture comes about every 3.3 us, and the 520 aborts take 1.7 ms. The run then reads ``STATUS2``, whose END count is compared with the model's read data and with the 524 END events seen on the port. The run now simulates 1.98 ms (317,302 core cycles), which takes 4.8 s in the simulator on four threads and 3.1 s in Verilator under sign-off, against 0.6 s before.

On a throwaway copy of the RTL with bit 9 of the END counter's output held at 0, the run failed at that read::

    [ 1983.083 us] ends: MISMATCH hclk cycle 158647 port ahb_hrdata expected 00000000020c0003 actual 00000000000c0003

With ``+mismatches=100`` it went on and failed the bench's own comparison as well (``END count 12 after 524 END events``). On the real RTL it passes.

.. list-table::
   :header-rows: 1

   * - Command
     - Before
     - After
   * - ``signoff run signoff/bbrx.toml --only lock,design,bench``
     - pass, 3.6 s of runs
     - pass (12 runs, 16 bench items), 6.4 s of runs, 30 s with the build
   * - ``signoff run signoff/bbrx.toml -j 4 --only mutants,coverage``
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20 (108 caught by ``ends``), 429 s for the mutants on 4 cores
   * - coverage, in the same run
     - pass
     - pass, lines 97.6%, branches 93.9%

The survivors are now 28, 94 and 98, as described above. The earlier mutation times (182 and 206 s) came from runs without ``-j``, so they do not compare with the 429 s here.

Gate-level simulation
---------------------

Run: ``signoff run signoff/bbrx.toml --only gatesim,structure,crossings,size`` on the synthesized and placed netlists. All twelve runs passed on the synthesized netlist from three random starts and from all ones. On the placed netlist every run failed on ``scan_out``: with the chains stitched it shows each chain's last flip-flop, where the RTL ties it to 0, and the bench compared it with the model. The bench now checks only that ``scan_out`` is known. Structure failed on ``ahb_htrans[0]``, which the slave does not read (only ``htrans[1]`` tells a transfer from IDLE and BUSY); it is now listed as allowed with that reason. Crossings and size passed (74,619 cells of the 220,000 ceiling).

Weak packets and the CORDIC
---------------------------

Run: the CORDIC error test in the simulator, ``make cordic`` on the model of the ECO's patched copy and ``make cordic_before_fails`` on release 1.2's model, a few seconds each. Then ``signoff run signoff/bbrx_eco.toml --only bench`` on the patched copy of the RTL, model and bench, where all 16 bench items pass in 36 s, and the ``long_offset`` run on release 1.2's RTL and model with only the bench patch, built as sign-off builds the bench. Coverage and mutants of the patched sources were not part of these runs.

The CORDIC error test compares ``theta`` from the model's vectoring CORDIC with ``atan2`` of the same integer vector. It draws 20,000 random angles in each octave of ``max(|Sr|, |Si|)`` (seed 20260131), adds the ends of the 27-bit range, and checks that ``S = 0`` gives 0. One LSB of ``theta`` is 9.54 Hz, and a row fails over the specification's 0.1 kHz. Release 1.2's model fails 12 of 27 rows, as ``make cordic_before_fails`` requires, and the patched model passes every row::

    cordic: 2^7 <= |S| <= 255          256.86 LSB   1.4109 deg    2.450 kHz  FAIL  worst at S = (46, -148) theta -12984
    cordic: FAIL, 12 of 27 rows over 0.1 kHz, 520008 vectors
    cordic: 2^18 <= |S| <= 524287        6.60 LSB   0.0362 deg    0.063 kHz  pass  worst at S = (-273451, 25361) theta 31810
    cordic: PASS, every row within 0.1 kHz, 520008 vectors

.. list-table::
   :header-rows: 1

   * - Octave of ``max(|Sr|, |Si|)``
     - Worst error, release 1.2 (kHz)
     - Worst error, release 1.3 (kHz)
   * - 2^0
     - 17.147
     - 0.000
   * - 2^1
     - 63.267
     - 0.029
   * - 2^2
     - 41.516
     - 0.029
   * - 2^3
     - 17.147
     - 0.038
   * - 2^4
     - 12.166
     - 0.038
   * - 2^5
     - 7.685
     - 0.038
   * - 2^6
     - 4.730
     - 0.040
   * - 2^7
     - 2.450
     - 0.046
   * - 2^8
     - 1.369
     - 0.051
   * - 2^9
     - 0.693
     - 0.053
   * - 2^10
     - 0.357
     - 0.047
   * - 2^11
     - 0.201
     - 0.049
   * - 2^12
     - 0.086
     - 0.056
   * - 2^13 to the 27-bit limit
     - 0.063 (6.6 LSB, from 2^18)
     - 0.063, the same rows
   * - ends of the range
     - 0.019
     - 0.019

The ``long_offset`` run now goes on after its long packet to a quiet stretch of its own, because the long packet's noise floor would hide weak packets. It places six packets at an RMS level of 15 ADC LSB with 30 dB SNR, at +3, -4, +120, -150, +295 and -300 kHz and 85 us apart, then one at level 40 and -20 kHz whose ``max(|Sr|, |Si|)`` is 13 bits long, which the CORDIC scales up by one bit. Level 15 is the weakest at which the default ``det_thr`` of 64 captured every packet in five seeds, with ``+weak_level`` from 14.5 up. For each packet the run waits for SYNC and reads ``STATUS3`` over AHB, where the bus check compares the read data bit-exactly with the model, and checks that the step is the one the model took for this packet. It then holds the estimate to the specification's 3 kHz from the packet's offset, and the CORDIC's share (the step against ``atan2`` of the exact ``S = C0 + C1``) to 0.1 kHz.

On release 1.2's RTL and model the run fails at the first weak packet::

    [  234.952 us] long_offset: channel 0 weak packet 0: level 15.0, metric 65, max(|Sr|, |Si|) 755, estimate 1.869 kHz for 3.0 kHz, error -1.131 kHz, CORDIC -0.107 kHz
    [  234.952 us] long_offset: BENCH FAIL channel 0 weak packet 0: the CORDIC's angle is 107 Hz from that of S, more than 100 Hz

With those two checks turned into notes on a throwaway copy of the bench, the run goes on, and four of the seven packets exceed 0.1 kHz. The error against the offset stays inside 3 kHz in both versions. On the patched copy the run passes::

    [  404.752 us] long_offset: channel 0 weak packet 2: level 15.0, metric 65, max(|Sr|, |Si|) 618, estimate 122.547 kHz for 120.0 kHz, error 2.547 kHz, CORDIC 0.030 kHz
    [  778.892 us] long_offset: weak packets: worst offset error 2.547 kHz (bound 3.0), worst CORDIC share 0.032 kHz (bound 0.1)

.. list-table::
   :header-rows: 1

   * - Packet
     - Offset (kHz)
     - ``max(|Sr|, |Si|)``
     - CORDIC share, release 1.2 (kHz)
     - CORDIC share, release 1.3 (kHz)
     - Error, release 1.2 (kHz)
     - Error, release 1.3 (kHz)
   * - 0
     - +3
     - 755
     - -0.107
     - -0.011
     - -1.131
     - -1.035
   * - 1
     - -4
     - 692
     - 0.240
     - 0.011
     - 1.940
     - 1.711
   * - 2
     - +120
     - 618
     - 0.221
     - 0.030
     - 2.738
     - 2.547
   * - 3
     - -150
     - 692
     - -0.250
     - -0.021
     - 1.532
     - 1.761
   * - 4
     - +295
     - 609
     - -0.074
     - 0.002
     - 0.601
     - 0.677
   * - 5
     - -300
     - 692
     - -0.005
     - -0.005
     - -0.064
     - -0.064
   * - 6 (level 40)
     - -20
     - 4714
     - 0.051
     - 0.032
     - -0.580
     - -0.599

After the ECO the CORDIC's share is at most 0.032 kHz, and the rounding of the autocorrelator input sets the error against the offset, up to 2.55 kHz. The constellation check of the long packet is unchanged (-23.6 dB). The figures are from seed 1, the only seed that sign-off runs, and only channel 0 exists at ``CHANNELS`` = 1. The late decision listed above is not checked by any run.
