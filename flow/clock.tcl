proc inst_box {name} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set box [[$block findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($unit)}}]
}

proc add_buffer {cell loads x y name} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  return [get_full_name $inst]
}

# Repeaters on a run of the trunk from from_x to the load pin at to_x, each piece at most
# cts(trunk_segment) long; returns the pin that the run's driver connects to
proc repeat_run {load from_x to_x y name} {
  set pieces [expr {int(ceil(abs($to_x - $from_x) / $::cts(trunk_segment)))}]
  set repeaters {}
  for {set k [expr {$pieces - 1}]} {$k >= 1} {incr k -1} {
    set x [expr {$from_x + ($to_x - $from_x) * $k / double($pieces)}]
    set repeater [add_buffer $::cts(trunk_buffer) [list $load] $x $y $name]
    lappend repeaters $repeater
    set load $repeater/A
  }
  return [list $load $repeaters]
}

# CLOCK TRUNK
# From the clock pin at the west end of the spine a trunk runs east to its middle and splits twice,
# west and east, then into the four column taps, so that every tap sees the same delay. Each tap
# drives the clock pins of its column's north and south partitions. Sign-off's extraction puts a long
# wire's load further out than the stages' does, and read the 230 um run from the root to the split
# 19 ps later at the fast corner, so the runs are cut by repeaters into pieces of cts(trunk_segment).
proc build_trunk {pins} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  foreach pin $pins {
    $pin connect $clock_net
  }
  set columns {}
  for {set column 0} {$column < 4} {incr column} {
    lassign [inst_box u_bank$column] x0 north_y0 x1
    lassign [inst_box u_bank[expr {$column + 4}]] - - - south_y1
    lappend columns [expr {($x0 + $x1) / 2}]
  }
  set y [expr {($north_y0 + $south_y1) / 2}]
  set taps {}
  foreach column {0 1 2 3} x $columns {
    set tap [add_buffer $::cts(tap_buffer) [list u_bank$column/clk u_bank[expr {$column + 4}]/clk] \
      $x $y clk_tap$column]
    lappend taps $tap/A
  }
  set west_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
  set east_x [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]
  set west [add_buffer $::cts(branch_buffer) [lrange $taps 0 1] $west_x $y clk_trunk_west]
  set east [add_buffer $::cts(branch_buffer) [lrange $taps 2 3] $east_x $y clk_trunk_east]
  set split_x [expr {($west_x + $east_x) / 2}]
  lassign [repeat_run $west/A $split_x $west_x $y clk_trunk_repeater] west_in west_repeaters
  lassign [repeat_run $east/A $split_x $east_x $y clk_trunk_repeater] east_in east_repeaters
  set split [add_buffer $::cts(trunk_buffer) [list $west_in $east_in] $split_x $y clk_trunk_split]
  lassign [inst_box u_bank0] head_x1
  lassign [repeat_run $split/A $head_x1 $split_x $y clk_trunk_repeater] root_in root_repeaters
  set root [add_buffer $::cts(trunk_buffer) [list $root_in] $head_x1 $y clk_trunk_root]

  # The long runs get double width and spacing
  create_ndr -name clock_trunk -width *2 -spacing *2
  set drivers [concat [list $root $split $west $east] $root_repeaters $west_repeaters $east_repeaters]
  foreach name $drivers {
    set net [[[$block findInst $name] findITerm Y] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  puts "Clock trunk: [join $drivers {, }], [join $taps {, }]"
  return $root
}

# Mean of the earliest and latest clock tree delay inside the partition, at the lowest input slew of
# its view's tables
proc partition_insertion {lib} {
  set text [read [set channel [open $lib]]]
  close $channel
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.e]+)}]
    if {![regexp $pattern $text -> first]} {
      error "no $type in $lib"
    }
    lappend times $first
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# The trunk's first buffer on the clock port's net
proc trunk_root {} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match "clk_trunk*" [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no clock trunk on the clock port's net"
}

# The partitions' registers see the trunk's delay plus the insertion delay of the partition's view,
# and the top's registers the delay of their own tree. Delay buffers go ahead of whichever side is
# early, beside the trunk's root, until the two means agree at the slow corner.
proc balance_trunk {estimate} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm clk] getNet]
  set insertion [partition_insertion $::env(BLOCK_LIB_SLOW)]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [$inst getName]/clk
    }
  }
  set root [trunk_root]
  lassign [$root getLocation] x y
  set at [list [expr {$x / double($unit) - 2.0}] [expr {$y / double($unit)}]]
  set root [$root getName]
  set step 25.0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -$estimate
    set head [mean_clock_arrival clk slow]
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [clock_arrival $pin slow]}]
    }
    set partitions [expr {$total / [llength $pins] + $insertion}]
    set gap [expr {$partitions - $head}]
    puts [format "Clock balance: top registers %.1f ps, partition registers %.1f ps (insertion %.1f ps)" \
      $head $partitions $insertion]
    if {[info exists last_gap]} {
      set step [expr {max(5.0, abs($last_gap - $gap) / $count)}]
    }
    if {abs($gap) < max($::cts(balance_tolerance), $step / 2)} {
      return $gap
    }
    set count [expr {max(1, int(abs($gap) / $step))}]
    set last_gap $gap
    for {set k 0} {$k < $count} {incr k} {
      if {$gap > 0} {
        set loads {}
        foreach iterm [$clock_net getITerms] {
          if {[[$iterm getInst] getName] ne $root} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
        add_buffer $::cts(delay_buffer) $loads {*}$at clk_head_delay
      } else {
        set root [add_buffer $::cts(delay_buffer) [list $root/A] {*}$at clk_trunk_delay]
      }
    }
  }
  return $gap
}
