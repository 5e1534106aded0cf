# Layout constraints with 3 ns more setup uncertainty on the core clock, which no placed path meets

source [file join [file dirname [info script]] .. .. .. constraints bbrx_flow.sdc]
set_clock_uncertainty -setup 3.0 [get_clocks clk_core]
