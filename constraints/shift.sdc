# Scan shift mode

# Clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name exp_clk -period 50.0 [get_ports exp_clk]
create_clock -name fabric_clk -period 50.0 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.6 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan mode bypasses the reset synchronizers and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]

# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_enable]

# The tester holds every reset released while shifting. Scan mode takes the
# reset synchronizers out, so a reset pin would otherwise clear its flops in
# the middle of a shift.
set_case_analysis 1 [get_ports {core_rst_n exp_rst_n fabric_rst_n}]

# Scan port budgets of this mode
set scan_shift 1

source constraints/common.sdc
