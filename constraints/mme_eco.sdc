source [file join [file dirname [file normalize [info script]]] mme.sdc]

# RESET STATES ACROSS THE DOMAINS
# Each reset synchronizer's state enters the other clock through a two-flop synchronizer (release 1.3): the
# configuration reset's into clk, which enables the crossing's writes, and the core reset's into cfg_clk,
# which tells the node whether the core is ready. Like the other crossings they are bounded to one core
# period. In shift, test_mode passes the reset pins around their synchronizers to the same first stages,
# which no chain reads there.
set cfg_reset_state [get_cells {u_cfg_reset_sync.stage2*}]
set core_reset_state [get_cells {u_core_reset_sync.stage2*}]
if {$mode eq "shift"} {
    # Reset pins and states into the other domain's first stage: nothing that shift reads depends on them.
    set_false_path -hold -from [concat $cfg_reset_state [get_ports cfg_rst_n]] -to [get_clocks clk]
    # The same for the core reset into cfg_clk.
    set_false_path -hold -from [concat $core_reset_state [get_ports rst_n]] -to [get_clocks cfg_clk]
} else {
    set_max_delay 1250 -ignore_clock_latency -from $cfg_reset_state -to [get_clocks clk]
    # Configuration reset state into the clk synchronizer: asynchronous, no hold relation.
    set_false_path -hold -from $cfg_reset_state -to [get_clocks clk]
    set_max_delay 1250 -ignore_clock_latency -from $core_reset_state -to [get_clocks cfg_clk]
    # Core reset state into the cfg_clk synchronizer: asynchronous, no hold relation.
    set_false_path -hold -from $core_reset_state -to [get_clocks cfg_clk]
}
