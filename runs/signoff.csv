name,figure,value
ilex_bank,bench_bisnp_miss_latency_cycles,9
ilex_bank,bench_ops_per_cycle,1.99
ilex_bank,cell_area_um2,9297.51
ilex_bank,core_area_um2,22221.3
ilex_bank,die_area_um2,22902
ilex_bank,excepted_endpoints,0
ilex_bank,exceptions,2
ilex_bank,hold_slack_ns,0.010884
ilex_bank,period_ns,0.952
ilex_bank,power_mw,73.6204
ilex_bank,setup_slack_ns,0.02911
ilex_bank,synth_cells,48329
ilex_bank,timed_endpoints,46840
ilex_bank,wire_length_um,537539
ilex_dir,bench_bisnp_miss_latency_cycles,9
ilex_dir,bench_ops_per_cycle,1.99
ilex_dir,cell_area_um2,11916.7
ilex_dir,core_area_um2,169432
ilex_dir,die_area_um2,169432
ilex_dir,excepted_endpoints,676
ilex_dir,exceptions,14
ilex_dir,hold_slack_ns,0.008833
ilex_dir,max_delays_ns,0.952
ilex_dir,period_ns,0.952
ilex_dir,power_mw,330.068
ilex_dir,setup_slack_ns,0.009763
ilex_dir,synth_cells,38671
ilex_dir,timed_endpoints,90132
ilex_dir,wire_length_um,1.68301e+06
ilex_snoop,bench_bisnp_miss_latency_cycles,9
ilex_snoop,bench_ops_per_cycle,1.99
ilex_snoop,cell_area_um2,6093.32
ilex_snoop,core_area_um2,13138.8
ilex_snoop,die_area_um2,13723.4
ilex_snoop,excepted_endpoints,0
ilex_snoop,exceptions,2
ilex_snoop,hold_slack_ns,0.012507
ilex_snoop,period_ns,0.952
ilex_snoop,power_mw,21.6716
ilex_snoop,setup_slack_ns,0.031402
ilex_snoop,synth_cells,25289
ilex_snoop,timed_endpoints,42186
ilex_snoop,wire_length_um,286867
