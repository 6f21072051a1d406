name,figure,value
rfseq,bench_channel_msps,10
rfseq,bench_latency_cycles,24
rfseq,cell_area_um2,403133
rfseq,core_area_um2,6.78906e+06
rfseq,die_area_um2,6.9008e+06
rfseq,excepted_endpoints,5958
rfseq,exceptions,12
rfseq,hold_slack_ns,0.059469
rfseq,latency_spread_cycles,0
rfseq,max_delays_ns,12.5
rfseq,period_ns,12.5
rfseq,power_mw,116.073
rfseq,setup_slack_ns,0.553888
rfseq,synth_cells,27126
rfseq,timed_endpoints,36175
rfseq,wire_length_um,3.47666e+06
rfseq_qual,bench_channel_msps,10
rfseq_qual,bench_latency_cycles,24
rfseq_qual,cell_area_um2,404269
rfseq_qual,core_area_um2,6.78906e+06
rfseq_qual,die_area_um2,6.9008e+06
rfseq_qual,excepted_endpoints,5958
rfseq_qual,exceptions,12
rfseq_qual,hold_slack_ns,0.039791
rfseq_qual,latency_spread_cycles,0
rfseq_qual,max_delays_ns,12.5
rfseq_qual,period_ns,12.5
rfseq_qual,power_mw,116.079
rfseq_qual,setup_slack_ns,0.553426
rfseq_qual,synth_cells,27126
rfseq_qual,timed_endpoints,36175
rfseq_qual,wire_length_um,3.47914e+06
