source [file join [file dirname [info script]] load.tcl]

# REGISTER-PATH SETUP SLACK
# The distribution of setup slack at the data pins of the registers clocked by clk, at SS, on a level's final
# database with its own slow extraction: the figure against which the spare cells' reach is judged. Only
# the functional data pins (D) count, not the scan inputs; untimed pins are left out and counted.
load_stage $::env(STAGE_INPUT) 1
read_spef -corner slow [file dirname $::env(STAGE_INPUT)]/${level}_slow.spef

set slacks {}
set untimed 0
foreach pin [all_registers -clock [get_clocks clk] -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} {
    incr untimed
    continue
  }
  lappend slacks $slack
}
if {[llength $slacks] < 100} {
  error "only [llength $slacks] timed register data pins"
}
set slacks [lsort -real $slacks]
proc quantile {values fraction} {
  return [lindex $values [expr {int(floor($fraction * ([llength $values] - 1)))}]]
}
set channel [open $stage_dir/register_slack.txt w]
puts $channel "database $::env(STAGE_INPUT)"
puts $channel "register_data_pins_timed [llength $slacks]"
puts $channel "register_data_pins_untimed $untimed"
foreach {name fraction} {worst 0.0 p10 0.10 p25 0.25 median 0.5} {
  puts $channel [format "setup_slack_%s_ps %.1f" $name [quantile $slacks $fraction]]
}
close $channel
