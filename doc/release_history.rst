Release history
===============

Releases 1.0 to 1.6 are ``bbrx``, the flat block at one channel, and releases 2.0 to 2.2 are ``bbrx_2ch``, the flat block at two channels. Releases 1.0 to 1.4 were built from the RTL frozen at 2fd5406, and releases 1.3 and 1.4 applied the functional ECO ``eco/cordic_scale_up.patch`` to it on release 1.2's routed layout. Releases 1.5, 1.6, 2.1 and 2.2 are built from ``rtl/``, which holds that function, the decision's own back-off for the read pointer and the mends of four faults, and were laid out anew; releases 1.6 and 2.2 again, with the clock tree's repeaters round the memory rows. A release is the commit that added its section to the README. Its figures come from a whole sign-off run, named in its row. The README gives the current releases and their targets, and the runs table (``runs/README.rst``) lists the runs before release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 8 10 22 18 18 10 14

   * - Release
     - Commit
     - Layout
     - Whole sign-off run
     - Release run
     - Own checks
     - Signed off
   * - 2.2 (``bbrx_2ch``)
     - the commit that adds this row
     - flow of d771592 ending at the closing repair (620ff25), views of 36cfda6
     - SIGNOFF PASS, 30 passed (``--record``, in the development build at 620ff25)
     - not run with ``--release``
     - 8 pass with the clock check's failing runs; the routed netlist's own proof undecided
     - no: every target is met, but the project's own proof of the routed netlist is undecided
   * - 1.6
     - the commit that adds this row
     - flow of d771592, views of a32302d
     - SIGNOFF PASS, 30 passed (``--record``, in the development build at bbb1927)
     - not run with ``--release``
     - 21 of 22; the routed netlist's own proof undecided
     - no: every target is met, but the project's own proof of the routed netlist is undecided
   * - 2.1 (``bbrx_2ch``)
     - the commit that adds this row
     - flow of f370ab8, views of 6ba08d2
     - SIGNOFF PASS, 30 passed (``--record``, in the development build at 6ba08d2)
     - not run with ``--release``
     - 6 pass; clock slew fails, the routed netlist's own proof not run
     - no: misses the clock-path slew limit of 0.15 ns
   * - 1.5
     - the commit that adds this row
     - flow of 5b82404, views of 0706e1e
     - SIGNOFF PASS, 30 passed (``--record``, in the development build at b83a1ba)
     - not run with ``--release``
     - 20 of 22; clock slew fails, the routed netlist's own proof undecided
     - no: misses the clock-path slew limit of 0.15 ns
   * - 2.0 (``bbrx_2ch``)
     - the commit that adds this row
     - flow of af23fbf, views of 1bd57f7
     - SIGNOFF PASS, 30 passed (``--record``)
     - not run with ``--release``; the run above was made in a clean clone
     - 4 pass; clocks fail, equivalence undecided, views check and scan shift not run
     - no: misses the clock insertion limit of 2.7 ns and the clock-path slew limit of 0.15 ns
   * - 1.4
     - 72c2a0a
     - flow and ECO stage of f15e09f
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 32 passed
     - 22 of 22
     - yes
   * - 1.3
     - fcaa74b
     - flow and ECO stage of 17b168d
     - SIGNOFF OPEN, 30 passed, open: slack
     - SIGNOFF FAIL, 31 passed, failed: slack
     - 22 of 22
     - no, setup miss open
   * - 1.2
     - 9695f6b
     - flow of b6512e5, views and picture of 593fc85, run from 37621fb
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - 17 of 17
     - yes
   * - 1.1
     - d36232c
     - flow of d8d1497, views and picture of 9a4c060
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - 16 of 16
     - yes
   * - 1.0
     - 2520024
     - 8a8fe9d
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - 13 of 14
     - no, clock-path slew open

Release 2.1
-----------

Release 2.1 hands off ``bbrx_2ch`` laid out anew from ``rtl/`` with the mends of release 1.5, on release 2.0's outline with its pins placed afresh. Its layout is built by the flow of f370ab8, whose last stage, the clock skew repair, moves the four registers that launch the derivative's last setup misses behind a new buffer one level up their gated branch, within the fanout limit. ``signoff run signoff/bbrx_2ch.toml --record -j 6`` in the development build at 6ba08d2, alone on the machine, gave **SIGNOFF PASS**, 30 passed, in 6,310 s; its ``rebuilt`` check found the committed views equal to those rebuilt from the layout. No ``--release`` run was made, and the run was not made in a clean clone. Of the project's own checks, the routed check, the routed layout check, the four-state check, the views check, the routed scan shift and current density pass; the clock check fails on slew alone (8 pins over at the slow corner, 0.227 ns), and the routed netlist's own proof was not run on this layout. An earlier whole run, with the first skew repair, was killed out of memory after electrical had failed on fanout; a whole run at 36cf754 on the final layout also passed (30 passed) but compared the views of the earlier layout. The run record "Mended faults of releases 1.4 and 2.0" (``runs/faults-mend.rst``) gives the runs, and the hand-off notes are in ``doc/integration.rst``, section Two-channel derivative.

Release 2.2
-----------

Release 2.2 lays ``bbrx_2ch`` out again from release 2.1's RTL with the clock tree by regions mended as in release 1.6, with two buffers midway along second-level H-tree branches of over 850 um as well; the clock-path slew that release 2.1 missed (0.227 ns, 8 pins over at the slow corner, 2 at the fast) is 0.127 ns at worst. Pins and outline are unchanged. The clock skew repair found nothing to move and is out of the build, so the flow ends at the closing repair. ``signoff run signoff/bbrx_2ch.toml --record -j 6`` in the development build at 620ff25, alone on the machine, gave **SIGNOFF PASS**, 30 passed, in 6,632 s. The project's own checks pass on the layout but the routed netlist's own proof, which left 931 compare points undecided. No ``--release`` run was made, and the run was not made in a clean clone. The run record "Clock-path slew round the memory rows" (``runs/clock-slew.rst``) gives the runs, and the hand-off notes are in ``doc/integration.rst``, section Two-channel derivative.

Release 1.6
-----------

Release 1.6 (``bbrx``) lays out release 1.5's RTL again with the clock tree by regions mended: loads of a leaf, twin or stage net that lie across a memory row from their driver hang on a repeater at the row's end, so the clock-path slew that release 1.5 missed (0.181 ns, 5 pins over) is 0.106 ns at worst. Pins and outline are unchanged. ``make signoff SIGNOFF_FLAGS="--record -j 6"`` in the development build at bbb1927 on the layout of d771592 (views of a32302d) gave **SIGNOFF PASS** (30 passed) in 3,493 s, and 21 of the project's 22 own check steps passed in 5,846 s in all: the routed netlist's own proof did not decide in 30 minutes (404 compare points open). The run was not made in a clean clone, and no ``--release`` run was made. The run record "Clock-path slew round the memory rows" (``runs/clock-slew.rst``) gives the mend and the runs.

Release 1.5
-----------

Release 1.5 (``bbrx``) and the derivative's new layout mend four faults found at the ports of releases 2.0 and 1.4: a search window of zero scores synced when the sync threshold was 0, ``GSTATUS[0]`` rose four ``hclk`` edges after a core reset that fell just after a fabric reset, the carrier-offset estimate of a restart 10 us into a packet was measured partly over the earlier short training, and release 1.4's read pointer missed a ``backoff`` loaded in cycles ``s`` to ``s + 5`` of a deciding strobe. Each has a directed bench case that fails with its fault put back. Both blocks were laid out anew from ``rtl/`` with their handed-off outlines. ``bbrx`` now builds its clock tree by regions, as the derivative does, and the derivative's flow ends with a clock skew repair. The run record "Mended faults of releases 1.4 and 2.0" (``runs/faults-mend.rst``) gives the faults, the cases before and after, both layouts and what went unchecked.

Release 1.5's whole sign-off run gave SIGNOFF PASS (30 passed) from ``make signoff SIGNOFF_FLAGS="--record -j 6"`` in the development build at b83a1ba on the layout of 5b82404 (views of 0706e1e), 5,714 s with the project's checks, of which 20 of 22 passed: the clock check fails on slew (5 pins over, 0.181 ns) and the routed netlist's own proof did not decide in 30 minutes. A clean clone of ab8c7a7 had rebuilt the same flow's first layout of the mended RTL (with the designed tree) and its committed views exactly. No ``--release`` run was made. The derivative's layout of the mended RTL is release 2.1.

Release 2.0
-----------

Release 2.0 hands off ``bbrx_2ch``: the function of release 1.4 at two channels with eight memories, with the replay's pointer load fixed to take the back-off of the decision's cycle (``derivative/pointer_backoff.patch``) and the clock tree by regions. Its layout is built by the flow of af23fbf. The release run, in a clean clone with an empty ``build/``, built it to the GDS and views, took the views into the sign-off configuration as commit 1bd57f7, and ran ``signoff run signoff/bbrx_2ch.toml --record -j 6``: **SIGNOFF PASS**, 30 passed, in 2 h 1 min. No ``--release`` run was made. The project's clock check misses the insertion limit by 21 ps and the slew limit on 14 pins at the slow corner, and its routed equivalence did not decide within 15 minutes; both are open items in the README. The run record "Release 2.0 of the two-channel derivative" (``runs/release-2.0.rst``) gives every check's time, the peak memory and what went unchecked, and the hand-off notes are in ``doc/integration.rst``, section Two-channel derivative.

Release 1.4
-----------

Release 1.4 makes the functional ECO of release 1.3 again, with the same patch and function, on release 1.2's routed layout. Its cut keeps release 1.2's micro-rotation logic wherever the new start values can enter it, and its new cells sit behind buffers of their own, so that no base cell's load changes beyond the fanout limit. Pins, outline, clock tree and the place and size of every cell of release 1.2 are kept.

The release is the commit that added its section to the README (72c2a0a). Its layout is built by the flow and ECO stage of commit f15e09f, and the release run was made from a clean clone of f15e09f with an empty ``build/``. ``make signoff SIGNOFF_FLAGS=--record`` rebuilt release 1.2's routed DEF (SHA-256 1949bc15d371...) and made the ECO on it (SHA-256 c36449952bad...). It gave **SIGNOFF PASS** for ``bbrx_eco`` (31 passed), and all 22 project check steps passed. ``make views`` rebuilt views equal to the committed ones, and ``signoff run signoff/bbrx_eco.toml --release`` gave **SIGNOFF PASS** (32 passed, record included). Setup at the slow corner is +0.050 ns, on release 1.2's worst endpoint, and the ECO's registers end at +0.091 ns at worst.

The whole run took 99 minutes (5,928 s): ``make signoff`` 77 minutes (4,606 s), ``make views`` 4 s and the release run 22 minutes (1,318 s). A CI run of f15e09f shared the machine and passed 24 of 24 steps in 22 minutes (1,339 s).

The run record "ECO cut at the point of difference and release 1.4" (``runs/signoff-seventh.rst``) gives the diagnosis of release 1.3's miss, the seven layouts of the new cut, the ECO's size, the figures before and after against releases 1.2 and 1.3, and what went unchecked. The record "Setup miss of the ECO's CORDIC paths, release 1.2 against release 1.3" (``runs/eco-diagnosis-1.3.rst``) gives the diagnosis in full. ``doc/eco_layout.png`` shows the placement with the ECO's 1,083 cells marked in green (``make eco_marked_picture``). The hand-off notes are in ``doc/integration.rst``, section Release 1.4.

Release 1.3
-----------

Release 1.3 changes one function of release 1.2 by a functional ECO on its routed layout. The carrier-offset estimator's vectoring CORDIC now scales a weak vector up to 14 bits before its micro-rotations. Pins, outline, clock tree and the place of every cell of release 1.2 are kept.

The release is commit fcaa74b. Its layout is built by the flow and ECO stage of commit 17b168d, and the release run was made from a clean clone of 17b168d with an empty ``build/``. ``make signoff SIGNOFF_FLAGS=--record`` rebuilt release 1.2's routed DEF (SHA-256 1949bc15d371...) and made the ECO on it (the ECO's routed DEF has SHA-256 1a99d2b3c1fc...). It gave **SIGNOFF OPEN** for ``bbrx_eco`` (30 passed, open: slack), and all 22 project check steps passed. ``make views`` rebuilt views equal to the committed ones. ``signoff run signoff/bbrx_eco.toml --release`` gave **SIGNOFF FAIL** (31 passed, record included, failed: slack), because the release bars leave nothing open. Release 1.3 is therefore handed off with its setup miss open, not signed off.

The whole run took 106 minutes (6,390 s) on this machine. ``make signoff`` took 83 minutes (4,974 s), of which 8 were for the base flow, 9 for the ECO with its synthesis, 6 for the routed timing and views, 51 for the sign-off command and 8 for the project's checks. ``make views`` took 4 s and the release run 24 minutes (1,412 s). A CI run shared the machine for the first 21 minutes. That CI run, in a clean clone of 17b168d with an empty home folder, took 21 minutes (1,271 s) with 24 of 24 steps passing.

The exit status of that ``make signoff`` was 0 despite the OPEN verdict. Since commit 9e2857c, ``make signoff`` fails unless the verdict is SIGNOFF PASS.

The run record "Functional ECO and release 1.3" (``runs/signoff-sixth.rst``) gives the reason, the failing case before and after, the ECO's size, timing and power before and after, and the pictures. Its picture showed the placement with the ECO's 1,224 cells marked in green, south of the die's centre beside the estimator's logic. Release 1.4's picture has since replaced it in ``doc/eco_layout.png``.

The hand-off notes are in ``doc/integration.rst``, section Release 1.3. Pins and LEF are unchanged, and the netlist, Liberty, SPEF and GDS are new. The views in the repository are ``views/bbrx.lef``, ``views/eco/bbrx_slow.lib`` and ``views/eco/bbrx_fast.lib``, and ``make views`` writes the rest under ``build/eco/views/``.

Release 1.2
-----------

Release 1.2 lowers the workload's power from 59.7 to 53.3 mW (clock 26.3 to 20.4 mW), the cells on the scan chains from 6,246 to 734 and the placed cells from 99,156 to 93,010. Every item that release 1.1 met is still met.

The release is commit 9695f6b. Its layout is built by the flow of commit b6512e5, and its committed views and layout picture are those of commit 593fc85. The clean clone was of 37621fb, which adds only the tools' steps table and the power breakdown's scripts to them. From that clone with an empty ``build/``, ``make signoff SIGNOFF_FLAGS=--record`` gave **SIGNOFF PASS** (30 passed) with all 17 project check steps passing. ``make views`` rebuilt views equal to the committed ones, and ``signoff run signoff/bbrx.toml --release`` gave **SIGNOFF PASS** (31 passed, record included). The routed DEF of that clone has SHA-256 1949bc15d371... Release 1.2 is signed off, and the README's targets table keeps its figures beside the current ones.

The whole run took 104 minutes (6,239 s) on this machine: 81 minutes for ``make signoff``, 2 s for ``make views`` and 23 minutes for the release run.

The run record "Fifth whole sign-off run and release 1.2" (``runs/signoff-fifth.rst``) gives the power breakdown, the attempts and the before-and-after table. The hand-off notes are ``doc/integration.rst``. The views in the repository are ``views/bbrx.lef``, ``views/bbrx_slow.lib`` and ``views/bbrx_fast.lib``, and ``make views`` writes the rest under ``build/views/``.

Release 1.2 still builds from its commit. In a clean clone of 9695f6b with an empty ``build/``, ``make route views`` took 15 minutes (883 s) after the release 1.3 run. It gave the routed DEF byte for byte (SHA-256 1949bc15d371...) and views equal to the committed ``views/bbrx.lef``, ``views/bbrx_slow.lib`` and ``views/bbrx_fast.lib``. Sign-off was not run again on it. The run record "Functional ECO and release 1.3" (section Release 1.2 from its commit) records this rebuild.

Release 1.1
-----------

Release 1.1 closes the clock-path slew item that release 1.0 left open.

The release is commit d36232c. Its layout is built by the flow of commit d8d1497, and its committed views and layout picture are those of commit 9a4c060, which the release does not change. From a clean clone of 9a4c060 with an empty ``build/``, ``make signoff SIGNOFF_FLAGS=--record`` gave **SIGNOFF PASS** (30 passed) with all 16 project check steps passing. ``make views`` rebuilt views equal to the committed ones, and ``signoff run signoff/bbrx.toml --release`` gave **SIGNOFF PASS** (31 passed, record included). The routed DEF of that clone has SHA-256 f17727b6... Release 1.1 is signed off.

The run record is "Fourth whole sign-off run and release 1.1" (``runs/signoff-fourth.rst``). The hand-off notes were ``doc/integration.rst`` as of that commit, and the views were ``views/bbrx.lef``, ``views/bbrx_slow.lib`` and ``views/bbrx_fast.lib``, with the rest under ``build/views/`` after ``make views``.

Release 1.1 still builds from its commit. In a clean clone of d36232c with an empty ``build/``, ``make route views`` took 15 minutes and gave the routed DEF of release 1.1 (SHA-256 f17727b6...) and views equal to its committed ones. Sign-off was not run again on it. The run record "Fifth whole sign-off run and release 1.2" records this rebuild (895 s).

Release 1.0
-----------

The release is commit 2520024. Its figures come from commit 8a8fe9d, whose layout, GDS and views it does not change. From a clean clone of 8a8fe9d with an empty ``build/``, ``make signoff SIGNOFF_FLAGS=--record`` gave **SIGNOFF PASS** (30 passed) with 13 of the 14 project check steps passing. ``make views`` built every view, and ``signoff run signoff/bbrx.toml --release`` gave **SIGNOFF PASS** (31 passed, record included). The routed DEF of that clone has SHA-256 4c46a14a...

The failed step was the project's clock check, on clock-path slew alone, so release 1.0 passed sign-off but is not signed off. It was released with the clock-path slew item open. The run record "Third whole sign-off run and release 1.0" (``runs/signoff-third.rst``) records the run and the miss, and "Fourth whole sign-off run and release 1.1" the fix. The views were ``views/bbrx.lef``, ``views/bbrx_slow.lib`` and ``views/bbrx_fast.lib``, with the rest under ``build/views/`` after ``make views``.
