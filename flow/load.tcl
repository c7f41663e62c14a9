# SESSION
set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

source $::env(CELLS_TCL)
source $flow_dir/config_$level.tcl
source $flow_dir/modes.tcl
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  set floorplan(outline) $::env(OUTLINE)
}
if {[info exists ::env(TIMING_AIM)] && $::env(TIMING_AIM) ne ""} {
  set timing(signoff_aim) $::env(TIMING_AIM)
}
set_thread_count $::env(THREADS)

# Tool-specific settings live outside the flow and are optional
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc run_hook {name} {
  if {[llength [info procs ::hook_$name]]} {
    ::hook_$name
  }
}

# LIBRARIES
proc read_lefs {} {
  read_lef $::setup(tech_lef)
  foreach lef [concat $::setup(cell_lef) $::setup(macro_lef)] {
    read_lef $lef
  }
  if {[info exists ::env(BLOCK_LEF)]} {
    foreach lef $::env(BLOCK_LEF) {
      read_lef $lef
    }
  }
}

# Each corner gets its own block view when the level holds a hardened partition
proc read_libraries {{corners {slow fast}}} {
  define_corners {*}$corners
  array set cell_libs [list slow $::setup(lib_ss) fast $::setup(lib_ff) typical $::setup(lib_tt)]
  foreach corner $corners {
    foreach lib [concat $cell_libs($corner) $::setup(macro_lib)] {
      read_liberty -corner $corner $lib
    }
    set variable BLOCK_LIB_[string toupper $corner]
    if {[info exists ::env($variable)]} {
      foreach lib $::env($variable) {
        read_liberty -corner $corner $lib
      }
    }
  }
}

proc set_wire_values {} {
  source $::setup(platform)/setRC.tcl
  set_wire_rc -clock -layer $::layers(clock_rc)
}

# Behind the tree the constraints count port budgets from the built clock
proc load_stage {odb {tree_built 0}} {
  read_libraries
  read_db $odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC)
  apply_guard_bands
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_wire_values
  set_dont_use [get_lib_cells -quiet [concat $::setup(dont_use_layout) $::setup(hold_cells)]]
  hold_spares
  run_hook after_load
}

# SPARE CELLS
# Spare gates and their tie nets are held by dont_touch out of repair, buffer removal and the sweep of
# dead logic. Spare flip-flops and the clock gate stay free of it, because the tree builder stops on a
# dont_touch register.
proc hold_spares {} {
  set free {}
  foreach {kind master count} $::spares(group) {
    if {$kind in $::spares(free)} {
      lappend free $master
    }
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match "$::spares(prefix)*" [$inst getName]] && [[$inst getMaster] getName] ni $free} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match "$::spares(prefix)*" [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# Hold-delay cells serve hold repair alone; as plain buffers they slowed setup paths
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells $::setup(hold_cells)]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells $::setup(hold_cells)]
}

# Markers that the router left stop the stage; the database is kept beside them for a look
proc check_routing {} {
  set block [ord::get_db_block]
  drt::check_drc -output_file $::stage_dir/drc_final.rpt -marker_name final
  set count [[$block findMarkerCategory final] getMarkerCount]
  puts "Routing markers: $count"
  if {$count > 0} {
    write_db $::stage_dir/unclosed.odb
    error "$count routing markers left, see $::stage_dir/drc_final.rpt"
  }
}

# RESULTS
proc save_stage {name {def 1}} {
  write_db $::stage_dir/$name.odb
  if {$def} {
    write_def $::stage_dir/$name.def
  }
}

# A report file is started afresh by the first report of a session
set reports_started {}
proc report_to {file args} {
  set path $::stage_dir/$file
  set mode [expr {$file in $::reports_started ? "a" : "w"}]
  lappend ::reports_started $file
  set channel [open $path $mode]
  set header [join $args]
  if {[string length $header] > 100} {
    set header "[string range $header 0 96] ..."
  }
  puts $channel "### $header"
  close $channel
  uplevel 1 [list {*}$args >> $path]
}

proc core_box {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set unit [$block getDbUnitsPerMicron]
  return [list [expr {[$core xMin] / double($unit)}] [expr {[$core yMin] / double($unit)}] \
    [expr {[$core xMax] / double($unit)}] [expr {[$core yMax] / double($unit)}]]
}

# Standard cells, taps and macros over the core, as sign-off counts it
proc utilization {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match "FILLER*" [$master getName]]
        || [string match "DECAP*" [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }
  lassign [core_box] x0 y0 x1 y1
  return [expr {100.0 * $used / (($x1 - $x0) * ($y1 - $y0))}]
}

proc report_summary {stage} {
  set path $::stage_dir/summary.txt
  set channel [open $path w]
  puts $channel "stage $stage"
  puts $channel [format "utilization_pct %.2f" [utilization]]
  puts $channel "instances [llength [[ord::get_db_block] getInsts]]"
  puts $channel [format "setup_wns_ps %.1f" [worst_slack -max]]
  puts $channel [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  puts $channel [format "hold_wns_ps %.1f" [worst_slack -min]]
  close $channel
}
