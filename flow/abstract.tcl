source [file join [file dirname [info script]] load.tcl]

# One corner a session: with several loaded, every view would get the slow clock-to-output
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $::env(STAGE_INPUT)
set routed_dir [file dirname $::env(STAGE_INPUT)]

# Views are written without the port drivers, which write_timing_model would count into every arc
# and with scan_en free, so that each view carries the arcs of both modes
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Views with scan_en held, written elsewhere for comparison only
if {[info exists ::env(VIEW_SCAN_EN)]} {
  set_case_analysis $::env(VIEW_SCAN_EN) [get_ports scan_en]
}
set_propagated_clock [all_clocks]
read_spef -corner $corner $routed_dir/${level}_$corner.spef

report_to view_$corner.rpt report_clock_latency

# The registers' mean arrival is the figure that the top, and the chip, balance to
source $flow_dir/clock.tcl
check_sram_clocks
file delete $stage_dir/sram_clock_$corner.rpt
lassign [report_sram_clock_arrival $corner sram_clock_$corner.rpt] earliest mean latest
set channel [open $stage_dir/register_arrival_$corner.txt w]
puts $channel [format "mean %.2f ps\nearliest %.2f ps\nlatest %.2f ps" $mean $earliest $latest]
close $channel

write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level $stage_dir/${level}_$corner.lib

# The abstract closes every layer that the partition uses, so the top crosses it on M6 and M7 only
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}
