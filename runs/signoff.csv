name,figure,value
mme,bench_read_latency_cycles,9
mme,bench_requests_per_cycle,3.999
mme,cell_area_um2,5844.41
mme,core_area_um2,116347
mme,die_area_um2,117139
mme,excepted_endpoints,16448
mme,exceptions,21
mme,hold_slack_ns,0.009973
mme,max_delays_ns,1.111
mme,period_ns,1.111
mme,power_mw,159.082
mme,setup_slack_ns,0.010025
mme,synth_cells,26962
mme,timed_endpoints,40988
mme,wire_length_um,793707
mme_bank,bench_read_latency_cycles,9
mme_bank,bench_requests_per_cycle,3.999
mme_bank,cell_area_um2,3908.36
mme_bank,core_area_um2,11555.8
mme_bank,die_area_um2,11766.6
mme_bank,excepted_endpoints,0
mme_bank,exceptions,1
mme_bank,hold_slack_ns,0.006741
mme_bank,period_ns,1.111
mme_bank,power_mw,17.737
mme_bank,setup_slack_ns,0.03236
mme_bank,synth_cells,22380
mme_bank,timed_endpoints,27063
mme_bank,wire_length_um,222355
