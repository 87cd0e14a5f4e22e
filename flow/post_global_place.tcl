# After global placement

# Move the capture flops first, so that the scan-enable tree is built on
# their final places
set hook_dir [file dirname [file normalize [info script]]]
source $hook_dir/capture_place.tcl
source $hook_dir/scan_enable_tree.tcl
