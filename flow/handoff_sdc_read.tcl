# A fresh session with the hand-off's own files: its set-up lists, netlist and, at the top, the partition's
# abstract and views. Both corners are loaded, because the written driving cells name the slow library.
set level $::env(LEVEL)
set handoff $::env(HANDOFF)
source $handoff/setup/cells.tcl

# LIBRARIES AND NETLIST
read_lef $setup(tech_lef)
foreach lef [concat $setup(cell_lef) $setup(macro_lef)] {
  read_lef $lef
}
if {$level eq "mme"} {
  read_lef $handoff/mme_bank/mme_bank.lef
}

define_corners slow fast
array set cell_libs [list slow $setup(lib_ss) fast $setup(lib_ff)]
foreach corner {slow fast} {
  foreach lib [concat $cell_libs($corner) $setup(macro_lib)] {
    read_liberty -corner $corner $lib
  }
  if {$level eq "mme"} {
    read_liberty -corner $corner $handoff/mme_bank/mme_bank_$corner.lib
  }
}
read_verilog $handoff/$level/$level.v
link_design $level

# READ-BACK
# The written constraints must stand alone. A constraint that matches nothing is only a warning to the
# reader, so any warning fails here too.
set sdc $handoff/$level/$level.$::env(MODE).sdc
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\s} $text]} {
  puts "read-back: $sdc sources another file"
  exit 1
}

set messages ""
with_output_to_variable messages {
  set ::failed [catch {read_sdc $::sdc} ::error]
}
puts -nonewline $messages
if {$failed || [regexp {WARNING|ERROR} $messages]} {
  puts "read-back: $sdc failed[expr {$failed ? ": $error" : ""}]"
  exit 1
}
if {[llength [all_clocks]] == 0} {
  puts "read-back: $sdc defines no clock"
  exit 1
}
puts "read-back: $sdc read without warning, clocks [lmap clock [all_clocks] {get_name $clock}]"
