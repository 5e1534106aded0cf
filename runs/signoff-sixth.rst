Functional ECO and release 1.3
==============================

Release 1.3 changes one function of release 1.2, the carrier-offset estimator's vectoring CORDIC, as an ECO on release 1.2's routed database. The pins, the outline, the clock tree and the place of every cell of release 1.2 are kept. This record gives the reason, the failing case before and after, how the ECO was made and the five layouts that it took, and the sign-off run of the ECO's layout.

Reason and failing case
-----------------------

Release 1.2's vectoring CORDIC scaled ``S`` down to 14 bits where it was longer, but never up, so a weak window entered the micro-rotations with few bits. The specification's carrier-offset error budget allows the CORDIC 0.1 kHz of the 3 kHz bound on ``STATUS3``. The CORDIC error test (``make cordic``, ``tests/cordic/bbrx_cordic_tb.sv``) draws 20,000 random angles in each octave of ``max(|Sr|, |Si|)`` and compares ``theta`` with the exact angle of the same vector. On release 1.2's model (``make cordic_before_fails``) it fails 12 of 27 rows::

    cordic: 2^7 <= |S| <= 255          256.86 LSB   1.4109 deg    2.450 kHz  FAIL  worst at S = (46, -148) theta -12984
    cordic: 2^8 <= |S| <= 511          143.55 LSB   0.7885 deg    1.369 kHz  FAIL  worst at S = (-28, -310) theta -17180
    cordic: 2^11 <= |S| <= 4095         21.08 LSB   0.1158 deg    0.201 kHz  FAIL  worst at S = (-2061, 700) theta 29374
    cordic: 2^12 <= |S| <= 8191          9.05 LSB   0.0497 deg    0.086 kHz  pass  worst at S = (1685, 4621) theta 12746
    cordic: FAIL, 12 of 27 rows over 0.1 kHz, 520008 vectors

On the patched model every row passes, the worst at 0.063 kHz (6.6 LSB, octave from 2^18)::

    cordic: 2^7 <= |S| <= 255            4.87 LSB   0.0268 deg    0.046 kHz  pass
    cordic: PASS, every row within 0.1 kHz, 520008 vectors

The bench's ``long_offset`` run now ends with seven weak packets (``eco/weak_offset_bench.patch``), whose ``STATUS3`` is read over AHB and compared with the model. On release 1.2's RTL with only the bench patch, the run stops at the first weak packet, whose CORDIC share is 0.107 kHz. ``runs/bench.rst`` gives every packet before and after.

The change
----------

``eco/cordic_scale_up.patch`` changes the estimator and the model. Where the bit length ``L`` of ``max(|Sr|, |Si|)`` is below 14 the vector is shifted left by ``14 - L``. The 4-bit shift register now holds ``14 - L`` or ``L - 14``, and the direction is taken from the held sum (both parts fit in 14 signed bits), so no register is added. A first form of the patch took the direction from the sums' magnitudes, which needs both 27-bit negations ahead of the shift. In the first trial layouts the start values' paths ran through that logic and missed setup at placement by 1.0 ns, so the sign test replaced it before the attempts below.

How the ECO is made
-------------------

``make eco`` works on a copy of the sources under ``build/eco/src`` and on the base routed database, which ``make`` rebuilds byte for byte (``make check_base`` compares its DEF with the SHA-256 of release 1.2, 1949bc15d371...).

1. The patched RTL is synthesized with the base's script and settings (75,721 cells).
2. Word-level netlists of both RTLs name the state bits whose inputs changed: 56, all of them ``shift_q``, ``x_q``, ``y_q`` and ``z_q`` of the estimator. Synthesis restructured logic all over the block, so the two synthesized netlists could not be compared by structure (``tools/README.rst``).
3. ``scripts/eco_cone.py`` simulates the patched netlist and the base layout's own netlist on the same 94,208 patterns. It keeps the old cones of the 15 ``z_q`` bits, whose values do not change on any pattern (the proofs below confirm that they did not change), and copies the cones of the other 41 bits from the patched netlist down to nets whose values a net of the layout takes, where the layout's cone is at most eight cells deeper. The cone is 882 cells, and 391 nets of the layout are reused.
4. ``flow/eco_patch.tcl`` cuts the 41 register inputs off their old cones, sweeps the 614 cells that then drive nothing, takes out the fill around the new cells, and places the new cells by timing among the locked cells of the base layout. It repairs slew, load and setup on the placed wires with every cell and net of the base layout held and locked (539 cells), fills the rows again and routes the touched nets globally.
5. ``flow/eco_route.tcl`` routes them in detail (0 violations, 0 antenna violations).
6. ``flow/eco_repair.tcl`` repairs on extracted wires with the base layout held, in rounds. It found no step that gained.

The patched layout is then proved equal to the patched RTL in two proofs (``make eco_equiv_routed``): the patched netlist against the RTL, and the routed netlist against the patched netlist with registers paired by name, both EQUIVALENT. The paired proof is what found the faults of attempts 2 and 3 below.

Attempts
--------

All five were judged on the routed layout at the slow corner (``flow/timing_routed.tcl``, the kit's extraction with sign-off's factors). The last was kept.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 28

   * - Attempt
     - Cone (cells)
     - Setup (ns)
     - Note
   * - 1: cone matched by structure on the base synthesized netlist, each cell started at the mean place of its connections and legalized, repair on placed wires
     - 2,703
     - -2.138 (50 ends)
     - the new cells strung out over 100 um and more
   * - 2: logic reused by simulated value against the base synthesized netlist, placement for wire length
     - 1,404
     - -0.773 (21 ends)
     - not equivalent: the layout's repairs had rebuilt some logic under the old cell names
   * - 3: as 2, placed by timing, repair at high effort in two rounds on extracted wires
     - 1,404
     - -0.318 (26 ends)
     - not equivalent, as 2
   * - 4: logic reused against the layout's own netlist, reused cones at most one cell deeper
     - 1,436
     - -0.480 (21 ends)
     - equivalent to the patched netlist
   * - 5: as 4, reused cones at most eight cells deeper
     - 882
     - -0.176 (5 ends)
     - equivalent to the patched RTL; kept

Two more bounds were tried on the cone of attempt 4 in a scratch folder: four cells gave -0.200 ns on 13 ends, and no bound -2.335 ns on 37, where the new start values were taken from the old bit-length chain. The five ends of attempt 5 are ``x_q`` and ``y_q`` bits. Their paths run through the base layout's sized micro-rotation logic into two or three new cells before each register::

    _112174_/Y (sg13g2_a21oi_1)        7.462
    _112176_/Y (sg13g2_a21oi_1)        7.637
    eco_754/Y (sg13g2_xnor2_1)         7.864
    remap43175/Y (sg13g2_nand2_1)      7.993
    remap43327/Y (sg13g2_nand2_2)      8.117
    y_q[17]/D                          8.119   required 7.942   slack -0.176

The swept cells sat beside that logic, and the new ones, placed among locked cells, do not. The repair on extracted wires, held to the new cells, took back every step that it tried. The miss stands in ``signoff/pending`` as ``bbrx_eco:slack``.

The worst path of release 1.2 into the same register, timed the same way on the base layout, had +0.300 ns; through the same carry chain (``_112176_``) it reached ``D`` in two cells, ``remap25823`` (xnor2) and ``remap25824`` (o21ai), 0.34 ns. In the ECO the chain's last reused cell is reached 0.37 ns later on the worst path, which starts at ``y_q[17]`` itself and passes two inverters that the ECO's repair put on the register's inverted output (``rebuffer43062``, ``rebuffer43064``), a net that now also feeds new cells; three new cells follow (0.48 ns). Not tried: rebuilding the last cells with the late carry as a mux select, and sizing or moving base cells on the five paths, which the ``cells_moved`` goal and the frozen placement would have to allow.

Sign-off run and release 1.3
----------------------------

Run: in a clean clone of commit 17b168d with an empty ``build/``, ``make signoff SIGNOFF_FLAGS=--record``, then ``make views`` and ``signoff run signoff/bbrx_eco.toml --release``. A CI run in another clone (``.ci/run`` with an empty home folder, 24 of 24 steps passed in 1,271 s) shared the machine for the first 21 minutes.

``make signoff`` ran from 06:10 to 07:33, 83 minutes (4,974 s): 8 for the base flow from synthesis to the last routed repair, whose DEF was release 1.2's byte for byte (SHA-256 1949bc15d371...), 9 for the ECO with the patched RTL's synthesis (the ECO's DEF has SHA-256 1a99d2b3c1fc...), 6 for the routed timing and the views of both layouts, 51 for the sign-off command (3,087 s to its last item, most of it in DRC) and 8 for the project's checks. ``make views`` then took 4 s and changed nothing in ``views/``; only ``runs/signoff.csv`` differed from the commit, with the new rows of ``bbrx_eco``. The release run took 24 minutes (1,412 s, 07:33 to 07:57) and gave SIGNOFF FAIL: the release bars leave nothing open, so the pending setup miss fails there. The whole run, from the start of ``make signoff`` to the release run's verdict, took 106 minutes (6,390 s).

Lines from ``make signoff``::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 43 s
    OPEN  slack        41 of 42 items passed, 178 s
            fail setup/func/slow_1p08V_125C: -0.17617 ns (at least 0), g_chan[0].u_channel.u_cfo_estimator.y_q[17]$_DFF_PN0_/Q to g_chan[0].u_channel.u_cfo_estimator.y_q[17]$_DFF_PN0_/D; 5 of 33045 endpoints miss, by 0.5349 ns in all [open: ...]
    PASS  coverage     3 of 3 items passed, 298 s
    PASS  mutants      2 of 2 items passed, 352 s
    PASS  frozen       7 of 7 items passed, 426 s
            note: placement: frozen.except allows 614 changes
    PASS  clocks       16 of 16 items passed, 431 s
    PASS  power        4 of 4 items passed, 518 s
    PASS  ir           2 of 2 items passed, 775 s
    PASS  lvs          11 of 11 items passed, 803 s
    PASS  rtl          7 of 7 items passed, 1241 s
            note: not a full proof: 1393 of 49064 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 3087 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN bbrx_eco (not signed off): 30 passed; open: slack; not applicable: levels, faults, record
    SIGNOFF PARTIAL bbrx (not signed off): 3 passed; not run: bench, coverage, ...
    signoff: 0 of the project's own checks failed

The release run that followed gave::

    FAIL  slack        41 of 42 items passed, 194 s
    PASS  drc          3 of 3 items passed, 1003 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL bbrx_eco (not signed off): 31 passed; failed: slack; not applicable: levels, faults

The second verdict of ``make signoff`` is the base configuration's ``--only lock,design,rebuilt`` on the base layout, which runs only those three checks by design. ``make signoff`` returned 0 with the OPEN verdict, since the command's exit status is 0 for OPEN; the target now fails unless the verdict is SIGNOFF PASS (a check of its own output, seen to fail on this run's log).

ECO figures from sign-off's ``frozen`` and ``goals``: cells added 1,224 (at most 1,764), removed 614 (at most 882), moved 0 (at most 0), resized 0, nets rerouted 2,523 (at most 3,528); ports, pins, pin order, outline, clock tree and placement 0 changes each. Of the 1,224 added cells, 685 are cells of the 882-cell cone and 539 were added by the repair on placed wires, which rebuilt the other 197 cone cells.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (release run of 37621fb)
     - Release 1.3 (this run)
   * - Setup, slow corner, func
     - +0.050 ns (``u_fftbuf.rd_data_q[46]`` to ``u_mrc.imaginary_high[22]``)
     - -0.176 ns on 5 endpoints, 0.535 ns in all (``u_cfo_estimator.y_q[17]``); +0.300 ns on that register in release 1.2
   * - Setup, fast corner
     - +2.348 ns
     - +2.348 ns
   * - Hold, fast corner (func, shift)
     - +0.043, +0.043 ns
     - +0.043, +0.043 ns
   * - Hold, slow corner
     - +0.226 ns
     - +0.227 ns
   * - Removal, fast corner
     - +0.208 ns
     - +0.208 ns
   * - Capture loop, slow setup from / into the controller; fast hold
     - +0.269 / +0.266 ns; +0.156 ns
     - +0.270 / +0.174 ns; +0.156 ns
   * - Power of the workload (clock)
     - 53.296 mW (20.40 mW)
     - 53.299 mW (20.40 mW), +0.005%
   * - Synthesized cells
     - 75,412
     - 75,717 (patched RTL)
   * - Cell area, utilization
     - 1,792,783 um², 68.8%
     - 1,798,180 um², 69.0%
   * - Wire length, vias
     - 4.54 m, 695,086
     - 4.58 m, 702,604
   * - Clock insertion, skew (slow; fast)
     - 2.502, 0.407 ns; 1.164, 0.212 ns
     - the same
   * - Static drop VDD, VSS
     - 0.133%, 0.172%
     - 0.133%, 0.172%
   * - Current density, worst
     - 0.239 of the limit
     - 0.239 of the limit
   * - CORDIC error, worst octave
     - 2.45 kHz
     - 0.063 kHz
   * - Coverage, lines and branches
     - 97.6%, 93.9%
     - 97.7%, 94.1%

The capture loop's setup into the controller fell from +0.266 to +0.174 ns; it stays single-cycle at both corners. The path was not traced.

The project's own checks on the ECO's layout: ``eco_check_current`` worst 0.239 of the limit (VSS Metal1); ``eco_check_clocks`` insertion 2.502 / 1.164 ns and skew 0.407 / 0.212 ns (slow / fast, both modes), port registers within 0.117 / 0.064 ns of the mean (shift mode 0.149 / 0.072 ns), every ``A_CLK`` 0.464 to 0.550 ns ahead of its read registers at the slow corner and 0.170 to 0.221 ns at the fast, 0 of 23,029 ``clk_core`` tree pins over 0.15 ns (worst 0.139 ns slow); ``eco_check_layout_routed`` 69.0% placed, outline 1.601:1, 16 chains; ``eco_xcheck`` no unknown control output in 2,000 cycles; ``eco_scan_shift_routed`` 0 mismatches over 16 chains of the ECO's routed netlist (and ``scan_shift`` on the placed netlist, which the ECO does not change); ``eco_check_routed`` 0 router and antenna violations, 0 unrouted nets, the setup miss listed as pending; ``eco_check_views`` 0 of 1,752 figures of each view more than 20 ps from the routed timing (worst 2 ps); ``eco_equiv_routed`` EQUIVALENT in both proofs; ``check_base`` the base DEF equal to release 1.2's; ``cordic`` every octave within 0.1 kHz. Each run on a bad input failed as it must.

Picture
-------

``doc/eco_layout.png`` (``make eco_marked_picture``) shows the ECO's placement with its 1,224 cells in green: they lie in and beside the estimator's logic south of the die's centre; the large green blocks are the memories. ``doc/layout.png`` is the ECO's routed layout. Both were drawn from the development build, whose ECO DEF is byte for byte the one of this run.

Release 1.2 from its commit
---------------------------

In a clean clone of 9695f6b with an empty ``build/``, ``make route views`` took 15 minutes (883 s, 07:50 to 08:05, beside the end of the release run) and gave release 1.2's routed DEF byte for byte (SHA-256 1949bc15d371...) and views equal to the ones committed there. Sign-off was not run again on it.

What went unchecked
-------------------

* The ECO's layout is not signed off: the setup miss above stands open.
* The base layout's own equivalence run and views check were not run again; ``check_base`` shows it is release 1.2's layout, for which they passed.
* A direct proof of the ECO's routed netlist against the patched RTL, registers unpaired, was stopped undecided after 15 minutes; the two proofs stand in for it.
* The late decision of a weak packet (161 samples in, 62 kHz off) is checked by no run; see ``runs/bench.rst``.
* Only seed 1 of the bench runs, and only channel 0 exists.
