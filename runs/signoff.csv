name,figure,value
cagg_port,bench_line_rate_drops,0
cagg_port,bench_release_cycles_per_kiloframe,2998
cagg_port,bench_single_port_cycles_per_kiloframe,2921
cagg_port,cell_area_um2,3468.19
cagg_port,core_area_um2,6905.09
cagg_port,die_area_um2,7348.32
cagg_port,excepted_endpoints,2914
cagg_port,exceptions,25
cagg_port,hold_slack_ns,0.006115
cagg_port,max_delays_ns,1.85333
cagg_port,period_ns,0.853333
cagg_port,power_mw,17.689
cagg_port,setup_slack_ns,0.051162
cagg_port,synth_cells,21857
cagg_port,timed_endpoints,16940
cagg_port,wire_length_um,124398
