# Synthesis of the hit concentrator
#
# Run from the project root: gatesyn tools/synth.tcl
# Inputs and outputs come from the environment that tools/tools.mk sets.

set top $::env(DESIGN_TOP)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set tech_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

set_thread_count 8

# Libraries, the SRAM's last
read_liberty $cell_lib
read_liberty $::env(SRAM_LIB)
read_lef -tech $tech_lef

# Sources
read_rtl -top $top {*}$::env(RTL_FILES)

# Keep every register of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells that the layout must not get
set_dont_use {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlygate4sd1_1
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock gates on enable registers, where the make include names the gate.
# gatesyn gates no register whose clear is untimed: the 10 ns limit on the
# reset ports and the test controls without an input delay (they feed the
# reset synchronizers' bypass) make every reset register's clear untimed.
# Here the reset release is timed on its clock, as its input delay gives,
# and the test controls are timed on the core clock; case analysis still
# holds them at 0. The layout and sign-off keep the constraints as written.
if {[info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne ""} {
    unset_path_exceptions -from [get_ports {core_rst_n exp_rst_n fabric_rst_n}]
    unset_path_exceptions -hold -from [get_ports {core_rst_n exp_rst_n fabric_rst_n}]
    set_input_delay -clock core_clk 0.0 [get_ports {scan_mode scan_enable}]
    set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS) \
        -max_bits $::env(CLOCK_GATE_MAX_BITS) {*}$::env(CLOCK_GATE_OPTIONS)
}

# Build and write
synthesize
write_netlist $::env(NETLIST)
if {[info exists ::env(HINTS_DIR)] && $::env(HINTS_DIR) ne ""} {
    write_hints $::env(HINTS_DIR)
}
report_cell_usage > $::env(NETLIST_STAT)
report_design_area
report_wns
