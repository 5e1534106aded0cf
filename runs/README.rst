Runs
====

One row per run that decided something. ``signoff.csv`` holds the main figures of the last whole sign-off run; the sign-off command writes it under ``make signoff SIGNOFF_FLAGS=--record``, and its later runs compare with it. Figures are the run's own reports; a dash means the stage was not reached or the figure was not measured. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - first synthesis, CHANNELS 1 to 3
     - e6dac00
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 1,356,512 (one channel)
     - synth-channels.rst
   * - first placement, two channels
     - working tree before e62b53e
     - detailed placement
     - -1.190
     - -66.6
     - -
     - -
     - -
     - 2,619,000
     - place-1ch.rst
   * - placement, one channel
     - e62b53e
     - detailed placement
     - -0.062
     - -0.514
     - -
     - -
     - -
     - -
     - place-1ch.rst
   * - placement, one channel, power sum a cycle earlier
     - c8e32e5, 3fda3f6
     - detailed placement
     - -0.019
     - -0.205
     - -
     - -
     - -
     - 1,586,312 with scan
     - place-1ch.rst
   * - tree and global routing, one channel
     - 2de851b with the working tree's flow
     - global routing
     - -3.155 (estimated)
     - -38.283
     - -0.224
     - 0
     - -
     - -
     - clock-route-1ch.rst
   * - detailed routing, one channel
     - 2de851b with the working tree's flow
     - detailed routing
     - +0.013 (extracted)
     - 0.000
     - +0.162 (sign-off: hold met at every corner)
     - -
     - 0
     - -
     - clock-route-1ch.rst
   * - whole sign-off, routed, one channel
     - d49c712
     - GDS, whole sign-off
     - -0.344
     - -2.739
     - +0.064
     - 0
     - 0
     - 1,870,799
     - signoff-first.rst
   * - quick sign-off (slack, clocks, electrical), RTL change and margins
     - b0fbab9
     - detailed routing
     - +0.002 (sign-off)
     - 0.000
     - -0.059 (26 ends at the fast corner)
     - 0
     - -
     - -
     - signoff-second.rst
   * - repair on the kit's extraction, every port buffered
     - a2a149a
     - timing repair after routing
     - +0.119 (OpenROAD, sign-off's factors)
     - 0.000
     - +0.071
     - 0
     - 0
     - -
     - signoff-second.rst
   * - whole sign-off, routed, one channel
     - 1168975
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.119
     - 0.000
     - +0.071
     - 0
     - 0
     - 1,816,521
     - signoff-second.rst
   * - clock tree on extracted wires, trials on the placement of 1168975
     - working tree before 8a8fe9d
     - timing repair after routing
     - +0.051 to +0.119 (OpenROAD, sign-off's factors)
     - 0.000
     - +0.050 to +0.098
     - 0
     - -
     - -
     - signoff-third.rst
   * - third whole sign-off run with record, then the release run, clean clone
     - 8a8fe9d
     - whole sign-off, release
     - +0.089 (sign-off)
     - 0.000
     - +0.083 (removal), +0.099 (data)
     - 0
     - 0
     - 1,808,950
     - signoff-third.rst
   * - clock tree attempt 2: early twins at every upper tree buffer, repeaters round the memories
     - working tree before d8d1497
     - timing repair after routing
     - +0.155 (OpenROAD, sign-off's factors)
     - 0.000
     - +0.045
     - 0
     - 0
     - -
     - signoff-fourth.rst
   * - clock tree attempt 3: twins at the trunk and first level only
     - working tree before d8d1497
     - timing repair after routing
     - +0.137 (OpenROAD, sign-off's factors)
     - 0.000
     - +0.101
     - 0
     - 0
     - -
     - signoff-fourth.rst
   * - clock tree attempt 4: reach from the tree cells only
     - d8d1497
     - timing repair after routing
     - +0.263 (OpenROAD, sign-off's factors)
     - 0.000
     - +0.081
     - 0
     - 0
     - -
     - signoff-fourth.rst
   * - fourth whole sign-off run with record, then the release run, clean clone
     - 9a4c060
     - whole sign-off, release
     - +0.263 (sign-off)
     - 0.000
     - +0.081 (removal), +0.102 (data)
     - 0
     - 0
     - 1,870,113
     - signoff-fourth.rst
   * - power attempt 1: chains stitched again along the built tree
     - 0714680
     - sign-off power and timing
     - +0.236 (sign-off)
     - 0.000
     - +0.097
     - -
     - 0
     - -
     - signoff-fifth.rst
   * - power attempt 2: leaves of buf_4 in wider clusters, gate buffers and chains of buf_8, idle gate-chain stages removed
     - working tree before b6512e5
     - timing repair after routing
     - +0.063 (OpenROAD, sign-off's factors)
     - 0.000
     - +0.096
     - -
     - 1
     - -
     - signoff-fifth.rst
   * - power attempt 3: as 2, early twins reach 400 um
     - working tree before b6512e5
     - timing repair after routing
     - +0.129 (OpenROAD, sign-off's factors)
     - 0.000
     - +0.100
     - -
     - 0
     - -
     - signoff-fifth.rst
   * - power attempt 4: leaves of buf_4 in wider clusters, idle gate-chain stages removed
     - working tree before b6512e5
     - sign-off power, timing and placement
     - +0.075 (sign-off)
     - 0.000
     - +0.066
     - -
     - 0
     - 1,767,745
     - signoff-fifth.rst
   * - power attempt 5: as 4, nets over eight loads split, repeaters, slew repair after the last hold repair
     - working tree before b6512e5
     - timing repair after routing
     - +0.077 (OpenROAD, sign-off's factors)
     - 0.000
     - -0.017
     - -
     - 0
     - -
     - signoff-fifth.rst
   * - power attempt 6: ungated trees sized down, idle gate-chain stages removed, repeaters beside gates
     - b6512e5
     - sign-off power, timing and placement
     - +0.050 (sign-off)
     - 0.000
     - +0.043
     - -
     - 0
     - 1,792,783
     - signoff-fifth.rst
   * - fifth whole sign-off run with record, then the release run, clean clone
     - 37621fb
     - whole sign-off, release
     - +0.050 (sign-off)
     - 0.000
     - +0.043 (data), +0.208 (removal)
     - 0
     - 0
     - 1,792,783
     - signoff-fifth.rst
   * - ECO attempt 1: cone matched by structure, legalized from the mean place of its connections, repair on placed wires
     - working tree before 6e7231a
     - ECO routed, before the repair on extracted wires
     - -2.138 (OpenROAD, sign-off's factors)
     - -65.1
     - +0.043
     - -
     - 0
     - -
     - signoff-sixth.rst
   * - ECO attempt 2: logic reused by simulated value against the synthesized base netlist, placement for wire length
     - working tree before 6e7231a
     - ECO routed and repaired; not equivalent
     - -0.773 (OpenROAD, sign-off's factors)
     - -8.7
     - +0.043
     - -
     - 0
     - -
     - signoff-sixth.rst
   * - ECO attempt 3: as 2, placed by timing, repair at high effort in rounds
     - 6e7231a
     - ECO routed and repaired; not equivalent
     - -0.318 (OpenROAD, sign-off's factors)
     - -4.2
     - +0.043
     - -
     - 0
     - -
     - signoff-sixth.rst
   * - ECO attempt 4: logic reused against the layout's own netlist, reused cones at most one cell deeper
     - working tree before 144df34
     - ECO routed and repaired
     - -0.480 (OpenROAD, sign-off's factors)
     - -4.4
     - +0.043
     - -
     - 0
     - -
     - signoff-sixth.rst
   * - ECO attempt 5: as 4, reused cones at most eight cells deeper
     - 144df34
     - ECO routed and repaired
     - -0.176 (OpenROAD, sign-off's factors)
     - -0.5
     - +0.043
     - -
     - 0
     - -
     - signoff-sixth.rst
   * - sixth whole sign-off run with record (the ECO's layout, SIGNOFF OPEN on setup), then the release run, clean clone
     - 17b168d
     - whole sign-off, release
     - -0.176 (sign-off)
     - -0.535
     - +0.043 (data), +0.208 (removal)
     - 0
     - 0
     - 1,798,180
     - signoff-sixth.rst
   * - ECO cut at the point of difference, attempt 1: new logic free to read any register
     - working tree before 830bc13
     - ECO routed and repaired
     - -0.668 (repair stage's own timing)
     - -
     - -
     - -
     - 0
     - -
     - signoff-seventh.rst
   * - ECO cut, attempt 2: new logic off the micro-rotation loop, deepest cut on the loop where none off it
     - working tree before 830bc13
     - ECO routed and repaired
     - -0.526 (OpenROAD, sign-off's factors)
     - -2.864
     - +0.043
     - -
     - 0
     - -
     - signoff-seventh.rst
   * - ECO cut, attempt 3: as 2 with two-input moves and joins, isolation buffers, base nets held
     - working tree before 830bc13
     - ECO routed and repaired
     - -0.396 (OpenROAD, sign-off's factors)
     - -0.851
     - +0.043
     - -
     - 0
     - -
     - signoff-seventh.rst
   * - ECO cut, attempt 4: as 3 with the start values kept as nets in synthesis
     - working tree before 830bc13
     - ECO routed and repaired
     - -0.830 (OpenROAD, sign-off's factors)
     - -15.7
     - +0.043
     - -
     - 0
     - -
     - signoff-seventh.rst
   * - ECO cut, attempt 5: as 3 with data inputs cut where no cut lies off the loop; its whole run stopped after sign-off's fanout check failed
     - cb024ec
     - ECO routed and repaired, sign-off up to the register proof
     - +0.050 (OpenROAD, sign-off's factors; sign-off's slack passed)
     - 0
     - +0.043
     - -
     - 0
     - -
     - signoff-seventh.rst
   * - ECO cut, attempt 6: as 5 with the isolation held to the fanout limit
     - working tree before bb07c50
     - ECO routed and repaired
     - +0.003 (OpenROAD, sign-off's factors)
     - 0
     - +0.043
     - -
     - 0
     - -
     - signoff-seventh.rst
   * - ECO cut, attempt 7: as 6 with the repair on extracted wires aimed 0.2 ns past zero
     - bb07c50
     - ECO routed and repaired
     - +0.050 (OpenROAD, sign-off's factors)
     - 0
     - +0.043
     - -
     - 0
     - -
     - signoff-seventh.rst
   * - seventh whole sign-off run with record (release 1.4, SIGNOFF PASS), then the release run (SIGNOFF PASS), clean clone
     - f15e09f
     - whole sign-off, release
     - +0.050 (sign-off)
     - 0
     - +0.043 (data)
     - 0
     - 0
     - 1,799,164
     - signoff-seventh.rst
   * - two-channel derivative: placement with channel regions, then clock-tree trials (designed tree five times, tree builder)
     - 8361435
     - detailed placement, trial trees
     - +0.174 (placed)
     - 0
     - -
     - -
     - -
     - -
     - first-pass-2ch.rst
   * - two-channel derivative, first routed layout: a memory clocked behind a gate (routed netlist not equivalent); its whole sign-off run stopped when the machine ran out of memory
     - 6351b4e
     - routed, sign-off stopped after 17 minutes
     - +0.100 (OpenROAD, sign-off's factors)
     - 0
     - +0.057
     - 0
     - -
     - -
     - first-pass-2ch.rst
   * - two-channel derivative, routed layout and its first whole sign-off run
     - eb3f257
     - routed, whole sign-off
     - +0.079 (sign-off)
     - 0
     - +0.079
     - 0
     - 0
     - 3,595,110
     - first-pass-2ch.rst
   * - clock diagnosis of the first routed tree
     - 5cd8a10
     - routed (first pass's layout)
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-diagnosis-2ch.rst
   * - clock-tree trials and the tree by regions, three routed layouts
     - working tree before 57bd25d, ec784fa, af23fbf
     - routed
     - +0.175, +0.263, +0.066
     - 0
     - +0.045, +0.094, +0.118 (fast)
     - 0
     - -
     - -
     - clock-tree-2ch.rst
   * - back-off of the pointer load, directed case and 40 seeds
     - b4b1ecb
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - bench-backoff.rst
   * - release 2.0 of the derivative, clean-clone release run
     - af23fbf (flow), 1bd57f7 (sign-off)
     - routed, whole sign-off, SIGNOFF PASS
     - +0.066 (sign-off)
     - 0
     - +0.118
     - 0
     - 0
     - 3,765,477
     - release-2.0.rst
   * - mended faults, directed cases at one to three channels, weak-packet runs
     - 1d4aefe
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - faults-mend.rst
   * - bbrx on the mended RTL, designed tree, clean-clone ``make signoff``
     - ab8c7a7
     - routed, whole sign-off, SIGNOFF PASS; clock check failed
     - +0.144 (sign-off)
     - 0
     - +0.038
     - 0
     - 0
     - 1,792,934
     - faults-mend.rst
   * - bbrx_2ch on the mended RTL, closing repair, then the clock skew repair
     - 28c1a4c, 919c8fb
     - routed
     - -0.093, +0.004
     - -0.886, 0
     - +0.099 (fast)
     - 0
     - 0
     - -
     - faults-mend.rst
   * - release 1.5 of bbrx, tree by regions, ``make signoff`` in the development build
     - 5b82404 (flow), b83a1ba (sign-off)
     - routed, whole sign-off, SIGNOFF PASS
     - +0.073 (sign-off)
     - 0
     - +0.024
     - 0
     - 0
     - 1,915,335
     - faults-mend.rst
   * - derivative on the mended RTL, whole sign-off in the development build, killed out of memory at 1,314 s
     - 919c8fb (flow), d048738 (sign-off)
     - routed; sign-off stopped, electrical failed (fanout)
     - +0.004 (routed timing)
     - 0
     - +0.099
     - 0
     - -
     - -
     - faults-mend.rst
   * - derivative, clock skew repair within the fanout limit (one new buffer for four registers)
     - f370ab8
     - routed
     - +0.015
     - 0
     - +0.099
     - 0
     - 0
     - -
     - faults-mend.rst
   * - derivative, whole sign-off in the development build, alone; views of the earlier layout compared
     - f370ab8 (flow), 36cf754 (sign-off)
     - routed, whole sign-off, SIGNOFF PASS
     - +0.015 (sign-off)
     - 0
     - +0.099
     - 0
     - 0
     - 3,782,627
     - faults-mend.rst
   * - release 2.1 of the derivative, whole sign-off in the development build, alone
     - f370ab8 (flow), 6ba08d2 (sign-off)
     - routed, whole sign-off, SIGNOFF PASS
     - +0.015 (sign-off)
     - 0
     - +0.099
     - 0
     - 0
     - 3,782,627
     - faults-mend.rst
   * - both blocks, clock tree with repeaters round the memory rows: ``bbrx``
     - d771592
     - routed
     - +0.301
     - 0
     - +0.065
     - 0
     - 0
     - -
     - clock-slew.rst
   * - both blocks, clock tree with repeaters round the memory rows: derivative
     - d771592
     - routed
     - +0.155
     - 0
     - +0.073
     - 0
     - 0
     - -
     - clock-slew.rst
   * - release 1.6 of bbrx, ``make signoff`` in the development build
     - d771592 (flow), bbb1927 (sign-off)
     - routed, whole sign-off, SIGNOFF PASS
     - +0.301 (sign-off)
     - 0
     - +0.074
     - 0
     - 0
     - 1,908,462
     - clock-slew.rst
   * - release 2.2 of the derivative, whole sign-off in the development build, alone
     - d771592 (flow), 620ff25 (sign-off)
     - routed, whole sign-off, SIGNOFF PASS
     - +0.155 (sign-off)
     - 0
     - +0.073
     - 0
     - 0
     - 3,738,918
     - clock-slew.rst
