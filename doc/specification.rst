Changde-BBRX specification
==========================

Changde-BBRX is the receive baseband of a DSRC chip. It serves ``CHANNELS`` radios (range 1 to 3), each with two antennas sampled at 20 MS/s. The block is built with ``CHANNELS`` = 1, the value whose first synthesis came nearest to the planned 110,000 cells (about 76,000 cells and four macros); two channels synthesized to about 151,000. For each channel it finds 802.11p packets, keeps correlating during a packet so that it can restart on a later packet that is stronger by a programmable margin, and delivers the 52 used subcarriers of every OFDM symbol to the demapper, combined over both antennas by maximal-ratio combining. The block is hardened flat in IHP SG13G2 at 160 MHz with four SRAM macros per channel.

This document is the specification that the reference model (``model/bbrx_model_pkg.sv``), the RTL and the testbench are written from. Ports and registers are in the interface specification (``doc/interface.rst``). Design-review findings and the runs that cover them are in ``doc/design_review.rst``.

Notation
--------

All arithmetic is on two's complement integers. You will see these operators throughout.

============================  ==============================================================
Operator                      Meaning
============================  ==============================================================
``rnd(x, k)``                 ``floor((x + 2^(k-1)) / 2^k)`` for ``k > 0``, and ``x`` for ``k = 0`` (round half up)
``sat_n(x)``                  ``x`` clamped to ``[-2^(n-1), 2^(n-1)-1]``
``usat_n(x)``                 ``x`` clamped to ``[0, 2^n-1]``
``x >>> k``                   ``floor(x / 2^k)`` (arithmetic shift)
``mag(a, b)``                 ``max(|a|,|b|) + (min(|a|,|b|) >>> 1)``
``lg(v)``                     log metric of an unsigned ``v``: 0 for ``v = 0``, else ``8e + f`` where ``e = floor(log2 v)`` and ``f`` is the three bits below the leading one (missing bits read 0)
``conj(x)``                   complex conjugate
============================  ==============================================================

Every rounding in the data path is ``rnd`` followed by saturation to the stated width. A complex value is rounded and saturated part by part. One ``lg`` unit is 1/8 octave.

Clocking and resets
-------------------

``clk_core`` runs at 160 MHz (6.25 ns) and clocks the whole receive path. ``hclk`` runs at 80 MHz (12.5 ns), is asynchronous to ``clk_core``, and clocks the AHB-Lite slave and the register file. In the scan shift mode both clocks run at 25 MHz.

The receive path runs on sample enables, not on derived clocks. Each register group is clocked through a ``bbrx_clock_gate`` whose enable is its stage's sample enable. A register that the capture decision loads or clears has a gate enable of its sample enable OR the decision, so that no decision is lost between two samples.

``rst_core_n`` is asserted asynchronously and released through a two-flop synchronizer on ``clk_core``. It resets the whole core domain: the receive pipeline of every channel, the core side of both crossings, the BIST registers and the core copy of the configuration, which takes the register file's reset values. While it is asserted the ADC inputs are ignored, ``dm_valid`` and ``mac_event_valid`` are low, and AHB accesses to channel registers end with an ERROR response (see the interface specification). After it ends the register file sends its whole configuration again.

``hresetn`` is released on an ``hclk`` edge by the chip and resets the AHB slave and register file directly, so the slave answers the first transfer after release. Its copy through a reset synchronizer on ``hclk`` resets the fabric side of the crossings: the copy asserts with ``hresetn`` and is released two ``hclk`` edges after it, so the fabric side starts no transfer while ``hresetn`` is low. A fabric reset returns the register file to its reset values, and these are then sent to the core. The core keeps running on its last configuration until that transfer arrives.

==============  ===================================  ==================================================================
Reset           Minimum assertion                    Reason
==============  ===================================  ==================================================================
``rst_core_n``  50 ns (4 ``hclk`` or 8 core cycles)  The fabric side must sample the core reset through its synchronizer (two ``hclk`` edges plus one for the asynchronous arrival) to raise the ERROR responses and queue the configuration resend; the core side clears asynchronously.
``hresetn``     4 ``hclk`` cycles                    AMBA minimum is one cycle; the synchronized copy asserts with ``hresetn``, so the length lets a transfer in flight end (the core side sees the request fall and drops its acknowledge within three core edges) before the copy's release lets the fabric side start the resend.
==============  ===================================  ==================================================================

A shorter reset is outside the specification. Both resets may overlap in any order.

In ``scan_mode`` both reset synchronizers pass the raw reset pin through, so the tester controls reset.

Formats and word lengths
------------------------

Each signal is sized from its range, as the bachelor's thesis on a configurable fixed-point HIL plant model sets out in section 3.2.2 (*Modelo en coma fija del puente en H*): a sum takes one integer bit more than its widest operand, a product the integer bits of both operands plus one, and the fraction is cut to what the next stage uses. A wide accumulator that is fed back is narrowed first, so the DC-removal loop feeds back a 12-bit mean rather than its 28-bit accumulator, and the timing search keeps 14-bit magnitudes in its delay line rather than 17-bit ones.

========================  =================================  =======================================
Signal                    Format                             Where it is narrowed
========================  =================================  =======================================
ADC sample                12-bit I and Q                     input
DC-removal accumulator    28-bit signed                      mean fed back as ``sat12(rnd(acc, k))``
DC-removed sample         12-bit                             ``sat12``
Decimated sample          14-bit I and Q                     ``sat14(rnd(sum, 7))``
Gain tag                  4-bit unsigned (0 to 14)           exponent of the larger magnitude
Buffer half-word          {tag[3:0], Q[13:0], I[13:0]}
Autocorrelator input      10-bit                             ``sat10(rnd(z, 4))``
Lag-16 product            21-bit complex
Power term                20-bit unsigned
Correlation sum ``C``     26-bit complex                     32-term window
Power sums ``P``, ``Pd``  25-bit unsigned                    32-term window
Candidate metric          8-bit ``lg`` units                 ``lg(mag(C))``
Phase step                16-bit signed, 2π/2^20 per sample
Sample index              17-bit unsigned                    never wraps in a packet
Derotator phase           16-bit, 2π/2^16
Derotated sample          14-bit                             ``sat14``
Cross-correlator input    8-bit                              ``sat8(rnd(v, 6))``
Cross-correlator output   16-bit complex
Summed magnitude ``M``    17-bit unsigned
Delayed magnitude ``Mn``  14-bit unsigned                    ``M >>> 3``
Timing score              15-bit unsigned
FFT data                  16-bit complex                     ``rnd(·, 1)`` after every butterfly
Twiddle                   16-bit, Q14
Channel estimate          16-bit complex
Combiner output           16-bit I and Q                     ``sat16(rnd(·, out_shift))``
Combiner weight           12-bit unsigned                    ``usat12(rnd(·, weight_shift))``
========================  =================================  =======================================

Normal operation
----------------

This section follows one sample of one antenna. Both antennas of a channel run in lockstep from the channel's ``adc_valid``.

Sample acceptance
~~~~~~~~~~~~~~~~~

``adc_data`` and ``adc_valid`` are registered at the west edge. A registered valid is accepted when at least 8 cycles have passed since the last accepted one (the gap counter resets to "ready"). A valid that comes sooner is dropped, and the channel's overrun counter (status) counts it. Call the cycle in which the port register holds an accepted sample ``a``.

DC removal
~~~~~~~~~~

Each of I and Q has its own 28-bit accumulator ``acc`` (reset 0) and the programmed shift ``k`` (``dc_shift``, 1 to 15). For input ``x``::

    m   = sat12(rnd(acc, k))
    y   = sat12(x - m)
    acc = sat28(acc + y)

The mean is narrowed to 12 bits before it is fed back. The time constant is 2^k input samples. With ``dc_shift = 0`` the stage passes ``x`` and holds ``acc`` at 0.

Halfband decimator
~~~~~~~~~~~~~~~~~~

The decimator is an 11-tap halfband filter with coefficients ``h = 3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3`` (DC gain 512). Accepted samples are numbered ``j = 0, 1, 2, ...`` from the end of the core reset. For every odd ``j``::

    z_j = sat14(rnd(sum over i = 0..10 of h_i * y_(j-i), 7))

with ``y`` taken as 0 before the first sample. The output is 14-bit I and Q at 10 MS/s, in units of a quarter of an input LSB. Call the cycle in which the decimator output register holds ``z`` the live strobe ``s``. ``s = a + 4``, where ``a`` is the cycle of the odd sample.

Gain tag and write packer
~~~~~~~~~~~~~~~~~~~~~~~~~

The gain tag is ``0`` for ``max(|zI|, |zQ|) = 0`` and ``1 + floor(log2(max(|zI|, |zQ|)))`` otherwise (0 to 14).

Decimated samples are numbered by a 9-bit live position ``p`` that starts at 0 after reset and wraps at 512. Sample ``p`` goes into word ``p[8:1]`` of the antenna's preamble buffer, bits [31:0] for even ``p`` and [63:32] for odd ``p``, as ``{tag[3:0], Q[13:0], I[13:0]}``. The word is written once, with every mask bit set, when its odd sample arrives: the write request is in cycle ``s + 2``, the wrapper stages it at that cycle's edge, and it reaches the macro in the next free cycle (``s + 3`` in steady operation), so the buffer is written once every 32 cycles. The buffer holds the last 512 samples (51.2 us).

Short-training autocorrelator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each antenna narrows the decimated sample to ``u = sat10(rnd(z, 4))`` and keeps the last 48 values of ``u`` in a delay line, which is reset to 0 by the core reset and never cleared otherwise. For the sample ``n``::

    c_n  = u_n * conj(u_(n-16))            lag-16 product, 21-bit complex
    q_n  = |u_n|^2                          power, 20-bit
    c_o  = u_(n-32) * conj(u_(n-48))        product leaving the window
    q_o  = |u_(n-32)|^2
    d_n  = |u_(n-16)|^2                     power of the lagged sample
    d_o  = |u_(n-48)|^2

The window sums ``C`` (26-bit complex), ``P`` and ``Pd`` (25-bit each) and the fill counter ``f`` (0 to 32) are updated on every sample. While ``f < 32`` the sample adds ``c_n``, ``q_n`` and ``d_n`` and ``f`` counts up. At ``f = 32`` the sample adds ``c_n - c_o``, ``q_n - q_o`` and ``d_n - d_o``. The capture decision clears ``C``, ``P``, ``Pd`` and ``f`` before the next sample, so the window restarts from the sample after the decision. The products leaving the window are recomputed from the delay line, which saves a 32-deep delay line of products.

After the update the antenna registers its candidate at ``s + 6``::

    full          = (f = 32)
    plateau       = 16 * mag(C) >= plateau_level * max(P, Pd)
    cand_valid    = full and plateau
    cand_metric   = lg(mag(C))

``plateau_level`` is programmed (default 12, so the normalized correlation must reach 0.75). The test normalizes by the larger of the two halves' powers: with the newer half's power alone, the falling edge of every packet (noise against the packet's own samples 16 earlier) would pass the plateau and start a false capture on the packet's tail. The decision clears ``cand_valid`` together with the sums. The antenna also keeps ``C`` and ``P`` of the last update for the carrier-offset estimator and the end-of-packet test.

Capture controller
~~~~~~~~~~~~~~~~~~

Each channel has one capture controller with three states: IDLE, SYNC (after a start or restart, until the long-training peak) and RECEIVE. It keeps two registered values: the threshold ``thr`` (8-bit), which is ``det_thr`` in IDLE and the current packet's metric plus ``margin`` otherwise, and the current metric ``cur``.

The decision is evaluated only in cycle ``s + 6``, when both antennas' candidates are fresh::

    decide = enable and not bist_active and
             ((cand_valid0 and cand_metric0 > thr) or (cand_valid1 and cand_metric1 > thr))

It can occur in every state. In the cycle of the decision, at the clock edge that ends it, the controller:

1. loads ``cur`` with the larger valid candidate (antenna 0 on a tie) and ``thr`` with ``min(255, cur + margin)``;
2. clears both antennas' ``C``, ``P``, ``f`` and ``cand_valid``;
3. loads both preamble-buffer read pointers with ``p_d - backoff`` (mod 512), where ``p_d`` is the live position of the sample whose candidate decided, and clears the 17-bit sample index;
4. clears the long-training search, resets the symbol framer, the FFT counters and the reorder counters, drops any partial frame and any pending end, sets the phase step to 0 and arms the carrier-offset estimator;
5. enters SYNC and sends START (from IDLE) or RESTART (from SYNC or RECEIVE), with ``cur`` as the event metric.

The decision is one cycle: registered metrics and threshold, one compare each, an OR, and the loads. It has no multicycle path. The compare may be duplicated on each side of the channel from the same registered inputs.

``backoff`` is programmed from 4 to 127 samples (values below 4 act as 4, default 32).

Carrier-offset estimator
~~~~~~~~~~~~~~~~~~~~~~~~

After a decision the estimator waits for the window that ends at the 80th live sample after the decision (the lag-16 products of the 49th to 80th samples, whose lagged samples are the 33rd to 64th). At that sample's ``s + 6`` it takes ``S = C0 + C1`` and computes its angle ``theta`` (16-bit, 2π/2^16 units) with the vectoring CORDIC below. ``theta`` is the rotation over 16 samples, so in units of 2π/2^20 it is the phase step per sample, and the step register loads ``theta`` directly at the edge that ends cycle ``s + 20``. The window is placed so that a restarted packet's offset is never measured over an earlier packet's short training. After a restart 10 us into a packet, decided about 40 samples into the new one, the earlier packet's short training runs up to 22 samples past the decision, and the decimator's 11 taps carry it about 5 samples further, so the window's lagged samples must start after the 27th. The window ends by the 80th sample, which lies inside the new short training for every decision up to 80 samples into it. A decision in the cycle that takes ``S``, or before the step loads, cancels that estimate, and the new decision's estimate follows its own window. The estimate is visible in status register ``STATUS3``.

Vectoring CORDIC. For ``S = 0`` the estimate is 0. Otherwise let ``L`` be the bit length of ``max(|Sr|, |Si|)`` and ``n = L - 14``. Where ``n > 0`` the vector is shifted right, ``X = Sr >>> n`` and ``Y = Si >>> n``. Where ``n < 0`` it is shifted left by ``-n``, ``X = Sr * 2^(-n)`` and ``Y = Si * 2^(-n)``, and where ``n = 0``, ``X = Sr`` and ``Y = Si``. If ``X < 0`` the vector is negated and ``z`` starts at ``-32768``, otherwise at 0. For ``i = 0`` to 15, with ``d = +1`` for ``Y >= 0`` and ``-1`` otherwise::

    X' = X + d * (Y >>> i)
    Y' = Y - d * (X >>> i)
    z' = z + d * A_i

with ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0`` (``round(65536/2π · atan 2^-i)``). ``theta`` is ``z`` modulo 2^16 as a signed value. Because the vector is scaled up as well as down, a weak window starts the iterations with as many bits as a strong one. The scaling adds no cycle, and the step still loads at ``s + 20``.

Preamble-buffer replay
~~~~~~~~~~~~~~~~~~~~~~

In SYNC and RECEIVE each antenna's buffer is read once per live strobe, in cycle ``r = s + 7``, at the read pointer, which then advances by one sample; the sample index advances with it. The first read after a decision is in the cycle after the decision. The read data is in the wrapper's read register at ``r + 2``, and the selected half, with its tag, is in the replay register at ``r + 3``: from the decision in cycle ``d`` to the first buffered sample at the derotator takes 4 cycles (at most 5 allowed). A read has priority over a staged write, which waits one cycle. In steady operation writes (``s + 2``) and reads (``s + 7``) never meet.

The replay lags the live stream by ``backoff`` samples in SYNC and by ``backoff`` plus the rewind in RECEIVE (see Derived sizes). A read position is always one that was written after the decision, so the contents from before a reset or from BIST never reach an output.

Derotator
~~~~~~~~~

Each antenna rotates its replay sample ``x`` (sample index ``i``) by ``-phi``, where::

    phi = ((step * i) >>> 4) mod 2^16

``step`` is the phase step in force at cycle ``r + 2`` of the read. After a decision it is 0 until the estimator loads it: the samples with index 0 to 80 are rotated with step 0 and index 81 onwards with the estimate. Because the phase follows the sample index and the index moves back with every backward move of the read pointer, a sample read twice gets the same rotation, and the 512-sample wrap of the buffer address never sets the phase.

Rotation CORDIC. Let ``t = (-phi)`` as a 16-bit signed value. If ``t > 16384`` the sample is multiplied by ``j`` (``(I, Q) -> (-Q, I)``) and ``t -= 16384``; if ``t < -16384`` it is multiplied by ``-j`` (``(I, Q) -> (Q, -I)``) and ``t += 16384``. ``X = 4 I`` and ``Y = 4 Q`` (18-bit). For ``i = 0`` to 13, with ``d = +1`` for ``t >= 0`` and ``-1`` otherwise::

    X' = X - d * (Y >>> i)
    Y' = Y + d * (X >>> i)
    t' = t - d * A_i

The output is ``sat14(rnd(X * 19898, 17))`` and ``sat14(rnd(Y * 19898, 17))`` (19898 = ``round(2^15 K)`` with ``K = 0.6072529`` for 14 iterations). The derotated sample is registered at ``r + 20``.

Long-training cross-correlator and timing search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each antenna narrows the derotated sample to ``w = sat8(rnd(v, 6))`` and correlates the last 64 values with the signs of the long training sequence::

    corr(i) = sum over m = 0..63 of conj(cr_m + j ci_m) * w_(i-63+m)

where ``cr_m = 1 - 2 R[m]`` and ``ci_m = 1 - 2 I[m]`` are the signs of the real and imaginary parts of time-domain long-training sample ``m`` (the 64-point inverse FFT of the 802.11 long training symbol, IEEE 802.11 clause 17 (OFDM PHY), long training field; sign of zero is +). As bit ``m`` of a 64-bit word::

    R = 0x862467d937cc48c2        I = 0x3084fc1e0f81bde6

The 64-deep delay line of ``w`` is reset to 0 by the core reset only. The channel sums both antennas' magnitudes, ``M(i) = mag(corr_0(i)) + mag(corr_1(i))``, keeps ``Mn = M >>> 3`` in a 64-deep delay line, and scores each index by::

    score(i) = Mn(i) + Mn(i - 64)

The two long-training symbols give equal correlation peaks 64 samples apart. The score peaks only at the second one, where both terms are peaks, so noise cannot swap the two and the rewind is counted from a known peak. The 64-deep magnitude delay line (896 flip-flops per channel) is the price of that.

The search takes the indices ``i`` from ``backoff + 136`` to ``backoff + 295`` (the window) and keeps the largest score, its index and its buffer position. The best starts at 0 and only a score above it is taken, so the first of equal scores wins, and a window of zero scores has no peak. Earlier replayed samples, which after a restart can carry the earlier packet's long training, are ignored. The score of index ``i`` is known at ``r_i + 29``, and the window is evaluated in cycle ``r_w + 31``, where ``r_w`` is the read of the window's last index. The threshold is scaled from the new current metric::

    sync = best > 0 and lg(best) >= usat8((cur >>> 1) + lts_offset)

with ``lts_offset`` signed (default -4). On sync the controller enters RECEIVE, sends SYNC with ``lg(best)`` as its metric, and, at the edge that ends the evaluation cycle, moves the read pointers back to ``best_pos - 130`` and the sample index to ``best_index - 130``. The first read after the evaluation cycle is the first sample of the first long-training window. At the nominal rate that is the second read after ``r_w``, and the read in between is discarded.

If the window closes without a score above the threshold, the capture has failed: the controller sends END with code NOSYNC, returns to IDLE and restores ``thr`` to ``det_thr``. A packet whose long training never comes, or an interferer that only correlates at lag 16, therefore cannot hold the channel in SYNC.

A decision in the evaluation cycle wins, and the evaluation is dropped.

Symbol framer
~~~~~~~~~~~~~

Counting rewound samples ``j' = 0, 1, 2, ...`` from ``best_pos - 130``, frame 0 is samples 0 to 63 and frame 1 is 64 to 127 (the two long-training symbols, three samples inside the guard interval, back to back). For ``j' >= 128``, with ``t = j' - 128``, frame ``k = 2 + t div 80`` takes the samples with ``t mod 80 >= 16``; the others are guard interval. Frame 2 is SIGNAL and later frames are data symbols.

Each framed sample gives two FFT slots, antenna 0 in cycle ``r + 21`` and antenna 1 in cycle ``r + 29``. Framed samples are numbered ``J = 0, 1, 2, ...`` over the frames only.

A frame starts at the edge that ends ``r + 20`` of its first sample. There frame ``k >= 2`` is compared with ``max_symbols``: if it is nonzero and ``k > max_symbols + 1``, the flush replaces the frame, and from frame ``max_symbols + 1`` on the limit is pending for the END code even if ``max_symbols`` changes later. A frame ``k >= 2`` starts only if no end is pending for it (see Packet end). Otherwise, at that frame's first sample, the framer starts the flush instead: two frames of zero slots, at one framed sample per live strobe and with no guard interval.

FFT
~~~

Each channel has one 64-point radix-2² single-path delay-feedback FFT, shared by both antennas, which are interleaved slot by slot. Its delay lines hold 64, 32, 16, 8, 4 and 2 slots (126 complex words), its butterflies and twiddle control step every second slot, and every stage takes one slot every 8 cycles. The input is ``4 v`` (16-bit). Its result, frame by frame and antenna by antenna, equals this block computation on the array ``x[0..63]``, for stage pairs ``p = 0, 1, 2`` on blocks of ``N_p = 64, 16, 4`` with ``h = N_p/2`` and ``q = N_p/4``:

1. BF2I, in each block: for ``m < h``, ``(x[m], x[m+h]) = (rnd(a+b, 1), rnd(a-b, 1))`` with ``a = x[m]``, ``b = x[m+h]``.
2. BF2II, in each half of each block, starting at ``H``: for ``m < q``, with ``a = x[H+m]`` and ``b = x[H+m+q]``, where ``b`` is first multiplied by ``-j`` (``(re, im) -> (im, -re)``) in the second half: ``(x[H+m], x[H+m+q]) = (rnd(a+b, 1), rnd(a-b, 1))``.
3. For ``p < 2``, element ``m`` of each block (quarter ``G = m div q``, ``n = m mod q``) is multiplied by ``W_64^(n e(G) 64/N_p)`` with ``e = 0, 2, 1, 3``. ``W_64^k = wr(k) + j wi(k)`` with ``wr(k) = round(16384 cos(2πk/64))`` and ``wi(k) = round(-16384 sin(2πk/64))``. The product is ``sat16(rnd(xr wr - xi wi, 14))`` and ``sat16(rnd(xr wi + xi wr, 14))``.

The output ``x[m]`` is bin ``bitrev6(m)``. The total scale is 1/64. Every butterfly result is ``sat16(rnd(a ± b, 1))``: the sum of two 16-bit values can round to +32768 only after a twiddle product has saturated, and then it saturates too. The FFT's output for bin pair ``m`` (output order) of frame ``f`` leaves with the slots of framed sample ``J = 64 f + 63 + m``, and is in the FFT output register 10 cycles after the slot.

Reorder buffer
~~~~~~~~~~~~~~

``u_fftbuf`` holds one word per bin, ``{antenna 1, antenna 0}``, each ``{Q[15:0], I[15:0]}``. For FFT output ``m`` of frame ``f`` (frames counted from the sync, zero frames included) the address is ``m`` for odd ``f`` and ``bitrev6(m)`` for even ``f``. The buffer reads that address (cycle ``r + 32``) before writing the new word to it (cycle ``r + 40``), and the word read is bin ``m`` of frame ``f - 1`` in natural order. So bin ``m`` of frame ``g`` comes out with framed sample ``J = 64 g + 127 + m``. The reads during frames 0 and 1 return data from before the sync and are not used.

Channel estimation
~~~~~~~~~~~~~~~~~~

The used bins are ``U = 1..26`` (carriers +1 to +26) and ``38..63`` (carriers -26 to -1). For each antenna and used bin ``m`` the raw estimate is::

    R[m] = s_m * rnd(T1[m] + T2[m], 1)

where ``T1`` and ``T2`` are frames 0 and 1 and ``s_m`` is the sign of the long training symbol at that carrier (a negated -32768 saturates to 32767). The smoothed estimate averages over three neighbours in the order of used carriers (-26 to -1, then +1 to +26, so -1 and +1 are neighbours)::

    S[m] = sat16(rnd(21845 (R[a] + R[m] + R[b]), 16))     inside
    S[m] = rnd(R[m] + R[neighbour], 1)                     at carriers -26 and +26

``u_chest`` is addressed ``{bank, kind, bin}`` (kind 0 raw, 1 smoothed) with words ``{antenna 1, antenna 0}``. Each sync writes a new estimate into the bank not in use (the capture candidate's) and makes it current once all smoothed entries are written, which is before the first bin of frame 2 comes out of the reorder buffer.

Maximal-ratio combining
~~~~~~~~~~~~~~~~~~~~~~~

For every used bin of a real frame ``g >= 2``, with ``Y_a`` from the reorder buffer and ``H_a = S_a`` from the current bank::

    Z      = sum over a of conj(H_a) Y_a
    W      = sum over a of |H_a|^2
    dm_i   = sat16(rnd(Re Z, out_shift))
    dm_q   = sat16(rnd(Im Z, out_shift))
    dm_weight = usat12(rnd(W, weight_shift))

``dm_carrier`` is the carrier index (6-bit two's complement, -26 to +26 without 0) and ``dm_last`` marks bin 63 (carrier -1), the last output of a symbol. Outputs leave in bin order, carriers +1 to +26 and then -26 to -1. The outputs for bin ``m`` of frame ``g`` are on the ports in cycle ``r + 48`` of framed sample ``J = 64 g + 127 + m``. Between outputs the ``dm_`` data ports hold their last values, and ``dm_valid`` is high for one cycle per output.

A symbol's 52 outputs leave within one symbol time (80 live strobes, 1,280 cycles at the nominal rate). The first outputs of consecutive symbols of one packet are 80 live strobes apart, except that the last symbol's come 64 strobes after the one before, because the flush frames that push it out have no guard interval.

Packet end
----------

A packet in RECEIVE ends in one of three ways. Whichever becomes pending first is reported.

Power
    On each live strobe the controller compares ``lg(P0 + P1)`` with ``end_thr``. After ``end_time`` consecutive samples below it (the comparison is made in cycle ``s + 6``), it records the end position ``end_pos = p - end_time + 1 - 32``, the live position of the first low sample less the window length. The window power falls below the threshold only once about half of its 32 samples are past the packet, so the first low sample lies about 16 samples after the packet's last, and taking off the window length keeps the frame that would start after the packet, on noise, from being framed. The live stream is ahead of the replay by the buffer lag, so the framer keeps running until the read pointer reaches ``end_pos``. With ``rptr`` the position that the next read (``s + 7``) will read, the end lies ``d = max(0, ((p - rptr) mod 512) - end_time + 1 - 32)`` reads ahead. Numbering the reads from that one as 0, 1, 2, ..., a frame whose first sample is read ``d`` or more reads later is not started. The power test runs only in RECEIVE, and ``lg(P0 + P1)`` is taken of the 26-bit sum.
Symbol limit
    With ``max_symbols`` nonzero, frames 2 to ``max_symbols + 1`` are framed and the next frame is not started.
Abort
    Software's abort command (interface specification) ends the packet: the next frame is not started.

A frame that has started is always completed. In place of the first frame not started, the framer feeds the two zero frames, which flush the FFT and the reorder buffer. The zero frames' own outputs have ``dm_valid`` low. The channel enters IDLE and restores ``thr`` at cycle ``r + 48`` of the second zero frame's last sample, and sends END with the code of the cause. Every symbol that was framed therefore reaches ``dm_`` before the end event.

In SYNC an abort ends the capture at once with END/ABORT, and a missed long training ends it with END/NOSYNC. In IDLE an abort does nothing.

A decision always wins. A restart during the flush drops the remaining outputs of the old packet, and the old packet gets no END event. ``enable = 0`` blocks new decisions and lets an active packet run to its end.

Events
------

Each channel has one event port. An event is generated in an internal cycle and is on ``mac_event_*`` two cycles later, for one cycle. At most one event is generated per channel per cycle, because a decision has priority over an evaluation or an end in the same cycle. ``mac_event_code`` and ``mac_event_metric`` hold their last values between events.

======  ================  ==============================================
Code    Name              Metric
======  ================  ==============================================
0       END, NOSYNC       0
1       START             ``cur``
2       RESTART           ``cur``
3       SYNC              ``lg(best)``
4       END, POWER        frames 2 onwards that have started, saturated at 255
5       END, LIMIT        as for POWER
6       END, ABORT        as for POWER
7       END, CUT          as for POWER (0 in SYNC)
======  ================  ==============================================

Special cases
-------------

BIST
~~~~

While the registered ``bist_en`` is high at the memories, every channel is held in IDLE: a packet in SYNC or RECEIVE is cut in the first such cycle with END/CUT, and no decision is taken. The live path keeps running, and its buffer writes are dropped. On leaving BIST the channel starts from IDLE, and the buffers refill within 512 samples. The BIST path, its fixed 5-cycle latency, and the rule that no macro access happens in the cycle before or after ``A_BIST_EN`` changes, are in the interface specification.

Collisions
~~~~~~~~~~

The outcome of every collision on a memory port or address:

* A read and a staged write in the same cycle: the read goes first and the write one cycle later. A restart's first read is one of these.
* A second write request while one is staged: the newer replaces the older, and a sticky flag is set (it cannot happen within the specification's rates).
* A read of the word still being packed, or of data older than 512 samples: cannot happen, because the buffer lag stays within 4 to 418 samples (Derived sizes). If it did, the read would return the word's last written contents.
* ``u_fftbuf``: each address is read before it is written for every bin, in different cycles.
* ``u_chest``: estimation writes only the candidate bank and combining reads only the current bank, so they never share an address.

Derived sizes and margins
-------------------------

Decision time. A packet starting at live sample ``s0`` has its short training up to ``s0 + 159``. The earliest full window with the plateau (24 of 32 products on the signal) ends at ``s0 + 39``, and the latest ends at ``s0 + 167``. The second long-training peak is at ``s0 + 319``, so it lies 152 to 280 samples after the decision.

Search window. The index of a live sample is its distance from the decision plus ``backoff``, so the peak's index lies between ``backoff + 152`` and ``backoff + 280``. The window ``backoff + 136`` to ``backoff + 295`` covers that with 16 and 15 samples to spare, and it starts after every sample from before the decision, so the score's delayed term ``Mn(i - 64)`` and all 64 correlator inputs of the first scored index are also from after the decision.

Buffer lag. In SYNC the replay reads ``backoff`` samples behind the live position. The rewind is read two strobes after the window's last index, ``backoff + 297``, and goes back to at least ``backoff + 6``, so it adds at most 291. The largest lag is 127 + 291 = 418 samples, below the 510 that the buffer holds clear of the word being packed. The smallest backoff, 4, keeps the replay two samples behind a staged write.

Restart. The pointer loads at the decision's edge, the read goes out in the next cycle with priority over any write, and the read register and sample select fill two more cycles, so the first sample is at the derotator 4 cycles after the decision, against the limit of 5.

Capture margin. A window that decides holds at least 24 signal products of 32. A later window of the same short training holds at most 32, so its metric is at most ``8 log2(32/24) = 3.3`` units higher, and the approximation ``mag`` varies by at most 0.9 units with the phase of ``C``. A margin of at least 5 is therefore needed so that a packet cannot restart on its own short training, and 6 is the smallest value recommended with noise. The default of 16 is 2 octaves of ``|C|``, a packet 6 dB stronger.

Throughput. A symbol is 80 samples, 1,280 cycles, and gives 64 framed samples and 52 outputs. Inside a frame the framer gives one slot every 8 cycles, and the two long-training frames come back to back (256 slots in 2,048 cycles), so every FFT stage is budgeted at one slot every 8 cycles.

Sample index. The longest packet (4,095 bytes at 3 Mb/s) is about 109,700 samples, and the index counts at most that plus 418, within 17 bits.

Control priority and configuration timing
-----------------------------------------

A channel takes at most one control action per cycle, in this order: a decision, a BIST cut, the end after a flush, an abort in SYNC, the window evaluation. A later one in the same cycle is dropped (the abort in SYNC is then dropped, because the decision starts a new capture). Only a decision arms or cancels the carrier-offset estimator, so an end does not stop an estimate in progress from loading the step. State, counters and the last SYNC metric change at the edge that ends the event's cycle. Power becomes pending in cycle ``s + 7`` of its ``end_time``-th low sample, the limit in cycle ``r + 20`` of the first sample of frame ``max_symbols + 1``, and an abort in the cycle after the abort command. If two end causes become pending in the same cycle, power is recorded before the limit and the limit before an abort. An abort stops every frame whose first sample is read after the cycle of the abort command. After a decision or a cut in cycle ``d``, outputs already on their way to ``dm_`` leave up to cycle ``d + 1`` and later ones are dropped. In IDLE the decision compares against ``det_thr`` as currently configured.

A configuration field is taken in the cycle where it is used, so a change in mid-packet takes effect from there:

==========================================================================================  ===============================================
Field                                                                                       Taken in
==========================================================================================  ===============================================
``dc_shift``                                                                                ``a``
``plateau_level``                                                                           ``s + 5``
``enable``, ``det_thr``, ``margin``, ``backoff`` (pointer load), ``end_thr``, ``end_time``  ``s + 6``
``backoff`` (window bounds)                                                                 ``s + 6`` of the decision, held for the capture
``max_symbols``                                                                             ``r + 20`` of a frame's first sample
``lts_offset``                                                                              ``r_w + 30``
``out_shift``, ``weight_shift``                                                             ``r + 47``
==========================================================================================  ===============================================

The clip count restarts at the first sample of frame 0 of each packet and counts, in cycle ``r + 20``, each antenna sample of frames 0 onwards whose gain tag is 13 or 14, so a framed sample adds 0, 1 or 2. Zero frames add nothing.

Timing summary
--------------

Cycles relative to the accepted ADC sample ``a``, the live strobe ``s`` and the replay read ``r = s + 7``. The model and the testbench depend only on the rows marked *port* and on the internal cycles that decide what reaches a port (candidate, decision, evaluation, step). The other rows are the RTL's plan.

=====================================  ======================  =====================================
Event                                  Cycle                   Kind
=====================================  ======================  =====================================
ADC port register holds the sample     ``a``                   port
DC-removal output                      ``a + 1``               plan
Decimated sample (live strobe)         ``s = a + 4``           fixed
Write request staged                   ``s + 2``               fixed
Candidate registers                    ``s + 6``               fixed
Decision (loads at the cycle's edge)   ``s + 6``               fixed
Step register loaded by the estimator  ``s + 20``              fixed (in force from sample index 81)
Buffer read                            ``r = s + 7``           fixed
Replay register                        ``r + 3``               fixed
Derotated sample                       ``r + 20``              plan
FFT slots, antenna 0 and 1             ``r + 21``, ``r + 29``  plan
Score known                            ``r + 29``              plan
Window evaluation                      ``r_w + 31``            fixed
Reorder read, write                    ``r + 32``, ``r + 40``  plan
``dm_`` outputs                        ``r + 48``              port
Event generated, on ``mac_event_*``    ``e``, ``e + 2``        port
=====================================  ======================  =====================================

Configuration and status crossings
----------------------------------

The register file keeps the configuration on ``hclk``. A transfer copies every channel's ``CFG0`` to ``CFG2``, with each channel's abort flag, into a holding register, which is never reset, and raises a request. A transfer starts only while the request is low and the synchronized acknowledge is low, so the holding register never changes while the core may load it, and a reset in mid-transfer never loads a partial word. Status goes the other way in a continuous loop of the same kind. At register level, with ``sync(x)`` the output of a ``bbrx_sync2`` in the receiving domain:

=====================  ==========================================================================================
Side and edge          Rule (evaluated at every edge of the side's clock, in this order)
=====================  ==========================================================================================
fabric, ``hclk``       if ``queue`` and not ``req`` and not ``sync(ack)``: ``hold <= configuration and abort flags``, ``req <= 1``, ``queue <= 0``, abort flags ``<= 0``; else if ``req`` and ``sync(ack)``: ``req <= 0``
core, ``clk_core``     if ``sync(req)`` and not ``ack``: core configuration ``<= hold``, ``ack <= 1``, abort pulse of each flagged channel in the next cycle; else if not ``sync(req)`` and ``ack``: ``ack <= 0``
fabric, ``hclk``       if not ``sreq`` and not ``sync(sack)``: ``sreq <= 1``; else if ``sreq`` and ``sync(sack)``: status registers ``<= shold``, ``sreq <= 0``
core, ``clk_core``     if ``sync(sreq)`` and not ``sack``: ``shold <= status snapshot``, ``sack <= 1``; else if not ``sync(sreq)`` and ``sack``: ``sack <= 0``
=====================  ==========================================================================================

``queue`` is set by every configuration write and abort command (at the register write), by the release of the fabric side's reset (its reset value is 1), and at the ``hclk`` edge after the one where ``GSTATUS[0]`` falls (the fabric side has seen the core reset end). A write in the same edge as a transfer's start is carried by the next transfer. The fabric side of both crossings (``queue``, ``req``, ``sreq``, the acknowledge synchronizers and the status registers) is reset by the synchronized copy of ``hresetn``. The synchronizer that carries the core reset to ``GSTATUS[0]`` is reset by ``hresetn`` itself, as the AHB slave and the register file are, so it samples the core reset from the first ``hclk`` edge after ``hresetn`` rises. The core side (``ack``, ``sack``, the core synchronizers and the core configuration, which resets to the register file's reset values) is reset by the core reset. The status snapshot is the core's status values in the cycle of the load.

The holding registers' paths into the other domain are bounded by ``set_max_delay -ignore_clock_latency`` of 6.25 ns. The handshake guarantees at least two destination cycles between a change of a holding register and its capture.

Floorplan and clocking plan
---------------------------

The outline is a rectangle of 1.6:1, sized for a starting utilization of 62% of the synthesized cells and the macros. At one channel, synthesis of the frozen RTL gives 1,352,951 um² of cells, which become 1,584,394 um² once every flip-flop is its scan twin, and the four macros take 330,031 um². At 62% the core needs 3,087,782 um², and with a 10 um margin on each side, rounded to whole rows and sites, the die is 2250.72 um by 1406.16 um (3,164,852 um²) and the core 2230.56 um by 1383.48 um (3,085,935 um², 62.0% at the start), 366 rows of 4647 sites. Since the block was handed off, the flow keeps those rows and sites (``core_rows_sites`` in the settings) and no longer sizes the die from each synthesis.

The two-channel derivative ``bbrx_2ch`` takes its outline by the same rule, 1.6:1 at a starting utilization of 62% of the synthesized cells with scan flip-flops and the eight macros. Its first synthesis and floorplan (``make 2ch_synth`` and ``make 2ch_floorplan`` on the sources of commit 2079c22, in ``build/2ch``) give 151,481 cells, of which 149,159 are not buffers or ties and 31,524 are flip-flops. They take 2,700,179 um², which becomes 3,158,177 um² once every flip-flop is its scan twin, and the eight macros take 660,061.5 um². At 62% the core needs 6,158,449 um², and with the same margins, rounded to whole rows and sites, the die is 3167.04 um by 1980.72 um (6,273,019 um²) and the core 3146.88 um by 1958.04 um (6,161,717 um² in 518 rows of 6556 sites, 62.0% at the start). As for ``bbrx``, the die must not grow, nor shrink by more than half a percent (to 6,241,654 um²).

The derivative's clock tree is built by regions, because the tree builder's own tree for it took 12 to 15 buffers from the pin to each register and 3.2 ns of insertion at the slow corner, and the designed tree of ``bbrx`` could not hang its gates early enough (run record "Clock diagnosis of the two-channel derivative", which also gives the floor of about 2.24 ns for this outline and a budget of 2.5 ns). ``flow/cts_regions.tcl`` builds it in four layers, all of ``sg13g2_buf_16`` but where stated:

1. Regions. The core is halved five times, north and south first, then across x twice, y and x, into 32 regions of 393 um by 489 um.
2. Parts. Each clock gate's registers are split by region and by the rows of memories between them, since the memories block the vertical layer and a wire across a row goes round its end, and each share is halved across its longer side while it holds more than 128 registers or spans more than 300 um across and up, down to parts of two. Each part gets its own copy of the gate at the median of its registers, with the gate's enable and scan enable, and an ``sg13g2_buf_8`` beside it, since the gate comes in one size and its output slew nears the limit with more than a buffer's pin and a few microns of wire. The ungated registers of each region are split the same way, and each part gets a head buffer at its median. Under each part, clusters of at most eight registers, split by memory rows too, hang on an ``sg13g2_buf_8`` at their middle, and those buffers are grouped by eight up to the part's buffer. A part of 128 registers is thus reached through the gate, its buffer and two levels.
3. Trunk and H-tree. A buffer at the pin starts the trunk, which runs south and then west to the core's centre with a buffer every 850 um. An H-tree then halves the core as the regions were halved, with a buffer at the centre of each half, and its last level ends at the 32 region centres (the leaves). Where a half's centre lies more than 400 um from its parent's, the half gets a driver of its own beside the parent, driven from the parent's input, so no driver takes two long branches. The fourth level has no buffers: its halves take the third level's net and a twin of its driver, and the leaves hang straight on them. Once the nodes stand in legal places, a branch whose load stands more than 850 um from its driver gets a buffer midway, as the trunk does, on an L-shaped path clear of the memories where one is; a node whose centre falls between two memory rows is moved off them, which lengthens its branch.
4. Ladders. Each part hangs below its region's leaf through as many stages as it needs to arrive with the latest part. A stage net takes at most six loads on one side of any memory row, and each stage buffer stands at the middle of its loads. The leaf's own loads beyond six go to at most three twins beside the leaf, driven from the leaf's input, and a crowded leaf takes up to eight. Each load of the leaf, its twins and its stages that lies across a memory row from its driver hangs on a repeater at the row's end, one for the loads that share a detour, since a wire across a row goes round its end. The flow first times every part one stage below its leaf and gives it the stages by which it leads the latest part, at 0.14 ns a stage. It then rebuilds and times the ladders, with their repeaters, five more times, moves each part that misses the latest part hung straight on its leaf by more than 0.6 of the measured stage delay, and keeps the pass whose latest part came earliest.

The trunk, H-tree, ladder, head, part and upper cluster nets are routed at twice the width and spacing, the leaf nets at the default. The memories hang after the ladders, each on a buffer of its own midway to the net above the parts whose time puts its ``A_CLK`` 0.5 ns ahead of its earliest read register, within 600 um, and a buffer that lies across a memory row from its net's driver is repeated as the ladders are. ``hclk`` keeps the tree builder. The parts copy about 590 gates, so the equivalence check and the gate-level runs must see the copies. With estimated wires on the placement of the fixed RTL this tree gave 2.596 ns of insertion at worst and 2.451 ns on average at the slow corner, 0.355 ns of skew and 0.146 ns of clock-path slew at worst (run record "Clock tree of the two-channel derivative"). After the review, repeaters round the memory rows on the trunk's and H-tree's wires, four loads a leaf and parts, clusters and stages split by memory rows took the clock-path slew of the second routed layout from 0.239 to 0.157 ns. On the current layout, held to the outline above, the tree has 2.561 ns of insertion at worst and 2.398 ns on average, 0.365 ns of skew and 0.127 ns of clock-path slew at worst at the slow corner (run record "Clock-path slew round the memory rows"). A first version of this plan, with one driver for both branches at each level, a ``sg13g2_buf_16`` beside each gate copy and a buffered fourth level (2.840 ns on the first pass's placement), was reviewed before any layout was routed with it. The drivers per long branch, the ``sg13g2_buf_8`` beside the gate, the unbuffered fourth level and the kept pass came from that review, and every finding with the run that covers it is in the design review (items C1 to C17).

Channel 0 fills the north band and channel 1 the south band. The AHB slave, the register file and the BIST mux sit along the south edge near its center. In each band the data flow runs west to east:

1. the ADC input registers, DC removal and decimators against the west edge, antenna 0 in the upper half of the band and antenna 1 in the lower half;
2. the preamble strip, ``u_pbuf0`` mirrored with its pins facing north to antenna 0, and ``u_pbuf1`` below it with its pins facing south to antenna 1;
3. the capture controller at the strip's west end, between the two autocorrelators, so the capture loop runs around the strip's end;
4. the derotators and long-training correlators along the strip on their antenna's side;
5. the FFT east of the preamble strip at the band's middle;
6. the second strip with ``u_fftbuf`` and ``u_chest``, the estimator and combiner beside their pins;
7. the output registers against the east edge.

The macros block Metal1 to Metal4 and Metal5 runs horizontally, so no signal crosses a strip from north to south. The ends of each strip are left clear for the traffic between its sides, and narrow channels between macros get soft placement blockages.

``clk_core`` enters on the north edge next to the north-east corner. Both blocks build its tree by regions as described above, with the same settings. At one channel the five halvings give 32 regions of 279 um by 346 um, and the trunk and H-tree reach their centres from the pin. ``hclk`` keeps the tree builder. The designed trunk and H-tree to 16 sub-taps with the tree builder below them, which ``bbrx`` used up to release 1.4, took 3.39 ns of insertion and 1.29 ns of skew on the placement of the mended RTL, with 9 to 12 buffer levels under the channel estimator's gates (run record "Mended faults of releases 1.4 and 2.0").

Scan uses 16 chains, 15 on ``clk_core`` and one on ``hclk``, first stitched by location after the first global placement, so that placement sees their wires. Once the clock tree is built, the 15 ``clk_core`` chains are stitched again in the order of a walk down the tree: each flop is followed by one on the same leaf, or else on the nearest branch, and later branches come first. The walk is cut into 15 chains of equal length, each run from its end nearer the south edge and handed to the scan ports in their order along that edge. Two neighbours whose clock paths part high in the tree are charged the on-chip variation of both parted paths by the shift hold check. With the chains stitched by location, three hops in four were of that kind, and hold repair had put 6,178 buffers and delay cells between two scan flops. Stitched along the tree, 12,937 of the 15,930 hops join two flops on one leaf, and the routed layout of release 1.2 has 630 cells between two scan flops. No chain mixes clocks or ends on a synchronizer's first stage, and ``scan_en`` is buffered as a tree. The layout check reads the chains in the placed and in the routed layout.

The power grid uses Metal1 rails, Metal5 horizontal stripes and TopMetal1 vertical stripes, with Metal5 stripes crossing each macro to reach its ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4. The block's supply pins are the TopMetal1 stripes. The chip feeds them from horizontal TopMetal2 straps 10 um wide, each net's repeating every 100 um (VSS centred 25 um and VDD 75 um above the block's origin), joined to each TopMetal1 stripe of the same net by a column of five TopVia2 cuts. Sign-off takes its feed points at those crossings, 406 on VDD and 420 on VSS, which ``scripts/supply_sources.py`` writes into the ``[power]`` table of the sign-off configuration from the routed layout. Static drop is limited to 3% per rail.

RTL freeze
----------

The RTL is frozen at commit 2fd5406. Its last change put the channel estimator's job registers on the free clock and registered the raw-write select, after the first whole sign-off run missed setup by 0.344 ns from those registers into the estimate store's write staging. The outline above is that RTL's. From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, and its commit names it. Over the workload of release 1.2, the power breakdown shows 994 of the 2,158 ungated ``clk_core`` registers holding constant data, with 6.86 mW of flop power, 721 of them in the BIST logic (in release 1.1, the same count from that release's activity gave 6.89 mW); release 1.2 met its power aims in the layout, so the RTL was not changed for them and they stay the largest power cause left.

Releases 1.3 and 1.4 were functional ECOs on the routed layout of release 1.2: the vectoring CORDIC scales ``S`` up as well as down, as the Vectoring CORDIC paragraph states, since a vector scaled down only reached the iterations with fewer than 14 bits and missed the 0.1 kHz bound below 2^12 (2.45 kHz from 2^7, ``make cordic_before_fails`` on a model that scales down only). The RTL now holds that change, the mends of four faults found later (run record "Mended faults of releases 1.4 and 2.0"), and the read-pointer load from the decision's own ``backoff``, and both blocks are laid out from it.

Verification
------------

The reference model ``model/bbrx_model_pkg.sv`` is a bit-exact, cycle-exact model of both clock domains, written from this document and the interface specification. The self-checking testbench ``tb/bbrx_tb.sv`` drives packets with a carrier offset, noise and a two-antenna channel, and compares every output port with the model in every cycle. A model that copied a fault of this document would still pass such a bench, so two runs also check the outputs against bounds derived here from the signal itself.

Constellation error. With 30 dB SNR per antenna, flat independent antenna gains and QPSK data, the combined output's error vector after removing each symbol's common phase with its four pilots (carriers ±7 and ±21) is bounded by these terms: noise after combining, about -33 dB; the channel estimate's noise, averaged over two training symbols and three carriers, about -31 dB; the bias of smoothing over three carriers while the window starts three samples early (a phase slope across carriers), about -24 dB; inter-carrier interference from a residual offset of 3 kHz, about -29 dB; the DC-removal loop's wander, which a large offset moves onto carrier +1 (about -12 dB on that carrier, -29 dB over the 48 data carriers); fixed-point rounding of the 16-bit FFT and the combiner, below -45 dB. Their sum is about -21 dB. Every data symbol must therefore stay within **-18 dB** of RMS constellation error, a margin of about 3 dB, which the bench's worst symbols (-20 to -24 dB) confirm. A phase jump at a buffer wrap at 200 kHz (86 degrees inside a window) alone gives worse than -12 dB, so the bound shows the fault of review finding R1.

Carrier-offset error. The estimate uses 32 lag-16 products of two antennas. At 20 dB SNR the angle's standard deviation is about ``1/sqrt(2 * 64 * 100) = 0.009`` rad over 16 samples, 0.9 kHz, and the quantization of the step (9.5 Hz) and the CORDIC add little. The CORDIC's own error, ``theta`` against the exact angle of the same ``S``, must stay within **0.1 kHz** at every size of ``S`` (one LSB of ``theta`` is 9.54 Hz). The CORDIC error test (``tests/cordic/bbrx_cordic_tb.sv``, run by ``make cordic``) draws 20,000 random angles in each octave of ``max(|Sr|, |Si|)``, from 2^0 to the 27-bit limit, and its worst octave gives 0.063 kHz (6.6 LSB). Levels in this section are the complex RMS of each antenna's ADC samples over the packet, and an SNR is the ratio of that power to the noise in the 52 used carriers at 10 MS/s. At 15 LSB, about the weakest packet that the default ``det_thr`` of 64 captures, the autocorrelator input ``u = sat10(rnd(z, 4))`` is only about 4 LSB RMS (``15 * 4 / 16``). There the rounding of ``u``, from which the lag products are formed, dominates the error. The estimate read from ``STATUS3`` (``f = step * 10 MHz / 2^20``) must be within **3 kHz** of the offset of the packet being received at 30 LSB or more with 30 dB SNR, and within **5 kHz** from 15 LSB. At 15 LSB and 30 dB SNR the error has an RMS of 1.2 kHz and exceeds 3 kHz in about 1.4% of packets (run record "Mended faults of releases 1.4 and 2.0"). After a restart, an estimate taken over the earlier packet's short training would be tens of kHz off (review finding R5).

These bounds hold for decisions up to 80 samples into the short training, for which the estimator's window lies inside it (see Carrier-offset estimator). Near the detection threshold a decision can come up to 167 samples in (see Derived sizes and margins), and the window then reaches past the short training, so the estimate can be tens of kHz off. This is a known limit of the estimator, and no bench run checks it.

The testbench runs, each ending in ``BENCH PASS``:

===================  ======================================================================================
Run                  What it checks
===================  ======================================================================================
``workload``         both channels continuously loaded; prints ``FIGURE symbol_cycles N``, the longest interval between the first outputs of consecutive symbols of one packet (limit 1,280)
``long_offset``      a packet over three buffer wraps at 200 kHz; the constellation-error bound; then six weak packets (RMS level 15, 30 dB SNR) at +3, -4, +120, -150, +295 and -300 kHz and one at level 40 and -20 kHz whose ``max(|Sr|, |Si|)`` is 13 bits long; each ``STATUS3``, read over AHB, against the bound for its level and against the angle of its ``S`` within the CORDIC's 0.1 kHz
``restart``          a packet 6 dB stronger 10, 20 and 30 us into another, with different offsets; restart and sync checked to the cycle; the carrier-offset bound on the second packet (inputs in ``tests/cases/``)
``ends``             end by power, by symbol limit and by abort; every framed symbol reaches ``dm_`` before the end event; then 520 captures aborted in SYNC, which take the END count past 512
``nosync``           a tone that correlates at lag 16 starts a capture with no long training; END/NOSYNC, then a weaker packet is received; then ``zero_window``: with ``lts_offset`` -128, a short training that stops after the decision, then zeros, ends with END/NOSYNC and metric 0, and ``det_thr`` is in force again
``noisy_timing``     noisy packets whose two long-training peaks are equal; the timing search and the constellation-error bound
``reset_core``       core reset alone in mid-traffic, with an AHB access and ADC samples in the first cycle after it ends
``reset_fabric``     fabric reset alone in mid-traffic, with AHB accesses in the first cycle after it ends; then ``reset_gstatus``: a core reset falling in each of the first three cycles after a fabric reset, with back-to-back reads of ``GSTATUS``, reads of ``STATUS0`` and writes of ``CFG1``, each checked against the edge at which ``GSTATUS[0]`` rises
``reset_min``        both resets at their minimum length, alone and together, from random traffic states, and in each cycle of a configuration transfer; the configuration signature equals what a read returns
``overrun``          ADC valids closer than 8 cycles
``ahb``              AHB accesses of every size, misaligned, unmapped, IDLE and BUSY between transfers, back-to-back read after write, ERROR during a core reset; then ``backoff_write``: a core load of a new ``backoff`` in each cycle from ``s - 1`` to ``s + 6`` of a deciding strobe
``bist``             BIST entry and exit while packets flow, at every phase of the 32-cycle write slot; END/CUT; BIST write and read-back through ``bist_dout``
===================  ======================================================================================

The directed cases ``zero_window``, ``reset_gstatus``, ``backoff_write`` and ``restart_offset`` also run alone at one, two and three channels (``make faults``), and each fails on a copy of the RTL with its fault put back (``make faults_before_fail``). ``restart_offset`` runs 18 restarts per channel by a packet at 400 LSB and -40 kHz, 10 us into a short training at 200 LSB and +30 kHz, and checks every estimate against the 3 kHz bound; it is too long for sign-off's runs.

An assertion in each memory wrapper fails if a macro enable is high in the cycle before or after ``A_BIST_EN`` changes.
