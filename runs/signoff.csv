name,figure,value
bandicoot_aln,bench_cycles_per_field,16384
bandicoot_aln,bench_hot_run_cycles,2304
bandicoot_aln,cell_area_um2,10447.8
bandicoot_aln,core_area_um2,26558.9
bandicoot_aln,die_area_um2,28022.8
bandicoot_aln,excepted_endpoints,336
bandicoot_aln,exceptions,16
bandicoot_aln,hold_slack_ns,0.00507
bandicoot_aln,max_delays_ns,12.5
bandicoot_aln,period_ns,1
bandicoot_aln,power_mw,73.775
bandicoot_aln,setup_slack_ns,0.034159
bandicoot_aln,synth_cells,72028
bandicoot_aln,timed_endpoints,49434
bandicoot_aln,wire_length_um,410398
