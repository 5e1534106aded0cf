Release 2.0 of the two-channel derivative
=========================================

Release 2.0 hands off ``bbrx_2ch``, the block at its planned size: two channels, eight SRAM macros and 31,524 flip-flops, with the pointer load of release 1.4 fixed to take the back-off of the decision's cycle (run record "Back-off of the pointer load") and the clock tree by regions (run record "Clock tree of the two-channel derivative"). This record gives the release run, each sign-off check's time and the run's peak memory, and what went unchecked.

Release run
-----------

The run was made in a clean clone of af23fbf with an empty ``build/`` (a link to a folder of its own), eight threads for every layout stage and routing pinned to cores 0 to 7:

1. ``make 2ch_route 2ch_gds 2ch_timing_routed`` (synthesis to the routed timing, 2,066 s), then ``make 2ch_views`` (518 s).
2. The views (``bbrx_2ch.lef``, ``bbrx_2ch_slow.lib``, ``bbrx_2ch_fast.lib``) were committed from that build as ``views/2ch`` with the pending list's clock rows, in commit 1bd57f7, and the clone was moved to it. Between af23fbf and 1bd57f7 only ``views/2ch`` and ``signoff/pending`` differ, so no stage ran again.
3. ``signoff run signoff/bbrx_2ch.toml --record -j 6``, alone on the machine: 7,281 s (2 h 1 min), peak 44.8 GB in use on the machine of its 47 GB (02:18 UTC, during DRC, memory sampled every 10 s), sign-off's own process 16.5 GB at most.
4. The project's own checks. ``make 2ch_check_current`` ran in the clone on the run's drop analysis. The others ran in the development build on the same layout (its routed DEF has the same SHA-256), beside the sign-off run, one at a time on four cores: ``2ch_check_routed``, ``2ch_check_layout_routed``, ``2ch_xcheck``, ``2ch_check_clocks`` and ``2ch_picture``. ``2ch_equiv_routed``, ``2ch_views`` with ``2ch_check_views``, and ``2ch_scan_shift_routed`` were stopped or not started, since the machine held 44 GB during DRC and the project's equivalence run had not decided after 15 minutes; see below.

The routed DEF of the clone has SHA-256 b0e32f441e9c..., the same as the development build's from the same flow; the two merged GDS files were not compared. The layout picture ``doc/layout_2ch.png`` is ``make 2ch_picture`` of that layout.

Sign-off
--------

**SIGNOFF PASS** for ``bbrx_2ch``, 30 checks passed, frozen, levels, faults and record not applicable; ``--record`` wrote 14 figures of ``bbrx_2ch`` to ``runs/signoff.csv``. The verdict and each check's time from its start (s)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  bench        16 of 16 items passed, 97 s
    PASS  structure    7 of 7 items passed, 105 s
    PASS  placement    3 of 3 items passed, 122 s
    PASS  antenna      1 of 1 items passed, 213 s
    PASS  grid         7 of 7 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 268 s
    PASS  crossings    7 of 7 items passed, 337 s
    PASS  coverage     3 of 3 items passed, 357 s
    PASS  electrical   19 of 19 items passed, 611 s
    PASS  parasitics   3 of 3 items passed, 616 s
    PASS  corners      12 of 12 items passed, 645 s
    PASS  slack        42 of 42 items passed, 646 s
    PASS  exceptions   3 of 3 items passed, 1352 s
    PASS  clocks       16 of 16 items passed, 1354 s
    PASS  constrained  19 of 19 items passed, 1354 s
    PASS  sdc          23 of 23 items passed, 1355 s
    PASS  lvs          11 of 11 items passed, 2203 s
    PASS  power        4 of 4 items passed, 2340 s
    PASS  macros       11 of 11 items passed, 3653 s
    PASS  ir           2 of 2 items passed, 4442 s
    PASS  rtl          7 of 7 items passed, 5776 s
    PASS  routing      6 of 6 items passed, 5783 s
    PASS  gatesim      24 of 24 items passed, 5979 s
    PASS  mutants      2 of 2 items passed, 6333 s
    PASS  drc          3 of 3 items passed, 7262 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bbrx_2ch: 30 passed; not applicable: frozen, levels, faults, record

Main figures (``report.json``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - setup slack, slow / typical / fast, functional mode
     - +0.066 / +1.824 / +2.274 ns; shift mode +2.474 ns at the slow corner
   * - hold slack, fast / typical / slow
     - +0.118 / +0.192 / +0.350 ns, the same in shift mode
   * - clock latency and skew (sign-off's clock check, port registers)
     - 2.287 ns at the slow corner, 1.090 ns at the fast; skew 0.457 ns, port skew 0.202 ns, clock-pin slew 57 ps at the typical corner
   * - power at the workload
     - 130.81 mW, of which the clock network 66.41 mW, sequential 51.45 mW, combinational 12.33 mW, memories 0.61 mW
   * - static IR drop
     - 2.05 mV, 0.171%
   * - cells, area
     - 154,022 synthesized, 202,198 placed; cell area 3,765,477 um², 71.8% of the core
   * - outline
     - 3167.04 x 1980.72 um, 6,273,019 um² (goal 6,241,600 to 6,274,000 um²)
   * - DRC, router, LVS
     - 0 DRC violations, 0 router violations, LVS clean with the memories as black boxes
   * - bench, coverage, mutants
     - 12 of 12 runs, ``symbol_cycles`` 1280; 97.65% of lines, 93.94% of branches; 29 of 30 and 16 of 20
   * - equivalence (sign-off's ``equiv`` and ``rtl``)
     - 6 of 6 and 7 of 7; 2,749 of 97,206 compare points rest on 20,000 random cycles (derotator outputs)

Against the first pass (eb3f257), the workload's power rose from 90.25 to 130.81 mW, 66.41 mW of it in the clock network: the tree by regions has 826 copies of the clock gates, whose clock pins toggle every cycle, 7,308 buffers under the parts and 738 ladder buffers, against 6,435 buffers and 182 gates. No power limit binds the derivative, and the power was not cut in this release.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``2ch_check_current``
     - PASS, 2,272,663 supply segments on 18 layers, worst 0.238 of the limit (VSS, Metal1)
   * - ``2ch_check_routed``
     - PASS, no router or antenna violation or unrouted net, no negative slack
   * - ``2ch_check_layout_routed``
     - PASS, every item (outline 1.599:1, pins by edge and band, strips and pin faces, 16 chains with every flip-flop on one)
   * - ``2ch_xcheck``
     - PASS, 2,000 cycles with no unknown control output
   * - ``2ch_check_clocks``
     - FAIL in the slow corner's two modes: insertion 2.721 ns (limit 2.7) and 14 clock pins over 0.15 ns of slew (0.185 ns at worst); skew 0.480 ns, port registers within 0.188 ns, memories 0.563 ns or more ahead; the fast corner passes (1.345 ns, 0.290 ns, slew 0.140 ns). Listed in ``signoff/pending``
   * - ``2ch_equiv_routed``
     - not decided: stopped after 15 minutes of its 30-minute budget (the first pass's tree proved in 57 s). Sign-off's ``equiv`` and ``rtl`` checks passed on the same netlist
   * - ``2ch_check_views``, ``2ch_scan_shift_routed``
     - not run on this layout; sign-off's ``rebuilt`` check found the views equal to the committed ones, and its ``gatesim`` ran the bench on the routed netlist (24 of 24)


What went unchecked
-------------------

* The project's routed equivalence did not finish; the gate copies of the tree lengthen its search. It is an open item, covered in this release only by sign-off's own equivalence checks.
* The views check and the routed scan shift were not run on the released layout.
* The project's clock check misses the insertion limit by 21 ps and the slew limit on seven nets at the slow corner (``signoff/pending``).
* Five mutants survive, with the reasons in the run record "Back-off of the pointer load".
* CI: a clean-clone run of 25a29d5 passed 35 of 35 steps in 3,005 s, over the 30-minute aim; the CI of the landing commit, which changes only records and documents after it, was not timed here.
