set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1111
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it is derated by 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# TEST MODE
# Shift leaves scan_en free, so its change before and after each capture at the shift clock is timed from
# the port to every scan flip-flop's select and every clock gate's test enable. The timing views are
# written with it free as well, so that one view a corner carries the arcs of both modes.
if {$mode eq "func" && ![info exists ::env(SDC_FOR_VIEWS)]} {
    # Functional mode: the tester holds scan_en low.
    set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# The top drives each pin through a repeater on the spine, which a BUFx4 stands for.
# Timing views are written with SDC_FOR_VIEWS set, because a driver here would be counted into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# BUDGETS AGAINST THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set lanes_in [get_ports {lane*}]
set reset_in [get_ports {rst_n}]
set take_in [get_ports {take*}]
set offers_out [get_ports {offer*}]
set credit_out [get_ports {credit_queue}]
set test_in [get_ports {scan_en scan_in*}]
set test_out [get_ports {scan_out*}]

if {$mode eq "shift"} {
    # SHIFT: 2 NS EVERYWHERE
    # scan_en's budget for the chip's test logic: it may change up to 2 ns after the mean clock arrival
    # and must hold until it, with setup at SS and hold at FF, SS and TT.
    set_input_delay {*}$outside -max 2000 [concat $lanes_in $reset_in $take_in $test_in]
    set_input_delay {*}$outside -min 0 [concat $lanes_in $reset_in $take_in $test_in]
    set_output_delay {*}$outside -max 2000 [concat $offers_out $credit_out $test_out]
    set_output_delay {*}$outside -min 0 [concat $offers_out $credit_out $test_out]
} else {
    # REQUEST LANES AND RESET
    # Launched by the top's lane and reset registers at the west end of the spine and carried up to
    # 460 um to this partition. The lanes land in the partition's input registers beside the pins. The
    # reset fans out to the queue's pointers, and the top's side of it had 150 ps in hand at 1.111 ns
    # where the partition's had 3, so its budget gives the partition 67 ps more.
    set_input_delay {*}$outside -max 667 $lanes_in
    set_input_delay {*}$outside -max 600 $reset_in
    set_input_delay {*}$outside -min 0 [concat $lanes_in $reset_in]

    # RETURN LOOP
    # The column logic compares each offer with the port's current step from the west head and answers
    # with take in the same cycle, so offers leave from registers early and take arrives late.
    set_output_delay {*}$outside -max 800 $offers_out
    set_output_delay {*}$outside -min 0 $offers_out
    set_input_delay {*}$outside -max 711 $take_in
    set_input_delay {*}$outside -min 0 $take_in

    # QUEUE CREDIT
    # A registered pulse that the top carries back along the spine to a register at the west head.
    set_output_delay {*}$outside -max 667 $credit_out
    set_output_delay {*}$outside -min 0 $credit_out

    # TEST PORTS
    set_input_delay {*}$outside -max 500 $test_in
    set_input_delay {*}$outside -min 0 $test_in
    set_output_delay {*}$outside -max 560 $test_out
    set_output_delay {*}$outside -min 0 $test_out
}
