# Wire parasitics of the flow's estimates

# Take the platform's layer values, then let every estimate follow the
# extraction rules that sign-off extracts with at the slow corner. With the
# platform's values alone, repair and the tree builder saw a 2.6 mm net and
# some gated clock leaves as within their limits that the extracted layout
# broke.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
