name,figure,value
mme,bench_read_latency_cycles,9
mme,bench_requests_per_cycle,3.999
mme,cell_area_um2,5851.11
mme,core_area_um2,110897
mme,die_area_um2,111670
mme,excepted_endpoints,9648
mme,exceptions,13
mme,hold_slack_ns,0.01024
mme,max_delays_ns,1.25
mme,period_ns,1.25
mme,power_mw,214.331
mme,setup_slack_ns,0.080079
mme,synth_cells,27455
mme,timed_endpoints,34134
mme,wire_length_um,800302
mme_bank,bench_read_latency_cycles,9
mme_bank,bench_requests_per_cycle,3.999
mme_bank,cell_area_um2,3446.61
mme_bank,core_area_um2,10949.5
mme_bank,die_area_um2,11154.7
mme_bank,excepted_endpoints,0
mme_bank,exceptions,2
mme_bank,hold_slack_ns,0.010069
mme_bank,period_ns,1.25
mme_bank,power_mw,24.8096
mme_bank,setup_slack_ns,0.037073
mme_bank,synth_cells,19567
mme_bank,timed_endpoints,20068
mme_bank,wire_length_um,194442
