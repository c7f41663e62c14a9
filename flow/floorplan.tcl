source [file join [file dirname [info script]] load.tcl]
source $flow_dir/scan.tcl

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
set_wire_values
set_dont_use [get_lib_cells -quiet [concat $::setup(dont_use_layout) $::setup(hold_cells)]]
run_hook after_load

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc master_area {master} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}

proc macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Cell area as it stands after the scan swap, and macro area
proc netlist_area {} {
  set cells 0.0
  set blocks 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + [master_area $master]}]
      continue
    }
    set twin [scan_twin $master]
    if {$twin ne "" && $twin ne "NULL"} {
      set master $twin
    }
    set cells [expr {$cells + [master_area $master]}]
  }
  return [list $cells $blocks]
}

# Site 0.054, M3 0.036 and M5 0.048 meet every 0.432 um; two rows make 0.54 um
set x_step 0.432
set y_step 0.54

# Pins spread evenly along one edge, alternating layers; a pin that would meet a supply strap
# of its own layer takes the next layer instead
proc place_pin_row {ports edge layers from to {straps {}}} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set pitch [expr {($to - $from) / double($count)}]
  set die [[ord::get_db_block] getDieArea]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    foreach {strap_layer low high} $straps {
      if {$layer eq $strap_layer && $along > $low && $along < $high} {
        set layer [lindex $layers [expr {($index + 1) % [llength $layers]}]]
      }
    }
    switch $edge {
      south {set location [list $along [expr {[$die yMin] / double($unit)}]]}
      north {set location [list $along [expr {[$die yMax] / double($unit)}]]}
      west {set location [list [expr {[$die xMin] / double($unit)}] $along]}
      east {set location [list [expr {[$die xMax] / double($unit)}] $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Spans taken by a pair of supply straps, with room for a signal wire's spacing
proc strap_spans {layer start end offset width spacing pitch} {
  set spans {}
  for {set x [expr {$start + $offset}]} {$x < $end} {set x [expr {$x + $pitch}]} {
    lappend spans $layer [expr {$x - 0.1}] [expr {$x + 2 * $width + $spacing + 0.1}]
  }
  return $spans
}

proc bus {name} {
  set bits {}
  foreach port [get_ports -quiet $name] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

proc ports {names} {
  set found {}
  foreach name $names {
    set bits [bus $name]
    if {![llength $bits]} {
      error "no port matches $name"
    }
    lappend found {*}$bits
  }
  return $found
}

if {$level eq "mme_bank"} {

  # OUTLINE
  lassign [netlist_area] cell_area sram_area
  set needed [expr {(1.0 + $floorplan(growth)) * $cell_area + $sram_area}]
  set core_area [expr {$needed / ($floorplan(utilization) / 100.0)}]
  lassign $floorplan(core_margin) margin_bottom margin_top margin_left margin_right
  if {[llength $floorplan(outline)]} {
    lassign $floorplan(outline) die_width die_height
  } else {
    set core_width [expr {sqrt($core_area / $floorplan(aspect))}]
    set core_height [expr {$core_area / $core_width}]
    set die_width [snap_up [expr {$core_width + $margin_left + $margin_right}] $x_step]
    set die_height [snap_up [expr {$core_height + $margin_bottom + $margin_top}] $y_step]
  }
  puts [format "Outline %.3f x %.3f um: cells %.1f um2 after the scan swap, SRAMs %.1f um2" \
    $die_width $die_height $cell_area $sram_area]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_left $margin_bottom [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]
  source $::setup(platform)/openRoad/make_tracks.tcl

  # SRAMS
  # Two stacks against the north edge, pin edges facing the logic in the middle; the south strip
  # stays free for the queue and return buffer beside the pins
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set srams [macros fakeram_256x64]
  if {[llength $srams] != 4} {
    error "expected four SRAMs, found [llength $srams]"
  }
  set sram_master [[lindex $srams 0] getMaster]
  set sram_width [expr {[$sram_master getWidth] / double($unit)}]
  set sram_height [expr {[$sram_master getHeight] / double($unit)}]

  # SRAM pins sit on M4 tracks when the origin is on the 0.048 um grid
  set top_y [snap_down [expr {$core_y1 - $sram_height}] 0.048]
  set west_x [snap_up $core_x0 0.054]
  set east_x [snap_down [expr {$core_x1 - $sram_width}] 0.054]
  set low_y [expr {$top_y - $sram_height - $sram(stack_gap)}]
  set slots [list \
    [list $west_x $top_y MY] \
    [list $west_x $low_y MY] \
    [list $east_x $top_y R0] \
    [list $east_x $low_y R0]]
  foreach macro $srams slot $slots {
    lassign $slot x y orientation
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
    $macro setPlacementStatus FIRM
  }

  # KEEP-OUTS
  set stack_y0 $low_y
  set west_pins [expr {$west_x + $sram_width}]
  set east_pins $east_x
  # The hard halo is where the rows are cut: wider in x, where the pins are
  tapcell -distance $taps(distance) -tapcell_master $::setup(tap_cell) -endcap_master $::setup(tap_cell) \
    -halo_width_x $sram(halo_pin_side) -halo_width_y $sram(halo)

  # The soft band keeps global placement out and lets legalization put hold buffers there
  create_blockage -soft -region [list [expr {$west_pins + $sram(halo_pin_side)}] [expr {$stack_y0 - $sram(halo)}] \
    [expr {$west_pins + $sram(halo_pin_side) + $sram(soft_band)}] $core_y1]
  create_blockage -soft -region [list [expr {$east_pins - $sram(halo_pin_side) - $sram(soft_band)}] \
    [expr {$stack_y0 - $sram(halo)}] [expr {$east_pins - $sram(halo_pin_side)}] $core_y1]

  # PINS
  # All on the south edge, which faces the spine; a port's lane, offer and take stay together,
  # ports 0 and 1 west of the clock and test pins, 2 and 3 east of them
  set groups {}
  for {set port 0} {$port < 4} {incr port} {
    lappend groups [ports [list lane${port}_valid lane${port}_kind* lane${port}_order* lane${port}_row* \
      lane${port}_step* lane${port}_mem* lane${port}_mport* lane${port}_be* lane${port}_wdata* \
      take${port} offer${port}_valid offer${port}_step* offer${port}_mem* offer${port}_mport* \
      offer${port}_status* offer${port}_data*]]
  }
  set middle [ports {credit_queue scan_in* scan_en rst_n clk scan_out*}]
  set order [concat [lindex $groups 0] [lindex $groups 1] $middle [lindex $groups 2] [lindex $groups 3]]
  if {[llength $order] != [llength [get_ports *]]} {
    error "pin plan covers [llength $order] of [llength [get_ports *]] ports"
  }
  set straps [strap_spans $pdn(pin_layer) $core_x0 $core_x1 $pdn(strap_offset) $pdn(strap_width) \
    $pdn(strap_spacing) $pdn(strap_pitch)]
  place_pin_row $order south $floorplan(pin_layers) \
    [expr {$core_x0 + $floorplan(pin_margin)}] [expr {$core_x1 - $floorplan(pin_margin)}] $straps

  # SCAN
  puts "Scan flip-flops: [swap_scan_flops scan_en]"

} else {

  # OUTLINE
  # West head, then four columns of two partitions on either side of the spine
  set partitions [macros mme_bank]
  if {[llength $partitions] != 8} {
    error "expected eight partitions, found [llength $partitions]"
  }
  set bank_master [[lindex $partitions 0] getMaster]
  set bank_width [expr {[$bank_master getWidth] / double($unit)}]
  set bank_height [expr {[$bank_master getHeight] / double($unit)}]
  set margin $floorplan(core_margin)
  set edge $floorplan(edge_margin)

  set first_column [snap_up [expr {$margin + $floorplan(head_width)}] $x_step]
  set column_pitch [snap_up [expr {$bank_width + $floorplan(channel)}] $x_step]
  set die_width [snap_up [expr {$first_column + 3 * $column_pitch + $bank_width + $edge + $margin}] $x_step]
  set south_y [snap_up [expr {$margin + $edge}] $y_step]
  set spine_y0 [expr {$south_y + $bank_height}]
  set north_y [snap_up [expr {$spine_y0 + $floorplan(spine_height)}] $y_step]
  set die_height [snap_up [expr {$north_y + $bank_height + $edge + $margin}] $y_step]
  puts [format "Outline %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $bank_width $bank_height]
  if {[llength $floorplan(outline)]} {
    lassign $floorplan(outline) frozen_width frozen_height
    if {abs($die_width - $frozen_width) > 0.001 || abs($die_height - $frozen_height) > 0.001} {
      error [format "outline %.3f x %.3f um differs from the frozen %.3f x %.3f um" \
        $die_width $die_height $frozen_width $frozen_height]
    }
  }

  initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  source $::setup(platform)/openRoad/make_tracks.tcl

  # PARTITIONS
  # u_bank0 to u_bank3 form the north row, west to east; u_bank4 to u_bank7 the mirrored south row,
  # so that every partition's pins face the spine
  for {set k 0} {$k < 8} {incr k} {
    set column [expr {$k % 4}]
    set x [expr {$first_column + $column * $column_pitch}]
    if {$k < 4} {
      place_macro -macro_name u_bank$k -location [list $x $north_y] -orientation R0 -exact
    } else {
      place_macro -macro_name u_bank$k -location [list $x $south_y] -orientation MX -exact
    }
    [$block findInst u_bank$k] setPlacementStatus FIRM
  }
  tapcell -distance $taps(distance) -tapcell_master $::setup(tap_cell) -endcap_master $::setup(tap_cell) \
    -halo_width_x $partition(halo) -halo_width_y $partition(halo)

  # PINS
  # West edge: cluster 0 at the north end, each return port beside its request port; the clock and
  # reset enter at the spine. The ring, its clock and the test pins leave from the head's south edge.
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set cluster_pins {}
  for {set c 0} {$c < 4} {incr c} {
    lappend cluster_pins [ports [list req${c}_valid req${c}_ready req${c}_op* req${c}_mem* req${c}_port* \
      req${c}_step* req${c}_addr* req${c}_be* req${c}_wdata* ret${c}_valid ret${c}_status* ret${c}_mem* \
      ret${c}_port* ret${c}_data*]]
  }
  set spine_y1 $north_y
  set pin_margin $floorplan(pin_margin)

  # Pins run south to north along the edge, so each half is listed from its southern end
  set north_half [concat [lreverse [lindex $cluster_pins 1]] [lreverse [lindex $cluster_pins 0]]]
  set south_half [concat [lreverse [lindex $cluster_pins 3]] [lreverse [lindex $cluster_pins 2]]]
  place_pin_row $north_half west $floorplan(west_pin_layers) [expr {$spine_y1 + $pin_margin}] \
    [expr {$core_y1 - $pin_margin}]
  place_pin_row $south_half west $floorplan(west_pin_layers) [expr {$core_y0 + $pin_margin}] \
    [expr {$spine_y0 - $pin_margin}]
  place_pin_row [ports {rst_n clk}] west $floorplan(west_pin_layers) [expr {$spine_y0 + 4.0}] \
    [expr {$spine_y1 - 4.0}]

  set south_pins [ports {ring_in_valid ring_in_first ring_in_data* cfg_rst_n cfg_clk ring_out_valid \
    ring_out_first ring_out_data* cfg_scan_in cfg_scan_out test_mode scan_en scan_in* scan_out*}]
  place_pin_row $south_pins south $floorplan(south_pin_layers) [expr {$core_x0 + $pin_margin}] \
    [expr {$first_column - $partition(halo) - $pin_margin}]

  set placed [expr {[llength $north_half] + [llength $south_half] + 2 + [llength $south_pins]}]
  if {$placed != [llength [get_ports *]]} {
    error "pin plan covers $placed of [llength [get_ports *]] ports"
  }

  # SCAN
  puts "Scan flip-flops: [swap_scan_flops scan_en]"

  # HEAD REGION
  # Every register of the top belongs to the west head or to the lane registers at the mouth of the
  # spine, and so does all logic that neither feeds a partition's input nor reads its output.
  # Unbounded, the placer drew the step lists towards the partitions' pins along the spine, 400 um
  # from the ports. The column logic between the offers and the takes stays free for the spine.
  set bank_pins [get_pins -of_objects [get_cells u_bank*]]
  set column_cells [dict create]
  foreach cell [concat [get_fanout -from [get_pins $bank_pins -filter "direction == output"] -flat -only_cells] \
      [get_fanin -to [get_pins $bank_pins -filter "direction == input"] -flat -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      dict set column_cells [$inst getName] 1
    }
  }
  set region [odb::dbRegion_create $block head]
  set head_x1 [expr {$first_column - $partition(halo)}]
  odb::dbBox_create $region [expr {round($core_x0 * $unit)}] [expr {round($core_y0 * $unit)}] \
    [expr {round($head_x1 * $unit)}] [expr {round($core_y1 * $unit)}]
  odb::dbBox_create $region [expr {round($head_x1 * $unit)}] [expr {round(($spine_y0 + $partition(halo)) * $unit)}] \
    [expr {round(($head_x1 + $floorplan(mouth_length)) * $unit)}] [expr {round(($spine_y1 - $partition(halo)) * $unit)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region head]
  set members 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL" || ![dict exists $column_cells [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "Head region: $members cells, [dict size $column_cells] cells at the partitions' pins left free"
}

report_to floorplan.rpt report_design_area
puts [format "Utilization %.1f%%" [utilization]]
save_stage floorplan
