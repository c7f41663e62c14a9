source [file join [file dirname [info script]] load.tcl]

# SCAN ENABLE IN SHIFT
# Worst setup and hold from the scan_en port in shift, by capture clock, at one corner a session, on a level's
# final database (SE_ODB) with the parasitics given (SE_SPEF, sign-off's or the stage's own), and the cells of
# the scan_en tree. A missing file, a corner without a path from the port or a tree without a sink fails.
set corner $::env(CORNER)
foreach variable {SE_ODB SE_SPEF} {
  if {![file readable $::env($variable)]} {
    error "$variable not readable: $::env($variable)"
  }
}
read_libraries [list $corner]
read_db $::env(SE_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SE_SPEF)

# Port budgets count from the mean arrival, which moves with the parasitics
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SE_SPEF)

# WORST PATH BY CAPTURE CLOCK
set lines {}
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $side \
      -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    lappend lines [format "%s %s %s %.1f ps %s" $corner $clock $check $slack $endpoint]
  }
}
if {![llength $lines]} {
  error "no timed path from scan_en at $corner"
}

# TREE
# Every buffer and inverter reached from the port before a sink, and among them the hold cells
set block [ord::get_db_block]
set start [[$block findBTerm scan_en] getNet]
set queue [list $start]
set seen [dict create]
set tree_cells 0
set hold_cells 0
set sinks 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[$master isBlock] || [llength $inputs] != 1 || [llength $outputs] != 1} {
      incr sinks
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    incr tree_cells
    if {[$master getName] in $::setup(hold_cells)} {
      incr hold_cells
    }
    set next [[lindex $outputs 0] getNet]
    if {$next ne "NULL"} {
      lappend queue $next
    }
  }
}
if {$sinks == 0} {
  error "the scan_en tree reaches no sink"
}
lappend lines "$corner tree $tree_cells buffers and inverters, $hold_cells hold cells, $sinks sink pins"

set channel [open $stage_dir/scan_enable_$corner.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
