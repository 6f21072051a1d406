name,figure,value
rfseq,bench_channel_msps,10
rfseq,bench_latency_cycles,24
rfseq,cell_area_um2,417422
rfseq,computed_power_mw,24.1307
rfseq,core_area_um2,6.78906e+06
rfseq,die_area_um2,6.9008e+06
rfseq,excepted_endpoints,6050
rfseq,exceptions,12
rfseq,hold_slack_ns,0.06152
rfseq,latency_spread_cycles,0
rfseq,max_delays_ns,12.5
rfseq,period_ns,12.5
rfseq,power_mw,74.1307
rfseq,setup_slack_ns,1.30657
rfseq,synth_cells,27623
rfseq,timed_endpoints,36843
rfseq,wire_length_um,3.5897e+06
rfseq_qual,bench_channel_msps,10
rfseq_qual,bench_latency_cycles,24
rfseq_qual,cell_area_um2,418852
rfseq_qual,computed_power_mw,24.1432
rfseq_qual,core_area_um2,6.78906e+06
rfseq_qual,die_area_um2,6.9008e+06
rfseq_qual,excepted_endpoints,6050
rfseq_qual,exceptions,12
rfseq_qual,hold_slack_ns,0.052721
rfseq_qual,latency_spread_cycles,0
rfseq_qual,max_delays_ns,12.5
rfseq_qual,period_ns,12.5
rfseq_qual,power_mw,74.1432
rfseq_qual,setup_slack_ns,1.30471
rfseq_qual,synth_cells,27623
rfseq_qual,timed_endpoints,36843
rfseq_qual,wire_length_um,3.59606e+06
