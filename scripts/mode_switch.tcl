# SESSION
set level $::env(LEVEL)
set state $::env(CONSTRAINT_STATE)
set sequence $::env(STAGE_SEQUENCE)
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

set inputs {CELLS_TCL CONFIG ODB SDC}
if {$sequence eq "eco"} {
  lappend inputs SPEF_SLOW SPEF_FAST
}
if {$level eq "mme"} {
  lappend inputs BLOCK_LIB_SLOW BLOCK_LIB_FAST
}
foreach variable $inputs {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    fail "input $variable missing: [expr {[info exists ::env($variable)] ? $::env($variable) : {not set}}]"
  }
}
if {$state ni {stages clean}} {
  fail "CONSTRAINT_STATE is $state, not stages or clean"
}
if {$sequence ni {cts eco}} {
  fail "STAGE_SEQUENCE is $sequence, not cts or eco"
}
if {[llength $failures]} {
  finish
}
source $::env(CELLS_TCL)
source $::env(CONFIG)
set_thread_count $::env(THREADS)

# The clock tree stage repairs shift hold up to this margin
set hold_margin $cts(hold_margin)
record hold_margin $hold_margin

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

# PARASITICS
# The clock tree stage has no extraction and times on placement estimates; the ECO stage reads its SPEF
if {$sequence eq "cts"} {
  source $::setup(platform)/setRC.tcl
  set_wire_rc -clock -layer $layers(clock_rc)
}

proc read_parasitics {} {
  if {$::sequence eq "cts"} {
    estimate_parasitics -placement
    return
  }
  foreach corner $::corners {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
  }
}

# CONSTRAINTS
# The stages' own procedure. The ECO stage adds its tighter slew limit.
source [file join [file dirname [file normalize [info script]]] .. flow modes.tcl]
proc read_stage_mode {mode} {
  read_mode_constraints $mode
  if {$::sequence eq "eco"} {
    set_max_transition 272 [current_design]
  }
}

# The clock tree stage loads the functional constraints before the tree, reads them again behind it and
# reads shift over them. The ECO stage loads them behind the tree, reads its extraction, then shift.
if {$state eq "stages"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
  if {$sequence eq "cts"} {
    set ::clock_tree_built 0
    read_sdc $::env(SDC)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_parasitics
  if {$sequence eq "eco"} {
    set_max_transition 272 [current_design]
  }
  read_stage_mode shift
  if {$sequence eq "cts"} {
    read_parasitics
  }
} else {
  # The placement estimate prices a net by the clocks that the constraints define, so it follows them.
  # The port budgets take their reference register when the constraints are read, and the stage reads
  # shift behind its estimate, so the clean reading is read once more behind it.
  set ::clock_tree_built 1
  if {$sequence eq "eco"} {
    read_parasitics
  }
  set ::env(SIGNOFF_MODE) shift
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  if {$sequence eq "cts"} {
    read_parasitics
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
  } else {
    set_max_transition 272 [current_design]
  }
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
# An endpoint's hold slack is its worst over the path groups, as the hold repair reads it
foreach corner $corners {
  foreach delay {max min} {
    set worst {}
    set endpoint_worst {}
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
      if {![dict exists $endpoint_worst $endpoint] || $slack < [dict get $endpoint_worst $endpoint]} {
        dict set endpoint_worst $endpoint $slack
      }
    }
    dict for {group found} $worst {
      lassign $found slack endpoint
      record group $delay $corner $group [format %.2f $slack] $endpoint
    }
    record endpoints $delay $corner [llength $ends]
    if {$delay eq "min"} {
      dict for {endpoint slack} $endpoint_worst {
        if {$slack < $hold_margin} {
          record under_margin $corner $endpoint [format %.2f $slack]
        }
      }
    }
  }
}

finish
