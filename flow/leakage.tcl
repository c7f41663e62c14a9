source [file join [file dirname [info script]] load.tcl]

set start_time [clock seconds]
load_stage $::env(STAGE_INPUT) 1
set block [ord::get_db_block]

# EXTRACTION
# A change of threshold voltage moves no wire, so this extraction also stands for the stage's result
extract_parasitics -ext_model_file $::setup(platform)/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $stage_dir/${level}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/${level}_$corner.spef
}

# Each mode is read from a clean state, with the slew limit of the ECO stage's repair after this one
proc read_stage_mode {mode} {
  read_mode_constraints $mode
  set_max_transition $::leakage(max_transition) [current_design]
}

proc is_untimed {slack} {
  return [expr {[string match -nocase "*inf*" $slack] || $slack > 1e29}]
}

# CELLS THAT KEEP THEIR THRESHOLD
# Every cell from a clock source up to the register clock pins, through clock gates and the top's trunk.
# Registers are kept too, because their clock pins load the tree and their setup time counts on paths
# into them.
proc clock_network {} {
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[get_property $clock sources]
  }
  if {![llength $sources]} {
    error "no clock source in the constraints"
  }
  set found {}
  foreach cell [get_fanout -from $sources -only_cells -trace_arcs all] {
    set name [get_full_name $cell]
    if {$name eq "" || [get_property $cell is_macro]} {
      continue
    }
    if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
      dict set found $name register
    } else {
      dict set found $name clock
    }
  }
  return $found
}

# Cells among the candidates with a pin that case analysis holds at 0 or 1, searched behind the ports
# that it names
proc held_cells {candidates} {
  set ports {}
  foreach port [all_inputs] {
    with_output_to_variable text [list report_constant $port]
    if {[string match "*case=*" $text]} {
      lappend ports $port
    }
  }
  set found {}
  if {![llength $ports]} {
    return $found
  }
  foreach cell [get_fanout -from $ports -only_cells -trace_arcs all] {
    set name [get_full_name $cell]
    if {![dict exists $candidates $name]} {
      continue
    }
    with_output_to_variable text [list report_constant $cell]
    foreach line [split [string trim $text] \n] {
      if {![regexp {^\s*\S+\s+(\S+)} $line -> value]} {
        error "unread line of report_constant on $name: $line"
      }
      if {$value in {0 1}} {
        dict set found $name 1
      }
    }
  }
  return $found
}

# Worst setup slack through a cell, at its outputs
proc cell_slack {cell} {
  set worst INF
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {![is_untimed $slack] && ([is_untimed $worst] || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Pins named in the report of violated slew and load limits
proc limit_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text \n] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      error "unread line of report_check_types: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# MARGIN CHECKS
# An end that met a margin at the start must still meet it after the swaps, and one that missed it must
# not lose slack. The same holds for pins over a slew or load limit.
proc record_floors {mode} {
  foreach {delay margin} [list max $::leakage(setup_margin) min $::leakage(hold_margin)] {
    set floors {}
    foreach end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 \
        -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $floors $pin] || $slack < [dict get $floors $pin]} {
        dict set floors $pin $slack
      }
    }
    set ::floors($mode,$delay) $floors
  }
  set ::limit_pins($mode) [limit_violators]
}

# Paths and pins that now miss their floor, each as kind, object and shortfall in ps
proc failures {mode} {
  set failing {}
  foreach {delay margin} [list max $::leakage(setup_margin) min $::leakage(hold_margin)] {
    foreach end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 \
        -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      set floor $margin
      if {[dict exists $::floors($mode,$delay) $pin]} {
        set floor [expr {min($margin, [dict get $::floors($mode,$delay) $pin])}]
      }
      # Differences under a hundredth of a picosecond are taken as rounding
      set shortfall [expr {$floor - [get_property $end slack]}]
      if {$shortfall > 0.01} {
        lappend failing $delay $end $shortfall
      }
    }
  }
  foreach pin [limit_violators] {
    if {$pin ni $::limit_pins($mode)} {
      lappend failing limit $pin 0
    }
  }
  return $failing
}

# Swapped cells behind a failure. On a setup path, the cells with the longest delays go back until the
# shortfall is covered, counting a quarter of each delay, which is about what LVT saves at the slow
# corner. On a hold path every swapped cell on it goes back.
proc failure_cells {kind object shortfall swapped} {
  set pins {}
  set on_path {}
  if {$kind eq "limit"} {
    set pins [concat [get_pins -quiet $object] [get_ports -quiet $object]]
  } else {
    set previous ""
    foreach point [get_property $object points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin is_port]} {
        lappend pins [get_ports [get_full_name $pin]]
      } else {
        lappend pins $pin
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[get_property $pin direction] eq "output" && [dict exists $swapped $name]} {
          lappend on_path [list $name [expr {$previous eq "" ? 0.0 : $arrival - $previous}]]
        }
      }
      set previous $arrival
    }
  }
  if {$kind eq "min" && [llength $on_path]} {
    return [lmap cell $on_path {lindex $cell 0}]
  }
  if {$kind eq "max" && [llength $on_path]} {
    set back {}
    set recovered 0.0
    foreach cell [lsort -real -decreasing -index 1 $on_path] {
      lassign $cell name delay
      lappend back $name
      set recovered [expr {$recovered + 0.25 * $delay}]
      if {$recovered >= $shortfall} {
        break
      }
    }
    return $back
  }

  # Off the path, a swap reaches it through the load on a net that feeds it, or through the worst slew
  # that the timer carries on from side inputs, several cells back. The search widens until it finds
  # swapped cells.
  set found {}
  foreach levels {1 2 4 8 0} {
    set nets [get_nets -quiet -of_objects [get_fanin -to $pins -levels $levels]]
    foreach cell [get_cells -quiet -of_objects $nets] {
      set name [get_full_name $cell]
      if {[dict exists $swapped $name]} {
        dict set found $name 1
      }
    }
    if {[dict size $found]} {
      break
    }
  }
  return [dict keys $found]
}

# Takes back swaps of the given cells until the mode meets every floor. Where no cell of the set can
# be tied to a failure, the whole set goes back.
proc check_mode {mode names} {
  set count 0
  while {1} {
    set failing [failures $mode]
    if {![llength $failing]} {
      return $count
    }
    set open {}
    foreach name $names {
      if {[dict exists $::swapped $name]} {
        dict set open $name 1
      }
    }
    if {![dict size $open]} {
      error "$mode mode misses a margin with none of the stage's swaps left to take back"
    }
    set back {}
    foreach {kind object shortfall} $failing {
      foreach name [failure_cells $kind $object $shortfall $open] {
        dict set back $name 1
      }
    }
    if {![dict size $back]} {
      set back $open
    }
    foreach name [dict keys $back] {
      lassign [dict get $::swapped $name] cell master
      replace_cell $cell $master
      dict unset ::swapped $name
      lappend ::undone $name
    }
    incr count [dict size $back]
  }
}

# COUNTS AND FIGURES
# LVT cells by class, with fill, decap and tap cells left out
proc threshold_counts {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set counts {}
  foreach class {logic spare clock} {
    dict set counts $class [list 0 0 0.0 0.0]
  }
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [[$block findInst $name] getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {[string match "$::spares(prefix)*" $name]} {
      set class spare
    } elseif {[dict exists $::clock_cells $name] && [dict get $::clock_cells $name] eq "clock"} {
      set class clock
    } else {
      set class logic
    }
    lassign [dict get $counts $class] lvt all lvt_area area
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[string match "*_ASAP7_75t_L" [$master getName]]} {
      incr lvt
      set lvt_area [expr {$lvt_area + $cell_area}]
    }
    dict set counts $class [list $lvt [incr all] $lvt_area [expr {$area + $cell_area}]]
  }
  return $counts
}

# Leakage of each group of the power report at the slow corner, in W
proc leakage_power {} {
  with_output_to_variable text {report_power -corner slow -format json -digits 4}
  set groups {}
  foreach group {Sequential Combinational Clock Macro Total} {
    set pattern [string map [list GROUP $group] {"GROUP": \{[^\}]*"leakage": ([-0-9.e+]+)}]
    if {![regexp $pattern $text -> value]} {
      error "no leakage of group $group in the power report"
    }
    dict set groups $group $value
  }
  return $groups
}

proc slack_figures {} {
  set figures {}
  foreach corner {slow fast} {
    dict set figures setup_$corner [worst_slack -max -scene $corner]
    dict set figures hold_$corner [worst_slack -min -scene $corner]
  }
  return $figures
}

proc count_lines {counts} {
  set lines [list [format "%-8s %8s %8s %12s %12s %8s" class LVT cells "LVT um2" "area um2" "LVT %"]]
  foreach class {logic spare clock} {
    lassign [dict get $counts $class] lvt all lvt_area area
    lappend lines [format "%-8s %8d %8d %12.2f %12.2f %8.2f" $class $lvt $all $lvt_area $area \
      [expr {$area > 0 ? 100.0 * $lvt_area / $area : 0.0}]]
  }
  return $lines
}

proc figure_lines {power slacks shift} {
  set lines {}
  foreach group {Combinational Sequential Clock Macro Total} {
    lappend lines [format "leakage %-14s %.4e W" $group [dict get $power $group]]
  }
  foreach mode {func shift} figures [list $slacks $shift] {
    lappend lines [format "%s setup slow %.1f ps, fast %.1f ps; hold slow %.1f ps, fast %.1f ps" $mode \
      [dict get $figures setup_slow] [dict get $figures setup_fast] [dict get $figures hold_slow] \
      [dict get $figures hold_fast]]
  }
  return $lines
}

# STARTING POINT
# Clock network and floors of both modes
set clock_cells {}
foreach mode {shift func} {
  read_stage_mode $mode
  set clock_cells [dict merge $clock_cells [clock_network]]
  record_floors $mode
  set start_slack($mode) [slack_figures]
}
set counts_before [threshold_counts]
set power_before [leakage_power]

# CANDIDATES
# LVT logic with an RVT twin of the same footprint
set kept {}
set candidates {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![string match "*_ASAP7_75t_L" [$master getName]]} {
    continue
  }
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set twin [regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_R]
  set twin_master [[ord::get_db] findMaster $twin]
  if {[string match "$spares(prefix)*" $name]} {
    dict incr kept spare
  } elseif {[dict exists $clock_cells $name]} {
    dict incr kept [dict get $clock_cells $name]
  } elseif {[$inst isDoNotTouch]} {
    dict incr kept dont_touch
  } elseif {$twin_master eq "NULL" || ![llength [get_lib_cells -quiet */$twin]]
      || [$twin_master getWidth] != [$master getWidth] || [$twin_master getHeight] != [$master getHeight]} {
    dict incr kept no_twin
  } else {
    dict set candidates $name [list $cell [$master getName] $twin]
  }
}

# The functional mode is read last and stays for the rounds
foreach mode {shift func} {
  read_stage_mode $mode
  foreach name [dict keys [held_cells $candidates]] {
    dict unset candidates $name
    dict incr kept case_analysis
  }
}

# Only cells on timed paths of the functional mode
dict for {name candidate} $candidates {
  if {[is_untimed [cell_slack [lindex $candidate 0]]]} {
    dict unset candidates $name
    dict incr kept untimed
  }
}
set kept_text [join [lmap {reason count} $kept {format "%s %d" $reason $count}] {, }]
puts "Leakage recovery: [dict size $candidates] LVT candidates; kept as found: $kept_text"

# ROUNDS
# Each round swaps every candidate whose worst setup slack clears the margin by the round's guard, and
# takes back the swaps behind any end or pin that now misses its floor. The guard starts at a quarter of
# the period and halves each round, so that the cells with the most slack go first and later rounds see
# their delay. A cell taken back stays LVT.
set swapped {}
set undone {}
set rounds {}
set period [get_property [get_clocks clk] period]
set guards {}
for {set guard [expr {$period / 4.0}]} {$guard >= 1.0} {set guard [expr {$guard / 2.0}]} {
  lappend guards $guard
}
lappend guards 0.0
foreach guard $guards {
  set batch {}
  dict for {name candidate} $candidates {
    set slack [cell_slack [lindex $candidate 0]]
    if {![is_untimed $slack] && $slack >= $leakage(setup_margin) + $guard} {
      lappend batch $name
    }
  }
  foreach name $batch {
    lassign [dict get $candidates $name] cell master twin
    replace_cell $cell $twin
    dict set swapped $name [list $cell $master]
    dict unset candidates $name
  }
  set back [check_mode func $batch]
  lappend rounds [format "guard %6.1f ps: %5d swapped, %4d taken back, setup %.1f ps, hold %.1f ps" $guard \
    [llength $batch] $back [worst_slack -max] [worst_slack -min]]
  puts "Leakage recovery: [lindex $rounds end]"
}

# SHIFT MODE
# Shift paths are checked against their own floors; a swap taken back there can only speed the
# functional paths again, so both modes are checked until neither takes anything back.
set mode_checks {}
for {set pass 0} {$pass < 4} {incr pass} {
  set back 0
  foreach mode {shift func} {
    read_stage_mode $mode
    set count [check_mode $mode [dict keys $swapped]]
    lappend mode_checks "$mode mode, pass [expr {$pass + 1}]: $count taken back"
    incr back $count
  }
  if {$back == 0} {
    break
  }
}
if {$back != 0} {
  error "the modes still take swaps back after $pass passes"
}
read_stage_mode shift
set end_slack(shift) [slack_figures]
read_stage_mode func
set end_slack(func) [slack_figures]
set counts_after [threshold_counts]
set power_after [leakage_power]

# RESULTS
save_stage leakage 0
write_def $stage_dir/$level.def
write_verilog $stage_dir/$level.v

set lines [list "Leakage recovery of $level, LVT to RVT on timed data paths" "" \
  "Margins: setup $leakage(setup_margin) ps, hold $leakage(hold_margin) ps, slew limit $leakage(max_transition) ps;\
ends below a margin at the start keep their slack" \
  "Leakage from report_power at the slow corner (SS); timing on this stage's extraction" "" "Before"]
lappend lines {*}[count_lines $counts_before] {*}[figure_lines $power_before $start_slack(func) $start_slack(shift)]
lappend lines "" "LVT cells kept as found, by reason: $kept_text" "" "Rounds" {*}$rounds {*}$mode_checks
lappend lines "" "After" {*}[count_lines $counts_after] \
  {*}[figure_lines $power_after $end_slack(func) $end_slack(shift)]
lappend lines "" "[dict size $swapped] cells swapped and kept, [llength $undone] taken back (listed in swaps.txt)"
set channel [open $stage_dir/leakage.rpt w]
puts $channel [join $lines \n]
close $channel
lappend reports_started leakage.rpt
report_to leakage.rpt report_power -corner slow
report_to leakage.rpt report_worst_slack -max
report_to leakage.rpt report_worst_slack -min
report_to leakage.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators

set channel [open $stage_dir/swaps.txt w]
dict for {name swap} $swapped {
  puts $channel "swapped $name [lindex $swap 1]"
}
foreach name $undone {
  puts $channel "taken_back $name"
}
close $channel

# Key figures, one a line
proc standard_leakage {power} {
  return [expr {[dict get $power Total] - [dict get $power Macro]}]
}
set channel [open $stage_dir/leakage_summary.txt w]
foreach {stage counts} [list before $counts_before after $counts_after] {
  lassign [dict get $counts logic] lvt all lvt_area area
  puts $channel "lvt_instances_$stage $lvt"
  puts $channel [format "lvt_area_share_%s_pct %.2f" $stage [expr {100.0 * $lvt_area / $area}]]
}
foreach class {spare clock} {
  puts $channel "${class}_lvt_instances [lindex [dict get $counts_after $class] 0]"
}
puts $channel "leakage_corner slow"
foreach {stage power} [list before $power_before after $power_after] {
  puts $channel [format "leakage_standard_cells_%s_w %.4e" $stage [standard_leakage $power]]
  puts $channel [format "leakage_total_%s_w %.4e" $stage [dict get $power Total]]
}
puts $channel [format "leakage_standard_cells_saved_pct %.1f" \
  [expr {100.0 * (1.0 - [standard_leakage $power_after] / [standard_leakage $power_before])}]]
foreach {stage figures} [list before $start_slack(func) after $end_slack(func)] {
  puts $channel [format "setup_wns_slow_%s_ps %.1f" $stage [dict get $figures setup_slow]]
  puts $channel [format "hold_wns_fast_%s_ps %.1f" $stage [dict get $figures hold_fast]]
  puts $channel [format "hold_wns_slow_%s_ps %.1f" $stage [dict get $figures hold_slow]]
}
foreach {stage figures} [list before $start_slack(shift) after $end_slack(shift)] {
  puts $channel [format "shift_hold_wns_%s_ps %.1f" $stage \
    [expr {min([dict get $figures hold_slow], [dict get $figures hold_fast])}]]
}
puts $channel "cells_swapped [dict size $swapped]"
puts $channel "cells_taken_back [llength $undone]"
puts $channel "runtime_s [expr {[clock seconds] - $start_time}]"
close $channel
report_summary leakage
