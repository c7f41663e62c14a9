lassign $argv unit out
set sources [lrange $argv 2 end]
source build/setup/cells.tcl
set threads 2
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# LIBRARIES
read_liberty -dont_use $setup(dont_use_synth) {*}$setup(lib_ss)
read_liberty {*}$setup(macro_lib)
read_lef -tech $setup(tech_lef)
read_lef -library {*}$setup(cell_lef) {*}$setup(macro_lef)

# One unit of the top on its own, at the core clock's period, for the size table of the specification.
# Its ports have no budgets, so its count comes out a little under its share of the whole top.
read_rtl -top $unit {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
synthesize -period 1111
report_cell_usage > $out/cells.rpt
