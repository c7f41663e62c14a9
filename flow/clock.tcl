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
# The partition's registers' mean clock arrival at one corner, which its flow writes beside its views.
# The views' shortest and longest clock paths take in the SRAMs' gated clocks, which need not lie
# among the registers', so their mean is not used.
proc partition_insertion {corner} {
  set path [file join [file dirname $::env(BLOCK_LIB_SLOW)] register_arrival_$corner.txt]
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {^mean ([-0-9.]+)\s} $text -> mean]} {
    error "no mean arrival in $path"
  }
  return $mean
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
  set insertion [partition_insertion slow]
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

# SRAM CLOCKS
# Every SRAM clock pin hangs on a clock buffer of its own, fed by the SRAM's gate alone, whose clock
# input is on the register tree
proc check_sram_clocks {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "fakeram*" [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set net [[$inst findITerm clk] getNet]
    set buffer [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$buffer eq "NULL" || [[[$buffer getInst] getMaster] getName] ne $::cts(sram_clock_buffer)
        || [llength [$net getITerms]] != 2} {
      error "$name/clk is not on a $::cts(sram_clock_buffer) of its own"
    }
    set gated [[[$buffer getInst] findITerm A] getNet]
    set gate [expr {$gated eq "NULL" ? "NULL" : [$gated getFirstOutput]}]
    if {$gate eq "NULL" || [[[$gate getInst] getMaster] getName] ne $::setup(clock_gate)
        || [llength [$gated getITerms]] != 2} {
      error "the clock buffer of $name is not fed by a $::setup(clock_gate) gate of its own"
    }
    set tree [[[$gate getInst] findITerm CLK] getNet]
    if {$tree eq "NULL" || [$tree getSigType] ne "CLOCK"} {
      error "the gate of $name is not on the clock tree"
    }
    incr count
  }
  if {$count != 4} {
    error "expected four SRAM clocks, found $count"
  }
  puts "SRAM clocks: $count gated, each on its own buffer"
}

# Clock arrival at every register's clock pin at one corner, SRAMs apart
proc register_arrivals {corner} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {![string match "fakeram*" $master] && ![catch {clock_arrival [get_full_name $pin] $corner} arrival]} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "no register clock arrival at $corner"
  }
  return $arrivals
}

proc mean_register_arrival {corner} {
  set arrivals [register_arrivals $corner]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# The SRAMs' clock arrival against the registers' earliest, mean and latest at one corner. An SRAM
# clocked far from the registers costs hold at its inputs or time on its read path.
proc report_sram_clock_arrival {corner file} {
  set registers [register_arrivals $corner]
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "fakeram*" [[$inst getMaster] getName]]} {
      lappend srams [$inst getName]/clk
    }
  }
  if {[llength $srams] != 4} {
    error "SRAM clock arrival: [llength $srams] SRAMs"
  }
  set earliest [tcl::mathfunc::min {*}$registers]
  set latest [tcl::mathfunc::max {*}$registers]
  set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  set channel [open $::stage_dir/$file a]
  puts $channel [format "%s registers %d earliest %.1f mean %.1f latest %.1f ps" \
    $corner [llength $registers] $earliest $mean $latest]
  set outside {}
  foreach pin $srams {
    set arrival [clock_arrival $pin $corner]
    set buffer [[[[[ord::get_db_block] findITerm $pin] getNet] getFirstOutput] getInst]
    set gate [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    set delay [expr {$arrival - [clock_arrival [$gate getName]/CLK $corner]}]
    set slew [get_property [get_pins $pin] slew_max_rise]
    puts $channel [format "%s %s %.1f ps, %+.1f from the mean, gate and buffer %.1f ps, slew %.1f ps" \
      $corner $pin $arrival [expr {$arrival - $mean}] $delay $slew]
    if {abs($arrival - $mean) > $::cts(sram_clock_window)} {
      lappend outside $pin
    }
  }
  close $channel
  if {[llength $outside]} {
    error "SRAM clock more than $::cts(sram_clock_window) ps from the registers' mean at $corner: $outside"
  }
  return [list $earliest $mean $latest]
}
