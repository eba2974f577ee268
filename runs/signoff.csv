name,figure,value
bandicoot_aln,bench_cycles_per_field,16384
bandicoot_aln,bench_hot_run_cycles,2304
bandicoot_aln,cell_area_um2,10456.9
bandicoot_aln,core_area_um2,26523.9
bandicoot_aln,die_area_um2,27986.6
bandicoot_aln,excepted_endpoints,336
bandicoot_aln,exceptions,16
bandicoot_aln,hold_slack_ns,0.003959
bandicoot_aln,max_delays_ns,12.5
bandicoot_aln,period_ns,1
bandicoot_aln,power_mw,73.9948
bandicoot_aln,setup_slack_ns,0.00025
bandicoot_aln,synth_cells,71913
bandicoot_aln,timed_endpoints,49446
bandicoot_aln,wire_length_um,413863
