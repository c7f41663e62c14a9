source [file join [file dirname [info script]] load.tcl]

# LVT SHARE AND LEAKAGE OF A FINAL DATABASE
# The count and area of LVT cells among the standard cells, spare cells apart, and the standard cells'
# leakage at the slow corner, on a level's final database (VT_ODB) with its own slow extraction (VT_SPEF).
# Any build's final folder can be given, so that two releases compare by one count. Fill, tap and decap
# cells and the partitions are left out; the partitions' leakage is in their own level's report.
load_stage $::env(VT_ODB) 1
read_spef -corner slow $::env(VT_SPEF)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

foreach class {other spare} {
  set lvt($class) 0
  set cells($class) 0
  set lvt_area($class) 0.0
  set area($class) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [string match "DECAP*" [$master getName]]} {
    continue
  }
  set class [expr {[string match "$::spares(prefix)*" [$inst getName]] ? "spare" : "other"}]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  incr cells($class)
  set area($class) [expr {$area($class) + $cell_area}]
  if {[string match "*_ASAP7_75t_L" [$master getName]]} {
    incr lvt($class)
    set lvt_area($class) [expr {$lvt_area($class) + $cell_area}]
  }
}
if {$cells(other) == 0} {
  error "no standard cell found in $::env(VT_ODB)"
}

with_output_to_variable text {report_power -corner slow -format json -digits 6}
foreach group {Total Macro} {
  set pattern [string map [list GROUP $group] {"GROUP": \{[^\}]*"leakage": ([-0-9.e+]+)}]
  if {![regexp $pattern $text -> leakage($group)]} {
    error "no leakage of group $group in the power report"
  }
}

set channel [open $stage_dir/vt_report.txt w]
puts $channel "database $::env(VT_ODB)"
foreach class {other spare} {
  puts $channel "${class}_cells $cells($class)"
  puts $channel "${class}_lvt_instances $lvt($class)"
  puts $channel [format "${class}_lvt_instance_share_pct %.2f" [expr {100.0 * $lvt($class) / max(1, $cells($class))}]]
  puts $channel [format "${class}_area_um2 %.2f" $area($class)]
  puts $channel [format "${class}_lvt_area_share_pct %.2f" [expr {$area($class) > 0 ? 100.0 * $lvt_area($class) / $area($class) : 0.0}]]
}
puts $channel [format "leakage_standard_cells_slow_w %.4e" [expr {$leakage(Total) - $leakage(Macro)}]]
close $channel
