# Functional mode

# Core clock period, overridden for stepping B
if {[info exists ::core_period]} {
    set core_period $::core_period
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 11.904
}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name exp_clk -period 23.623 [get_ports exp_clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks {exp_clk fabric_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls are held low in functional operation, which keeps the reset
# synchronizers and the clock gate enables in circuit.
set_case_analysis 0 [get_ports scan_mode]

# Scan flops load their functional data in this mode.
set_case_analysis 0 [get_ports scan_enable]

# Scan port budgets of this mode
set scan_shift 0

source constraints/common.sdc
