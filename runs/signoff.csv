name,figure,value
bbrx,bench_symbol_cycles,1280
bbrx,cell_area_um2,1.79278e+06
bbrx,core_area_um2,3.08594e+06
bbrx,die_area_um2,3.16487e+06
bbrx,excepted_endpoints,31714
bbrx,exceptions,12
bbrx,hold_slack_ns,0.042532
bbrx,max_delays_ns,6.25
bbrx,period_ns,6.25
bbrx,power_mw,53.2964
bbrx,setup_slack_ns,0.050356
bbrx,synth_cells,75412
bbrx,timed_endpoints,97913
bbrx,wire_length_um,4.54283e+06
