source constraints/mme.sdc

# The chip takes 650 ps of the functional request budget on req3_valid, 150 ps beyond the specification's
# 500 ps, so the port's path into u_req_port3 must miss setup at SS.
if {$mode ne "shift"} {
    set_input_delay {*}$core_outside -max 650 -add_delay [get_ports req3_valid]
}
