First whole sign-off run
========================

Run: ``signoff run signoff/bbrx.toml --out build/signoff-full`` on the routed layout and GDS of the flow scripts of commit d49c712 (RTL of 2de851b), 01:10 to 02:07, 57 minutes. Verdict SIGNOFF FAIL. Lines from its report.json::

    pass  lock design bench coverage mutants gatesim size equiv rtl structure crossings
    pass  placement macros grid corners sdc constrained exceptions goals
    fail  routing antenna power ir drc lvs parasitics   "nothing fails under the pending row ...: remove the row"
    open  slack       setup/func/slow_1p08V_125C -0.34418 ns, u_chan_est.job_second to u_chest.stage_data_q[56]; 23 of 33042 endpoints miss, by 2.739 ns in all
    open  clocks      slew/func/typ_1p20V_25C 168.86 ps (at most 150), u_fftbuf.rd_data_q[24]/CLK; 1 of 15928 pins over
    open  electrical  capacitance/func/slow_1p08V_125C 2 pins over; remap18014/Y 305.4 fF, rebuffer657/Y 303.7 fF (at most 300)
                      port_buffers: 31 ports meet logic with no buffer or pad between: ahb_haddr[0] ... and 26 more
    error record      runs/signoff.csv has no row for bbrx

Figures: lines 97.6%, branches 93.9%, mutants 96.7% (control 85.0%), logic cells 74,619, placed cells 102,520, utilization 71.3%, wire 4.75 m, router violations 0, DRC 0, IR drop 0.16% (1.91 mV), power 56.4 mW over the workload, setup slack -0.344 ns slow / +2.112 typical / +2.411 fast, hold +0.343 slow / +0.174 typical / +0.064 fast, clock latency 2.567 ns, skew 0.777 ns as sign-off counts it (the memories' early clock pins among the sinks), port skew 0.182 ns.

The seven checks that failed only on stale pending rows pass; those rows are gone. The setup miss comes from repairing on nominal extraction while sign-off reads 1.12 times the capacitance at the slow corner: the flow's own extracted timing met by +0.013 ns. A trial with a 0.35 ns setup margin reached only +0.030 ns in the flow and was not kept. The clock-pin slew is one read register that the tree builder put on a leaf buffer on the far side of ``u_fftbuf``. The AHB address-phase inputs feed the slave's decode directly, as the interface requires, and need an input buffer inserted by the flow. Not done in this run: the record row (the run was made without ``--record``).
