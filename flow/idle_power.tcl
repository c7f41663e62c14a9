# INPUTS
set level $::env(IDLE_LEVEL)
set report_dir $::env(IDLE_REPORT_DIR)
set inputs {IDLE_CELLS IDLE_NETLIST IDLE_SDC IDLE_SPEF IDLE_VCD}
if {$level eq "mme"} {
  lappend inputs IDLE_VIEW
}
foreach variable $inputs {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)] || [file size $::env($variable)] == 0} {
    puts "IDLE FAIL input $variable missing: [expr {[info exists ::env($variable)] ? $::env($variable) : {not set}}]"
    exit 1
  }
}
source $::env(IDLE_CELLS)

# The kit's libraries warn about every output-pin timing group, and the layout's filler, tap and decap cells
# have no Liberty at all.
suppress_msg 1212 198

# LIBRARIES
# The typical corner, as sign-off's power figure. The partition's view carries no power, so its copies count
# zero here.
foreach library [concat $setup(lib_tt) $setup(macro_lib)] {
  read_liberty $library
}
if {$level eq "mme"} {
  read_liberty $::env(IDLE_VIEW)
}

# NETLIST
read_verilog $::env(IDLE_NETLIST)
link_design $level

# Only physical cells may stay black boxes
set black_boxes {}
foreach cell [get_cells *] {
  if {[[$cell cell] liberty_cell] eq "NULL" && ![regexp {^(FILLER|DECAP|TAPCELL)} [get_property $cell ref_name]]} {
    lappend black_boxes [get_full_name $cell]
  }
}
if {[llength $black_boxes]} {
  puts "IDLE FAIL cells without Liberty: [lrange $black_boxes 0 4]"
  exit 1
}

# CONSTRAINTS AND PARASITICS
read_sdc $::env(IDLE_SDC)
read_spef $::env(IDLE_SPEF)
report_parasitic_annotation > $report_dir/parasitics.rpt

# ACTIVITY
read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)
report_activity_annotation -report_unannotated > $report_dir/annotation.rpt

# ACTIVITY BY ORIGIN
# Every connected signal pin of a cell with Liberty, by the origin of the activity that the power engine uses.
# Pins without one are listed with the density that the engine gives them, marked where they sit on a net from an
# output of the partition's view: the engine takes no activity from the VCD on those outputs, which have no
# function, nor on the buffers that they drive.
set view_nets {}
foreach pin [get_pins -quiet u_bank*/* -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    dict set view_nets [get_full_name $net] 1
  }
}
set origins {}
set view_pins 0
set unset_file [open $report_dir/unset_pins.txt w]
foreach pin [get_pins -hierarchical *] {
  if {[$pin net] eq "NULL" || [get_property $pin direction] eq "internal"} continue
  if {[[[$pin instance] cell] liberty_cell] eq "NULL"} continue
  lassign [get_property $pin activity] density duty origin
  dict incr origins $origin
  set place other
  if {[dict exists $view_nets [get_full_name [$pin net]]]} {
    incr view_pins
    set place view
  }
  if {$origin ni {vcd clock constant}} {
    puts $unset_file "[get_full_name $pin] $origin $density $place"
  }
}
close $unset_file
dict for {origin count} $origins {
  puts "IDLE pins $origin $count"
}
puts "IDLE pins view_nets $view_pins"

# CLOCKED IN THE WINDOW
set registers 0
set clocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] eq "mme_bank"} continue
  incr registers
  if {[lindex [get_property $pin activity] 0] > 0} {
    incr clocked
  }
}
puts "IDLE registers $registers clocked $clocked"
set srams [get_cells -quiet -filter "ref_name == fakeram_256x64" *]
set clocked 0
foreach pin [get_pins -quiet -of_objects $srams -filter "name == clk"] {
  if {[lindex [get_property $pin activity] 0] > 0} {
    incr clocked
  }
}
puts "IDLE srams [llength $srams] clocked $clocked"

# POWER
report_power -digits 6 > $report_dir/power.rpt
if {[llength $srams]} {
  report_power -instances $srams -digits 6 > $report_dir/srams.rpt
}
if {$level eq "mme"} {
  report_power -instances [get_cells u_bank*] -digits 6 > $report_dir/partitions.rpt
}
puts "IDLE done"
