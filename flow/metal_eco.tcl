source [file join [file dirname [info script]] load.tcl]
source $flow_dir/config_metal_eco.tcl

# FINAL SESSION OF THE METAL-ONLY ECO
# Reads a routed top from DEF: the spliced change (PART final) or the base that it starts from (PART start),
# extracts it as the stages do and times it. Only the final part writes the database and netlists.
set part $::env(PART)
read_libraries
read_lefs
read_def $::env(METAL_ECO_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]

# WIRING
# Opens, dead ends and rings by metal alone, then the router's rules over the whole die
if {[set faults [check_wiring -verbose]] > 0} {
  error "$faults wiring faults"
}
if {$part eq "final"} {
  check_routing
}

# PARASITICS
extract_parasitics -ext_model_file $::setup(platform)/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $stage_dir/${part}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/${part}_$corner.spef
}

# CLOCK ARRIVAL AT THE LEAVES THAT GAIN SINKS
# Every sink of each leaf named: the latest rising arrival over the corners (the slow one), the earliest (the
# fast one) and the largest slew
set channel [open $stage_dir/arrivals_$part.txt w]
puts $channel "net pin latest_ps earliest_ps slew_ps"
foreach name $metal_eco(leaves) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clock leaf $name is not in the layout"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set values [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
      [get_property $pin slew_max]]
    puts $channel "$name [get_full_name $pin] [join [lmap value $values {format %.2f $value}]]"
  }
}
close $channel

# TIMING
foreach mode {func shift} {
  read_mode_constraints $mode
  report_to timing_${part}.rpt report_worst_slack -max
  report_to timing_${part}.rpt report_worst_slack -min
  report_to timing_${part}.rpt report_tns
  report_to timing_${part}.rpt report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout}
  report_to timing_${part}.rpt report_checks -path_delay min -group_path_count 3
  report_to timing_${part}.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
  set channel [open $stage_dir/summary_${part}_$mode.txt w]
  puts $channel [format "setup_wns_ps %.1f" [worst_slack -max]]
  puts $channel [format "hold_wns_ps %.1f" [worst_slack -min]]
  close $channel
}
read_mode_constraints func
report_to clock_${part}.rpt report_clock_skew

# The paths through the change, in the functional mode
if {$part eq "final"} {
  foreach pin $metal_eco(through) {
    report_to change_paths.rpt report_checks -path_delay max -through [get_pins $pin] -fields {slew capacitance}
    report_to change_paths.rpt report_checks -path_delay min -through [get_pins $pin] -fields {slew capacitance}
  }
}

# RESULTS
if {$part eq "final"} {
  write_db $stage_dir/eco.odb
  write_def $stage_dir/$level.def
  write_verilog $stage_dir/$level.v
  write_verilog -include_pwr_gnd $stage_dir/${level}_power.v
  write_sdc $stage_dir/$level.sdc
  foreach corner {slow typical fast} {
    file copy -force $stage_dir/final_$corner.spef $stage_dir/${level}_$corner.spef
  }
  report_to area.rpt report_design_area
  report_summary metal_eco
}
