# SCAN FLIP-FLOPS
# Every DFFHQNx<n> has an SDFHx<n> twin of the same flavour, output QN alone, so the chains invert
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([RL])$} [$master getName] -> drive flavour]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# The twin has more pins, so the flip-flop is made anew under its own name and wired as before
proc swap_scan_flops {enable} {
  set block [ord::get_db_block]
  set enable_net [find_net $enable]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "" || $twin eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

# CHAIN ORDER
# Flip-flops are taken in bands of rows, west to east and back, so each link is short
proc snake_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Splits the flip-flops by x into equal shares, one a chain, west first
proc split_by_x {insts count} {
  set sorted {}
  foreach item [lsort -integer -index 0 [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]] {
    lappend sorted [lindex $item 1]
  }
  set total [llength $sorted]
  set shares {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {($total * $k) / $count}]
    set last [expr {($total * ($k + 1)) / $count - 1}]
    lappend shares [lrange $sorted $first $last]
  }
  return $shares
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set name [$inst getName]_scan_qn
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# Moves an output port off whatever drives it (a tie in the RTL) onto a new driver's net
proc drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set former [$bterm getNet]
  $bterm disconnect
  $bterm connect $net

  # The port's former net would keep the port's name, which the netlist writer changes and the
  # parasitics writer does not, so it gets a name of its own
  if {$former ne "NULL" && [$former getName] eq $port} {
    $former rename "[string map {\[ _ \] {}} $port]_link"
  }
}

# Links the flip-flops in the given order from a source net; returns the last one's output net
proc link_chain {source insts} {
  set previous $source
  foreach inst $insts {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst]
  }
  return $previous
}

# Spare flip-flops are never stitched
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]] && ![string match "$::spares(prefix)*" [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Register name to clock name, from the constraints
proc register_clocks {} {
  set clocks [dict create]
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict set clocks [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
  }
  return $clocks
}

# A first synchronizer stage captures data launched by another clock
proc first_sync_stage {inst clocks} {
  set name [$inst getName]
  set own [dict get $clocks $name]
  foreach pin [get_pins -quiet [get_fanin -to [get_pins $name/D] -startpoints_only -flat]] {
    set source_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$source_inst eq "NULL"} {
      continue
    }
    set source [$source_inst getName]
    if {[dict exists $clocks $source] && [dict get $clocks $source] ne $own} {
      return 1
    }
  }
  return 0
}

# Keeps a first synchronizer stage off the end of a chain by trading places with a later-free flip-flop
proc keep_sync_inside {insts clocks} {
  set last [expr {[llength $insts] - 1}]
  for {set j $last} {$j >= 0} {incr j -1} {
    if {![first_sync_stage [lindex $insts $j] $clocks]} {
      break
    }
  }
  if {$j < 0 || $j == $last} {
    return $insts
  }
  set tail [lindex $insts $last]
  lset insts $last [lindex $insts $j]
  lset insts $j $tail
  return $insts
}

proc write_chains {path chains} {
  set channel [open $path w]
  foreach chain $chains {
    lassign $chain name insts
    puts $channel "chain $name [llength $insts]"
    foreach inst $insts {
      puts $channel "  [$inst getName]"
    }
  }
  close $channel
}
