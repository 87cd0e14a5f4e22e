# Antenna check of a routed DEF

# Read the layout with the run-time SRAM view
set lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $lef_dir/sky130_fd_sc_hd.tlef
read_lef $lef_dir/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

# Check every net
set report $::env(REPORT)
file delete $report
set count [check_antennas -report_file $report]

# List each violated pin with its net
set pins {}
if {$count > 0} {
    set channel [open $report r]
    set net ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && $pin ne ""} {
            dict set pins [list $net $pin] 1
        }
    }
    close $channel
    if {[dict size $pins] == 0} {
        error "antenna_check: $count violations, but no pin found in $report"
    }
}

# Write the list, empty when clean
set channel [open $::env(VIOLATIONS) w]
foreach key [dict keys $pins] {
    puts $channel $key
}
close $channel
puts "antenna_check: $count nets, [dict size $pins] pins violated in $::env(DEF)"
