# SPARE CELLS
# Groups of spare cells for metal-only changes. They are made after the chains are stitched, so that
# neither the stitcher nor the chains see them, and are placed FIXED (FIRM in the database) on a grid
# over the standard-cell area. Every input is tied low by the group's own tie cells and every output is
# left open.

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no spare cell $name"
  }
  return $master
}

proc output_mterm {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return $mterm
    }
  }
  error "[$master getName] has no output"
}

# One group's cells as rows of at most spares(row_width), in the order of the settings
proc spare_rows {} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {round($::spares(row_width) * $unit)}]
  set rows {}
  set row {}
  set width 0
  foreach {kind name count} $::spares(group) {
    set master [spare_master $name]
    for {set k 0} {$k < $count} {incr k} {
      if {$width + [$master getWidth] > $limit && [llength $row]} {
        lappend rows $row
        set row {}
        set width 0
      }
      lappend row [list ${kind}_$k $master]
      incr width [$master getWidth]
    }
  }
  if {[llength $row]} {
    lappend rows $row
  }
  return $rows
}

proc row_width {row} {
  set width 0
  foreach cell $row {
    incr width [[lindex $cell 1] getWidth]
  }
  return $width
}

# ROWS AND WHAT IS ALREADY FIXED IN THEM
# Row segments by their y, and the spans that taps, end caps and earlier groups take in each
proc index_rows {} {
  set block [ord::get_db_block]
  set ::spare_segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] \
      [[$row getSite] getWidth]]
  }
  set ::spare_row_ys [lsort -integer [dict keys $::spare_segments]]
  set ::spare_taken [dict create]
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[[$inst getMaster] isBlock] || ([$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}
        && ![string match "*WELLTAP*" $type] && ![string match "ENDCAP*" $type])} {
      continue
    }
    set box [$inst getBBox]
    dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc boxes_meet {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside_any {box areas} {
  lassign $box x0 y0 x1 y1
  foreach area $areas {
    lassign $area ax0 ay0 ax1 ay1
    if {$x0 >= $ax0 && $x1 <= $ax1 && $y0 >= $ay0 && $y1 <= $ay1} {
      return 1
    }
  }
  return 0
}

# The row segment at y that holds the span, with the span moved onto its site grid, or nothing
proc fit_span {y x width} {
  if {![dict exists $::spare_segments $y]} {
    return ""
  }
  foreach segment [dict get $::spare_segments $y] {
    lassign $segment x0 x1 orient site
    set aligned [expr {$x0 + (($x - $x0) / $site) * $site}]
    if {$aligned < $x0 || $aligned + $width > $x1} {
      continue
    }
    if {[dict exists $::spare_taken $y]} {
      foreach span [dict get $::spare_taken $y] {
        lassign $span t0 t1
        if {$aligned < $t1 && $t0 < $aligned + $width} {
          return ""
        }
      }
    }
    return [list $aligned $orient]
  }
  return ""
}

# Nearest free place for a group around a point: rows first near the point's y, then steps along x
proc find_spot {x y rows areas keepouts} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {[lindex $::spare_row_ys 1] - [lindex $::spare_row_ys 0]}]
  set widest 0
  foreach row $rows {
    set widest [expr {max($widest, [row_width $row])}]
  }
  set count [llength $rows]
  set nearest 0
  set best 1e18
  for {set i 0} {$i < [llength $::spare_row_ys]} {incr i} {
    set distance [expr {abs([lindex $::spare_row_ys $i] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $i
    }
  }
  set step [expr {round(0.216 * $unit)}]
  set start [expr {$x - $widest / 2}]
  for {set reach 0} {$reach <= 40} {incr reach} {
    foreach dy [lsort -unique [list $reach -$reach]] {
      set first [expr {$nearest + $dy - $count / 2}]
      if {$first < 0 || $first + $count > [llength $::spare_row_ys]} {
        continue
      }
      set ys [lrange $::spare_row_ys $first [expr {$first + $count - 1}]]
      if {[lindex $ys end] - [lindex $ys 0] != ($count - 1) * $height} {
        continue
      }
      for {set k 0} {$k <= 40} {incr k} {
        foreach dx [lsort -unique [list [expr {$k * $step}] [expr {-$k * $step}]]] {
          set spot [try_spot [expr {$start + $dx}] $ys $rows $widest $height $areas $keepouts]
          if {$spot ne ""} {
            return $spot
          }
        }
      }
    }
  }
  return ""
}

proc try_spot {x ys rows widest height areas keepouts} {
  set box [list $x [lindex $ys 0] [expr {$x + $widest}] [expr {[lindex $ys end] + $height}]]
  if {![inside_any $box $areas]} {
    return ""
  }
  foreach keepout $keepouts {
    if {[boxes_meet $box $keepout]} {
      return ""
    }
  }
  set placed {}
  foreach y $ys row $rows {
    set fit [fit_span $y $x [row_width $row]]
    if {$fit eq ""} {
      return ""
    }
    lappend placed [list $y {*}$fit]
  }
  return $placed
}

# The group of the first region, other than the spares' own, one of whose boxes holds the box
proc enclosing_group {box} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    if {[string match "$::spares(prefix)*" [$region getName]]} {
      continue
    }
    foreach boundary [$region getBoundaries] {
      if {$x0 >= [$boundary xMin] && $y0 >= [$boundary yMin] && $x1 <= [$boundary xMax] && $y1 <= [$boundary yMax]} {
        return [$block findGroup [$region getName]]
      }
    }
  }
  return "NULL"
}

# GROUP
# Makes one group at a spot found by find_spot; returns its centre
proc make_group {index spot rows} {
  set block [ord::get_db_block]
  set name [format "%sg%03d" $::spares(prefix) $index]
  set made {}
  foreach place $spot row $rows {
    lassign $place y x orient
    foreach cell $row {
      lassign $cell suffix master
      set inst [odb::dbInst_create $block $master ${name}_$suffix]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend ::spare_taken $y [list $x [expr {$x + [$master getWidth]}]]
      lappend made $inst
      incr x [$master getWidth]
    }
  }

  # Tie-offs: the group's low ties share its inputs in turn
  set ties {}
  set loads {}
  foreach inst $made {
    if {[string match "${name}_$::spares(tie)_*" [$inst getName]]} {
      set net [odb::dbNet_create $block [$inst getName]_net]
      [$inst findITerm [[output_mterm [$inst getMaster]] getName]] connect $net
      lappend ties $net
    } elseif {![string match "${name}_tie_*" [$inst getName]]} {
      lappend loads $inst
    }
  }
  set k 0
  foreach inst $loads {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      $iterm connect [lindex $ties [expr {$k % [llength $ties]}]]
      incr k
    }
  }

  # Each group belongs to a group of the database: to the region that holds its box, such as the top's
  # head, or else to a region of its own, exactly its box. Outside any group, the spares made the tree
  # builder's legalization scatter the top's clock buffers (163 ps of skew and twice the wire), and sign-off
  # reads a region as a fence that no other cell may enter.
  set x0s {}
  set y0s {}
  set x1s {}
  set y1s {}
  foreach inst $made {
    set box [$inst getBBox]
    lappend x0s [$box xMin]
    lappend y0s [$box yMin]
    lappend x1s [$box xMax]
    lappend y1s [$box yMax]
  }
  set box [list [tcl::mathfunc::min {*}$x0s] [tcl::mathfunc::min {*}$y0s] \
    [tcl::mathfunc::max {*}$x1s] [tcl::mathfunc::max {*}$y1s]]
  set group [enclosing_group $box]
  if {$group eq "NULL"} {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
  }
  foreach inst $made {
    $group addInst $inst
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_group {point centres} {
  set best 1e18
  foreach centre $centres {
    set best [expr {min($best, [manhattan $point $centre])}]
  }
  return $best
}

# Places groups at the given points in turn, each where it fits nearest; points outside the areas and
# points that a group already covers within the given distance are passed over
proc place_groups {points rows areas keepouts within} {
  foreach point $points {
    if {![inside_any [list {*}$point {*}$point] $areas] || [nearest_group $point $::spare_centres] <= $within} {
      continue
    }
    set spot [find_spot {*}$point $rows $areas $keepouts]
    if {$spot eq ""} {
      puts "Spare cells: no room for a group near [lmap value $point {expr {$value / 1000.0}}]"
      continue
    }
    lappend ::spare_centres [make_group [llength $::spare_centres] $spot $rows]
  }
}

proc grid_points {area pitch_x pitch_y} {
  lassign $area x0 y0 x1 y1
  set points {}
  for {set y [expr {$y0 + $pitch_y / 2}]} {$y < $y1} {set y [expr {$y + $pitch_y}]} {
    for {set x [expr {$x0 + $pitch_x / 2}]} {$x < $x1} {set x [expr {$x + $pitch_x}]} {
      lappend points [list $x $y]
    }
  }
  return $points
}

# Box between the 10th and 90th percentile of a unit's registers, as the first placement put them
proc unit_box {unit} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$unit.*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "no registers of $unit"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 10}]
  set high [expr {[llength $xs] * 9 / 10}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# Every point of the areas on a fine grid that no group reaches within the reach gets a group of its own
proc cover_areas {areas rows keepouts reach} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round(2.0 * $unit)}]
  set missed {}
  foreach area $areas {
    foreach point [grid_points $area $step $step] {
      set inside 1
      foreach keepout $keepouts {
        if {[boxes_meet [list {*}$point {*}$point] $keepout]} {
          set inside 0
        }
      }
      if {!$inside || [nearest_group $point [concat $::spare_centres $missed]] <= $reach} {
        continue
      }
      set before [llength $::spare_centres]
      place_groups [list $point] $rows $areas $keepouts $reach
      if {[llength $::spare_centres] == $before} {
        lappend missed $point
      }
    }
  }
}

proc dbu_box {box} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $box {expr {round($value * $unit)}}]
}

proc insert_spares {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set pitch [expr {round($::spares(pitch) * $unit)}]
  set reach [expr {round($::spares(reach) * $unit)}]
  set rows [spare_rows]
  index_rows
  set ::spare_centres {}
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

  # Keep-outs: each macro with a margin for its halo and the hold buffers beside its pins, and the
  # soft blockages
  set margin [expr {round($::spares(macro_margin) * $unit)}]
  set keepouts {}
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      if {![string match "fakeram*" [[$inst getMaster] getName]]} {
        lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach spot $::spares(hot_spots) {
    lappend keepouts [dbu_box $spot]
  }

  if {![llength $partitions]} {
    # Partition: a square grid over the core
    set areas [list $core_box]
    place_groups [grid_points $core_box $pitch $pitch] $rows $areas $keepouts 0
  } else {
    # Top: columns over the west head and one line along the middle of the spine; the plain channels
    # and the partitions are no area for spares
    lassign $core_box core_x0 core_y0 core_x1 core_y1
    set head_x1 [expr {[tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 0}]] - $margin}]
    set middle [expr {($core_y0 + $core_y1) / 2}]
    set spine_y0 $core_y0
    set spine_y1 $core_y1
    foreach box $partitions {
      lassign $box x0 y0 x1 y1
      if {$y1 < $middle} {
        set spine_y0 [expr {max($spine_y0, $y1 + $margin)}]
      } else {
        set spine_y1 [expr {min($spine_y1, $y0 - $margin)}]
      }
    }
    # The head region's box at the mouth of the spine holds the lane registers at the region's full
    # density; groups there pushed 30 of its cells out of the region
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {[$box xMin] >= $head_x1} {
          lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set head [list $core_x0 $core_y0 $head_x1 $core_y1]
    set spine [list $head_x1 $spine_y0 $core_x1 $spine_y1]
    set areas [list $head $spine]

    # Units that change most often first, at the finer pitch over where their registers lie
    set dense [expr {round($::spares(dense_pitch) * $unit)}]
    foreach unit_name $::spares(dense_units) {
      lassign [unit_box $unit_name] x0 y0 x1 y1
      set points [grid_points [list [expr {$x0 - $dense / 2}] [expr {$y0 - $dense / 2}] \
        [expr {$x1 + $dense / 2}] [expr {$y1 + $dense / 2}]] $dense $dense]
      place_groups $points $rows $areas $keepouts $dense
    }

    set column_pitch [expr {($head_x1 - $core_x0) / $::spares(head_columns)}]
    place_groups [grid_points $head $column_pitch $pitch] $rows $areas $keepouts [expr {$pitch / 2}]
    set line [list $head_x1 [expr {($spine_y0 + $spine_y1) / 2 - 1}] $core_x1 [expr {($spine_y0 + $spine_y1) / 2 + 1}]]
    place_groups [grid_points $line $pitch 2] $rows $areas $keepouts [expr {$pitch / 2}]
  }
  cover_areas $areas $rows $keepouts $reach
  hold_spares
  global_connect

  set count [llength [$block getInsts]]
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match "$::spares(prefix)*" [$inst getName]]} {
      incr spares
    }
  }
  puts "Spare cells: [llength $::spare_centres] groups, $spares cells"
  return [llength $::spare_centres]
}
