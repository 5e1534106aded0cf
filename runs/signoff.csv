name,figure,value
bbrx,bench_symbol_cycles,1280
bbrx,cell_area_um2,1.90846e+06
bbrx,core_area_um2,3.08594e+06
bbrx,die_area_um2,3.16487e+06
bbrx,excepted_endpoints,31716
bbrx,exceptions,12
bbrx,hold_slack_ns,0.073772
bbrx,max_delays_ns,6.25
bbrx,period_ns,6.25
bbrx,power_mw,62.7248
bbrx,setup_slack_ns,0.300851
bbrx,synth_cells,75241
bbrx,timed_endpoints,98555
bbrx,wire_length_um,4.5372e+06
bbrx_2ch,bench_symbol_cycles,1280
bbrx_2ch,cell_area_um2,3.73892e+06
bbrx_2ch,core_area_um2,6.16172e+06
bbrx_2ch,die_area_um2,6.27302e+06
bbrx_2ch,excepted_endpoints,62950
bbrx_2ch,exceptions,12
bbrx_2ch,hold_slack_ns,0.07348
bbrx_2ch,max_delays_ns,6.25
bbrx_2ch,period_ns,6.25
bbrx_2ch,power_mw,127.349
bbrx_2ch,setup_slack_ns,0.15489
bbrx_2ch,synth_cells,155296
bbrx_2ch,timed_endpoints,195127
bbrx_2ch,wire_length_um,9.88141e+06
bbrx_eco,bench_symbol_cycles,1280
bbrx_eco,cell_area_um2,1.79916e+06
bbrx_eco,core_area_um2,3.08594e+06
bbrx_eco,die_area_um2,3.16487e+06
bbrx_eco,excepted_endpoints,31714
bbrx_eco,exceptions,12
bbrx_eco,hold_slack_ns,0.042532
bbrx_eco,max_delays_ns,6.25
bbrx_eco,period_ns,6.25
bbrx_eco,power_mw,53.2978
bbrx_eco,setup_slack_ns,0.050356
bbrx_eco,synth_cells,75717
bbrx_eco,timed_endpoints,97913
bbrx_eco,wire_length_um,4.57362e+06
