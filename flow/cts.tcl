source [file join [file dirname [info script]] load.tcl]
source $flow_dir/clock.tcl

load_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $layers(signal) -clock $layers(clock)

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "fakeram*" [[$inst getMaster] getName]]} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# Nets of the clock port's own tree, through buffers only, so that no gated branch is among them
proc free_clock_nets {root} {
  set found [dict create [$root getName] 1]
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach sink [$net getITerms] {
      set output [[$sink getInst] findITerm Y]
      if {[[$sink getMTerm] getName] ne "A" || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set next [$output getNet]
      if {![dict exists $found [$next getName]]} {
        dict set found [$next getName] 1
        lappend todo $next
      }
    }
  }
  return $found
}

# Buffers of the free clock tree whose output reaches a register's clock pin directly
proc leaf_buffers {} {
  set block [ord::get_db_block]
  set free [free_clock_nets [[$block findBTerm clk] getNet]]
  set leaves {}
  foreach inst [$block getInsts] {
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    if {![dict exists $free [[$input getNet] getName]]} {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK" && ![[$sink getInst] isBlock]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# SRAM CLOCKS
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the
# registers, so they are taken off the net now and hung on the register tree afterwards
set sram_pins [sram_clock_pins]
foreach pin $sram_pins {
  $pin disconnect
}

# PARTITION CLOCKS
# The partitions are taken off the clock net while the tree of the top's own registers is built;
# they are fed afterwards by a trunk of their own along the spine
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match "fakeram*" [[$inst getMaster] getName]]} {
    lappend partition_pins [$inst findITerm clk]
  }
}
foreach pin $partition_pins {
  $pin disconnect
}

# TREE
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer)
run_hook after_clock_tree

if {[llength $partition_pins]} {
  build_trunk $partition_pins
}

# Each SRAM takes the input net of the leaf buffer nearest its clock pin, so it is clocked one
# buffer ahead of its neighbours: that eases hold at its inputs and adds to its read path
set leaves [leaf_buffers]
foreach pin $sram_pins {
  set best ""
  set best_distance 1e12
  set at [lrange [$pin getAvgXY] 1 2]
  foreach leaf $leaves {
    set d [distance $at [lrange [[$leaf findITerm A] getAvgXY] 1 2]]
    if {$d < $best_distance} {
      set best $leaf
      set best_distance $d
    }
  }
  $pin connect [[$best findITerm A] getNet]
  puts "[[$pin getInst] getName] clocked from [[[$best findITerm A] getNet] getName]"
}

# REPAIR
# Port budgets follow the tree, so the constraints are read again once it is built
set ::clock_tree_built 1
read_sdc $::env(SDC)
apply_guard_bands
set_propagated_clock [all_clocks]
if {[llength $partition_pins]} {
  balance_trunk placement
}
estimate_parasitics -placement
report_to clock.rpt report_clock_skew
report_to clock.rpt report_clock_latency
report_to clock.rpt report_clock_latency -include_internal_latency

# Slew is repaired with a margin here, because routed wires came out slower than the estimate
repair_design -slew_margin $cts(slew_margin) -cap_margin $cts(cap_margin)
repair_timing -setup -setup_margin $cts(setup_margin)
repair_hold $cts(hold_margin)

# SHIFT-MODE HOLD
# The functional constraints hold scan_en at 0, so the scan paths get hold repair only here, under the
# shift constraints; the functional ones are read again afterwards.
read_mode_constraints shift
estimate_parasitics -placement
report_to shift.rpt report_worst_slack -min
repair_hold $cts(hold_margin)
report_to shift.rpt report_worst_slack -min
report_to shift.rpt report_checks -path_delay min -group_path_count 3
read_mode_constraints func

detailed_placement
optimize_mirroring
check_placement

# REPORTS
estimate_parasitics -placement
report_to timing.rpt report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
report_to timing.rpt report_checks -path_delay min -group_path_count 5
report_to timing.rpt report_tns
report_to timing.rpt report_worst_slack -max
report_to timing.rpt report_worst_slack -min
report_to timing.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
report_to clock.rpt report_clock_skew
report_summary cts
save_stage cts
