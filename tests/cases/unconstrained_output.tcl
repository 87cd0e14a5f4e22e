# Scan output without a delay

set expect {{no unconstrained endpoint in func mode} {check_setup clean in func mode}}
patch constraints/common.sdc {set_output_delay {*}$fabric_outside 10.0 [get_ports {scan_out[7]}]} {}
