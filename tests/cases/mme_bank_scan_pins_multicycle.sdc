source constraints/mme_bank.sdc

# The tester gives the scan inputs two cycles in functional mode, named at the flip-flops' scan pins. The
# hold line is left out, so their hold check moves a cycle later. The clean reading of a mode takes back
# exceptions at ports, registers and clocks, not on pins, so this one stays in force in shift.
if {$mode ne "shift"} {
    set_multicycle_path 2 -setup -to [get_pins */SI]
}
