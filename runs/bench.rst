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
* The vectoring CORDIC only scales a vector down, so for very weak windows (``|S|`` below 2^13) its angle error reaches 1.5 degrees.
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
