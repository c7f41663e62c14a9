source [file join [file dirname [info script]] load.tcl]

# SETTINGS
# VIAS: kit (the stages' own cut resistances, which are the kit's) or lef (the technology LEF's, which
# states none, so every cut reads 0 ohm). CORNER: empty for slow and fast in one session, as the stages
# load them, or one corner alone, as sign-off loads it. SPEF: a parasitics file read at every corner in
# place of our own extraction. MODE: func or shift.
proc setting {name default} {
  if {[info exists ::env(CORRELATION_$name)] && $::env(CORRELATION_$name) ne ""} {
    return $::env(CORRELATION_$name)
  }
  return $default
}
set vias [setting VIAS kit]
set corners [setting CORNER {slow fast}]
set spef [setting SPEF ""]
set mode [setting MODE func]
if {$vias ni {kit lef}} {
  error "CORRELATION_VIAS is $vias, not kit or lef"
}
if {$mode ni {func shift}} {
  error "CORRELATION_MODE is $mode, not func or shift"
}

# LOAD
# As load_stage does, with the corners chosen above
read_libraries $corners
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1

# One mode a session, since the exceptions of one mode stay in force when the next is read over it
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values

# CUT RESISTANCE
# The wire settings write the kit's values into the database too, so the LEF's are set after them
set cut_layers {V1 V2 V3 V4 V5 V6 V7 V8 V9}
set tech [ord::get_db_tech]
if {$vias eq "lef"} {
  foreach layer $cut_layers {
    [$tech findLayer $layer] setResistance 0.0
  }
}
set used [lmap layer $cut_layers {format "%s %.1f" $layer [[$tech findLayer $layer] getResistance]}]
puts "Cut resistance (ohm): [join $used {, }]"

# PARASITICS
if {$spef eq ""} {
  extract_parasitics -ext_model_file $::setup(platform)/rcx_patterns.rules
  set spef $stage_dir/$level.spef
  write_spef $spef
}
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Port budgets count from the mean clock arrival, which moves with the parasitics, so the constraints are
# read again over them, and the parasitics after that for the loads the constraints set
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef
}

# MEASURES
proc arrival_window {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin"
  }
  return [list $early $late]
}

# Earliest early and latest late arrival over a set of clock pins, in ps, with the pins that give them
proc insertion {pins corner} {
  set low [list 1e9 {}]
  set high [list -1e9 {}]
  foreach pin $pins {
    lassign [arrival_window $pin $corner] early late
    if {$early < [lindex $low 0]} {
      set low [list $early $pin]
    }
    if {$late > [lindex $high 0]} {
      set high [list $late $pin]
    }
  }
  return [list [format %.1f [lindex $low 0]] [lindex $low 1] [format %.1f [lindex $high 0]] [lindex $high 1]]
}

# Worst hold slack of the paths that end at the partitions' pins
proc partition_hold {corner} {
  set ends [get_pins -quiet -of_objects [get_cells -quiet u_bank*] -filter "direction == input"]
  set paths [find_timing_paths -path_delay min -to $ends -scenes $corner -group_path_count 1]
  if {![llength $paths]} {
    error "no hold path into the partitions at $corner"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# The pin with the least slack to its slew limit, its slew and its limit
proc worst_slew {corner} {
  with_output_to_variable text [list report_check_types -max_slew -scenes $corner -max_count 1 -digits 2]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew]} {
      return [list $slew $limit $pin]
    }
  }
  error "no slew row at $corner"
}

set results [open $stage_dir/correlation.tsv w]
proc record {args} {
  puts $::results [join $args \t]
}
record mode $mode
record vias $vias
record cuts {*}$used
record corners {*}$corners
record spef $spef

# The top's partitions are clocked at their clk pins; the partition's registers are its own sinks
set partition_clock_pins [lmap pin [get_pins -quiet u_bank*/clk] {get_full_name $pin}]
set block [ord::get_db_block]
set register_clock_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {![[$inst getMaster] isBlock]} {
    lappend register_clock_pins [get_full_name $pin]
  }
}

# CORNERS
foreach corner $corners {
  record setup $mode $corner [format %.1f [worst_slack -max -scene $corner]]
  record hold $mode $corner [format %.1f [worst_slack -min -scene $corner]]
  record register_mean $mode $corner [format %.1f [mean_clock_arrival clk $corner]]
  record registers $mode $corner {*}[insertion $register_clock_pins $corner]
  if {[llength $partition_clock_pins]} {
    record partition_pins $mode $corner {*}[insertion $partition_clock_pins $corner]
    record partition_hold $mode $corner [partition_hold $corner]
    foreach pin $partition_clock_pins {
      record partition_pin $mode $corner $pin {*}[arrival_window $pin $corner]
    }
  }
  record slew $mode $corner {*}[worst_slew $corner]
  report_to correlation.rpt report_check_types -max_slew -scenes $corner -max_count 5 -digits 2
  report_to correlation.rpt report_checks -path_delay min -scene $corner -group_path_count 2 -format full_clock_expanded
}
close $results
puts "Correlation figures in $stage_dir/correlation.tsv"
