Clock tree of the two-channel derivative, diagnosis
====================================================

The first routed layout of ``bbrx_2ch`` (flow of commit eb3f257, tree from the tree builder through ``flow/cts_builder.tcl`` with ``flow/settings_2ch.tcl``) misses the clock targets at the slow corner: 3.202 ns of insertion at worst and 2.864 ns on average against the 2.7 ns limit and the 2.5 ns aim, 0.521 ns of skew, and 0.257 ns of clock-path slew against 0.15 ns (run record "Two-channel derivative, first pass"). This record takes that tree apart stage by stage, derives the floor that the outline allows, and sets a per-stage budget of 2.5 ns.

Runs
----

All figures are at the slow corner in functional mode, on a copy of the routed layout (``route_eco.def``) and its extracted wires (``route_eco_slow.spef``, ``C_UNIT 1.12 PF``, the sign-off capacitance factor of ``flow/settings.tcl``). The scripts stand in the diagnosis work folder outside the repository (``/var/cache/bbrx-scratch/clockdiag/work``) and are not committed.

* Tree dump: ``CLOCK_CORNER=slow taskset -c 4-5 openroad -no_splash -exit dump_tree.tcl`` from the repository root in the derivative's environment, two threads. It reads the layout, ``constraints/bbrx_func.sdc`` (with the 5% late derate), the platform's ``setRC.tcl``, ``flow/settings.tcl`` and the SPEF as the project's clock check does, walks ``clk_core`` from the port through buffers and gates, and writes every tree pin's arrival, slew, place and net. It reproduces the clock check: ``dump: 30876 registers, worst {g_chan[0].u_channel.u_fftbuf.stage_data_q[14]$_DFFE_PN0P_/CLK} 3.202480, median {g_chan[1].u_channel.u_fft64.u_stage1.line_im[37][4]$_DFF_PN0_/CLK} 2.847769``. All delays below carry the derate, as the check's do.
* Routed wires: ``def_clock_nets.py`` reads the NETS section of the routed DEF for the 6,760 nets marked ``USE CLOCK`` (length by layer, segment widths, rule). ``spef_rc.py`` takes resistance and capacitance per micron of the 320 clock nets longer than 300 um from the SPEF.
* Stages, levels and slew: ``analyse.py``, ``subtree.py`` and ``levels.py`` on the dump and the DEF figures.
* Floor: ``floor.py`` (repeated wire) and ``floor_path.py`` (whole path), from the NLDM tables of ``sg13g2_stdcell_slow_1p08V_125C.lib`` and the per-micron values of ``setRC.tcl`` and the technology LEF.

The expanded launch-clock report that the dump was to print at its end stopped at ``STA-0232`` (the register pin's name has brackets), so no OpenSTA path report is quoted here. The stage figures come from the pin arrivals and slews of the same session. The fast corner, shift mode and the tree before routing (``cts.def``) were not analysed. No circuit simulation was run; the floor is a model, checked against measured stages below.

Two register paths
------------------

The worst register is an ungated flip-flop of channel 0's FFT reorder buffer at (2506, 1318) um, 1,263 um from the ``clk_core`` pin at (3107, 1980) um. The median register (2.848 ns against the mean of 2.864 ns) is in channel 1's FFT stage 1, at (2933, 25) um, behind that stage's clock gate. Each row is one driver and the net that it drives toward the next cell of the path. Cell is the driver's own delay, wire the arrival at the next input less the driver's output, slew the worst of rise and fall at the driver's input, fan-out the net's loads, Manhattan the distance from the driver's output pin to the next input pin, routed the whole routed length of the net, and layers its routed length on each layer (Metal1 under 1 um left out). Every clock wire in the layout is 0.20 um wide. No segment has its own width, and the rule ``CTS_NDR_0`` that 34 nets at the top of both trees carry has the default width with twice the spacing (0.56 um on Metal4, 0.44 um on Metal5). Times in ns, lengths in um.

Worst register, ``g_chan[0].u_channel.u_fftbuf.stage_data_q[14]``:

=======================  ========================  ==========  =====  =====  =======  =======  =========  ======  =======  =======  =======================
Stage                    Cell                      Master      Cell   Wire   Slew in  Fan-out  Manhattan  Routed  Rule     Arrival  Layers (um)
=======================  ========================  ==========  =====  =====  =======  =======  =========  ======  =======  =======  =======================
port and input net       clk_core (port)           chip buf_8  0.000  0.138  -        3        816        1051    NDR 2S   0.138    M3 2 M4 538 M5 510
trunk, builder root      clkbuf_0_clk_core         buf_8       0.236  0.037  0.205    1        550        742     NDR 2S   0.411    M3 26 M4 288 M5 427
trunk, level 1           clkbuf_1_0_0_clk_core     buf_8       0.199  0.050  0.133    1        785        794     NDR 2S   0.660    M4 450 M5 344
H-tree level 2           clkbuf_2_0_0_clk_core     buf_16      0.191  0.021  0.145    3        480        970     NDR 2S   0.871    M2 2 M3 1 M4 273 M5 695
H-tree level 3           clkbuf_3_2_0_clk_core     buf_4       0.229  0.012  0.086    1        342        343     NDR 2S   1.112    M3 38 M4 37 M5 267
H-tree level 4           clkbuf_4_2_0_clk_core     buf_16      0.191  0.026  0.118    3        534        1505    NDR 2S   1.329    M3 24 M4 925 M5 556
H-tree level 5           clkbuf_5_6_0_clk_core     buf_8       0.195  0.040  0.116    1        246        672     NDR 2S   1.564    M3 1 M4 229 M5 441
H-tree level 6           clkbuf_6_6__f_clk_core    buf_16      0.196  0.121  0.134    3        119        1988    NDR 2S   1.881    M3 8 M4 622 M5 1357
top-tree leaf            clkbuf_leaf_4_clk_core    buf_16      0.238  0.009  0.257    5        46         673     default  2.129    M3 104 M4 258 M5 309
top-tree leaf, cascaded  clkbuf_leaf_21_clk_core   buf_16      0.178  0.060  0.086    3        224        1384    default  2.366    M3 35 M4 380 M5 968
second tree level 9      clkbuf_9_6_0_clk_core     buf_4       0.205  0.000  0.158    1        9          9       default  2.572    M2 8
second tree level 10     clkbuf_10_10_0_clk_core   buf_8       0.115  0.001  0.047    1        12         11      default  2.688    M2 11
second tree level 11     clkbuf_11_53_0_clk_core   buf_16      0.117  0.006  0.035    4        19         242     default  2.811    M3 2 M4 38 M5 203
second tree level 12     clkbuf_12_74__f_clk_core  buf_16      0.135  0.048  0.048    5        191        875     default  2.994    M3 57 M4 273 M5 543
leaf (6 flip-flops)      clkbuf_leaf_845_clk_core  buf_4       0.207  0.001  0.120    6        13         50      default  3.202    M2 26 M3 20 M4 5
total                                                          2.632  0.570                    4386       11308            3.202
=======================  ========================  ==========  =====  =====  =======  =======  =========  ======  =======  =======  =======================

Median register, ``g_chan[1].u_channel.u_fft64.u_stage1.line_im[37][4]``, behind ``g_chan[1].u_channel.u_fft64.u_stage1.u_gate.u_cell``:

===================  ==============================  ==========  =====  =====  =======  =======  =========  ======  =======  =======  =======================
Stage                Cell                            Master      Cell   Wire   Slew in  Fan-out  Manhattan  Routed  Rule     Arrival  Layers (um)
===================  ==============================  ==========  =====  =====  =======  =======  =========  ======  =======  =======  =======================
port and input net   clk_core (port)                 chip buf_8  0.000  0.138  -        3        816        1051    NDR 2S   0.138    M3 2 M4 538 M5 510
trunk, builder root  clkbuf_0_clk_core               buf_8       0.236  0.037  0.205    1        550        742     NDR 2S   0.411    M3 26 M4 288 M5 427
trunk, level 1       clkbuf_1_0_0_clk_core           buf_8       0.199  0.050  0.133    1        785        794     NDR 2S   0.660    M4 450 M5 344
H-tree level 2       clkbuf_2_0_0_clk_core           buf_16      0.191  0.021  0.145    3        480        970     NDR 2S   0.871    M2 2 M3 1 M4 273 M5 695
H-tree level 3       clkbuf_3_2_0_clk_core           buf_4       0.229  0.012  0.086    1        342        343     NDR 2S   1.112    M3 38 M4 37 M5 267
H-tree level 4       clkbuf_4_2_0_clk_core           buf_16      0.191  0.050  0.118    3        726        1505    NDR 2S   1.353    M3 24 M4 925 M5 556
H-tree level 5       clkbuf_5_7_0_clk_core           buf_4       0.206  0.001  0.141    1        3          1       NDR 2S   1.561    M3 1
H-tree level 6       clkbuf_6_7__f_clk_core          buf_16      0.145  0.017  0.056    3        220        788     NDR 2S   1.722    M2 2 M3 1 M4 394 M5 391
top-tree leaf        clkbuf_leaf_6_clk_core          buf_8       0.129  0.000  0.083    1        7          6       default  1.851    M3 6
clock gate           u_fft64.u_stage1.u_gate.u_cell  slgcp_1     0.176  0.001  0.029    1        26         25      default  2.028    M2 3 M3 22
gate tree root       clkbuf_0__000679_               buf_8       0.181  0.012  0.089    2        275        545     default  2.221    M4 28 M5 517
gate tree level 2    clkbuf_2_1_0__000679_           buf_16      0.159  0.013  0.092    4        116        429     default  2.393    M4 154 M5 275
gate tree level 3    clkbuf_3_6_0__000679_           buf_16      0.137  0.006  0.067    6        59         348     default  2.536    M3 3 M4 94 M5 250
gate tree level 6    clkbuf_6_38__f__000679_         buf_8       0.132  0.004  0.050    7        68         179     default  2.671    M3 1 M4 78 M5 98
leaf (8 flip-flops)  clkbuf_leaf_232__000679_        buf_4       0.175  0.002  0.053    8        12         66      default  2.848    M2 40 M3 27
total                                                            2.484  0.364                    4483       7794             2.848
===================  ==============================  ==========  =====  =====  =======  =======  =========  ======  =======  =======  =======================

Cells take 82% of the worst path (2.632 ns) and wires 18% (0.570 ns). On the median path cells take 87% (2.484 ns) and wires 13% (0.364 ns). The port net alone (0.138 ns) is the largest wire stage on both: it runs 1,051 um to the builder's root, which stands 816 um from the pin, and two memory buffers hang on it too.

The top of the tree does not head for its registers. The root and level 1 run south-west to (2099, 837) um, levels 3 and 4 come back east to (2766, 909) um, and the worst path then turns north again. It travels 3,057 um of Manhattan distance (7,014 um routed) to reach level 7 at 1.881 ns, for a register 1,263 um from the pin. Four of the seven top stages have a fan-out of one, and all four are ``sg13g2_buf_4`` or ``sg13g2_buf_8``. Below the top tree the worst path passes two top-tree leaves in series and then a second tree of four levels, whose levels 9 and 10 are fan-out-one buffers 9 and 11 um apart (0.322 ns of padding).

Arrival does not grow with distance from the pin:

=================  =========  ============  ===========
Manhattan to pin   Registers  Mean (ns)     Max (ns)
=================  =========  ============  ===========
0 to 1 mm          2,748      2.919         3.160
1 to 2 mm          8,371      2.934         3.202
2 to 3 mm          10,244     2.843         3.193
3 to 4 mm          5,982      2.810         3.070
4 to 5 mm          3,530      2.803         2.885
5.0 mm             1          2.810         2.810
=================  =========  ============  ===========

The farthest register (channel 1's antenna 1 autocorrelator, at (73, 13) um, 5,001 um from the pin) arrives at 2.810 ns, and the 1,100 registers in the south-west 400 um corner at 2.812 ns on average. The late registers sit 1 to 3 mm from the pin, where the builder hangs groups deep to balance them against the largest gated groups.

Slew over 0.15 ns
-----------------

Twenty pins are over the limit, every one a buffer or gate input at the far end of a net of 795 um or more. Seventeen are driven by ``sg13g2_buf_16`` with a fan-out of 2 to 7, and three by the port itself through the chip's ``sg13g2_buf_8``. All wires are 0.20 um wide.

=====  ==========================================  ============================  ======  =====  =========  =========================
Slew   Pin                                         Net                           Driver  Loads  Routed um  Layers (um), rule
=====  ==========================================  ============================  ======  =====  =========  =========================
0.257  ``clkbuf_leaf_4_clk_core/A``                ``clknet_6_6__f_clk_core``    buf_16  3      1,988      M4 622 M5 1357, NDR 2S
0.220  ``clkbuf_leaf_41_clk_core/A``               ``clknet_8_3__f_clk_core``    buf_16  2      1,355      M4 382 M5 961
0.215  ``clkbuf_3_5__f__000655_/A``                ``clknet_2_1_0__000655_``     buf_16  2      1,002      M4 291 M5 711
0.213  ``clkbuf_7_6__f_clk_core/A``                ``clknet_6_6__f_clk_core``    buf_16  3      1,988      M4 622 M5 1357, NDR 2S
0.211  ``clk_core_tmem_7/A``                       ``clk_core``                  port    3      1,051      M4 538 M5 510, NDR 2S
0.209  ``clk_core_tmem_8/A``                       ``clk_core``                  port    3      1,051      M4 538 M5 510, NDR 2S
0.205  ``clkbuf_0_clk_core/A``                     ``clk_core``                  port    3      1,051      M4 538 M5 510, NDR 2S
0.192  ``clkbuf_12_78__f_clk_core/A``              ``clknet_11_55_0_clk_core``   buf_16  3      1,030      M4 192 M5 838
0.179  ``clkbuf_3_8__f__000655_/A``                ``clknet_2_2_0__000655_``     buf_16  3      795        M3 56 M4 305 M5 434
0.177  ``clk_core_tmem_2/A``                       ``clknet_leaf_18_clk_core``   buf_16  6      1,386      M2 26 M3 76 M4 395 M5 889
0.171  ``clkbuf_9_3__f_clk_core/A``                ``clknet_leaf_18_clk_core``   buf_16  6      1,386      same net
0.170  ``clkbuf_leaf_518_clk_core/A``              ``clknet_12_27__f_clk_core``  buf_16  4      1,294      M4 470 M5 819
0.169  ``clkbuf_9_2__f_clk_core/A``                ``clknet_leaf_18_clk_core``   buf_16  6      1,386      same net
0.166  ``clkbuf_11_59__f_clk_core/A``              ``clknet_leaf_72_clk_core``   buf_16  7      1,138      M4 545 M5 579
0.166  ``clkbuf_11_63__f_clk_core/A``              ``clknet_leaf_72_clk_core``   buf_16  7      1,138      same net
0.165  ``clkbuf_leaf_37_clk_core/A``               ``clknet_leaf_18_clk_core``   buf_16  6      1,386      same net
0.164  ``clkbuf_leaf_661_clk_core/A``              ``clknet_12_47__f_clk_core``  buf_16  5      1,298      M4 470 M5 828
0.158  ``clkbuf_9_6_0_clk_core/A``                 ``clknet_leaf_21_clk_core``   buf_16  3      1,384      M3 35 M4 380 M5 968
0.153  ``clkbuf_11_58__f_clk_core/A``              ``clknet_leaf_72_clk_core``   buf_16  7      1,138      same net
0.152  ``u_symbol_framer.u_data_gate.u_cell/CLK``  ``clknet_leaf_41_clk_core``   buf_16  2      1,066      M4 455 M5 610
=====  ==========================================  ============================  ======  =====  =========  =========================

The gate in the last row is channel 1's. In the ``floor.py`` model a ``sg13g2_buf_16`` with three loads on Metal4 reaches 0.15 ns at the far end of about 1,000 um (0.112 ns at its output, 0.04 ns added by the wire) and 0.23 ns at 1,400 um (0.09 ns added). The builder spaced its buffers by sinks, not by wire length, so nearly every net over about 1 mm misses.

Tree levels
-----------

Buffers from the port to each of the 30,876 ``clk_core`` registers (``analyse.py``), with the mean and worst arrival of each group:

=======  =========  =========  =========
Buffers  Registers  Mean (ns)  Max (ns)
=======  =========  =========  =========
12       5,448      2.860      3.162
13       18,737     2.847      3.181
14       6,691      2.915      3.202
=======  =========  =========  =========

26,788 registers sit behind one clock gate and 4,088 behind none, so a path holds 12 to 15 cells. The tree has 6,448 buffers and 182 gates. The distinct cells at each depth from the port (``levels.py``), gates included:

=====  =====  ==========================================
Depth  Cells  Masters
=====  =====  ==========================================
1      1      buf_8
2      1      buf_8
3      1      buf_16
4      3      buf_16 1, buf_8 1, buf_4 1
5      3      buf_16 3
6      9      buf_4 5, buf_8 2, buf_16 2
7      10     buf_8 6, buf_16 3, buf_4 1
8      17     buf_8 9, buf_16 5, slgcp_1 2, buf_4 1
9      33     buf_16 13, buf_8 10, slgcp_1 8, buf_4 2
10     76     slgcp_1 38, buf_16 18, buf_8 14, buf_4 6
11     144    buf_8 59, slgcp_1 37, buf_16 30, buf_4 18
12     417    buf_8 201, slgcp_1 78, buf_16 74, buf_4 64
13     1,874  buf_4 1,348, buf_8 473, buf_16 40, slgcp_1 13
14     3,467  buf_4 3,200, buf_8 256, slgcp_1 6, buf_16 5
15     566    buf_4 411, buf_8 155
=====  =====  ==========================================

The registers' own nets are driven by ``sg13g2_buf_4`` for 28,320 registers, ``sg13g2_buf_8`` for 2,548 and a gate directly for 8. These 5,168 leaf nets have a median fan-out of 6 (at most 8) and a median routed length of 60 um (at most 272 um). Behind the gates the registers see 0 to 7 buffers (8, 126, 1,595, 6,449, 11,139, 4,321, 1,063 and 2,087 registers for 0 to 7). The deepest is channel 0's FFT stage-1 gate with 2,087 registers and 7 levels, against 5 levels for the same gate in channel 1. The gates hold 1 to 2,087 registers (median 32), 16 of them more than 512, and their clock pins see 1.531 to 2.765 ns.

Floor for this outline
----------------------

Wire. ``setRC.tcl`` gives Metal4 0.631 ohm/um and 0.166 fF/um and Metal5 0.684 ohm/um and 0.086 fF/um at the default 0.20 um width, and the capacitance is taken 1.12 times at the slow corner. For twice the width and spacing (2W2S) the resistance is halved and the capacitance is rebuilt from the LEF's parts (area doubled, the coupling share of ``setRC.tcl`` over the LEF's ground part halved): Metal4 0.131 fF/um, Metal5 0.090 fF/um. These 2W2S values are estimates, not extracted. The routed SPEF gives more for the long clock nets that run mostly on Metal4 and Metal5 (119 nets over 500 um, median 1.05 ohm/um with vias and 0.1285 fF/um already scaled), so that row is given as well. A stage is the Liberty delay of the buffer into the wire and the next input, plus 0.38 RC of the wire and 0.69 R of the wire times the load, with the far-end slew taken as the root sum of the driver's slew and 2.2 times the Elmore delay. Against the routed layout this model gives 0.166 ns for the median path's leaf ``sg13g2_buf_4`` (0.167 ns measured, less the derate), 0.168 ns for its clock gate (0.168 ns) and 0.165 ns for ``clkbuf_2_1_0__000679_`` (0.163 ns). On the 1,988 um net of ``clkbuf_6_6__f_clk_core`` it gives the same sum (0.300 against 0.302 ns) with more in the cell and less in the wire. Repeated ``sg13g2_buf_16`` and ``sg13g2_buf_8`` (``floor.py``, no derate):

=====================  ======  ============  =====  ==================  =====
Wire                   Buffer  Best spacing  ns/mm  Spacing at 0.15 ns  ns/mm
=====================  ======  ============  =====  ==================  =====
Metal5 (across), 1W1S  buf_16  1,500 um      0.195  1,175 um            0.197
Metal5, 1W1S           buf_8   1,550 um      0.223  1,100 um            0.231
Metal5, 2W2S           buf_16  2,100 um      0.150  1,600 um            0.152
Metal5, 2W2S           buf_8   2,700 um      0.184  1,325 um            0.198
Metal4 (down), 1W1S    buf_16  1,150 um      0.276  850 um              0.282
Metal4, 1W1S           buf_8   1,475 um      0.339  700 um              0.368
Metal4, 2W2S           buf_16  1,825 um      0.183  1,325 um            0.188
Metal4, 2W2S           buf_8   2,375 um      0.232  1,000 um            0.264
extracted, 1W1S        buf_16  1,150 um      0.258  900 um              0.261
extracted, 1W1S        buf_8   1,175 um      0.302  800 um              0.316
=====================  ======  ============  =====  ==================  =====

At the best spacing the far-end slew is 0.22 to 0.42 ns, so the spacing that keeps 0.15 ns is the one to use, at a cost of 1 to 3% in delay for ``sg13g2_buf_16``. ``sg13g2_buf_16`` is faster per mm than ``sg13g2_buf_8`` in every case.

Fan-out. The Liberty fan-out limit of 8 holds on clock nets, and ceil(log8(31,524 + 182)) = 5 levels of fan-out 8 cover every flip-flop and gate. At 0.15 ns of output slew with 0.1 ns at the input, ``sg13g2_buf_16`` drives 0.340 pF, ``sg13g2_buf_8`` 0.171 pF, ``sg13g2_buf_4`` 0.083 pF and the gate ``sg13g2_slgcp_1`` only 0.021 pF (about one ``sg13g2_buf_16`` input, 0.016 pF, and 20 um of wire). Eight flip-flops (2.75 fF each on ``CLK``) and 60 um of wire are 0.033 pF, well within a ``sg13g2_buf_4``.

Floor path. The farthest register group is the south-west corner. Its region root, 220 um inside the corner, is 2,887 um across (Metal5) and 1,760 um down (Metal4) from the pin, 4,647 um in all. The floor path takes a ``sg13g2_buf_16`` beside the pin, repeated ``sg13g2_buf_16`` over that distance with five binary branch levels on the way to 32 region roots of about 440 um, a region root with 8 loads, the gate beside one ``sg13g2_buf_16``, and three levels of fan-out 8 (``sg13g2_buf_16``, ``sg13g2_buf_8``, leaf ``sg13g2_buf_4``), which serve 512 registers a gate (``floor_path.py``):

=========================================================  =========  =========  ==========
Stage                                                      1W1S (ns)  2W2S (ns)  Extracted
                                                                                 1W1S (ns)
=========================================================  =========  =========  ==========
port pin and input net (chip buf_8 into buf_16 at 20 um)   0.095      0.095      0.095
trunk and branches, 4,647 um (6, 4 and 7 repeaters)        1.304      1.062      1.516
region root, fan-out 8 over 440 um                         0.222      0.222      0.223
clock gate into one buf_16                                 0.254      0.254      0.254
three levels behind the gate, leaf of 8 flip-flops         0.501      0.501      0.501
sum                                                        2.376      2.135      2.589
sum with the 5% late derate                                2.495      2.242      2.719
=========================================================  =========  =========  ==========

Every stage keeps its slew at 0.141 ns or less. The five branch levels cost 0.19 to 0.28 ns of the trunk figure. So the outline's floor for its farthest gated register is 2.24 ns with a 2W2S trunk and 2.50 ns at the default width, with the derate that the clock check applies. An ungated register is one gate stage (0.27 ns) earlier. With the extracted per-micron values the 2W2S trunk estimate rises from 1.06 to about 1.13 ns (0.93 ns of repeated wire at the extracted resistance halved and 90% of the capacitance, plus the branches).

Budget at 2.5 ns
----------------

The budget below is for the latest register at the slow corner, with the derate, and leaves 0.26 ns over the 2W2S floor. The current figures are the worst path's, and for the gate and the tree behind it the median path's.

=============================  ==========  ==========  ================================  ==========================================================
Stage                          Floor (ns)  Budget      Now (ns)                          Lever
                                           (ns)
=============================  ==========  ==========  ================================  ==========================================================
port pin and input net         0.10        0.12        0.138 (1,051 um, slew 0.205)      a ``sg13g2_buf_16`` within 20 um of the pin as the port
                                                                                         net's only load; the memory buffers taken off the port net
trunk to the region roots      1.12        1.20        1.743 to level 7 (3,057 um of     designed ``sg13g2_buf_16`` trunk and H-tree, Metal5
                                                       path for a register 1,263 um      across and Metal4 down, with a 2W2S non-default rule
                                                       away, 7.0 mm routed)              (0.40 um wide); repeaters 1.3 to 1.6 mm apart; fan-out 2 a
                                                                                         level, no fan-out-one, ``buf_4`` or ``buf_8`` stage; each
                                                                                         level placed on the way to its half, not at its centroid
regional distribution          0.23        0.27        0.485 (two top-tree leaves in     one ``sg13g2_buf_16`` root at the centre of each of 32
                                                       series, nets of 673 and 1,384     regions of about 440 um, 8 loads and under 1 mm of wire,
                                                       um, slew 0.257)                   slew under 0.14 ns
clock gate                     0.27        0.29        0.177 (one ``buf_8`` 25 um away)  the gate beside its region root, driving one
                                                                                         ``sg13g2_buf_16`` beside it; a gate copy per region
tree behind the gate and leaf  0.53        0.62        0.819 (5 levels, 2,087            gate groups of 512 registers or fewer (16 gates are over),
                                                       registers; 7 in channel 0)        so three levels of fan-out 8; leaves of 8 flip-flops on
                                                                                         ``sg13g2_buf_4`` within 60 um of wire; no padding stages
sum                            2.24        2.50        3.202 worst, 2.848 median
=============================  ==========  ==========  ================================  ==========================================================

The trunk takes most of the margin only with the 2W2S rule. At the default width its floor alone is 1.37 ns with the derate, over the 1.20 ns budget, and with the extracted per-micron values and 2W2S it is about 1.19 ns, so the wide rule is needed and the trunk has little to spare. Ungated registers then arrive about 0.27 ns ahead of gated ones, inside the 0.6 ns skew limit. A ``sg13g2_buf_16`` in place of the gate would bring them within about 0.1 ns, without padding stages.

Causes of the 3.202 ns
----------------------

The worst register is ungated, so its floor is 2.23 ns at the default width (2.50 less the gate's 0.27 ns), and the path is 0.97 ns over it. By share: the builder's top tree takes 0.37 ns more than the floor's trunk (1.743 ns against 1.37 ns) although it covers only two thirds of the distance, because its root stands 816 um from the pin, its levels go south-west and back, four of its seven stages have a fan-out of one, all of them ``sg13g2_buf_4`` or ``sg13g2_buf_8``, and its wires are 0.20 um wide. The second tree and leaf take 0.31 ns more than three levels of fan-out 8 (0.837 against 0.53 ns), almost all of it the two fan-out-one buffers at levels 9 and 10 (0.322 ns on 20 um of wire). They only delay this ungated group, in line with the deepest gated groups, such as those behind channel 0's FFT stage-1 and stage-2 gates (2,087 and 1,063 registers on 7 and 6 levels). The two top-tree leaves in series take 0.25 ns more than a region root (0.485 against 0.23 ns) on nets of 673 and 1,384 um, where the worst slew (0.257 ns) is. The port net takes 0.04 ns (0.138 against 0.10 ns). Distance is not the cause: the farthest registers arrive at 2.81 ns, about 0.4 ns before the worst.

What was not checked
--------------------

* The fast corner and shift mode were not analysed, and the pre-route tree (``cts.def``) was not compared with the routed one.
* No OpenSTA path report is quoted, since its expanded launch-clock report stopped at ``STA-0232``. The stage figures are the same session's pin arrivals.
* The floor is a model from NLDM tables and wire formulas, not a circuit simulation or a trial tree. The 2W2S capacitances are estimated from the LEF and ``setRC.tcl``, not extracted, and the extracted per-micron resistance (1.05 ohm/um with vias) is well above ``setRC.tcl``'s, so the trunk figure may be 0.1 to 0.2 ns low.
* The budget has not been tried in a tree. The levers are untested.
