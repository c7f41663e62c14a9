source constraints/mme_bank.sdc

# The tester holds the scan inputs still in functional mode
if {$mode ne "shift"} {
    set_false_path -from [get_ports scan_in*]
}
