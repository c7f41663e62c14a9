source [file join [file dirname [info script]] load.tcl]
source $flow_dir/config_metal_eco.tcl

# SCRATCH SESSION
# Only the change's nets are regular here; every other wire in the window is held as special wiring, so the
# router can neither move nor reroute it. The change keeps to M2 to M4, pins on M1.
read_lefs
read_def $::env(SCRATCH_DEF)
set_routing_layers -signal $metal_eco(layers)

global_route -verbose
detailed_route -output_drc $stage_dir/scratch_drc.rpt -bottom_routing_layer [lindex [split $metal_eco(layers) -] 0] \
  -top_routing_layer [lindex [split $metal_eco(layers) -] 1] -verbose 1
run_hook after_detailed_route
write_def $::env(ROUTED_DEF)
