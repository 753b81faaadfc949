name,figure,value
slice_bank,bench_bank_write_stalls,0
slice_bank,bench_dec_cycles_per_word,1
slice_bank,bench_first_word_cycles,7
slice_bank,bench_idle_end_ns,22753
slice_bank,bench_idle_start_ns,253
slice_bank,bench_partial_end_ns,113420
slice_bank,bench_partial_start_ns,60305
slice_bank,bench_port_words_lost,0
slice_bank,bench_release_cycles,9
slice_bank,cell_area_um2,440259
slice_bank,core_area_um2,878808
slice_bank,die_area_um2,895036
slice_bank,excepted_endpoints,0
slice_bank,exceptions,8
slice_bank,hold_slack_ns,-0.041438
slice_bank,period_ns,7.5
slice_bank,power_mw,13.1206
slice_bank,setup_slack_ns,-0.347346
slice_bank,synth_cells,14143
slice_bank,timed_endpoints,24246
slice_bank,wire_length_um,1.36858e+06
