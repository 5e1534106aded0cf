Building and checking the block
===============================

``bbrx`` is built by make from its own checkout. The flow runs at full size from synthesis through placement, the clock tree and routing to the GDS and the hand-off views. You check the block with two commands: ``make ci``, the test command that CI runs, and ``make signoff``, the whole sign-off.

Tools
-----

You need the tools named in ``tools/README.rst`` (synthesis, place and route, simulation, equivalence), OpenROAD and KLayout, Python 3 with NumPy, and the sign-off command ``signoff``, which is the project's sign-off. Only its SIGNOFF PASS signs the block off. ``tools/README.rst`` also gives the tools' versions and which tool runs each step.

Test command
------------

CI runs ``.ci/run``, which installs what it needs and then runs the test command::

    make ci

Its steps for ``bbrx`` fall into these groups, in this order:

1. Sign-off's source checks, ``signoff run signoff/bbrx.toml --only lock,design,bench,coverage,mutants``.
2. The CORDIC error test on the model, and its failing run on a copy that scales down only; the directed cases of the mended faults at one, two and three channels (``make faults``), and each one's failing run on a copy with its fault put back (``make faults_before_fail``).
3. The four-state check that no control output is unknown after reset, and its run before reset, which must fail.
4. The flow at full size through detailed placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and the placed timing with its failing run.
5. ``signoff run --early`` on the placed DEF.
6. The layout and scan-shift checks, with their runs on bad inputs.
7. The clock tree, routing and the last timing repair, and the routed timing at both corners.
8. The routed check (no unrouted net, no router or antenna violation, no negative slack that ``signoff/pending`` does not list), with its failing run.

The routed netlist's own proof against the RTL (``make equiv_routed``) is left to the whole sign-off's own checks: with the tree by regions copying the clock gates it did not decide within its 30 minutes (438 compare points open in the CI run of 6107a94). The derivative's steps run beside them on cores of their own (below). A clean-clone ``.ci/run`` of 937cfc2 with an empty home, alone on the machine, passed 27 of 27 steps in 35 minutes (2,070 s), over the 30-minute aim, and rebuilt both released routed DEFs byte for byte.

Release 1.4's ECO on the routed layout of release 1.2 (``eco.mk``, ``eco/``, ``flow/eco_*.tcl``, ``scripts/eco_*``, ``signoff/bbrx_eco.toml``) is not part of the build, since ``rtl/`` holds its function and both blocks are laid out anew. It runs at commit 7f11e1c.

Whole sign-off
--------------

The whole sign-off is ``make signoff``. It builds the layout, its GDS and hand-off views, and runs ``signoff run signoff/bbrx.toml``. Then it runs the project's own checks of what sign-off does not measure, each with its run on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - What it holds
   * - ``check_current``
     - DC current density of every supply segment, from sign-off's IR analysis, against the technology LEF
   * - ``check_clocks``
     - clock insertion, skew, port registers, memory clocks and clock-path slew in both modes at both corners, on the scaled extracted wires
   * - ``check_layout``, ``check_layout_routed``
     - utilization, outline, keep-outs, memory strips and the face of their pins, clear strip ends, pins by edge and channel band, routing layers, and scan chains with every flip-flop on one, on the placed design and on the routed layout. At more than one channel it also counts the nets that leave their channel's band, as a figure without a limit.
   * - ``xcheck``
     - the four-state reset check
   * - ``scan_shift``, ``scan_shift_routed``
     - the shift through every chain of the placed netlist and of the routed hand-off netlist
   * - ``check_routed``
     - the routed check
   * - ``check_views``
     - the Liberty views against the routed timing
   * - ``equiv_routed``
     - the routed netlist's equivalence with the RTL
   * - ``cordic``, ``cordic_before_fails``
     - the CORDIC error test
   * - ``faults``, ``faults_before_fail``
     - the mended faults' cases

The clock check judges the port registers against the mean arrival of the registers in their own channel band. A register takes the band of the channel in its name, or else the band it is placed in. The clock check takes its slew limit from the layout constraints' ``set_max_transition -clock_path`` (0.15 ns) and reads every pin of both trees. Sign-off's clock check holds only the register clock pins to 150 ps at the typical corner.

``make signoff`` fails unless the verdict is SIGNOFF PASS and every own check passes. ``make signoff SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv``. For release 1.6 (in the development build at bbb1927, with the layout built) it took 97 minutes (5,846 s) on this machine, 58 of them in the sign-off command (3,493 s to its last item, DRC) beside the derivative's routing and own checks, and 30 in the routed netlist's own proof, which ran to its budget. Allow two hours, and 15 minutes more for the flow from an empty ``build/``.

Make targets
------------

You can build each stage and run each check on its own.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it makes
   * - ``make synth``
     - the netlist and its cell, flip-flop and area counts in ``build/flow/synth/``
   * - ``make place``
     - floorplan, scan flop swap, power grid, global placement, scan stitching, detailed placement
   * - ``make timing_placed``
     - the placed timing report, capture loop included
   * - ``make early``, ``make check_layout``
     - sign-off's early checks and the layout check on the placed design
   * - ``make cts``
     - the clock tree by regions (``flow/cts_regions.tcl`` with the settings of ``flow/settings_1ch.tcl``)
   * - ``make check_clocks_trial``
     - the clock check in both modes at both corners on the clock tree before routing, with estimated wires
   * - ``make route_global``, ``make route_detail``
     - global routing, then detailed routing with the clock balanced again and timing repaired on the router's extraction
   * - ``make route``
     - the last timing repair (``route_eco``) on the kit's extraction, scaled by corner as sign-off scales it
   * - ``make timing_routed``
     - slack at the slow and fast corners and the capture loop alone, on the final layout (``build/flow/reports/timing_routed.rpt``)
   * - ``make check_routed``, ``make equiv_routed``
     - the routed check, and equivalence of the routed netlist with the RTL
   * - ``make scan_shift``, ``make scan_shift_routed``
     - the shift through every chain of the placed netlist and of the routed netlist that ``make views`` writes
   * - ``make gds``
     - the routed DEF merged with the cells' and memories' layouts, ``build/flow/results/final.gds``
   * - ``make views``, ``make check_views``
     - the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) in ``build/views/`` with a manifest, and the Liberty views against the routed timing at their corner
   * - ``make check_clocks``, ``make check_current``
     - the clock check in both modes at both corners, and the current-density check on the last ``make signoff`` run
   * - ``make cordic``, ``make cordic_before_fails``
     - the CORDIC error test on the model, and its failing run on a copy that scales down only
   * - ``make faults``, ``make faults_before_fail``
     - the mended faults' directed cases at one, two and three channels, four at a time, and each one's failing run on a copy with its fault put back (``tests/faults/``)
   * - ``make signoff``
     - the whole sign-off of the layout and the project's own checks
   * - ``make picture``
     - the layout picture of the final layout

Build folder and stage reruns
-----------------------------

Each stage reads the checkpoint of the stage before it and writes its own ``.odb`` and ``.def`` in ``build/flow/results/``. A stage runs again only when the content of one of its inputs changes, so a fresh checkout with an older ``build/`` redoes nothing that it need not. ``build/`` is meant to be a link to a cache folder.

Repository layout
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Folder
     - Contents
   * - ``doc/``
     - the specification, the interface specification, the integration notes, the design review, the release history and this guide
   * - ``rtl/``
     - the RTL, one module per file; ``rtl/files.f`` lists it in order
   * - ``model/``
     - the bit-exact, cycle-exact reference model
   * - ``tb/``, ``tests/cases/``
     - the self-checking testbench and its inputs
   * - ``constraints/``
     - SDC by mode (``func``, ``shift``) and by clock and interface, and the layout flow's SDC
   * - ``flow/``
     - one layout script per stage and the stage settings
   * - ``tools/``
     - the tools' command lines, the synthesis script and their versions
   * - ``signoff/``
     - the sign-off configuration, the locked limits and the pending list
   * - ``runs/``
     - the table of runs and a record of each run that decided something
   * - ``views/``
     - the committed hand-off views of ``bbrx`` (LEF abstract, slow and fast Liberty), written by ``make views``, and those of ``bbrx_2ch`` in ``views/2ch/``
   * - ``tests/``
     - the CORDIC error test, the four-state check, the mended faults' make rules and the patches that put each fault back, and the inputs of the layout checks' failing runs
   * - ``eco/``, ``eco.mk``, ``derivative/pointer_backoff.patch``
     - release 1.4's ECO and the derivative's back-off patch, which run at commit 7f11e1c and are not part of the build

Two-channel derivative
----------------------

``make 2ch_<target>`` runs a target of the block on the two-channel derivative ``bbrx_2ch`` in ``build/2ch``: it copies ``rtl/``, ``model/`` and ``tb/`` to ``build/2ch/src``, applies ``derivative/bbrx_2ch.patch`` (top renamed, ``CHANNELS`` = 2), writes ``build/2ch/design.json``, and calls the same Makefile with the derivative's top, build folder, settings (``flow/settings_2ch.tcl`` over ``flow/settings.tcl``) and configuration (``signoff/bbrx_2ch.toml``). The targets are those of the block's flow and checks: ``2ch_synth`` to ``2ch_route``, ``2ch_gds``, ``2ch_timing_placed``, ``2ch_timing_routed``, ``2ch_early``, ``2ch_check_layout``, ``2ch_check_layout_routed``, ``2ch_check_clocks_trial``, ``2ch_check_clocks``, ``2ch_check_clocks_fails`` (the clock check's failing runs), ``2ch_check_routed``, ``2ch_check_current`` (after a sign-off run), ``2ch_equiv_routed``, ``2ch_xcheck``, ``2ch_views``, ``2ch_check_views``, ``2ch_scan_shift_routed``, ``2ch_picture``, and ``2ch_signoff_sources``. The derivative's flow goes on after the last repair with ``route_close``, a second timing repair on the first repair's own extracted wires, and ends there: its routed DEF is ``build/2ch/results/route_close.def``. The clock skew repair ``route_skew`` (``flow/route_skew.tcl``), which moved a register that launched a setup path within 0.03 ns of failing one level up the clock tree, finds no such register on the current layout, which is byte for byte the same with or without it; it stays in the tree outside the build and CI, and runs as the derivative's last stage at commit fae3244. Its release is built and signed off in a clean clone with an empty ``build/``, in this order::

    make 2ch_route 2ch_gds 2ch_timing_routed 2ch_views
    signoff run signoff/bbrx_2ch.toml --record -j 6
    make 2ch_check_clocks 2ch_check_clocks_fails 2ch_check_layout_routed 2ch_check_routed 2ch_check_current \
        2ch_equiv_routed 2ch_check_views 2ch_scan_shift_routed 2ch_xcheck 2ch_picture

Sign-off compares the views under ``build/2ch/views`` with the committed ``views/2ch``. Run it alone on the machine at six jobs: at all cores it ran out of the machine's memory (``runs/first-pass-2ch.rst``). From synthesis to the routed timing takes about 34 minutes on eight cores, the views about 10 minutes and the sign-off run about two hours.

``make ci`` runs the derivative's steps (``CI_2CH_STEPS``) beside those of ``bbrx``, routing on cores 7 to 14 against 0 to 7: its placement with the placed checks and early sign-off, the routing with its closing repair, the routed timing and check, and sign-off's source checks (bench and coverage). The routed netlist's equivalence, which took over 15 minutes once the tree copied the clock gates, and the mutants, about 12 minutes at two channels, are left to the derivative's release run, whose sign-off runs both. The mended faults' cases run at one to three channels on the side of ``bbrx``. The derivative's side sets the CI's time.
