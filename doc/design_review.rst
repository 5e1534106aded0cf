Design review
=============

The plan was reviewed against the requirements before design work, and again later by reading the plan alone. Each row below is a fault that was shown with a concrete case, the change that the specification makes for it, and the testbench run or flow check that covers it. Severity is high where the design would miss a requirement or target, and medium where it would cost much rework.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The derotator phase followed the buffer address, which wraps every 512 samples, so every packet longer than 51.2 us got a phase jump (43 degrees at 100 kHz) inside most FFT windows.
     - high
     - Phase is the step times a 17-bit sample index from the decision, moved back with every backward move of the read pointer (specification, Derotator).
     - ``long_offset``: three wraps at 200 kHz, constellation error against the specification's bound, and the model compare
   * - R2
     - The end was taken on live power, 100 to 200 samples ahead of the replay, so the last symbols never left the FFT and reorder buffer, and after a restart the FFT counters were mid-frame.
     - high
     - The framer runs until the read pointer reaches the recorded end position, two zero frames flush the FFT and reorder buffer, and a restart resets the framer, FFT and reorder counters (specification, Packet end).
     - ``ends`` (power, limit, abort) and ``restart``
   * - R3
     - An FFT shared at an average of 10 cycles a slot fell behind in back-to-back long-training windows, and a 32-slot first delay paired the wrong samples of interleaved antennas.
     - medium
     - Every stage takes one slot every 8 cycles, and the delays are 64, 32, 16, 8, 4 and 2 slots (specification, FFT).
     - every run's model compare of ``dm_`` (both long-training frames feed the estimate), ``workload`` figure ``symbol_cycles``
   * - R4
     - After a restart 10 us into a packet, the replay still carried the old packet's two long-training peaks ahead of the new one, 64 samples apart like a real pair.
     - high
     - The search window is placed from the decision, spans both new peaks, takes the best score, ignores earlier replayed samples, and scales its threshold from the new current metric.
     - ``restart`` at 10, 20 and 30 us, SYNC event checked to the cycle
   * - R5
     - A restarted packet's carrier offset was measured over a window still mostly in the first packet's short training (21 kHz off for +100 and -50 kHz).
     - high
     - The estimator uses the first full window after the decision's clear (specification, Carrier-offset estimator).
     - ``restart`` with different offsets, ``STATUS3`` against the 3 kHz bound
   * - R6
     - A ``bist_en`` edge in the cycle before or after a functional access broke the macro's rule, and BIST entered mid-packet mixed pattern data into the packet.
     - medium
     - The wrapper holds both enables low for a cycle on each side of the switch, and BIST holds every channel idle and ends a cut packet with END/CUT.
     - ``bist`` at every phase of the write slot, with the wrapper's assertion on the macro pins
   * - R7
     - A fabric reset during a configuration transfer cleared the data lines while the core loaded them.
     - medium
     - The holding registers are not reset, a transfer starts only with the request and the synchronized acknowledge both low, and either reset queues a full resend (specification, Configuration and status crossings).
     - ``reset_min`` at each cycle of a transfer, signature against reads
   * - R8
     - With the AHB slave behind a synchronizer, a transfer in the first two cycles after ``hresetn`` was answered OKAY and lost.
     - high
     - ``hresetn``, released on an ``hclk`` edge by the chip, resets the slave directly; only the crossings use its synchronized copy.
     - ``reset_fabric``, write and read in the first cycle after release
   * - R9
     - 110,000 cells with about 20,600 scan flip-flops and 0.66 mm² of macros did not fit a 3.9 mm² outline at 62%.
     - medium
     - The first outline is sized from the first synthesis for 62%, and delay lines in flip-flops are justified in the specification.
     - the first synthesis' run record in ``runs/``
   * - R10
     - The one-cycle SRAM read had 0.23 ns of margin with ideal clocks, and a macro clocked late by a quarter of the skew limit failed; balanced clocks also left the macro inputs short of hold.
     - medium
     - Every macro clock pin hangs one buffer level above its wrapper's registers, and a flow check holds each ``A_CLK`` no later than its read registers.
     - the flow's clock check on every clock tree, and the ``A_DOUT`` paths in each run record
   * - R11
     - One clock tap near the centroid and a balanced tree put every register behind about 4,500 um of clock path, about 3.2 ns of insertion.
     - high
     - A designed trunk to the center of the registers' bounding box and an H-tree of ``sg13g2_buf_16`` to 8 or 16 sub-taps, with the tree builder only below them.
     - the project's clock script on every clock tree, at every corner
   * - R12
     - The capture decision's clears were lost behind clock gates that open only on the sample enable.
     - high
     - Every register that the decision loads or clears has a gate enable of its sample enable OR the decision, and the gate enable is timed as part of the loop.
     - ``restart`` to the cycle against the model, and the capture loop's timing report
   * - R13
     - With every input registered before any logic, ``ahb_hreadyout`` could not know of the transfer whose address phase just ended.
     - high
     - The address-phase inputs are decoded in the address phase into the registered ``ahb_hreadyout``, ``ahb_hresp`` and read data.
     - ``ahb`` with back-to-back reads and writes, IDLE and BUSY between them, and ERROR during a core reset
   * - S1
     - The two long-training peaks are equal, so taking the largest correlation let noise pick either; a rewind counted from the wrong one put SIGNAL's guard interval into the estimate, and RTL and model agreed.
     - high
     - Each index is scored by its magnitude plus the magnitude 64 samples earlier, which peaks only at the second peak, and the rewind is counted from it (specification, Long-training cross-correlator and timing search).
     - ``noisy_timing`` against the constellation-error bound
   * - S2
     - A tone that correlates at lag 16 started a capture with no long training; the channel stayed in sync, since sync ended only at a peak, and ignored receivable packets.
     - high
     - When the search window closes without a score above threshold, the channel sends END/NOSYNC and returns to idle with the detection threshold.
     - ``nosync``

Status on the routed layout
---------------------------

The figures that the second whole sign-off run recorded for R10 and R11 (1.900 ns of insertion at the slow corner) were read with no extracted wires, since in-session extraction never reached the timer. Read again with the wires scaled for each corner, that layout had 3.202 ns of insertion at the slow corner, over the 2.7 ns limit, so R11 was open. On the layout of commit 8a8fe9d, rebuilt as ``runs/signoff-third.rst`` describes, the project's clock check gives ``clk_core`` 2.686 ns of insertion and 0.409 ns of skew at the slow corner and 1.284 ns and 0.230 ns at the fast corner, in both modes, which closes R11. Every memory clock pin arrives 0.356 to 0.509 ns ahead of the first of its read registers at the slow corner and 0.149 to 0.199 ns ahead at the fast corner, which closes R10. That tree still left 16 clock pins over the 0.15 ns slew limit at the slow corner and one at the fast corner. The layout of release 1.1 (``runs/signoff-fourth.rst``) has none over, with 2.475 ns of insertion and 0.493 ns of skew at the slow corner, 1.160 ns and 0.275 ns at the fast, and every memory clock pin 0.425 to 0.531 ns ahead of its read registers at the slow corner. R12's gate enables are timed in the capture loop's routed report, single-cycle, with +0.249 ns of setup at the slow corner and +0.126 ns of hold at the fast corner in release 1.0, and +0.402 ns and +0.163 ns in release 1.1. The layout of release 1.2 (``runs/signoff-fifth.rst``), with the ungated trees sized down, idle gate-chain stages removed and the chains stitched along the tree, keeps R10 to R12: 2.502 ns of insertion and 0.407 ns of skew at the slow corner and 1.164 ns and 0.212 ns at the fast, no clock pin over the slew limit (worst 0.139 ns), every memory clock pin 0.464 to 0.550 ns ahead of its read registers at the slow corner, and the capture loop single-cycle with +0.266 ns of setup at the slow corner and +0.156 ns of hold at the fast.

Two-channel derivative
----------------------

The plan's section on the two-channel derivative ``bbrx_2ch`` was reviewed against the requirements and the whole plan. The outline (about 3,180 by 1,990 um at 62% and 1.6:1), the pin counts per edge, the capture loop, the early-clocked SRAM read and the port budgets were recomputed and hold. The four faults below were shown, the last of them by the first placement at two channels, which was made before ``CHANNELS`` was set.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first synthesis at two channels gave 151,431 cells (run record "First synthesis: cell count and CHANNELS"), and the sign-off command fits about 150,000 synthesized cells at 130 nm on this machine. The placed layout holds 180,000 to 185,000 cells. A check that runs out of memory or time leaves the derivative no way to sign off, and a smaller ``CHANNELS`` is no remedy for a two-channel block.
     - high
     - Capacity is measured first. Sign-off runs whole on the first routed layout, and its record gives each check's time and the peak memory. If a check cannot finish at a raised ``patience``, the flat derivative is set aside for a hierarchy of one channel partition placed twice, which is planned and reviewed again.
     - the whole sign-off run of the first routed layout and its record, with each check's time and the run's peak memory (run record "Two-channel derivative, first pass", ``runs/first-pass-2ch.rst``)
   * - D2
     - The insertion estimate counted only the longer trunk. The clock path to the farthest register grows from 3.6 mm to 5.2 mm, and with 16 sub-taps each leaf tree spans about 795 by 497 um. Scaled at release 1.4's rates, the ungated registers alone arrive at about 2.76 ns, over the 2.7 ns limit, and cutting the gated trees does not shorten them.
     - high
     - The whole path is budgeted. The H-tree continues to 32 sub-taps, so that no tree below a sub-tap spans more than about 450 um, each large gated group gets a gate per region, and a trial tree on the first placement confirms the insertion before routing.
     - the project's clock check on the trial trees and on the routed layout of the derivative, at every corner and mode (same record); the first pass misses the insertion limit, which stays open in ``signoff/pending``
   * - D3
     - A spare group with a tied flip-flop outside the chains is a non-scan register in a full-scan block, and with its clock tied it is an unconstrained endpoint, which fails CI on every landing.
     - medium
     - The derivative has no spare cells, and the integration notes state that a change after hand-off is a functional ECO on all layers.
     - the layout check's scan figures (every flip-flop on a chain) on the derivative's placed and routed layouts: all 31,524 flip-flops on the 16 chains in both (same record)
   * - D4
     - Placed freely, the two channels spread over both bands. The first placement at two channels put the channel estimation and the combiner of one channel in both bands and missed by 1.19 ns on paths of 30 logic levels over long nets (run record "Placement at one channel").
     - high
     - Each channel's logic is held in its own band by a placement region, and the shared logic sits at the center of the south edge.
     - the derivative's placed timing run, with its worst paths (+0.174 ns, the worst inside channel 0's band) and a count of nets that leave their channel's band (691, from the layout check; same record)

Clock tree of the derivative
----------------------------

The derivative's tree by regions (specification, Floorplan and clocking plan) was reviewed in its first version from the specification alone, before any layout was routed with it. Each finding was worked as a concrete case at the slow corner with the kit's slow Liberty tables and assumed wire values. Items C2, C5, C10 and part of C1 changed the plan before it was built. The figures in the last column come from the routed layout and the runs that the run record "Clock tree of the two-channel derivative" lists.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The latest part, 128 registers behind a gate copy with two cluster levels, hung straight on its leaf, added up to 2.95 ns with the 5% derate: trunk 0.72 ns, five H-tree levels 1.16 ns, the leaf's net, the gate and its buffer and three cluster stages. The first version gave 2.840 ns on estimated wires, over the 2.7 ns limit.
     - high
     - A driver for each long branch (C2), an ``sg13g2_buf_8`` beside the gate (C5) and no buffers at the fourth H-tree level, whose branches are 245 um, took the trial to 2.596 ns. Parts of at most 64 registers were tried and gained nothing on the trial.
     - the project's clock check at every corner and mode on the routed layout
   * - C2
     - One driver for the two 787 um branches of the second H-tree level drives 0.38 pF and leaves 0.168 ns of slew at the far end, as the first version's 14 pins over the limit showed.
     - high
     - Each half more than 400 um from its parent's centre gets a driver of its own beside the parent, driven from the parent's input.
     - the clock check's slew at every tree pin on the routed layout, and sign-off's electrical check
   * - C3
     - The H-tree's nodes on the band mid-lines fall on the memory strips, so a branch that crosses a strip must go round its end (a 600 um detour adds about 0.03 ns and loads its driver).
     - medium
     - Not changed in the plan. The routed layout is read for clock nets much longer than their Manhattan length and for slew at the strips.
     - the clock check's slew and skew on the routed layout
   * - C4
     - A stage net with six loads spread over a region takes 0.21 to 0.25 ns, not the 0.14 to 0.155 ns of a lightly loaded stage, and reaches 0.158 ns of slew with six buffer loads over 1,200 um.
     - medium
     - The stage delay is measured on each pass and the parts are moved by their measured miss; the stage buffers stand at the middle of their loads.
     - the clock check's slew and skew on the routed layout
   * - C5
     - The gate's output drives 0.021 pF at most within 0.15 ns of slew; with an ``sg13g2_buf_16`` (16 fF) beside it, the slew is 0.146 ns at 20 um of wire.
     - high
     - An ``sg13g2_buf_8`` beside each gate copy.
     - the clock check's slew at every gate output on the routed layout, and sign-off's electrical check
   * - C6
     - An ``sg13g2_buf_8`` driving eight cluster buffers over 450 to 600 um would leave up to 0.169 ns of slew.
     - medium
     - The levels above the cluster buffers are ``sg13g2_buf_16`` (as the plan's "all of ``sg13g2_buf_16`` but where stated" already gave).
     - the clock check's slew on the routed layout
   * - C7
     - The ladder's tolerance of 0.6 of a stage leaves parts up to 0.09 ns either side of the target, and gated and ungated parts differ by 1.5 stages, so 0.30 to 0.33 ns of the 0.6 ns skew limit is used.
     - medium
     - Kept: the skew limit holds. The kept pass is the one whose latest part came earliest.
     - the clock check's skew at both corners and modes on the routed layout
   * - C8
     - Port registers sit in small parts within about 0.16 ns of their band's mean, inside the 500 ps window, but the mean arrival at the ports rises from release 1.4's 2.17 ns to 2.6 to 2.8 ns, which the chip's clock plan must take.
     - medium
     - The integration notes give the derivative's clock latency at the port registers for each corner.
     - the clock check's port figures, sign-off's clock check and timing on the port paths, and the integration notes
   * - C9
     - A memory hung on a head, part or cluster net arrives 0 to 0.2 ns ahead of its read registers, not 0.5 ns; one hung below a gate copy would be clocked only while the gate is on.
     - high
     - Memories hang after the last ladder pass, only on nets reached from the port through buffers alone, midway to the net whose time gives the 0.5 ns lead.
     - the clock check's lead for each memory at both corners, the equivalence check and the gate-level BIST run
   * - C10
     - Six fixed ladder passes with no rule for which is kept can end on a worse pass than an earlier one.
     - medium
     - The pass whose latest part came earliest is kept and rebuilt; every pass is logged.
     - the tree stage's log (``build/2ch/logs/cts.log``)
   * - C11
     - The plan's figures are on estimated wires; sign-off's capacitance factor alone would take the worst part from about 2.92 to 3.06 ns with the derate.
     - high
     - The tree is judged on the routed layout with the extracted wires scaled as sign-off reads them.
     - the clock check on the routed layout at every corner and mode
   * - C12
     - A leaf's input net holds two leaves and their twins, so more than three twins a leaf breaks the fanout limit of 8.
     - medium
     - At most three twins a leaf; a crowded leaf takes up to eight loads itself.
     - sign-off's electrical check (fanout) on the routed layout
   * - C13
     - About 590 gate copies: a copy wired to another enable, or with its scan enable tied off, could pass a check that compares data alone.
     - high
     - Each copy takes the original's enable and scan-enable nets; the routed netlist is proven equal to the RTL with the clock function of every register compared.
     - the equivalence check of the routed netlist, and the gate-level runs on the routed netlist in sign-off
   * - C14
     - The decision's enable paths now reach every copy of the gates that they drive, across a band of up to 3 mm.
     - medium
     - The flow repairs the enable nets with the rest; the gating checks are timed.
     - sign-off's timing at the slow corner (clock-gating setup) and the capture loop's routed report
   * - C15
     - Registers in different regions part high in the tree, so shift hold between neighbours on a chain is charged the variation of long unshared paths.
     - medium
     - The chains are stitched again along the tree after it is built, as for ``bbrx``.
     - sign-off's hold at the fast corner in both modes, and the routed scan shift
   * - C16
     - The plan gives no clock power; each gate copy's clock pin toggles every cycle (about 1.6 mW for all copies).
     - medium
     - The workload power is read from sign-off's power check.
     - sign-off's power check on the routed layout
   * - C17
     - Double-width clock nets use about three tracks where only Metal5 crosses the memories.
     - medium
     - The global route's overflow is read; leaf nets stay at the default width.
     - the global route's congestion report and the router's violation count on the routed layout
   * - C18
     - ``bbrx`` takes the tree by regions with the derivative's settings. At one channel the first halving falls in the channel between ``u_fftbuf`` and ``u_chest``, so both macros cross regions 11, 14, 25 and 28 from edge to edge; the leaf of region 11 at (1533.5, 518.8) reaches a stage buffer near (1533, 661) round the west end of ``u_fftbuf``, about 678 um of wire against 142 um direct. The leaf's own loads are not split by memory row, and detours are repeated before the ladders are built, so no leaf, twin or stage net is repeated.
     - high
     - Each load of a leaf, twin or stage net that lies across a memory row from its driver hangs on a repeater at the row's end, built in every ladder pass so that the passes time it; a memory's buffer across a row from its net's driver is repeated the same way, and an H-tree branch over 850 um once its nodes are legal gets a buffer midway. The same cause left the derivative's slew misses (C2 to C4).
     - the clock check's slew at every tree pin on the routed layout (``make check_clocks``)
   * - C19
     - Comments in ``flow/cts_regions.tcl`` cite review items R5 and R2 for the buffer beside each gate copy and the driver per long branch, which are C5 and C2.
     - low
     - Not fixed in this release, since a change to that script reruns every stage of both layouts.
     - reading the script
   * - C20
     - The integration notes' clock latency of ``bbrx`` is that of the designed tree.
     - low
     - The notes take the new layout's figures from its sign-off run and clock check.
     - the integration notes, Clock entry and latency

On release 2.0's layout (run record "Release 2.0 of the two-channel derivative"): C1 is missed by 21 ps (2.721 ns of insertion at the slow corner, 2.402 ns on average); C2, C3 and C4 leave 14 clock pins on seven nets over the slew limit at the slow corner, five region leaves whose stage buffers straddle the second memory strip and two H-tree branches; C5 and C6 show no gate output or cluster net among the misses; C7 holds (0.480 ns of skew); C8 holds (port registers within 0.188 ns, the latency per band in the integration notes); C9 holds (every ``A_CLK`` 0.563 ns or more ahead at the slow corner); C10 is in the tree stage's log; C11: the tree is judged on the extracted wires; C12 and C14 pass in sign-off's electrical and timing checks; C13: sign-off's equivalence checks and gate-level runs pass, and the project's own routed equivalence did not decide within 15 minutes; C15: hold is +0.118 ns at the fast corner in both modes; C16: the workload takes 130.81 mW, 66.41 mW of it in the clock network; C17: the global route had no overflow and the router no violation.

On the layouts of the flow of d771592 (run record "Clock-path slew round the memory rows"): C18 holds for both blocks, with 0.106 ns of clock-path slew at worst in ``bbrx`` and 0.127 ns in the derivative at the slow corner, and no pin over the limit at either corner in either mode; in the derivative C1 holds (2.561 ns of insertion at the slow corner, 2.398 ns on average), C2 to C4 leave no pin over the slew limit, C7 holds (0.365 ns of skew), C8 holds (port registers within 0.158 ns of their band's mean) and C9 holds (every ``A_CLK`` 0.543 ns or more ahead at the slow corner).

On release 2.1's layout (run record "Mended faults of releases 1.4 and 2.0"): C1 holds (2.622 ns of insertion at the slow corner, 2.388 ns on average); C2, C3 and C4 leave 8 clock pins over the slew limit at the slow corner (0.227 ns) and 2 at the fast (0.176 ns); C7 holds (0.387 ns of skew); C8 holds (port registers within 0.116 ns of their band's mean); C9 holds (every ``A_CLK`` 0.538 ns or more ahead at the slow corner); C12 and C14 pass in sign-off's electrical and timing checks, with the clock skew repair's new buffer within the fanout limit; C13: sign-off's equivalence checks and gate-level runs pass, and the project's own routed equivalence was not run on this layout; C15: hold is +0.099 ns at the fast corner in both modes; C16: the workload takes 130.45 mW, 65.80 mW of it in the clock network.
