name,figure,value
pcmp,bench_cycles,56219
pcmp,bench_fifo_overflows,0
pcmp,bench_throughput_pct,100
pcmp,cell_area_um2,536735
pcmp,core_area_um2,4.46269e+06
pcmp,die_area_um2,4.55508e+06
pcmp,excepted_endpoints,2420
pcmp,exceptions,24
pcmp,hold_slack_ns,0.085734
pcmp,max_delays_ns,12
pcmp,period_ns,12.121
pcmp,power_mw,110.08
pcmp,setup_slack_ns,1.147
pcmp,synth_cells,37419
pcmp,timed_endpoints,30481
pcmp,wire_length_um,2.63742e+06
