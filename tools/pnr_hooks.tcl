# ROUTING
# The router ends with DRT-9910 where its last passes leave markers at a crowded pin, and the flow went
# on with them. Its mender clears such knots in seconds; whatever it leaves stops the stage.
proc hook_after_detailed_route {} {
  set left [finish_route]
  puts "Markers left after finish_route: $left"
}
