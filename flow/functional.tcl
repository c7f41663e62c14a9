source [file join [file dirname [info script]] load.tcl]
source $flow_dir/scan.tcl

load_stage $::env(STAGE_INPUT) 1
set_routing_layers -signal $layers(signal) -clock $layers(clock)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
source $stage_dir/patch.tcl

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc signal_nets_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The net that a patch reference names: a new net, the net of a routed cell's pin, or a port's net
proc resolve {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    new {
      set name [lindex $reference 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        dict set ::touched $name 1
      }
      return $net
    }
    pin {
      set net [[[instance [lindex $reference 1]] findITerm [lindex $reference 2]] getNet]
      if {$net eq "NULL"} {
        error "pin [lindex $reference 1]/[lindex $reference 2] has no net"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} {
        error "no port [lindex $reference 1]"
      }
      return [behind_port_buffers [$bterm getNet]]
    }
  }
  error "unknown reference $reference"
}

# Logic joins an input port behind the port's buffers, as every port has one before any logic
proc behind_port_buffers {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc location {inst} {
  return [$inst getLocation]
}

# Nets of a buffer tree from its root
proc tree_nets {root} {
  set nets [list $root]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [output_nets $inst] {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# STARTING POINT
set scan_path_cells {}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched {}
remove_fillers
global_route -start_incremental

# TAKE OUT
# Changed endpoints lose their drivers and the removed registers go. Once the new cells are in, every
# candidate that drives nothing any more goes too, until none is left.
foreach endpoint $patch(endpoints) {
  lassign $endpoint name pin
  set iterm [[instance $name] findITerm $pin]
  if {[set net [$iterm getNet]] ne "NULL"} {
    dict set touched [$net getName] 1
    $iterm disconnect
  }
}

# The clock buffers behind a removed clock gate go with its flip-flops
set sweep $patch(candidates)
foreach name $patch(remove) {
  foreach net [output_nets [instance $name]] {
    foreach tree_net [lrange [tree_nets $net] 1 end] {
      lappend sweep [[[$tree_net getFirstOutput] getInst] getName]
    }
  }
}
# Clock leaves lose the removed flip-flops, whose places the new ones take on the same leaves
set freed_sinks {}
foreach name $patch(remove) {
  set inst [instance $name]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL"} {
    dict lappend freed_sinks [$clock_net getName] [$inst getLocation]
  }
}
foreach name $patch(remove) {
  set inst [instance $name]
  foreach net [signal_nets_of $inst] {
    dict set touched [$net getName] 1
  }
  odb::dbInst_destroy $inst
}
set removed [llength $patch(remove)]

# ADD
set added {}
foreach cell $patch(cells) {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach connection $connections {
    connect $inst [lindex $connection 0] [resolve [lrange $connection 1 end]]
  }
  lappend added $inst
}

set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach register $patch(registers) {
  lassign $register name twin clock connections
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  foreach connection $connections {
    connect $inst [lindex $connection 0] [resolve [lrange $connection 1 end]]
  }
  lappend added $inst
  lappend new_flops $inst
}

foreach endpoint $patch(endpoints) {
  lassign $endpoint name pin
  connect [instance $name] $pin [resolve [lrange $endpoint 2 end]]
}

# SWEEP
# After the new cells are joined, so that buffers behind the input ports stay where new logic uses them
set swept 1
while {$swept} {
  set swept 0
  foreach name $sweep {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set live 0
    foreach net [output_nets $inst] {
      if {[load_count $net] > 0} {
        set live 1
      }
    }
    if {!$live} {
      foreach net [signal_nets_of $inst] {
        dict set touched [$net getName] 1
      }
      odb::dbInst_destroy $inst
      incr removed
      set swept 1
    }
  }
}

puts "Patch: $removed cells removed, [llength $added] added ([llength $new_flops] flip-flops)"

# PLACEMENT
# A new cell starts at the mean place of the placed cells that it connects to, found over a few rounds for
# cells that connect only to new ones. Every other cell is locked while the new ones are legalized.
proc neighbours_mean {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach net [signal_nets_of $inst] {
    if {[llength [$net getITerms]] > 16} {
      continue
    }
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || ![dict exists $placed [$other getName]]} {
        continue
      }
      lassign [dict get $placed [$other getName]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set sum_x [expr {$sum_x + [$box xMin]}]
        set sum_y [expr {$sum_y + [$box yMin]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
set waiting $added
for {set round 0} {$round < 8 && [llength $waiting]} {incr round} {
  set next {}
  set found {}
  foreach inst $waiting {
    set spot [neighbours_mean $inst $placed]
    if {$spot eq ""} {
      lappend next $inst
    } else {
      dict set found [$inst getName] $spot
    }
  }
  set placed [dict merge $placed $found]
  set waiting $next
}
if {[llength $waiting]} {
  error "[llength $waiting] new cells connect to no placed cell"
}
# The head's region admits only its group's members
set head [$block findGroup head]
foreach inst $added {
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $head addInst $inst
}
set initial {}
foreach inst $added {
  dict set initial [$inst getName] [$inst getLocation]
}

set status_before {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set status_before [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $status_before {
  [$block findInst $name] setPlacementStatus $status
}
check_placement
set channel [open $stage_dir/new_cells.txt w]
foreach inst $added {
  lassign [dict get $initial [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  puts $channel [format "%s %s %.2f %.2f %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x0 / double($unit)}] [expr {$y0 / double($unit)}] [expr {$x1 / double($unit)}] [expr {$y1 / double($unit)}]]
}
close $channel

# CLOCK AND SCAN ENABLE
# New flip-flops join the nearest leaf of the cfg_clk tree and the nearest branch of the scan_en tree.
proc leaf_load {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr count
    }
  }
  return $count
}

# Out of reach last, then fewer loads, then nearer
proc compare_keys {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return -1
    }
    if {$x > $y} {
      return 1
    }
  }
  return 0
}

set leaf_reach [expr {25 * $unit}]
set clock_leaves {}
foreach net [tree_nets [[$block findBTerm cfg_clk] getNet]] {
  if {[dict exists $freed_sinks [$net getName]] || [clock_sinks $net] > 0} {
    lappend clock_leaves $net
  }
}
set enable_nets [tree_nets $scan_enable]
foreach inst [snake_order $new_flops [expr {round(5.4 * $unit)}]] {
  lassign [$inst getLocation] x y
  set leaf {}
  set best {}
  foreach net $clock_leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set key [list [expr {$distance > $leaf_reach}] [leaf_load $net] $distance]
    if {$best eq "" || [compare_keys $key $best] < 0} {
      set best $key
      set leaf $net
    }
  }
  set enable {}
  set best {}
  foreach net $enable_nets {
    set places {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
        lappend places [[$iterm getInst] getLocation]
      }
    }
    if {![llength $places]} {
      continue
    }
    set distance 1e18
    foreach spot $places {
      lassign $spot other_x other_y
      set distance [expr {min($distance, abs($other_x - $x) + abs($other_y - $y))}]
    }
    set key [list [expr {$distance > $leaf_reach}] [leaf_load $net] $distance]
    if {$best eq "" || [compare_keys $key $best] < 0} {
      set best $key
      set enable $net
    }
  }
  if {$leaf eq "" || $enable eq ""} {
    error "no cfg_clk leaf or scan_en branch found for [$inst getName]"
  }
  connect $inst CLK $leaf
  connect $inst SE $enable
}
set channel [open $stage_dir/clock_leaves.txt w]
foreach net $clock_leaves {
  puts $channel "[$net getName] [leaf_load $net]"
}
close $channel

# Flip-flop or port at the start of a scan link, through the buffers on it
proc scan_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return "port:[$bterm getName]"
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    lappend ::scan_path_cells [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
}

# SCAN CHAIN
# The new flip-flops follow the kept ones in a snake of their own, from the place where the removed ones
# were, and every kept flip-flop whose predecessor changed is linked again.
set new_order [snake_order $new_flops [expr {round(5.4 * $unit)}]]
set chain {}
foreach name $patch(chain_kept) {
  lappend chain [instance $name]
  if {$name eq $patch(chain_insert_after)} {
    lappend chain {*}$new_order
  }
}
if {$patch(chain_insert_after) eq ""} {
  set chain [concat $new_order $chain]
}
set previous [[$block findBTerm $patch(chain_port)] getNet]
set relinked 0
foreach inst $chain {
  set si [$inst findITerm SI]
  set current [$si getNet]
  set source_inst ""
  if {$current ne "NULL"} {
    set source_inst [scan_source $current]
  }
  if {$current eq "NULL" || $source_inst ne [scan_source $previous]} {
    connect $inst SI $previous
    incr relinked
  }
  set previous [output_net $inst]
}
set end_bterm [$block findBTerm $patch(chain_end)]
if {[scan_source [$end_bterm getNet]] ne [scan_source $previous]} {
  drive_port $patch(chain_end) $previous
  dict set touched [$previous getName] 1
  incr relinked
}
puts "Scan chain $patch(chain_port): [llength $chain] flip-flops, $relinked links made anew"

# Buffers of links that were made anew drive nothing now
set swept 1
while {$swept} {
  set swept 0
  foreach name [lsort -unique $scan_path_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set live 0
    foreach net [output_nets $inst] {
      if {[load_count $net] > 0} {
        set live 1
      }
    }
    if {!$live} {
      foreach net [signal_nets_of $inst] {
        dict set touched [$net getName] 1
      }
      odb::dbInst_destroy $inst
      incr removed
      set swept 1
    }
  }
}

# Every net that still has loads must have a driver
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set driven [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  if {[load_count $net] > 0 && !$driven} {
    set loads {}
    foreach iterm [$net getITerms] {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    error "net $name has loads and no driver after the patch: [join $loads {, }]"
  }
}

set channel [open $build_dir/$level/place/chains.txt]
set chains_text [read $channel]
close $channel
set channel [open $stage_dir/chains.txt w]
set skipping 0
foreach line [split [string trimright $chains_text \n] \n] {
  if {[regexp {^chain (\S+) } $line -> name]} {
    set skipping [expr {$name eq $patch(chain_port)}]
    if {$skipping} {
      puts $channel "chain $name [llength $chain]"
      foreach inst $chain {
        puts $channel "  [$inst getName]"
      }
    }
  }
  if {!$skipping} {
    puts $channel $line
  }
}
close $channel

# REPAIR OF THE TOUCHED NETS
# Slew, load and hold are repaired on the patched nets alone, with every other net held. The timing ECO
# that follows this stage repairs again from extracted parasitics.
estimate_parasitics -placement
set touched_nets {}
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    lappend touched_nets $name
  }
}
set held [get_nets *]
set_dont_touch $held
foreach name $touched_nets {
  if {[llength [set net [get_nets -quiet $name]]]} {
    unset_dont_touch $net
  }
}
# The limit is taken 15% tighter, as in the timing ECO, for sign-off's own extraction
set_max_transition 272 [current_design]
repair_design
repair_hold $route(hold_margin)
unset_dont_touch $held

set status_before {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && [$inst getGroup] eq "NULL"} {
    $head addInst $inst
  }
  if {[dict exists $cells_before [$inst getName]]} {
    dict set status_before [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $status_before {
  [$block findInst $name] setPlacementStatus $status
}
check_placement
filler_placement $::setup(fill_cells)
global_connect

# FIGURES
# Cells by name against the start: added, removed, resized and moved
set figures [dict create added 0 removed 0 resized 0 moved 0]
set now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "FILLER*" [[$inst getMaster] getName]] || [string match "DECAP*" [[$inst getMaster] getName]]} {
    continue
  }
  dict set now $name 1
  if {![dict exists $cells_before $name]} {
    dict incr figures added
    continue
  }
  lassign [dict get $cells_before $name] master where
  if {[[$inst getMaster] getName] ne $master} {
    dict incr figures resized
  }
  if {[$inst getLocation] ne $where} {
    dict incr figures moved
    foreach net [signal_nets_of $inst] {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name value} $cells_before {
  if {![dict exists $now $name] && ![string match "FILLER*" [lindex $value 0]] && ![string match "DECAP*" [lindex $value 0]]} {
    dict incr figures removed
  }
}

# REROUTE
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set channel [open $stage_dir/figures.txt w]
dict for {name value} $figures {
  puts $channel "cells_$name $value"
}
puts $channel "nets_rerouted $rerouted"
close $channel
puts "ECO figures: $figures"

global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -top_routing_layer $layers(top) -verbose 1
run_hook after_detailed_route
check_routing

# RESULTS
save_stage functional 0
write_def $stage_dir/$level.def
write_verilog $stage_dir/$level.v
