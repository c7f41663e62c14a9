source $::env(CELLS_TCL)

read_lef $::setup(tech_lef)
foreach lef [concat $::setup(cell_lef) $::setup(macro_lef)] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)]} {
  foreach lef $::env(BLOCK_LEF) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# Rails and straps below STRAP_LEVEL are taken out of this session only, since they would hide the cells and
# the routing of the head and spine
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] < $::env(STRAP_LEVEL)} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
# A close-up, run in the GUI, shows cells without wires, with those whose names match HIGHLIGHT marked
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  gui::set_display_controls "Nets/*" visible false
  foreach pattern [split [expr {[info exists ::env(HIGHLIGHT)] ? $::env(HIGHLIGHT) : ""}]] {
    if {$pattern ne ""} {
      select -type Inst -name $pattern -highlight 0
    }
  }
  gui::clear_selections
  save_image -area $::env(AREA) -width $::env(WIDTH) $::env(IMAGE)
} else {
  save_image -width $::env(WIDTH) $::env(IMAGE)
}
exit
