source [file join [file dirname [info script]] load.tcl]
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl

load_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $layers(signal) -clock $layers(clock)

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $name"
  }
  return [$bterm getNet]
}

proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest flip-flop to a point that is no synchronizer's first stage
proc nearest_flop {insts point clocks} {
  lassign $point px py
  set best ""
  set best_distance inf
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance && ![first_sync_stage $inst $clocks]} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flip-flop for a chain head"
  }
  return $best
}

# The partition's scan input that a top scan input port drives, its only load
proc partition_scan_input {port} {
  set loads {}
  foreach iterm [[port_net $port] getITerms] {
    if {[[$iterm getInst] isBlock]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [[port_net $port] getITerms]] != 1} {
    error "$port does not drive exactly one partition pin"
  }
  return [lindex $loads 0]
}

# FIRST PLACEMENT
# Wire length alone, so that the scan chains can be ordered by location
global_placement -density $place(density)

# SCAN CHAINS
set clocks [register_clocks]
set band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]  ;# twenty rows a band of the chain order
set core_flops {}
set config_flops {}
foreach flop [scan_flops] {
  set clock [expr {[dict exists $clocks [$flop getName]] ? [dict get $clocks [$flop getName]] : ""}]
  switch $clock {
    clk {lappend core_flops $flop}
    cfg_clk {lappend config_flops $flop}
    default {error "scan flip-flop [$flop getName] has clock '$clock'"}
  }
}

set chains {}
if {$level eq "mme_bank"} {
  set k 0
  foreach share [split_by_x $core_flops $scan(chains)] {
    set order [keep_sync_inside [snake_order $share $band] $clocks]
    set last [link_chain [port_net "scan_in\[$k\]"] $order]
    drive_port "scan_out\[$k\]" $last
    lappend chains [list "scan_in\[$k\]" $order]
    incr k
  }
} else {
  # HEAD FLIP-FLOPS
  # scan_in[k] would otherwise run straight across the spine into partition k's first chain, a port path of
  # up to 450 um under the 500 ps input budget. Each core chain starts instead at the head's flip-flop
  # nearest its pin, which then feeds the partition through a register path of a whole period.
  set order [snake_order $core_flops $band]
  set heads {}
  for {set k 0} {$k < $scan(chains)} {incr k} {
    set head [nearest_flop $order [pin_center "scan_in\[$k\]"] $clocks]
    set order [lsearch -all -inline -not -exact $order $head]
    lappend heads $head
    set partition_pin [partition_scan_input "scan_in\[$k\]"]
    $partition_pin disconnect
    link_chain [port_net "scan_in\[$k\]"] [list $head]
    $partition_pin connect [output_net $head]
  }

  # The top's other flip-flops follow each partition's last chain, one share a chain
  set total [llength $order]
  for {set k 0} {$k < $scan(chains)} {incr k} {
    set share [lrange $order [expr {($total * $k) / $scan(chains)}] [expr {($total * ($k + 1)) / $scan(chains) - 1}]]
    set share [keep_sync_inside $share $clocks]
    set from_partition [port_net "scan_out\[$k\]"]
    set last [link_chain $from_partition $share]
    drive_port "scan_out\[$k\]" $last
    lappend chains [list "scan_out\[$k\]" [concat [list [lindex $heads $k]] $share]]
  }
  set order [keep_sync_inside [snake_order $config_flops $band] $clocks]
  set last [link_chain [port_net cfg_scan_in] $order]
  drive_port cfg_scan_out $last
  lappend chains [list cfg_scan_in $order]
}
write_chains $stage_dir/chains.txt $chains

# SPARE CELLS
insert_spares

# PORT BUFFERS
# Every switching port gets its own buffer beside the pin, as the top and sign-off expect
buffer_ports -inputs -outputs

# At the top the port buffers join the head region with the logic behind the pins, which the supply ports
# do not reach: through them every buffer, the spare cells too, would have joined it. Left out of it,
# they were placed just east of the region, in the mouth of the spine, and their wires back to the
# west edge overfilled it (5,360 tracks of overflow). Added after the timed placement, they could only
# be legalized into the full head by moving its cells 24 um on average.
set head [$block findGroup head]
if {$head ne "NULL"} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getGroup] eq "NULL" && [string match "BUF*" [[$inst getMaster] getName]]} {
        $head addInst $inst
      }
    }
  }
}

# TIMED PLACEMENT
# A fanout limit makes the repairs build scan_en and the other wide nets into trees, not chains
set_max_fanout $place(max_fanout) [current_design]
global_placement -timing_driven -incremental -density $place(density)
run_hook after_global_placement

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement

# REPORTS
estimate_parasitics -placement
report_to timing.rpt report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
report_to timing.rpt report_tns
report_to timing.rpt report_worst_slack -max
report_to timing.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$level eq "mme_bank"} {
  set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "direction == input"]
  report_to paths.rpt report_checks -to $sram_inputs -group_path_count 5 -format full
  report_to paths.rpt report_checks -from [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "direction == output"] -group_path_count 5
}
report_to area.rpt report_design_area
report_summary place
save_stage place
write_verilog $stage_dir/$level.v

# CONGESTION
# A trial global route on the saved placement, to judge congestion before the tree
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
