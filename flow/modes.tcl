# MODE CONSTRAINTS
# A mode is read from a clean state. Port delays, the exceptions that start or end at a port or a register,
# the clocks with every exception that names them, and case analysis on the ports go first. Read over the
# functional mode with only the port delays gone, shift kept the functional exceptions on the reset pins.
proc read_mode_constraints {mode} {
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  unset_path_exceptions -from [all_inputs]
  unset_path_exceptions -from [all_registers]
  unset_path_exceptions -to [all_outputs]
  unset_path_exceptions -to [all_registers]
  unset_path_exceptions -to [partition_inputs]
  delete_clock -all
  unset_case_analysis [all_inputs]
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC)
  apply_guard_bands
  set_propagated_clock [all_clocks]
}

# Input pins of the hardened partitions, where the top's functional constraints end a false path that shift
# must not keep
proc partition_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins -quiet -filter "direction == input" -of_objects [get_cells [$inst getName]]]
    }
  }
  return $pins
}

# GUARD BANDS
# The stages' extraction reads some classes of path faster than sign-off's does on the same layout. Their
# capture registers get the measured gap as extra setup uncertainty in the stages alone, so that repair
# closes them against it; sign-off reads the constraints as they are.
proc apply_guard_bands {} {
  # Output budgets that the stages hold tighter than the specification's, in the functional mode only
  set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
  if {[info exists ::timing(output_budget)] && $mode eq "func"} {
    foreach {pattern budget} $::timing(output_budget) {
      set ports [get_ports -quiet $pattern]
      if {![llength $ports]} {
        error "output budget $pattern matches no port"
      }
      set_output_delay {*}[at_mean_arrival clk] -max $budget $ports
    }
  }
  if {![info exists ::timing(setup_guard)]} {
    return
  }
  foreach {pattern guard} $::timing(setup_guard) {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      error "setup guard band $pattern matches no pin"
    }
    set_clock_uncertainty -setup [expr {$::timing(setup_uncertainty) + $guard}] $pins
  }
}
