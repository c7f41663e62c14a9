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
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Routing demand estimated from each net's placed pins, in tiles of the grid's own size. The map is filled
# only when it is first drawn, so an image of it comes before the table.
save_image -width 320 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(TABLE).png
gui::dump_heatmap RUDY $::env(TABLE)
