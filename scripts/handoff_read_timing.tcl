# Read-back of the netlist, timing models and parasitics

set folder [file normalize $::env(VIEWS_DIR)]
set top $::env(TOP)
set corners $::env(CORNERS)

proc fail {message} {
    puts "handoff_read: FAIL $message"
    exit 1
}

proc require {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing view $path"
    }
    return $path
}

# Run a read, show what it printed, and fail on an error or a warning
proc read_view {label command} {
    set ::read_command $command
    with_output_to_variable text {
        set ::read_status [catch {uplevel #0 $::read_command} ::read_message]
    }
    foreach line [split [string trim $text] \n] {
        if {$line ne ""} { puts "handoff_read: $line" }
    }
    if {$::read_status} {
        fail "$label unreadable: $::read_message"
    }
    if {[regexp -nocase {warning|error} $text]} {
        fail "$label read with warnings"
    }
}

# Link the netlist on the slow corner's cells
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_view "netlist" [list read_verilog [require $folder/$top.v]]
read_view "netlist" [list link_design $top]
set ports [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]]
puts "handoff_read: netlist $top.v, [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength $ports] ports"

# Read each corner's timing model and match its pins to the ports
foreach corner $corners {
    set library ${top}__$corner
    read_view "$corner timing model" [list read_liberty [require $folder/$library.lib]]
    if {![llength [get_lib_cells -quiet $library/$top]]} {
        fail "$library.lib has no cell $top"
    }
    set pins [lmap pin [get_lib_pins $library/$top/*] {get_name $pin}]
    set extra {}
    foreach pin $pins {
        if {$pin ni $ports && ![llength [lsearch -glob $ports "$pin\\\[*"]]} {
            lappend extra $pin
        }
    }
    set missing [lmap port $ports {if {$port in $pins} continue; set port}]
    if {[llength $extra] || [llength $missing]} {
        fail "$library.lib pins differ from the ports, extra {$extra} missing {$missing}"
    }
    puts "handoff_read: timing model $library.lib, cell $top, pins match the [llength $ports] ports"
}

# Read each corner's parasitics. Drivers without a load, such as unused SRAM
# read ports and tie cell outputs, carry no parasitics.
foreach corner $corners {
    read_view "$corner parasitics" [list read_spef [require $folder/$corner.spef]]
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set unconnected 0
    foreach line [split $report \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ni {{} NULL} && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            fail "$corner parasitics miss the net of $name"
        }
        incr unconnected
    }
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] || $unannotated != $unconnected} {
        fail "$corner annotation report not understood"
    }
    puts "handoff_read: parasitics $corner.spef, every driver with a load annotated, $unconnected without"
}
