name,figure,value
pcmp,bench_cycles,56636
pcmp,bench_fifo_overflows,0
pcmp,bench_throughput_pct,100
pcmp,cell_area_um2,575646
pcmp,core_area_um2,4.46269e+06
pcmp,die_area_um2,4.55508e+06
pcmp,excepted_endpoints,2838
pcmp,exceptions,24
pcmp,hold_slack_ns,0.106147
pcmp,max_delays_ns,12
pcmp,period_ns,12.121
pcmp,power_mw,115.346
pcmp,setup_slack_ns,0.842509
pcmp,synth_cells,38285
pcmp,timed_endpoints,35110
pcmp,wire_length_um,2.78267e+06
pcmp_2,bench_cycles,56712
pcmp_2,bench_fifo_overflows,0
pcmp_2,bench_throughput_pct,100
pcmp_2,cell_area_um2,588244
pcmp_2,core_area_um2,4.46269e+06
pcmp_2,die_area_um2,4.55508e+06
pcmp_2,excepted_endpoints,2952
pcmp_2,exceptions,24
pcmp_2,hold_slack_ns,0.042139
pcmp_2,max_delays_ns,12
pcmp_2,period_ns,12.121
pcmp_2,power_mw,93.5386
pcmp_2,setup_slack_ns,1.27655
pcmp_2,synth_cells,39362
pcmp_2,timed_endpoints,36097
pcmp_2,wire_length_um,2.69989e+06
pcmp_3,bench_cycles,56712
pcmp_3,bench_fifo_overflows,0
pcmp_3,bench_throughput_pct,100
pcmp_3,cell_area_um2,588773
pcmp_3,core_area_um2,3.52918e+06
pcmp_3,die_area_um2,3.61139e+06
pcmp_3,excepted_endpoints,2964
pcmp_3,exceptions,24
pcmp_3,hold_slack_ns,0.073029
pcmp_3,max_delays_ns,12
pcmp_3,period_ns,12.121
pcmp_3,power_mw,94.8024
pcmp_3,setup_slack_ns,0.646648
pcmp_3,synth_cells,39362
pcmp_3,timed_endpoints,36173
pcmp_3,wire_length_um,2.94197e+06
pcmp_eco1,bench_cycles,56712
pcmp_eco1,bench_fifo_overflows,0
pcmp_eco1,bench_throughput_pct,100
pcmp_eco1,cell_area_um2,591701
pcmp_eco1,core_area_um2,4.46269e+06
pcmp_eco1,die_area_um2,4.55508e+06
pcmp_eco1,excepted_endpoints,2982
pcmp_eco1,exceptions,24
pcmp_eco1,hold_slack_ns,0.093708
pcmp_eco1,max_delays_ns,12
pcmp_eco1,period_ns,12.121
pcmp_eco1,power_mw,115.883
pcmp_eco1,setup_slack_ns,0.351786
pcmp_eco1,synth_cells,39119
pcmp_eco1,timed_endpoints,36105
pcmp_eco1,wire_length_um,2.87746e+06
pcmp_eco2,bench_cycles,56712
pcmp_eco2,bench_fifo_overflows,0
pcmp_eco2,bench_throughput_pct,100
pcmp_eco2,cell_area_um2,592092
pcmp_eco2,core_area_um2,4.46269e+06
pcmp_eco2,die_area_um2,4.55508e+06
pcmp_eco2,excepted_endpoints,2982
pcmp_eco2,exceptions,24
pcmp_eco2,hold_slack_ns,0.093627
pcmp_eco2,max_delays_ns,12
pcmp_eco2,period_ns,12.121
pcmp_eco2,power_mw,115.887
pcmp_eco2,setup_slack_ns,0.34052
pcmp_eco2,synth_cells,39010
pcmp_eco2,timed_endpoints,36105
pcmp_eco2,wire_length_um,2.88584e+06
pcmp_eco3,bench_cycles,56712
pcmp_eco3,bench_fifo_overflows,0
pcmp_eco3,bench_throughput_pct,100
pcmp_eco3,cell_area_um2,591911
pcmp_eco3,core_area_um2,4.46269e+06
pcmp_eco3,die_area_um2,4.55508e+06
pcmp_eco3,excepted_endpoints,2982
pcmp_eco3,exceptions,24
pcmp_eco3,hold_slack_ns,0.106641
pcmp_eco3,max_delays_ns,12
pcmp_eco3,period_ns,12.121
pcmp_eco3,power_mw,115.91
pcmp_eco3,setup_slack_ns,0.777498
pcmp_eco3,synth_cells,39010
pcmp_eco3,timed_endpoints,36105
pcmp_eco3,wire_length_um,2.89569e+06
