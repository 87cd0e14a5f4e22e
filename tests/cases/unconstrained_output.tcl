# Scan output without a delay

set expect {{no unconstrained endpoint in func mode} {check_setup clean in func mode}}
patch constraints/common.sdc {set_output_delay {*}$fabric_outside -max [expr {0.4 * [get_property [get_clocks fabric_clk] period]}] [get_ports {scan_out[7]}]} {}
patch constraints/common.sdc {set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]} {}
