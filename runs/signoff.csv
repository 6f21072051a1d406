name,figure,value
rfseq,bench_channel_msps,10
rfseq,bench_latency_cycles,24
rfseq,cell_area_um2,410801
rfseq,core_area_um2,6.78906e+06
rfseq,die_area_um2,6.9008e+06
rfseq,excepted_endpoints,5958
rfseq,exceptions,12
rfseq,hold_slack_ns,0.07547
rfseq,latency_spread_cycles,0
rfseq,max_delays_ns,12.5
rfseq,period_ns,12.5
rfseq,power_mw,116.87
rfseq,setup_slack_ns,0.859113
rfseq,synth_cells,27126
rfseq,timed_endpoints,36175
rfseq,wire_length_um,3.4813e+06
