# SESSION
set level $::env(LEVEL)
set state $::env(CONSTRAINT_STATE)
set report_dir $::env(REPORT_DIR)
set corners {slow fast}
file mkdir $report_dir
set facts [open $report_dir/facts.tsv w]
set failures {}

proc record {args} {
  puts $::facts [join $args \t]
}

proc fail {reason} {
  lappend ::failures $reason
  puts "mode switch: $reason"
  record failure $reason
}

proc finish {} {
  record result [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  close $::facts
  exit [expr {[llength $::failures] ? 1 : 0}]
}

foreach variable {CELLS_TCL ODB SPEF_SLOW SPEF_FAST SDC} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    fail "input $variable missing: [expr {[info exists ::env($variable)] ? $::env($variable) : {not set}}]"
  }
}
if {$level eq "mme"} {
  foreach variable {BLOCK_LIB_SLOW BLOCK_LIB_FAST} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
      fail "input $variable missing"
    }
  }
}
if {$state ni {stages clean}} {
  fail "CONSTRAINT_STATE is $state, not stages or clean"
}
if {[llength $failures]} {
  finish
}
source $::env(CELLS_TCL)
set_thread_count $::env(THREADS)

# LIBRARIES AND DATABASE
# Both corners in one session and the partition by its timing views, as the stages load them
define_corners {*}$corners
array set cell_libraries [list slow $::setup(lib_ss) fast $::setup(lib_ff)]
foreach corner $corners {
  foreach library [concat $cell_libraries($corner) $::setup(macro_lib)] {
    read_liberty -corner $corner $library
  }
  set variable BLOCK_LIB_[string toupper $corner]
  if {$level eq "mme"} {
    read_liberty -corner $corner $::env($variable)
  }
}
read_db $::env(ODB)
set ::clock_tree_built 1

# CONSTRAINTS
# The ECO stage's procedure, word for word, with its tighter slew limit. The clock tree stage runs the
# same one without that limit, which moves no slack.
proc read_mode_constraints {mode} {
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_max_transition 272 [current_design]
}

# The stages read the functional constraints at load and the extraction later, so the shift read comes
# after the parasitics in both states.
if {$state eq "stages"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}
if {$state eq "stages"} {
  set_max_transition 272 [current_design]
  read_mode_constraints shift
} else {
  set ::env(SIGNOFF_MODE) shift
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_max_transition 272 [current_design]
}

foreach clock [all_clocks] {
  record clock [get_name $clock] [get_property $clock period]
}

# LIMIT VIOLATORS
# Every row of the report must be read, or the check cannot vouch for the comparison
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set section ""
foreach line [split $text \n] {
  if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> kind]} {
    set section $kind
  } elseif {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
    record limit $section $pin $limit $value $slack
  } elseif {[string trim $line] ne "" && ![regexp {^(Pin\s|-+$)} [string trim $line]]} {
    fail "unread line in the limit report: $line"
  }
}

# SCAN ENABLE TREE
# The port's net and every net behind a buffer or an inverter on it, as the repair sees them
set nets [list [get_nets -of_objects [get_ports scan_en]]]
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set name [get_full_name $net]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set pins [get_pins -quiet -of_objects $net]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  record tree_net $name [format %.3f [get_property $net capacitance]] [llength $loads]
  foreach pin $pins {
    record tree_pin [get_full_name $pin] [sta::pin_sim_logic_value $pin] \
      [format %.2f [get_property $pin slew_max]] [format %.2f [get_property $pin slew_min]]
  }
  foreach pin $loads {
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {![llength $cell]} continue
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} {
          lappend nets $next
        }
      }
    }
  }
}
record tree_size [dict size $seen]

# SLACK BY GROUP AND BY ENDPOINT
foreach corner $corners {
  foreach delay {max min} {
    set worst {}
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $ends {
      set group [$path_end path_group_name]
      set slack [expr {[$path_end slack] * 1e12}]
      set endpoint [get_full_name [get_property $path_end endpoint]]
      record endpoint $delay $corner $group $endpoint [format %.2f $slack]
      if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack $endpoint]
      }
    }
    dict for {group found} $worst {
      lassign $found slack endpoint
      record group $delay $corner $group [format %.2f $slack] $endpoint
    }
    record endpoints $delay $corner [llength $ends]
  }
}

finish
