source [file join [file dirname [info script]] load.tcl]

# ROUTED DATABASE
# Read as sign-off reads it: parasitics first, then the constraints with the built tree, so that the port
# budgets are written against the mean clock arrival of the final layout.
read_libraries
read_db $::env(STAGE_INPUT)
set routed_dir [file dirname $::env(STAGE_INPUT)]
foreach corner {slow fast} {
  read_spef -corner $corner $routed_dir/${level}_$corner.spef
}

# MODE CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(SDC_OUT)
