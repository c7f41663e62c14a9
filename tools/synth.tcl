lassign $argv level out
set sources [lrange $argv 2 end]
source build/setup/cells.tcl
set threads 8
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# LIBRARIES
# The first Liberty file sets the units (ps, fF), so the SRAM's view in ns comes last.
read_liberty -dont_use $setup(dont_use_synth) {*}$setup(lib_ss)
read_liberty {*}$setup(macro_lib)
read_lef -tech $setup(tech_lef)
read_lef -library {*}$setup(cell_lef) {*}$setup(macro_lef)

# HIERARCHY
# The top sees the bank partition as a black box, timed by its own view once layout has written one.
if {$level eq "mme"} {
    read_rtl -blackbox mme_bank
    if {[info exists ::env(BANK_LIB)] && [file exists $::env(BANK_LIB)]} {
        read_liberty $::env(BANK_LIB)
    }
}
read_rtl -top $level {*}$sources
if {$level eq "mme"} {
    set_reset_inputs {rst_n cfg_rst_n}
} else {
    set_reset_inputs {rst_n}
}

# REGISTERS
# Registers keep their names and polarity so that equivalence pairs them one to one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $setup(tie_high) -low $setup(tie_low)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# BUILD
synthesize -stages $out/stages -removed $out/removed.txt
write_netlist $out/$level.v

# REPORTS
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
report_checks -path_count 20 > $out/paths.rpt
report_checks -path_count 200 -format end > $out/endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
