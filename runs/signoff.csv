name,figure,value
mme,bench_read_latency_cycles,9
mme,bench_requests_per_cycle,3.999
mme,cell_area_um2,5932.19
mme,core_area_um2,116347
mme,die_area_um2,117139
mme,excepted_endpoints,9658
mme,exceptions,19
mme,hold_slack_ns,0.010682
mme,max_delays_ns,1.111
mme,period_ns,1.111
mme,power_mw,159.156
mme,setup_slack_ns,0.002244
mme,synth_cells,27138
mme,timed_endpoints,34266
mme,wire_length_um,824793
mme_bank,bench_read_latency_cycles,9
mme_bank,bench_requests_per_cycle,3.999
mme_bank,cell_area_um2,3889.74
mme_bank,core_area_um2,11555.8
mme_bank,die_area_um2,11766.6
mme_bank,excepted_endpoints,0
mme_bank,exceptions,2
mme_bank,hold_slack_ns,0.007387
mme_bank,period_ns,1.111
mme_bank,power_mw,17.716
mme_bank,setup_slack_ns,0.030775
mme_bank,synth_cells,22380
mme_bank,timed_endpoints,21876
mme_bank,wire_length_um,222314
