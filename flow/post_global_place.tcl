# After global placement

# Move the capture flops first, so that the test trees are built on their
# final places
set hook_dir [file dirname [file normalize [info script]]]
source $hook_dir/capture_place.tcl

# Build the scan enable and scan mode trees. Both nets are constant under
# case analysis in every mode, so the timing repair never sizes them.
set tree_port scan_enable
source $hook_dir/scan_enable_tree.tcl
set tree_port scan_mode
source $hook_dir/scan_enable_tree.tcl
