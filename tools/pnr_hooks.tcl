# ROUTING
# The router ends with DRT-9910 where its last passes leave markers at a crowded pin, and the flow went
# on with them. Its mender clears such knots in seconds; whatever it leaves stops the stage.
proc hook_after_detailed_route {} {
  set left [finish_route]
  puts "Markers left after finish_route: $left"
}

# TIMING AND REPAIR
# With timing(signoff_aim) set, the stages' timer reads crosstalk on long wires and the clock trunk as
# sign-off does, in every timing, repair and report after the constraints. The port budgets are absolute
# times, not shares of the period, so they stay as given. repair(area_per_period) is the percent of area
# that setup repair may spend for 1% of the period.
proc hook_after_load {} {
  if {[info exists ::timing(signoff_aim)] && $::timing(signoff_aim)} {
    set_signoff_aim -ports 0
  }
  if {[info exists ::repair(area_per_period)]} {
    set_opt_config -area_per_period $::repair(area_per_period)
  }
}
