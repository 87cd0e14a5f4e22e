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

# Build and write
synthesize
write_netlist $::env(NETLIST)
report_cell_usage > $::env(NETLIST_STAT)
report_design_area
report_wns
