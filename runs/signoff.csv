name,figure,value
mme,bench_read_latency_cycles,9
mme,bench_requests_per_cycle,3.999
mme,cell_area_um2,6009.72
mme,core_area_um2,116347
mme,die_area_um2,117139
mme,excepted_endpoints,9658
mme,exceptions,19
mme,hold_slack_ns,0.006239
mme,max_delays_ns,1.25
mme,period_ns,1.25
mme,power_mw,216.963
mme,setup_slack_ns,0.048963
mme,synth_cells,27041
mme,timed_endpoints,34258
mme,wire_length_um,825657
mme_bank,bench_read_latency_cycles,9
mme_bank,bench_requests_per_cycle,3.999
mme_bank,cell_area_um2,3929.6
mme_bank,core_area_um2,11555.8
mme_bank,die_area_um2,11766.6
mme_bank,excepted_endpoints,0
mme_bank,exceptions,2
mme_bank,hold_slack_ns,0.007463
mme_bank,period_ns,1.25
mme_bank,power_mw,25.1129
mme_bank,setup_slack_ns,0.043313
mme_bank,synth_cells,22376
mme_bank,timed_endpoints,21868
mme_bank,wire_length_um,214840
