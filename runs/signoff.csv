name,figure,value
dsirx,bench_bank_write_stalls,0
dsirx,bench_dec_cycles_per_word,1
dsirx,bench_first_word_cycles,7
dsirx,bench_idle_end_ns,22753
dsirx,bench_idle_start_ns,253
dsirx,bench_partial_end_ns,113420
dsirx,bench_partial_start_ns,60305
dsirx,bench_port_words_lost,0
dsirx,bench_release_cycles,9
dsirx,bench_workload_end_ns,78605
dsirx,bench_workload_start_ns,25655
dsirx,cell_area_um2,1.04e+06
dsirx,core_area_um2,6.58836e+06
dsirx,die_area_um2,6.68129e+06
dsirx,excepted_endpoints,2732
dsirx,exceptions,23
dsirx,hold_slack_ns,0.059523
dsirx,max_delays_ns,68.167
dsirx,period_ns,7.5
dsirx,power_mw,104.544
dsirx,setup_slack_ns,0.043356
dsirx,synth_cells,37741
dsirx,timed_endpoints,72173
dsirx,wire_length_um,3.60804e+06
slice_bank,bench_bank_write_stalls,0
slice_bank,bench_dec_cycles_per_word,1
slice_bank,bench_first_word_cycles,26
slice_bank,bench_idle_end_ns,22850
slice_bank,bench_idle_start_ns,350
slice_bank,bench_partial_end_ns,115610
slice_bank,bench_partial_start_ns,62578
slice_bank,bench_port_words_lost,0
slice_bank,bench_release_cycles,9
slice_bank,bench_workload_end_ns,78448
slice_bank,bench_workload_start_ns,25633
slice_bank,cell_area_um2,442891
slice_bank,core_area_um2,878808
slice_bank,die_area_um2,895036
slice_bank,excepted_endpoints,0
slice_bank,exceptions,8
slice_bank,hold_slack_ns,0.059322
slice_bank,period_ns,7.5
slice_bank,power_mw,12.7577
slice_bank,setup_slack_ns,0.14982
slice_bank,synth_cells,13969
slice_bank,timed_endpoints,24246
slice_bank,wire_length_um,1.38024e+06
