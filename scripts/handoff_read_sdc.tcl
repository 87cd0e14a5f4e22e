# Read-back of one mode's constraints

set folder [file normalize $::env(VIEWS_DIR)]
set top $::env(TOP)
set mode $::env(MODE)
set sdc $folder/$top.$mode.sdc

proc fail {message} {
    puts "handoff_read: FAIL $message"
    exit 1
}

if {![file isfile $sdc] || [file size $sdc] == 0} {
    fail "missing view $sdc"
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_verilog $folder/$top.v
link_design $top

# Read the constraints and fail on an error or on any warning, such as a
# name that matches nothing
with_output_to_variable text {
    set ::read_status [catch {read_sdc $::sdc} ::read_message]
}
foreach line [split [string trim $text] \n] {
    if {$line ne ""} { puts "handoff_read: $line" }
}
if {$::read_status} {
    fail "$mode constraints unreadable: $::read_message"
}
if {[regexp -nocase {warning|error} $text]} {
    fail "$mode constraints read with warnings"
}

# List the clocks
set clocks {}
foreach name {core_clk exp_clk fabric_clk} {
    set clock [get_clocks -quiet $name]
    if {![llength $clock]} {
        fail "$mode constraints have no clock $name"
    }
    lappend clocks [format "%s %.3f ns" $name [get_property $clock period]]
}
puts "handoff_read: constraints [file tail $sdc], [join $clocks {, }]"
