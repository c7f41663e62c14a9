name,figure,value
mme_bank,bench_read_latency_cycles,9
mme_bank,bench_requests_per_cycle,3.999
mme_bank,cell_area_um2,3446.61
mme_bank,core_area_um2,10949.5
mme_bank,die_area_um2,11154.7
mme_bank,excepted_endpoints,0
mme_bank,exceptions,2
mme_bank,hold_slack_ns,0.010069
mme_bank,period_ns,1.25
mme_bank,power_mw,24.8095
mme_bank,setup_slack_ns,0.037155
mme_bank,synth_cells,19567
mme_bank,timed_endpoints,20068
mme_bank,wire_length_um,194441
