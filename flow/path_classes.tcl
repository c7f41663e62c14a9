source [file join [file dirname [info script]] load.tcl]

# Worst setup path of each class of the level, at the slow corner, on a stage's database: placement
# estimates ahead of the tree, the stage's own extraction after routing, or the parasitics file CLASS_SPEF.
# CLASS_DELAY=min reads hold at the fast corner instead.
proc class_setting {name default} {
  if {[info exists ::env(CLASS_$name)] && $::env(CLASS_$name) ne ""} {
    return $::env(CLASS_$name)
  }
  return $default
}
set stage $::env(CLASS_STAGE)
set delay [class_setting DELAY max]
set endpoints [class_setting ENDPOINTS 1]
set guard [class_setting GUARD on]
if {$delay ni {max min}} {
  error "CLASS_DELAY is $delay, not max or min"
}
set corner [expr {$delay eq "max" ? "slow" : "fast"}]
set routed [expr {$stage in {route leakage eco}}]
load_stage $::env(STAGE_INPUT) [expr {$stage ni {floorplan pdn place}}]
if {[class_setting SPEF ""] ne ""} {
  read_spef -corner $corner $::env(CLASS_SPEF)
} elseif {$routed} {
  read_spef -corner $corner [file dirname $::env(STAGE_INPUT)]/${level}_$corner.spef
} else {
  estimate_parasitics -placement
}

# CLASS_GUARD=off gives the guarded registers the constraints' own setup uncertainty, as sign-off reads them
if {$guard eq "off" && [info exists ::timing(setup_guard)]} {
  foreach {pattern band} $::timing(setup_guard) {
    set_clock_uncertainty -setup $::timing(setup_uncertainty) [get_pins $pattern]
  }
}

proc cells {pattern} {
  return [get_cells -quiet -hierarchical $pattern]
}

proc pins {pattern} {
  return [get_pins -quiet $pattern]
}

# CLASSES
# Each entry: name, then the options that select its paths
if {$level eq "mme"} {
  set classes [list \
    "issue loop" [list -to [cells u_issue.*]] \
    "return loop" [list -to [cells u_return.*]] \
    "return loop into the partitions (take)" [list -to [pins u_bank*/take*]] \
    "credit returns across the spine" [list -from [pins u_bank*/credit_queue]] \
    "offers across the spine" [list -from [pins u_bank*/offer*]] \
    "request lanes to the partitions" [list -to [pins u_bank*/lane*]] \
    "partition reset input" [list -to [pins u_bank*/rst_n]] \
    "request ports in" [list -from [get_ports req*]] \
    "ready ports out" [list -to [get_ports req*_ready]] \
    "return ports out" [list -to [get_ports ret*]] \
    "scan inputs" [list -from [get_ports scan_in*]] \
    "scan outputs" [list -to [get_ports scan_out*]] \
    "descriptor table" [list -to [cells u_desc_table.*]] \
    "request ports' registers" [list -to [cells u_req_port*]] \
    "configuration node" [list -to [cells u_cfg_node.*]] \
  ]
} else {
  set classes [list \
    "queue address match and forwarding" [list -to [cells u_queue.*]] \
    "read-modify-write" [list -to [cells u_rmw.*]] \
    "SRAM read" [list -from [cells g_sram*]] \
    "SRAM inputs" [list -to [cells g_sram*]] \
    "return buffer" [list -to [cells u_retbuf.*]] \
    "lanes in" [list -from [get_ports lane*]] \
    "take in" [list -from [get_ports take*]] \
    "offers out" [list -to [get_ports offer*]] \
    "credit out" [list -to [get_ports credit_queue]] \
    "reset input" [list -from [get_ports rst_n]] \
    "scan inputs" [list -from [get_ports scan_in*]] \
  ]
}

# TABLE AND PATHS
# path_classes_ends.txt lists the CLASS_ENDPOINTS worst endpoints of each class with their worst path
set table [open $stage_dir/path_classes.txt w]
set ends [open $stage_dir/path_classes_ends.txt w]
puts $table "# $delay at $corner, guard bands $guard"
puts $table [format "%-42s %10s  %s" class "slack_ps" "startpoint -> endpoint"]
foreach {name options} $classes {
  if {[llength [lindex $options 1]] == 0} {
    close $table
    close $ends
    error "class '$name' selects nothing"
  }
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count $endpoints \
    -endpoint_path_count 1 -sort_by_slack {*}$options]
  if {[llength $paths] == 0} {
    puts $table [format "%-42s %10s  %s" $name "-" "no timed path"]
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $table [format "%-42s %10.1f  %s -> %s" $name [get_property $path slack] $start $end]
  foreach other $paths {
    puts $ends [format "%s\t%.1f\t%s\t%s" $name [get_property $other slack] \
      [get_full_name [get_property $other startpoint]] [get_full_name [get_property $other endpoint]]]
  }
  report_to path_classes.rpt report_checks -path_delay $delay -scene $corner -fields {slew capacitance fanout net} \
    -digits 2 {*}$options
}
close $table
close $ends
puts [exec cat $stage_dir/path_classes.txt]
