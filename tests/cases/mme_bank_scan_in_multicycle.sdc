source constraints/mme_bank.sdc

# The tester gives the scan inputs two cycles in functional mode. The hold line is left out, so their hold
# check moves a cycle later.
if {$mode ne "shift"} {
    set_multicycle_path 2 -setup -from [get_ports scan_in*]
}
