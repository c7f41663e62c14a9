source [file join [file dirname [info script]] load.tcl]
source $flow_dir/clock.tcl

# The ECO stage reads its own extraction and holds the classes of timing(eco_setup_guard) tighter still
if {[info exists timing(eco_setup_guard)]} {
  lappend timing(setup_guard) {*}$timing(eco_setup_guard)
}
load_stage $::env(STAGE_INPUT) 1
set_routing_layers -signal $layers(signal) -clock $layers(clock)
set block [ord::get_db_block]

# Each mode is read from a clean state, with the tighter slew limit of the limit repair below
proc read_stage_mode {mode} {
  read_mode_constraints $mode
  set_max_transition 272 [current_design]
}

proc read_extraction {name} {
  extract_parasitics -ext_model_file $::setup(platform)/rcx_patterns.rules
  write_spef $::stage_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::stage_dir/$name.spef
  }
}

# Pins named in the report of violated slew and load limits
proc limit_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# PORT REGISTERS
# Registers that an input reaches or that reach an output, by their clock pins. Clock gates and
# macros are no sinks of the tree and are left out, as sign-off does.
proc port_register_pins {} {
  set clock_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    dict set clock_pins [get_full_name $cell] [get_full_name $pin]
  }
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  set found {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set cell [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
    if {[dict exists $clock_pins $cell]} {
      dict set found [dict get $clock_pins $cell] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pins $cell]} {
      dict set found [dict get $clock_pins $cell] 1
    }
  }
  return [dict keys $found]
}

# Largest distance of a port register's clock arrival from the mean of all registers, over the corners
proc port_skew {pins {clock clk}} {
  set worst [list 0.0 {} {}]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $clock $corner]
    foreach pin $pins {
      if {[catch {clock_arrival $pin $corner} arrival]} {
        continue
      }
      set offset [expr {abs($arrival - $mean)}]
      if {$offset > [lindex $worst 0]} {
        set worst [list $offset $pin $corner]
      }
    }
  }
  return $worst
}

proc report_port_skew {pins file} {
  set channel [open $::stage_dir/$file a]
  puts $channel "### port skew"
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set worst [list 0.0 {}]
    foreach pin $pins {
      if {[catch {clock_arrival $pin $corner} arrival]} {
        continue
      }
      set offset [expr {abs($arrival - $mean)}]
      if {$offset > [lindex $worst 0]} {
        set worst [list $offset $pin]
      }
    }
    puts $channel [format "%s: %.1f ps from the mean of %.1f ps at %s (%d port registers)" \
      $corner [lindex $worst 0] $mean [lindex $worst 1] [llength $pins]]
  }
  close $channel
}

# Buffers, inverters and clock gates from a register's clock pin back to the clock port
proc clock_path_cells {pin} {
  set block [ord::get_db_block]
  set cells {}
  set iterm [$block findITerm $pin]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      break
    }
    lappend cells [$inst getName]
    set iterm NULL
    foreach name {A CLK} {
      if {[set next [$inst findITerm $name]] ne "NULL"} {
        set iterm $next
        break
      }
    }
  }
  return $cells
}

# Other drive strengths of a clock buffer or gate, in its own family and threshold voltage
proc size_choices {inst} {
  set master [[[ord::get_db_block] findInst $inst] getMaster]
  if {![regexp {^(BUF|ICG|INV|CKINV)x[0-9p]+[A-Za-z]*(_ASAP7_75t_[LR])$} [$master getName] -> family suffix]} {
    return {}
  }
  set choices {}
  foreach cell [get_lib_cells -quiet */${family}x*$suffix] {
    set name [get_name $cell]
    if {$name eq [$master getName] || $name in $choices} {
      continue
    }
    if {![regexp "^${family}x\[0-9p\]+\[A-Za-z\]*${suffix}\$" $name]} {
      continue
    }
    set barred 0
    foreach pattern $::setup(dont_use_layout) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend choices $name
    }
  }
  return $choices
}

# STARTING POINT
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick when
# they are read, so they are read again on the extraction, as sign-off reads them.
read_extraction start
read_mode_constraints func
report_to start.rpt report_worst_slack -max
report_to start.rpt report_worst_slack -min
report_to start.rpt report_tns
report_to start.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
set port_pins [port_register_pins]
report_port_skew $port_pins start.rpt

# Places, sizes and connections before the edits, to find what moved or changed
proc snapshot_layout {} {
  set ::cells_before {}
  foreach inst [$::block getInsts] {
    dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getPlacementStatus]]
  }
  set ::pins_before {}
  foreach net [$::block getNets] {
    dict set ::pins_before [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  }
}
snapshot_layout

remove_fillers
global_route -start_incremental

# CLOCK ARRIVAL AT PORT REGISTERS
# Sign-off allows 5% of the period between a port register's clock and the mean of all registers.
# We aim at four fifths of that. Each round tries every other size of each buffer and gate on the
# worst register's clock path and keeps the one that brings the worst offset down most without taking
# setup below the level's floor (or the start, if lower) or hold below the repair's margin. At 1.111 ns a
# floor of 0 let the partition's sizes spend 30 ps of setup slack for 6 ps of offset.
set period [get_property [get_clocks clk] period]
set skew_target [expr {0.8 * 0.05 * $period}]
set setup_floor [expr {min($route(skew_setup_floor), [worst_slack -max])}]
set hold_floor [expr {min($route(hold_margin), [worst_slack -min])}]
for {set round 0} {$round < 8} {incr round} {
  lassign [port_skew $port_pins] worst pin corner
  puts [format "Port skew: %.1f ps at %s (%s), aim %.1f ps" $worst $pin $corner $skew_target]
  if {$worst <= $skew_target} {
    break
  }
  set best [list $worst {} {}]
  foreach inst [clock_path_cells $pin] {
    set master [[[$block findInst $inst] getMaster] getName]
    foreach choice [size_choices $inst] {
      replace_cell $inst $choice
      set offset [lindex [port_skew $port_pins] 0]
      if {$offset < [lindex $best 0] - 0.5 && [worst_slack -max] >= $setup_floor
          && [worst_slack -min] >= $hold_floor} {
        set best [list $offset $inst $choice]
      }
      replace_cell $inst $master
    }
  }
  lassign $best offset inst choice
  if {$inst eq ""} {
    puts "Port skew: no size on the clock path of $pin brings it closer"
    break
  }
  puts [format "Port skew: %s from %s to %s, %.1f ps" $inst \
    [[[$block findInst $inst] getMaster] getName] $choice $offset]
  replace_cell $inst $choice
}

# SETUP
# Repair ahead of detailed routing times the top's return and take paths on global-route estimates, some
# 60 ps worse than the extraction reads them, and stops short of its target there, so a few ends can still
# miss on the extraction. Where the level sets a margin, they are repaired here on the extraction, a few
# cells at a time and with no cell moved, so that the routing changes stay small. Hold is repaired after.
if {[info exists route(eco_setup_margin)] && [worst_slack -max] < $route(eco_setup_margin)} {
  repair_timing -setup -setup_margin $route(eco_setup_margin) -few_cells -skip_cell_moves -skip_remap
  report_to start.rpt report_worst_slack -max
}

# HOLD
# The margin covers the extraction's difference to sign-off's at the fast corner: sign-off reads the clk
# trunk 6 to 9 ps later at the partitions' clk pins and the worst hold path into them 9.5 ps shorter
# (runs/, flow and sign-off correlation). The repair also pads ends that already meet the margin, so it
# runs only where one misses it.
if {[worst_slack -min] < $route(hold_margin)} {
  repair_hold $route(hold_margin)
}

# Paths into the partitions get a margin of their own where the level sets one. Every other end is taken
# out of hold for this repair alone; the clean reading of a mode does not reach exceptions on pins, so that
# one is taken back by name. The functional mode is read again at the end.
proc repair_partition_inputs {{mode func} {pattern *}} {
  if {![info exists ::route(partition_hold_margin)]} {
    return
  }
  if {$mode ne "func"} {
    read_stage_mode $mode
  }
  set others [all_outputs]
  foreach pin [all_registers -data_pins] {
    if {![string match "u_bank*" [get_full_name $pin]]} {
      lappend others $pin
    }
  }
  foreach pin [partition_inputs] {
    if {![string match $pattern [get_full_name $pin]]} {
      lappend others $pin
    }
  }
  set_false_path -hold -to $others
  if {[worst_slack -min] < $::route(partition_hold_margin)} {
    repair_hold $::route(partition_hold_margin)
  }
  unset_path_exceptions -hold -to $others
  read_stage_mode func
}
repair_partition_inputs

# SLEW AND LOAD
# Only the nets that miss a limit are repaired. Repair of every net after routing buffered about
# 19,000 of the top's spine nets, and detailed routing then no longer converged, so every other
# net is held with dont_touch while it runs. The kit's 320 ps slew limit is taken 15% tighter here,
# because sign-off's own extraction read three top pins 7% over it where this stage read none.
set_max_transition 272 [current_design]

# The functional constraints hold scan_en at 0, so its tree toward the partitions shows its slew only
# under the shift constraints (sign-off read 388 ps there).
proc limit_violator_nets {} {
  set violators [limit_violators]
  read_stage_mode shift
  lappend violators {*}[limit_violators]
  read_stage_mode func
  set violators [lsort -unique $violators]
  set repair_nets {}
  foreach pin $violators {
    if {[llength [set found [get_pins -quiet $pin]]]} {
      lappend repair_nets [get_full_name [get_nets -of_objects $found]]
    } elseif {[llength [set found [get_ports -quiet $pin]]]} {
      lappend repair_nets [get_full_name [get_nets -of_objects $found]]
    }
  }
  set repair_nets [lsort -unique $repair_nets]
  puts "Limit repair: [llength $violators] pins on [llength $repair_nets] nets: [join $repair_nets {, }]"
  return $repair_nets
}

proc repair_limit_nets {repair_nets} {
  if {![llength $repair_nets]} {
    return
  }
  set held [get_nets *]
  set_dont_touch $held
  unset_dont_touch [get_nets $repair_nets]
  repair_design
  read_stage_mode shift
  repair_design
  read_stage_mode func
  unset_dont_touch $held
  hold_spares
}
repair_limit_nets [limit_violator_nets]

# SCAN ENABLE TREE
# Where the level sets a margin, the nets of the scan_en tree are repaired with that share of the slew limit
# in hand, every other net held. Sign-off's timer read the long branches to the partitions far slower than
# the stage does on the same extraction (407 against 258 ps at one buffer's input).
proc scan_enable_nets {} {
  set nets [list [get_nets -of_objects [get_ports scan_en]]]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set name [get_full_name $net]
    if {$name in $found} {
      continue
    }
    lappend found $name
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
      if {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          if {[llength [set next [get_nets -quiet -of_objects $output]]]} {
            lappend nets $next
          }
        }
      }
    }
  }
  return $found
}
if {[info exists route(scan_enable_slew_margin)]} {
  set tree_nets [scan_enable_nets]
  puts "Scan enable tree: [llength $tree_nets] nets repaired with $route(scan_enable_slew_margin)% of the slew limit in hand"
  set held [get_nets *]
  set_dont_touch $held
  unset_dont_touch [get_nets $tree_nets]
  read_stage_mode shift
  repair_design -slew_margin $route(scan_enable_slew_margin)

  # Shift times scan_en's hold from the mean clock arrival, and the head's registers behind the request
  # ports' gates are clocked up to 50 ps after it at FF, which the tree's repaired branches no longer cover.
  # Hold is repaired here on the tree's nets alone, every other net still held.
  if {[worst_slack -min] < $route(hold_margin)} {
    repair_hold $route(hold_margin)
  }
  read_stage_mode func
  unset_dont_touch $held
  hold_spares
}

# The limit repair sizes and buffers nets on the way to port registers, so hold is repaired once more where
# it now misses the margin. In the partition the ECO had left +0.5 ps at lane_step[30], -1.8 ps at sign-off.
if {[worst_slack -min] < $route(hold_margin)} {
  repair_hold $route(hold_margin)
}
repair_partition_inputs

# The head's chain into each partition's scan_in[0] is timed in shift alone, since the views carry the scan
# arcs for both modes and func takes them out. Sign-off read it 0.7 ps short at FF on the first layout. Only
# the scan inputs are repaired here: with every partition input, the repair padded 319 lane paths that func
# had already closed.
repair_partition_inputs shift */scan_in*

# PLACEMENT OF THE CHANGED CELLS
# Cells that kept their size stay where they are, so that only new and resized cells move.
proc place_changed_cells {} {
  set ::changed_cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name]} {
      lappend ::changed_cells $name
      continue
    }
    lassign [dict get $::cells_before $name] master location status
    if {[[$inst getMaster] getName] ne $master} {
      lappend ::changed_cells $name
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells_before $name]} {
      $inst setPlacementStatus [lindex [dict get $::cells_before $name] 2]
    }
  }
  check_placement
  filler_placement $::setup(fill_cells)
  global_connect
}

# REROUTE
# Nets whose pins changed, moved or were added lose their wires and are routed again
proc route_changed_nets {} {
  set touched {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] != $count} {
      dict set touched $name $net
    }
  }
  foreach name $::changed_cells {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name]} {
      continue
    }
    if {[$inst getLocation] ne [lindex [dict get $::cells_before $name] 1]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  puts "ECO: [llength $::changed_cells] new or resized cells, [dict size $touched] nets routed again"
  dict for {name net} $touched {
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::stage_dir/drc.rpt -top_routing_layer $::layers(top) -verbose 1
  run_hook after_detailed_route
  check_routing
}
place_changed_cells
route_changed_nets

# ROUTED LIMITS
# A net routed again can take a longer way than it had: in the top's first layout of release 2.3 one lane
# net grew from 111 to 271 um, and its partition pin read 351 ps against the 320 ps limit, at sign-off too.
# Where the level sets route(eco_limit_rounds), the limits are read on the new extraction, and the nets that
# miss one are repaired and routed again, every other net held, up to that many times.
if {[info exists route(eco_limit_rounds)]} {
  for {set round 1} {$round <= $route(eco_limit_rounds)} {incr round} {
    read_extraction limits_$round
    read_stage_mode func
    set repair_nets [limit_violator_nets]
    puts "Routed limits, round $round: [llength $repair_nets] nets over a limit"
    if {![llength $repair_nets]} {
      break
    }
    snapshot_layout
    remove_fillers
    global_route -start_incremental
    repair_limit_nets $repair_nets
    place_changed_cells
    route_changed_nets
  }
}

# RESULTS
save_stage eco 0
write_def $stage_dir/$level.def
write_verilog $stage_dir/$level.v
write_verilog -include_pwr_gnd $stage_dir/${level}_power.v
write_sdc $stage_dir/$level.sdc

# PARASITICS AND FINAL TIMING
extract_parasitics -ext_model_file $::setup(platform)/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $stage_dir/${level}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/${level}_$corner.spef
}
report_to timing.rpt report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
report_to timing.rpt report_checks -path_delay min -group_path_count 5
report_to timing.rpt report_tns
report_to timing.rpt report_worst_slack -max
report_to timing.rpt report_worst_slack -min
report_to timing.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
report_to clock.rpt report_clock_skew
report_port_skew [port_register_pins] clock.rpt
report_to area.rpt report_design_area
report_summary eco
