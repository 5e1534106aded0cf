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
