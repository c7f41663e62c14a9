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

# Buffers of the free clock tree that drive a leaf buffer
proc leaf_parents {leaves} {
  set parents {}
  foreach leaf $leaves {
    set driver [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set parent [$driver getInst]
    if {[$parent findITerm A] ne "NULL" && $parent ni $parents} {
      lappend parents $parent
    }
  }
  return $parents
}

proc nearest_inst {insts iterm} {
  set at [lrange [$iterm getAvgXY] 1 2]
  set best ""
  set best_distance 1e12
  foreach inst $insts {
    set d [distance $at [lrange [[$inst findITerm A] getAvgXY] 1 2]]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

# SRAM CLOCK GATES
# Each SRAM is clocked through its own gate, enabled by its registered enable. Anything else on the
# gated net would be clocked only when the SRAM is, so it stops the stage.
set sram_gates {}
foreach pin [sram_clock_pins] {
  set net [$pin getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::setup(clock_gate)} {
    error "[[$pin getInst] getName]/clk is not driven by a $::setup(clock_gate) gate"
  }
  if {[llength [$net getITerms]] != 2} {
    error "the gate of [[$pin getInst] getName] drives more than its clock pin"
  }
  lappend sram_gates [$driver getInst] $pin
}

# The minimum gate would give about 220 ps of slew into the macro's 25 fF, so a clock buffer beside
# the pin drives it and the gate sits next to the buffer. The gate's clock input stays off the net
# while the tree is built, so that no macro tree forms, and joins the register tree afterwards.
set unit [$block getDbUnitsPerMicron]
set index 0
foreach {gate pin} $sram_gates {
  set macro_box [[$pin getInst] getBBox]
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
  set outward [expr {2 * $pin_x > [$macro_box xMin] + [$macro_box xMax] ? 1 : -1}]
  set x [expr {$pin_x / double($unit) + $outward * $cts(sram_buffer_offset)}]
  set y [expr {$pin_y / double($unit)}]
  add_buffer $cts(sram_clock_buffer) [list [[$pin getInst] getName]/clk] $x $y sram_clock_buffer$index
  set gate_x [expr {$x + $outward * $cts(sram_gate_offset)}]
  $gate setLocation [expr {round($gate_x * $unit)}] [expr {round($y * $unit)}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] disconnect
  incr index
}
global_connect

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

# Each gate is tried on the input nets of the tree buffers nearest it, and keeps the one that clocks
# its SRAM nearest the registers' mean at the slow corner, since the partition's views and the top's
# balance assume the SRAMs are clocked among the registers. The wire to the gate counts for as much
# as the tree levels, so every choice is measured. A second round takes in the other gates' choices.
set tree_buffers {}
set free [free_clock_nets [[$block findBTerm clk] getNet]]
foreach inst [$block getInsts] {
  set input [$inst findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL" && [dict exists $free [[$input getNet] getName]]} {
    lappend tree_buffers $inst
  }
}
set parents [leaf_parents [leaf_buffers]]
foreach {gate pin} $sram_gates {
  [$gate findITerm CLK] connect [[[nearest_inst $parents [$gate findITerm CLK]] findITerm A] getNet]
}

set_propagated_clock [all_clocks]
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set mean [mean_register_arrival slow]
  foreach {gate pin} $sram_gates {
    set clock_pin [$gate findITerm CLK]
    set sram_pin [[$pin getInst] getName]/clk
    set at [lrange [$clock_pin getAvgXY] 1 2]
    set near {}
    foreach tap $tree_buffers {
      set d [distance $at [lrange [[$tap findITerm A] getAvgXY] 1 2]]
      if {$d <= $cts(sram_tap_reach) * $unit} {
        lappend near [list $d [[$tap findITerm A] getNet]]
      }
    }
    set best [$clock_pin getNet]
    set best_error [expr {abs([clock_arrival $sram_pin slow] - $mean)}]
    foreach candidate [lrange [lsort -real -index 0 $near] 0 [expr {$cts(sram_tap_trials) - 1}]] {
      set net [lindex $candidate 1]
      if {$net eq [$clock_pin getNet]} {
        continue
      }
      set last [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      set error [expr {abs([clock_arrival $sram_pin slow] - $mean)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      } else {
        $clock_pin disconnect
        $clock_pin connect $last
      }
    }
    if {[$clock_pin getNet] ne $best} {
      $clock_pin disconnect
      $clock_pin connect $best
    }
    puts [format "Round %d: %s clocked from %s, %.1f ps from the registers' mean at slow" $round \
      [$gate getName] [$best getName] $best_error]
  }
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
# The functional constraints hold scan_en at 0, so its paths to the scan selects and clock gates get hold
# repair only under the shift constraints: here, and at the top again in the ECO stage on its tree. The
# functional constraints are read again afterwards.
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
if {[llength $sram_gates]} {
  check_sram_clocks
  file delete $stage_dir/sram_clock.rpt
  foreach corner {slow fast} {
    report_sram_clock_arrival $corner sram_clock.rpt
  }
}
report_to timing.rpt report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
report_to timing.rpt report_checks -path_delay min -group_path_count 5
report_to timing.rpt report_tns
report_to timing.rpt report_worst_slack -max
report_to timing.rpt report_worst_slack -min
report_to timing.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
report_to clock.rpt report_clock_skew
report_summary cts
save_stage cts
