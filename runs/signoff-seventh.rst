ECO cut at the point of difference and release 1.4
===================================================

Release 1.4 makes the functional ECO of release 1.3 again, with the same patch and the same function, to close that release's setup miss. Release 1.3 missed setup at the slow corner by -0.176 ns on five estimator registers (``y_q[17]``, ``y_q[16]``, ``x_q[17]``, ``x_q[16]``, ``y_q[15]``; 0.535 ns in all), where release 1.2 had +0.300 ns on ``y_q[17]``. This record gives the diagnosis, the five layouts that the new cut took, and the sign-off run of release 1.4.

Diagnosis
---------

The run record "Setup miss of the ECO's CORDIC paths, release 1.2 against release 1.3" (``runs/eco-diagnosis-1.3.rst``) times both layouts at the slow corner on the build's scaled wires and gives the 25 worst cone endpoints of release 1.3 against release 1.2, and the five failing paths cell by cell with their places in both layouts. Its figures for the five failing endpoints:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Endpoint
     - Release 1.2 (ns)
     - Release 1.3 (ns)
     - 1.2 on 1.3's route (ns)
     - 1.3 cells (ECO's)
     - Release 1.3 worst path from
   * - ``y_q[17]``
     - +0.300
     - -0.176
     - +0.558
     - 36 (8)
     - ``y_q[17]``
   * - ``y_q[16]``
     - +0.348
     - -0.132
     - no such route
     - 38 (13)
     - ``y_q[17]``
   * - ``x_q[17]``
     - +0.376
     - -0.109
     - +0.490
     - 38 (13)
     - ``y_q[17]``
   * - ``x_q[16]``
     - +0.354
     - -0.066
     - +0.458
     - 38 (13)
     - ``y_q[17]``
   * - ``y_q[15]``
     - +0.363
     - -0.052
     - no such route
     - 36 (11)
     - ``y_q[17]``

The reading that the miss came from the last cells of the step alone did not hold. On ``y_q[17]`` the same route over release 1.2's cells had +0.558 ns in release 1.2. Of the 0.734 ns lost, 0.461 ns is five repair cells that the ECO's repair put on release 1.2's own nets (``rebuffer43062``, ``rebuffer43064`` and ``fanout41321`` on the inverted output of ``y_q[17]``, ``rebuffer41480`` and ``rebuffer41481`` on ``_081892_``), which moved base cells' inputs behind inverter pairs. Another 0.110 ns is the load of new cells hung on base nets, and 0.138 ns is the new tail of three cells against release 1.2's two. The patch cut each changed register's ``D`` off its old logic, so the new logic read the step's sums and the registers' outputs, and the repair then buffered those nets. The capture loop's setup into the controller fell from +0.266 to +0.174 ns for the same reason: its worst path became ``y_q[17]`` through the estimator's angle logic into ``u_capture.step_q[15]`` (the estimate's load), across six of these repair cells. The decision paths into the controller did not change (+0.2657 and +0.2642 ns).

In release 1.2, the last cell before ``D`` of each of ``x_q`` and ``y_q`` bits 17 to 15 takes one micro-rotation sum from its carry chain through one XOR, and the start value, merged one or two cells earlier with another step's sum, on ``B1``. These ``B1`` inputs are where the start values enter the step.

The cut
-------

``scripts/eco_cone.py`` now finds the cut by function. It simulates the base layout's netlist and the patched netlist on the same 94,208 patterns and walks back from each changed ``D`` through the base layout's own cells. A cell stays where its output takes the new function when one input, or two inputs of that cell, take other values wherever they decide the output. The walk stops where a net of the patched netlist, or two of them joined in a new two-input cell, takes those values, and the asking input is moved to new logic for it. The new logic may read only registers that lie on no loop through the changed inputs, so the micro-rotation step (``x_q``, ``y_q``, ``z_q[15]``, 37 registers) keeps its base cells. Where no such cut exists, the data input itself is cut, as in release 1.3. Before the patch is written, the base netlist with the patch applied is simulated against the patched netlist at every endpoint.

``flow/eco_patch.tcl`` gives the new cells a buffer of their own on each base net that still drives base cells (225 buffers), so that the base cells keep their load. Both repairs hold the nets that a base cell drives and a base cell reads, so that no repair can put a base cell's input behind a new buffer.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.4
   * - Changed registers, endpoints kept with their old logic
     - 41 (``shift_q``, ``x_q``, ``y_q``, ``z_q[15]``); 15 ``z_q`` bits keep their old logic
   * - Registers whose step logic stays whole, new logic entering on a start input
     - 19 of the 37 loop registers, and ``shift_q[0]``
   * - Registers cut at ``D`` (no cut off the loop found)
     - 18 of the 37 loop registers, and ``shift_q[1..3]``
   * - Base cells kept with a moved input, inputs moved
     - 52, 44 (21 of them ``D`` pins)
   * - New logic from the patched netlist
     - 761 cells, reusing 298 nets of the layout
   * - Isolation buffers
     - 225, five of them with one base load each behind them (``_095865_/A``, ``_081818_/A``, ``_062865_/B1`` and the scan data inputs of ``phase_q[0]`` and ``y_q[13]``, 2.6 to 5.2 ns of setup slack), to keep their nets within the fanout limit of eight
   * - Cells added, removed, resized, moved; nets rerouted (sign-off's ``frozen`` and ``goals``)
     - 1,083 (the cut's logic and buffers, and the repairs' cells), 386, 0, 0; 2,138

Attempts
--------

Every attempt was made with ``make eco`` on the base layout of release 1.2 and judged on the routed layout at the slow corner: by the repair stage's own report, and then by the flow's routed timing on extracted wires scaled as sign-off scales them (``flow/timing_routed.tcl``; the worst endpoints listed with the same script). The last was kept.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 12 28

   * - Attempt
     - New logic (cells)
     - Repair stage (ns)
     - Routed timing (ns)
     - Worst endpoints and cause
   * - 1, cut: cut by function, new logic free to read any register
     - 749
     - -0.668
     - not timed
     - ``x_q[13]``: the new logic took a patched net that merged the step's sum with the start value, so new cells sat in the middle of the step
   * - 2, cut: as 1, new logic off the loop; where no such cut, the walk's deepest cut that reads the loop (19 registers)
     - 731
     - -0.610
     - -0.526
     - ``x_q[16]`` -0.526, ``x_q[13]`` -0.448, ``y_q[15]`` -0.447; ``z_q[15]``, whose old logic stays, -0.182: new loads and repair buffers on the base step's nets
   * - 3, cut and isolation: as 2 with two-input moves and joins, isolation buffers, and base nets held in both repairs
     - 728
     - -0.474
     - -0.396
     - ``y_q[15]`` -0.396, ``x_q[16]`` -0.286, ``x_q[13]`` -0.169, the three registers whose new logic still ran through the middle of the step; ``y_q[17]``, all base cells, +0.040 behind the isolation buffers' load on mid-chain nets
   * - 4, as 3 with the start values kept as nets in the patched RTL's synthesis, and data inputs cut where no cut (7 registers)
     - 686
     - -0.873
     - -0.830
     - ``x_q[9]`` -0.830 and 28 more: the start-value logic, no longer merged with the load by synthesis, was 30 cells deep and spread over 335 by 160 um
   * - 5, as 3 with the 18 registers that have no cut off the loop cut at ``D``
     - 761
     - -0.030
     - +0.050
     - the block's worst, ``u_mrc.imaginary_high[22]``, outside the ECO as in release 1.2; the ECO's worst +0.068 (``x_q[16]``). Sign-off failed it on fanout: five base nets that had eight loads got a ninth, the isolation buffer (``phase_q[1]`` a tenth, a kept cell's moved input)
   * - 6, as 5 with moved inputs of kept cells behind the isolation buffers too, and where the buffer would be a ninth load, the base loads with the most slack behind it
     - 761
     - -0.043
     - +0.003
     - ``y_q[17]`` +0.003 on the new start-value logic from ``sum_im_q[16]``, whose sizing by the repair came out otherwise
   * - 7, as 6 with the repair on extracted wires aimed 0.2 ns past zero at more area for each unit of slack (0.1 ns and 30 before)
     - 761
     - -0.005
     - +0.050
     - the block's worst outside the ECO; the ECO's worst +0.091 (``x_q[16]``); kept

Attempts 1 and 2 show that the cut alone did not help while the new logic could still reach into the step: every register whose new logic read the step's nets lost more than release 1.3's cut at ``D`` had. Attempt 3 removed the repair buffers on base nets, which brought the 23 registers with a cut off the loop back near release 1.2, and left only the mid-step logic of the others. Attempt 4 found a cut off the loop for 11 more registers, but at the cost of a slower start-value path. Attempt 5 cuts those registers at ``D`` as release 1.3 did, now with their new cells behind isolation buffers and the base nets held, so the step's cells keep their load; the new tails cost less than the margin that the step had in release 1.2. Its sign-off run, stopped after the fanout failure, passed every other check that it reached (slack, hold, crossings, equivalence, coverage, mutants, power, LVS, IR drop and the register proof). Attempts 6 and 7 keep every base net within the fanout limit of eight, at the cost of five base loads with 2.6 to 5.2 ns of slack (two scan data inputs among them) moving behind isolation buffers, and size the start-value logic. Sizing base cells in place (the second kind of fix that was planned) and rebuilding the last cells with the late carry as a mux select (the third) were not needed and were not tried. No base cell is resized or moved.

Step paths against release 1.2, routed timing of the kept layout (attempt 7) and of the two releases before:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Endpoint
     - Release 1.2 (ns)
     - Release 1.3 (ns)
     - Release 1.4, attempt 7 (ns)
   * - ``y_q[17]``
     - +0.300
     - -0.176
     - +0.121
   * - ``y_q[16]``
     - +0.348
     - -0.132
     - +0.191
   * - ``x_q[17]``
     - +0.376
     - -0.109
     - +0.213
   * - ``x_q[16]``
     - +0.354
     - -0.066
     - +0.091
   * - ``y_q[15]``
     - +0.363
     - -0.052
     - +0.145
   * - ``z_q[15]``
     - +0.315
     - +0.036
     - +0.218

Sign-off run and release 1.4
----------------------------

Run: in a clean clone of commit f15e09f with an empty ``build/``, ``make signoff SIGNOFF_FLAGS=--record``, then ``make views`` and ``signoff run signoff/bbrx_eco.toml --release``. A CI run in another clone (``.ci/run`` with an empty home folder, routing on seven other cores) shared the machine for its 22 minutes (1,339 s, 24 of 24 steps passed).

``make signoff`` took 77 minutes (4,606 s, 11:58 to 13:15 UTC). It rebuilt release 1.2's routed DEF byte for byte (SHA-256 1949bc15d371...) and made the ECO on it, whose DEF (SHA-256 c36449952bad...) is the one that the development build gave. ``make views`` took 4 s and changed nothing in ``views/``; only ``runs/signoff.csv`` differed from the commit. The release run took 22 minutes (1,318 s). The whole run, from the start of ``make signoff`` to the release run's verdict, took 99 minutes (5,928 s).

Lines from ``make signoff``::

    PASS  electrical   19 of 19 items passed, 204 s
    PASS  slack        42 of 42 items passed, 218 s
    PASS  frozen       7 of 7 items passed, 462 s
            note: placement: frozen.except allows 386 changes
    PASS  clocks       16 of 16 items passed, 474 s
    PASS  ir           2 of 2 items passed, 769 s
    PASS  lvs          11 of 11 items passed, 829 s
    PASS  rtl          7 of 7 items passed, 1315 s
            note: not a full proof: 1390 of 49064 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2670 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS bbrx_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PARTIAL bbrx (not signed off): 3 passed; not run: bench, coverage, ...
    signoff: 0 of the project's own checks failed

The release run that followed gave::

    PASS  slack        42 of 42 items passed, 194 s
    PASS  drc          3 of 3 items passed, 909 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bbrx_eco: 32 passed; not applicable: levels, faults

The second verdict of ``make signoff`` is the base configuration's ``--only lock,design,rebuilt`` on the base layout, which runs only those three checks by design. Sign-off's slack at the slow corner, func mode, is +0.050 ns on ``u_mrc.imaginary_high[22]``, release 1.2's worst endpoint, and the ECO's registers end at +0.091 ns (``x_q[16]``), +0.121 (``y_q[17]``), +0.142 (``x_q[15]``), +0.145 (``shift_q[2]``, ``y_q[15]``). The flow's routed timing gave the same figures to the picosecond.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Release 1.2 (release run of 37621fb)
     - Release 1.3 (release run of 17b168d)
     - Release 1.4 (this run)
   * - Verdict, release run
     - SIGNOFF PASS, 31 passed
     - SIGNOFF FAIL, 31 passed, failed: slack
     - SIGNOFF PASS, 32 passed
   * - Setup, slow corner, func
     - +0.050 ns (``u_mrc.imaginary_high[22]``)
     - -0.176 ns on 5 endpoints, 0.535 ns in all (``u_cfo_estimator.y_q[17]``)
     - +0.050 ns (``u_mrc.imaginary_high[22]``); the ECO's worst +0.091 ns (``x_q[16]``)
   * - Setup, fast corner
     - +2.348 ns
     - +2.348 ns
     - +2.348 ns (typical corner +2.042 ns)
   * - Hold, fast corner (func, shift); slow
     - +0.043, +0.043 ns; +0.226 ns
     - +0.043, +0.043 ns; +0.227 ns
     - +0.043, +0.043 ns; +0.226 ns
   * - Capture loop, slow setup from / into the controller; fast hold
     - +0.269 / +0.266 ns; +0.156 ns
     - +0.270 / +0.174 ns; +0.156 ns
     - +0.269 / +0.264 ns; +0.156 ns
   * - Power of the workload (clock)
     - 53.296 mW (20.40 mW)
     - 53.299 mW (20.40 mW)
     - 53.298 mW (20.40 mW), +0.003% against release 1.2
   * - Cells added, removed, resized, moved; nets rerouted
     - \-
     - 1,224, 614, 0, 0; 2,523
     - 1,083, 386, 0, 0; 2,138
   * - Cell area, utilization
     - 1,792,783 um², 68.8%
     - 1,798,180 um², 69.0%
     - 1,799,164 um², 69.0%
   * - Wire length, vias
     - 4.54 m, 695,086
     - 4.58 m, 702,604
     - 4.57 m, 702,572
   * - Clock insertion, skew (slow; fast)
     - 2.502, 0.407 ns; 1.164, 0.212 ns
     - the same
     - the same
   * - Static drop VDD, VSS
     - 0.133%, 0.172%
     - 0.133%, 0.172%
     - 0.133%, 0.172%
   * - Current density, worst
     - 0.239 of the limit
     - 0.239 of the limit
     - 0.239 of the limit
   * - CORDIC error, worst octave
     - 2.45 kHz
     - 0.063 kHz
     - 0.063 kHz
   * - Coverage, lines and branches; mutants
     - 97.6%, 93.9%
     - 97.7%, 94.1%; 29 of 30, 18 of 20
     - 97.7%, 94.1%; 29 of 30, 18 of 20

The capture loop's setup into the controller is back at +0.264 ns: with the step's cells keeping their loads, the estimate's load path into ``u_capture.step_q`` is no longer the worst path into the controller.

The project's own checks on the ECO's layout, all passed in this run: ``eco_check_current`` worst 0.239 of the limit (VSS Metal1); ``eco_check_clocks`` insertion 2.502 / 1.164 ns and skew 0.407 / 0.212 ns (slow / fast, both modes), port registers within 0.117 / 0.064 ns of the mean (shift mode 0.149 / 0.072 ns), every ``A_CLK`` 0.464 to 0.550 ns ahead of its read registers at the slow corner and 0.170 to 0.221 ns at the fast, 0 of 23,029 ``clk_core`` tree pins over 0.15 ns (worst 0.139 ns slow); ``eco_check_layout_routed`` 69.0% placed, outline 1.601:1, 16 chains, every scan enable net at most 8 loads; ``eco_xcheck`` no unknown control output in 2,000 cycles; ``eco_scan_shift_routed`` 0 mismatches over 16 chains of the ECO's routed netlist; ``eco_check_routed`` 0 router and antenna violations, 0 unrouted nets, no negative slack; ``eco_check_views`` 0 of 1,752 figures of each view more than 20 ps from the routed timing (worst 2 ps); ``eco_equiv_routed`` EQUIVALENT in both proofs; ``check_base`` the base DEF equal to release 1.2's; ``cordic`` every octave within 0.1 kHz. Each run on a bad input failed as it must.

What went unchecked
-------------------

The cut is found by simulation on 94,208 random patterns, not proved; the two equivalence proofs of the patched layout stand behind it, and the paired proof was run on every kept attempt. A direct proof of the routed netlist against the patched RTL with registers unpaired was not run again (it had not decided in 15 minutes in release 1.3). Sign-off's register check rests 1,390 of 49,064 compare points on random cycles, as before. The diagnosis keeps the cell-by-cell paths of the five failing endpoints of release 1.3 only; the next 20 endpoints are given by slack and cell counts. The patch in ``eco/`` is the one of release 1.3, unchanged, so no proof between two forms of it was needed. Attempts 1 to 4 and 6 were judged by routed timing alone; only attempts 5 and 7 had sign-off runs, and attempt 5's stopped after the fanout failure, before DRC.

Picture
-------

``doc/eco_layout.png`` (``make eco_marked_picture``) shows the ECO's placement with its 1,083 cells in green, in and beside the estimator's logic south of the die's centre; the large green blocks are the memories. ``doc/layout.png`` is the ECO's routed layout (``make eco_picture``). Both were drawn from the development build, whose ECO DEF is byte for byte the one of the release run.
