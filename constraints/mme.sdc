set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
# Scan shift runs both clocks at 100 MHz from the tester.
if {$mode eq "shift"} {
    set core_period 10000
    set cfg_period 10000
} else {
    set core_period 1111
    set cfg_period 2500
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST MODE
# Shift leaves scan_en free: its change before and after each capture at the shift clock is timed to every
# scan flip-flop's select, every clock gate's test enable and each partition's scan_en pin. test_mode is
# held in both modes, because the tester sets it for a whole test with the clocks stopped.
if {$mode eq "shift"} {
    # Shift mode: the reset synchronizers pass the reset pins straight through.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional mode: the tester holds scan_en low; at 900 MHz its tree would not fit in a core period.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the reset synchronizers are in the path.
    set_case_analysis 0 [get_ports test_mode]
}

# PORT DRIVERS AND LOADS
# Timing views are written with SDC_FOR_VIEWS set, because a driver here would be counted into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# BUDGETS AGAINST THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

set request_in [get_ports {req*_valid req*_step* req*_mem* req*_port* req*_op* req*_addr* req*_wdata* req*_be*}]
set request_out [get_ports {req*_ready}]
set return_out [get_ports {ret*}]
set ring_in [get_ports {ring_in_*}]
set ring_out [get_ports {ring_out_*}]
set core_test_in [get_ports {scan_en test_mode scan_in*}]
set core_test_out [get_ports {scan_out*}]
set cfg_test_in [get_ports {cfg_scan_in}]
set cfg_test_out [get_ports {cfg_scan_out}]

if {$mode eq "shift"} {
    # SHIFT: 2 NS EVERYWHERE
    # scan_en's budget for the chip's test logic: it may change up to 2 ns after each domain's mean clock
    # arrival and must hold until it, with setup at SS and hold at FF, SS and TT. The reset pins are tester
    # inputs here, since test_mode bypasses their synchronizers.
    set_input_delay {*}$core_outside -max 2000 [concat $request_in $core_test_in [get_ports rst_n]]
    set_input_delay {*}$core_outside -min 0 [concat $request_in $core_test_in [get_ports rst_n]]
    set_output_delay {*}$core_outside -max 2000 [concat $request_out $return_out $core_test_out]
    set_output_delay {*}$core_outside -min 0 [concat $request_out $return_out $core_test_out]

    set_input_delay {*}$cfg_outside -max 2000 [concat $ring_in $cfg_test_in [get_ports cfg_rst_n]]
    set_input_delay {*}$cfg_outside -min 0 [concat $ring_in $cfg_test_in [get_ports cfg_rst_n]]
    set_input_delay {*}$cfg_outside -max 2000 -add_delay [get_ports {scan_en test_mode}]
    set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports {scan_en test_mode}]
    set_output_delay {*}$cfg_outside -max 2000 [concat $ring_out $cfg_test_out]
    set_output_delay {*}$cfg_outside -min 0 [concat $ring_out $cfg_test_out]

    # SCAN ENABLE BY DOMAIN
    # scan_en carries both clocks, and each domain's scan enables are held to that domain's reference. A
    # change timed at cfg_clk's reference is not hold-checked at clk's scan enables, nor the reverse: the
    # references lie a few hundred ps apart (integration notes, section Clocks, gives each clock's mean
    # arrival), and the tester meets each domain's budget on its own. The setup of both launches stays timed
    # at the shift period.
    set_false_path -hold -from [get_clocks cfg_clk] -through [get_ports scan_en] -to [get_clocks clk]
    # The same for a change timed at clk's reference into cfg_clk's scan enables.
    set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks cfg_clk]

    # RESET SYNCHRONIZERS IN SHIFT
    # test_mode passes each reset pin around its synchronizer, so the synchronizer's flip-flops hold nothing
    # that is read in this mode. Their removal from the pins is not checked here; recovery still is.
    set bypassed_sync [get_pins -of_objects [get_cells {u_core_reset_sync.stage* u_cfg_reset_sync.stage*}] -filter "direction == input"]
    set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] -to $bypassed_sync
} else {
    # REQUEST AND RETURN PORTS, CLK
    set_input_delay {*}$core_outside -max 500 $request_in
    set_input_delay {*}$core_outside -min 0 $request_in
    set_output_delay {*}$core_outside -max 560 [concat $request_out $return_out]
    set_output_delay {*}$core_outside -min 0 [concat $request_out $return_out]

    # CONFIGURATION RING, CFG_CLK
    set_input_delay {*}$cfg_outside -max 1250 $ring_in
    set_input_delay {*}$cfg_outside -min 0 $ring_in
    set_output_delay {*}$cfg_outside -max 1250 $ring_out
    set_output_delay {*}$cfg_outside -min 0 $ring_out

    # TEST PORTS
    # scan_en and test_mode reach clock gates and reset muxes of both domains, so they carry both clocks.
    # Both are held here by case analysis, so these budgets time no path.
    set_input_delay {*}$core_outside -max 500 $core_test_in
    set_input_delay {*}$core_outside -min 0 $core_test_in
    set_input_delay {*}$cfg_outside -max 500 -add_delay [get_ports {scan_en test_mode}]
    set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports {scan_en test_mode}]
    set_output_delay {*}$core_outside -max 560 $core_test_out
    set_output_delay {*}$core_outside -min 0 $core_test_out
    set_input_delay {*}$cfg_outside -max 500 $cfg_test_in
    set_input_delay {*}$cfg_outside -min 0 $cfg_test_in
    set_output_delay {*}$cfg_outside -max 560 $cfg_test_out
    set_output_delay {*}$cfg_outside -min 0 $cfg_test_out

    # RESET CROSSINGS
    # The reset pins are asynchronous to both clocks and enter only through mme_reset_sync, whose release
    # is synchronous. Their paths are bounded to one core period with no hold check; in shift the
    # synchronizers are bypassed and the pins are timed as tester inputs instead.
    set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
    # Asynchronous reset pins: no hold relation to either clock.
    set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

    # PARTITION SCAN INPUTS
    # A partition reads its scan inputs only with its scan_en pin at 1, which this mode holds at 0 at every
    # partition. The views' check arcs on scan_in carry no condition, so the case analysis alone would leave
    # the head's chain into scan_in[0] and each scan_out into the next scan_in timed at the core period. The
    # partition's equivalence with scan_en held at 0 and its scan inputs free shows that nothing reads them.
    set_false_path -to [get_pins {u_bank*/scan_in*}]
}

# CONFIGURATION CROSSING
set request_source [get_cells {u_cfg_cdc.request*}]
set request_capture [get_cells {u_cfg_cdc.u_request_sync.meta*}]
set core_source [get_cells {u_cfg_cdc.ack* u_cfg_cdc.core_running*}]
set core_capture [get_cells {u_cfg_cdc.u_ack_sync.meta* u_cfg_cdc.u_core_sync.meta*}]
set held_word [get_cells {u_cfg_cdc.held_*}]

# The held word and the request leave the configuration domain on the same edge. Both are bounded to
# one core period, so the word has settled at the table before the request, two synchronizer stages
# later, can write it.
set_max_delay 1111 -ignore_clock_latency -from $request_source -to $request_capture
# Request into the core synchronizer: asynchronous, no hold relation.
set_false_path -hold -from $request_source -to $request_capture

# The acknowledge and the core's running state cross into cfg_clk through two-flop synchronizers.
set_max_delay 1111 -ignore_clock_latency -from $core_source -to $core_capture
# Acknowledge and core state into the configuration synchronizers: asynchronous, no hold relation.
set_false_path -hold -from $core_source -to $core_capture

# The held descriptor is read only while the synchronized request is high.
set_max_delay 1111 -ignore_clock_latency -from $held_word -to [get_clocks clk]
# Held descriptor into the table: stable whenever the qualified write samples it.
set_false_path -hold -from $held_word -to [get_clocks clk]

# RESET STATES ACROSS THE DOMAINS
# Each reset synchronizer's state enters the other clock through a two-flop synchronizer: the
# configuration reset's into clk, which enables the crossing's writes, and the core reset's into cfg_clk,
# which tells the node whether the core is ready. Like the other crossings they are bounded to one core
# period, in both modes.
# Each state reaches the other clock only at that synchronizer's first stage, so the other clock names it.
set cfg_reset_state [get_cells {u_cfg_reset_sync.stage2*}]
set core_reset_state [get_cells {u_core_reset_sync.stage2*}]
set_max_delay 1111 -ignore_clock_latency -from $cfg_reset_state -to [get_clocks clk]
# Configuration reset state into the clk synchronizer: asynchronous, no hold relation.
set_false_path -hold -from $cfg_reset_state -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from $core_reset_state -to [get_clocks cfg_clk]
# Core reset state into the cfg_clk synchronizer: asynchronous, no hold relation.
set_false_path -hold -from $core_reset_state -to [get_clocks cfg_clk]

if {$mode eq "shift"} {
    # In shift, test_mode passes each reset pin around its synchronizer to the other domain's first stage,
    # which captures at the shift clock and is the pin's only endpoint in the other clock. The pin is a
    # tester input timed against its own clock, so its setup there is checked at the shift period; like the
    # state it replaces, it has no hold relation to the other clock, whose reference lies a few hundred ps
    # away (integration notes, section Clocks, gives each clock's mean arrival).
    set_false_path -hold -from [get_ports cfg_rst_n] -to [get_clocks clk]
    # The same for the core reset pin into the cfg_clk synchronizer.
    set_false_path -hold -from [get_ports rst_n] -to [get_clocks cfg_clk]
}
