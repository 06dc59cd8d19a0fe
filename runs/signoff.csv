name,figure,value
sabie_fca,bench_hit_beats_per_kcycle,1000
sabie_fca,bench_snoop_cycles,7
sabie_fca,bench_window_end_ns,18928
sabie_fca,bench_window_start_ns,333
sabie_fca,cell_area_um2,16130.6
sabie_fca,core_area_um2,50625.4
sabie_fca,die_area_um2,51610.4
sabie_fca,excepted_endpoints,4020
sabie_fca,exceptions,10
sabie_fca,hold_slack_ns,0.001991
sabie_fca,max_delays_ns,63.7911
sabie_fca,period_ns,1
sabie_fca,power_mw,99.3617
sabie_fca,setup_slack_ns,0.006125
sabie_fca,synth_cells,90944
sabie_fca,timed_endpoints,126498
sabie_fca,wire_length_um,784606
sabie_fca_swfence,bench_hit_beats_per_kcycle,1000
sabie_fca_swfence,bench_snoop_cycles,7
sabie_fca_swfence,bench_window_end_ns,18928
sabie_fca_swfence,bench_window_start_ns,333
sabie_fca_swfence,cell_area_um2,16342.6
sabie_fca_swfence,core_area_um2,50625.4
sabie_fca_swfence,die_area_um2,51610.4
sabie_fca_swfence,excepted_endpoints,4056
sabie_fca_swfence,exceptions,12
sabie_fca_swfence,hold_slack_ns,0.00161
sabie_fca_swfence,max_delays_ns,76.0166
sabie_fca_swfence,period_ns,1
sabie_fca_swfence,power_mw,99.5057
sabie_fca_swfence,setup_slack_ns,0.00458
sabie_fca_swfence,synth_cells,90937
sabie_fca_swfence,timed_endpoints,127070
sabie_fca_swfence,wire_length_um,816970
