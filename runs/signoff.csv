name,figure,value
rfseq,bench_channel_msps,10
rfseq,bench_latency_cycles,24
rfseq,cell_area_um2,407013
rfseq,computed_power_mw,23.2069
rfseq,core_area_um2,6.78906e+06
rfseq,die_area_um2,6.9008e+06
rfseq,excepted_endpoints,6020
rfseq,exceptions,12
rfseq,hold_slack_ns,0.092991
rfseq,latency_spread_cycles,0
rfseq,max_delays_ns,12.5
rfseq,period_ns,12.5
rfseq,power_mw,73.2069
rfseq,setup_slack_ns,0.773873
rfseq,synth_cells,26798
rfseq,timed_endpoints,36454
rfseq,wire_length_um,3.46545e+06
rfseq_mute,bench_channel_msps,10
rfseq_mute,bench_latency_cycles,24
rfseq_mute,cell_area_um2,407013
rfseq_mute,computed_power_mw,23.2532
rfseq_mute,core_area_um2,6.78906e+06
rfseq_mute,die_area_um2,6.9008e+06
rfseq_mute,excepted_endpoints,6052
rfseq_mute,exceptions,12
rfseq_mute,hold_slack_ns,0.094608
rfseq_mute,latency_spread_cycles,0
rfseq_mute,max_delays_ns,12.5
rfseq_mute,period_ns,12.5
rfseq_mute,power_mw,73.2532
rfseq_mute,setup_slack_ns,0.771329
rfseq_mute,synth_cells,27070
rfseq_mute,timed_endpoints,36470
rfseq_mute,wire_length_um,3.48404e+06
rfseq_qual,bench_channel_msps,10
rfseq_qual,bench_latency_cycles,24
rfseq_qual,cell_area_um2,407653
rfseq_qual,computed_power_mw,23.2087
rfseq_qual,core_area_um2,6.78906e+06
rfseq_qual,die_area_um2,6.9008e+06
rfseq_qual,excepted_endpoints,6020
rfseq_qual,exceptions,12
rfseq_qual,hold_slack_ns,0.072872
rfseq_qual,latency_spread_cycles,0
rfseq_qual,max_delays_ns,12.5
rfseq_qual,period_ns,12.5
rfseq_qual,power_mw,73.2087
rfseq_qual,setup_slack_ns,0.77288
rfseq_qual,synth_cells,26798
rfseq_qual,timed_endpoints,36454
rfseq_qual,wire_length_um,3.46658e+06
rfseq_qual_mute,bench_channel_msps,10
rfseq_qual_mute,bench_latency_cycles,24
rfseq_qual_mute,cell_area_um2,407653
rfseq_qual_mute,computed_power_mw,23.2559
rfseq_qual_mute,core_area_um2,6.78906e+06
rfseq_qual_mute,die_area_um2,6.9008e+06
rfseq_qual_mute,excepted_endpoints,6052
rfseq_qual_mute,exceptions,12
rfseq_qual_mute,hold_slack_ns,0.074489
rfseq_qual_mute,latency_spread_cycles,0
rfseq_qual_mute,max_delays_ns,12.5
rfseq_qual_mute,period_ns,12.5
rfseq_qual_mute,power_mw,73.2559
rfseq_qual_mute,setup_slack_ns,0.768313
rfseq_qual_mute,synth_cells,27070
rfseq_qual_mute,timed_endpoints,36470
rfseq_qual_mute,wire_length_um,3.48537e+06
