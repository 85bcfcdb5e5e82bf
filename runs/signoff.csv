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
