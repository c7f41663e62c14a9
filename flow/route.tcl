source [file join [file dirname [info script]] load.tcl]
source $flow_dir/clock.tcl

load_stage $::env(STAGE_INPUT) 1
set_routing_layers -signal $layers(signal) -clock $layers(clock)

# GLOBAL ROUTE
# Without -allow_congestion an overflow stops the stage here, ahead of detailed routing
global_route -verbose -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_to timing_global.rpt report_worst_slack -max
report_to timing_global.rpt report_worst_slack -min
report_to timing_global.rpt report_tns

# Routed wires came out with slews over the limit where the placement estimate had none
if {$route(repair_design)} {
  repair_design -slew_margin $route(slew_margin) -cap_margin $route(cap_margin)
}

# CLOCK BALANCE
# Routed, the trunk comes out later than the placement estimate that the tree stage balanced it with
if {[info exists ::env(BLOCK_LEF)]} {
  balance_trunk global_routing
}

repair_timing -setup -setup_margin $route(setup_margin)
repair_hold $route(hold_margin)
detailed_placement
check_placement

# FILL
# Before detailed routing, so that the router sees the decaps
filler_placement $::setup(fill_cells)
global_connect

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -top_routing_layer $layers(top) -verbose 1
run_hook after_detailed_route
check_routing

# RESULTS
# The database and DEF are written before extraction
save_stage route 0
write_def $stage_dir/$level.def
write_verilog $stage_dir/$level.v
write_verilog -include_pwr_gnd $stage_dir/${level}_power.v
write_sdc $stage_dir/$level.sdc

# PARASITICS AND FINAL TIMING
# The kit has one set of extraction rules, so every corner reads the same parasitics
extract_parasitics -ext_model_file $::setup(platform)/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $stage_dir/${level}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/${level}_$corner.spef
}
report_to timing.rpt report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
report_to timing.rpt report_checks -path_delay min -group_path_count 5
report_to timing.rpt report_tns
report_to timing.rpt report_worst_slack -max
report_to timing.rpt report_worst_slack -min
report_to timing.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
report_to clock.rpt report_clock_skew
report_to area.rpt report_design_area
report_summary route
