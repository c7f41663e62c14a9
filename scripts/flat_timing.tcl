# SESSION
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set report_dir $::env(REPORT_DIR)
set bank_copies {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
file mkdir $report_dir
set summary [open $report_dir/summary.tsv w]
set failures {}

proc record {key value} {
  puts $::summary "$key\t$value"
  flush $::summary
}

proc fail {reason} {
  lappend ::failures $reason
  puts "flat timing: $reason"
  record failure $reason
}

proc finish {} {
  record result [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  close $::summary
  exit [expr {[llength $::failures] ? 1 : 0}]
}

if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(THREADS)
} else {
  sta::set_thread_count $::env(THREADS)
}

# The kit's libraries warn about every output-pin timing group, and the layout's filler and tap cells have no
# Liberty at all.
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
  suppress_message STA 198
  suppress_message STA 199
} else {
  sta::suppress_msg 1212 198 199
}

# INPUTS
set inputs {}
foreach variable {CELLS_TCL TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF SDC} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)] || [file size $::env($variable)] == 0} {
    fail "input $variable missing: [expr {[info exists ::env($variable)] ? $::env($variable) : {not set}}]"
  }
}
if {[llength $failures]} {
  finish
}
source $::env(CELLS_TCL)

# LIBRARIES
# A run-time copy of a library (the clock gates' arcs without their when condition) replaces the kit's file
# of the same name, because OpenSTA passes no edge through a gate whose enable is held at 1.
array set corner_libraries {slow lib_ss fast lib_ff}
set start [clock seconds]
foreach library [concat $setup($corner_libraries($corner)) $setup(macro_lib)] {
  if {[info exists ::env(LIBERTY_DIR)] && [file exists $::env(LIBERTY_DIR)/[file tail $library]]} {
    set library $::env(LIBERTY_DIR)/[file tail $library]
  }
  read_liberty $library
}

# NETLISTS
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design mme} linked] || !$linked} {
  fail "link of mme failed"
  finish
}

# Only physical cells may stay black boxes
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[[$cell cell] liberty_cell] ne "NULL"} continue
  set name [get_property $cell ref_name]
  if {![regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    dict incr black_boxes $name
  }
}
if {[dict size $black_boxes]} {
  fail "cells without a timing model: $black_boxes"
}
foreach copy $bank_copies {
  set instance [get_cells -quiet $copy]
  if {![llength $instance] || ![get_property $instance is_hierarchical] || [get_property $instance ref_name] ne "mme_bank"} {
    fail "$copy is not a linked mme_bank module"
  }
}
record load_s [expr {[clock seconds] - $start}]

# PARASITICS
# Each copy reads the partition's own extraction under its instance name
set start [clock seconds]
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  fail "read_spef $::env(TOP_SPEF): $message"
  finish
}
record spef_mme [file normalize $::env(TOP_SPEF)]
foreach copy $bank_copies {
  if {[catch {read_spef -path $copy $::env(BANK_SPEF)} message]} {
    fail "read_spef -path $copy $::env(BANK_SPEF): $message"
    finish
  }
}
record spef_mme_bank [file normalize $::env(BANK_SPEF)]

# A driver with no load (a full adder's unused carry, say) has no wire to annotate
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    set pin [get_pins -quiet $name]
    if {$section eq "unannotated" && [llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    }
    lappend $section $name
  }
}
record unannotated_drivers [llength $unannotated]
record partially_annotated_drivers [llength $partial]
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers without parasitics, first [lrange $unannotated 0 4]"
}
if {[llength $partial]} {
  fail "[llength $partial] drivers with loads missing from their parasitics, first [lrange $partial 0 4]"
}
set annotation_file [open $report_dir/annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
record spef_s [expr {[clock seconds] - $start}]

# CONSTRAINTS
# FLAT_CORE_PERIOD (ps) replaces the core clock's period, to see the check fail on a tight clock
if {[info exists ::env(FLAT_CORE_PERIOD)] && $::env(FLAT_CORE_PERIOD) ne ""} {
  rename create_clock sdc_create_clock
  proc create_clock {args} {
    set at [lsearch -exact $args -period]
    if {[lindex $args [lsearch -exact $args -name]+1] eq "clk" && $at >= 0} {
      lset args $at+1 $::env(FLAT_CORE_PERIOD)
    }
    sdc_create_clock {*}$args
  }
}

# PORT BUDGET REFERENCE
# The constraints count every port budget from the register nearest the mean clock arrival, which sign-off
# takes over the top's own registers, because the partitions are blocks there. Linked flat, the helper's
# mean would take in every partition register as well, which moves the reference by some 45 ps at SS. Its
# at_mean_arrival is therefore replaced after each sourced file with one that ranks the top's own registers
# only. The arrivals are measured by the helper itself, so the pin is chosen as at sign-off.
proc top_reference {clock} {
  set name [get_name [get_clocks $clock]]
  set ::reference($name) ""
  if {[info commands ::clock_arrival::measure] eq "" || [info commands ::clock_arrival::at_vertex] eq ""} {
    fail "reference of $name cannot be computed: the constraints loaded no clock arrival helper"
    return [list -clock $name]
  }
  lassign [::clock_arrival::measure $name] name pins means
  if {![dict size $pins]} {
    fail "reference of $name cannot be computed: the clock is not propagated or reaches no register"
    return [list -clock $name]
  }
  set own {}
  dict for {pin corners} $pins {
    if {![regexp {^u_bank\d/} [get_full_name $pin]]} {
      dict set own $pin $corners
    }
  }
  if {![dict size $own]} {
    fail "reference of $name cannot be computed: no clock arrival at any of the top's own registers"
    return [list -clock $name]
  }

  # Mean of the top's own registers at each corner
  set own_times {}
  dict for {pin corners} $own {
    dict for {corner time} $corners {
      dict lappend own_times $corner $time
    }
  }
  set own_means [dict map {corner values} $own_times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]

  # Nearest rising register at every corner
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $own_means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin [dict get $rising $name]]
  }
  if {![llength $ranked]} {
    fail "reference of $name cannot be computed: every one of the top's registers is clocked inverted"
    return [list -clock $name]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin arrivals

  set ::reference($name) $label
  record reference_$name $label
  # Pin, own mean and the mean over every register, in ps, with the register counts
  dict for {corner values} $own_times {
    record reference_${name}_ps [format "%.1f\t%.1f\t%d\t%.1f\t%d" [expr {[dict get $arrivals $corner] * 1e12}] \
      [expr {[dict get $own_means $corner] * 1e12}] [llength $values] [expr {[dict get $means $corner] * 1e12}] \
      [dict size $pins]]
  }
  return [list -clock $name -reference_pin $pin]
}

proc use_top_reference {args} {
  proc ::at_mean_arrival {clock} {
    top_reference $clock
  }
}

use_top_reference
trace add execution source leave use_top_reference
set ::clock_tree_built 1
read_sdc $::env(SDC)
trace remove execution source leave use_top_reference
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  if {![info exists ::reference([get_name $clock])]} {
    fail "no port budget of [get_name $clock] counts from the mean clock arrival"
  }
}
if {[llength $failures]} {
  finish
}

# The SRAM has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
foreach clock [all_clocks] {
  record period_[get_name $clock]_ps [get_property $clock period]
}

# PORT PATHS
# Paths from and to the top's ports get groups of their own, so that their figures stand apart
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_sources} {
    lappend data_inputs $port
  }
}
group_path -name port_inputs -from $data_inputs
group_path -name port_outputs -to [all_outputs]
set port_groups {port_inputs port_outputs}
set register_groups {}
foreach group [sta::path_group_names] {
  if {$group ni $port_groups} {
    lappend register_groups $group
  }
}
foreach clock [all_clocks] {
  if {[get_name $clock] ni $register_groups} {
    fail "no path group for clock [get_name $clock]"
    finish
  }
}

# SLACK
set start [clock seconds]
array set check_of {slow max fast min}
set check $check_of($corner)

proc endpoint_slacks {delay groups} {
  set found {}
  foreach path_end [sta::find_timing_paths -path_delay $delay -path_group $groups -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $found $endpoint] || $slack < [dict get $found $endpoint]} {
      dict set found $endpoint $slack
    }
  }
  return $found
}

proc record_slack {prefix delay groups} {
  set worst [lindex [sta::find_timing_paths -path_delay $delay -path_group $groups -group_path_count 1 \
    -sort_by_slack] 0]
  if {$worst eq ""} {
    record ${prefix}wns_${delay}_ps none
    record ${prefix}tns_${delay}_ps 0.0
    return ""
  }
  set slack [expr {[$worst slack] * 1e12}]
  record ${prefix}wns_${delay}_ps [format "%.1f\t%s\t%s" $slack \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  set total 0.0
  foreach value [dict values [endpoint_slacks $delay $groups]] {
    if {$value < 0} {
      set total [expr {$total + $value}]
    }
  }
  record ${prefix}tns_${delay}_ps [format %.1f $total]
  return $slack
}

foreach delay {max min} {
  set worst [record_slack "" $delay $register_groups]
  if {$worst ne "" && $worst < 0} {
    fail "[expr {$delay eq "max" ? "setup" : "hold"}] slack [format %.1f $worst] ps on a register path"
  }
  set worst [record_slack port_ $delay $port_groups]
  if {$worst ne "" && $worst < 0} {
    fail "[expr {$delay eq "max" ? "setup" : "hold"}] slack [format %.1f $worst] ps on a port path"
  }
}
record slack_s [expr {[clock seconds] - $start}]

# PATHS
# Each path is listed as slack, group, start and end; a group names where the path starts and ends.
set start [clock seconds]
set top_registers {}
set bank_registers {}
foreach register [all_registers -cells] {
  if {[regexp {^(u_bank\d)/} [get_full_name $register] -> copy]} {
    lappend bank_registers $register
    dict lappend copy_registers $copy $register
  } else {
    lappend top_registers $register
  }
}
record top_registers [llength $top_registers]
record bank_registers [llength $bank_registers]

proc owner {name} {
  if {[regexp {^(u_bank\d)/} $name -> copy]} {
    return $copy
  }
  return top
}

# A path is inside a copy when every pin on it belongs to that copy
proc classify {path_end} {
  set startpoint [get_property $path_end startpoint]
  set endpoint [get_property $path_end endpoint]
  if {[get_property $startpoint is_port] || [get_property $endpoint is_port]} {
    return "port"
  }
  set startpoint [get_full_name $startpoint]
  set endpoint [get_full_name $endpoint]
  set pins [lmap pin [[$path_end path] pins] { get_full_name $pin }]
  set ends [lsort -integer [list [lsearch -exact $pins $startpoint] [lsearch -exact $pins $endpoint]]]
  set pins [lrange $pins {*}$ends]
  set owners [lsort -unique [lmap pin $pins { owner $pin }]]
  set from [owner $startpoint]
  set to [owner $endpoint]
  if {[llength $owners] == 1} {
    return [expr {$from eq "top" ? "top" : "inside"}]
  }
  if {$from eq "top"} {
    return "top_to_bank"
  }
  if {$to eq "top"} {
    return "bank_to_top"
  }
  return "bank_through_top"
}

proc list_paths {file title path_ends} {
  puts $file "# $title"
  foreach path_end $path_ends {
    puts $file [format "%8.1f  %-16s %s -> %s" [expr {[$path_end slack] * 1e12}] [classify $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  puts $file ""
}

proc worst_of {key path_ends} {
  if {[llength $path_ends]} {
    set path_end [lindex $path_ends 0]
    record $key [format "%.1f\t%s\t%s" [expr {[$path_end slack] * 1e12}] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  } else {
    record $key "none"
  }
}

set paths [open $report_dir/paths.rpt w]

# Worst of the verdict and of the ports
set worst_paths [sta::find_timing_paths -path_delay $check -path_group $register_groups -group_path_count 10 \
  -sort_by_slack]
list_paths $paths "worst $check register paths" [lrange $worst_paths 0 9]
report_checks -path_delay $check -path_group $register_groups -group_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/worst_path.rpt
set port_paths [sta::find_timing_paths -path_delay $check -path_group $port_groups -group_path_count 10 \
  -sort_by_slack]
list_paths $paths "worst $check port paths" [lrange $port_paths 0 9]
report_checks -path_delay $check -path_group $port_groups -group_path_count 1 -digits 1 \
  > $report_dir/port_path.rpt

# Inside the top
set in_top [sta::find_timing_paths -path_delay $check -from $top_registers -to $top_registers \
  -group_path_count 10 -sort_by_slack]
list_paths $paths "top register to top register" $in_top
worst_of top_to_top $in_top

# Across the partition boundary
set to_bank [sta::find_timing_paths -path_delay $check -from $top_registers -to $bank_registers \
  -group_path_count 10 -sort_by_slack]
list_paths $paths "top register to partition register" $to_bank
worst_of boundary_top_to_bank $to_bank
set from_bank [sta::find_timing_paths -path_delay $check -from $bank_registers -to $top_registers \
  -group_path_count 10 -sort_by_slack]
list_paths $paths "partition register to top register" $from_bank
worst_of boundary_bank_to_top $from_bank
if {[llength $to_bank]} {
  report_checks -path_delay $check -from $top_registers -to $bank_registers -fields {capacitance} -digits 1 \
    > $report_dir/top_to_bank.rpt
}
if {[llength $from_bank]} {
  report_checks -path_delay $check -from $bank_registers -to $top_registers -fields {capacitance} -digits 1 \
    > $report_dir/bank_to_top.rpt
}

# Partition to partition, through the top's column logic or inside one copy
foreach copy $bank_copies {
  set registers [dict get $copy_registers $copy]
  set found [sta::find_timing_paths -path_delay $check -from $registers -to $registers \
    -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  set inside {}
  set through {}
  foreach path_end $found {
    lappend [expr {[classify $path_end] eq "inside" ? "inside" : "through"}] $path_end
  }
  list_paths $paths "inside $copy" [lrange $inside 0 9]
  worst_of inside_$copy $inside
  if {[llength $through]} {
    list_paths $paths "$copy to itself through the top" [lrange $through 0 4]
    worst_of loop_$copy $through
  }
}
close $paths
record paths_s [expr {[clock seconds] - $start}]

finish
