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
save_image -width $::env(WIDTH) $::env(IMAGE)
