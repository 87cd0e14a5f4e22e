# Scan netlist and chain list

read_db $::env(DATABASE)
set block [ord::get_db_block]
set output_dir [file normalize $::env(OUTPUT)]
file mkdir $output_dir

# Write the netlist without cells that carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(fill|tapvpwrvgnd|decap|diode)_} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $output_dir/netlist.v
puts "scan_netlist: netlist written to $output_dir/netlist.v"

# Follow a net through buffers and inverters to the scan data pins and
# scan outputs that it reaches
proc chain_sinks {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst $inverted]
            } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)} $cell] && $pin eq "A"} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        lappend queue [list [$term getNet] [expr {$inverted ^ [string match *inv* $cell]}]]
                    }
                }
            }
        }
    }
    return $found
}

# Trace each chain from its scan input to its scan output
set lengths {}
set faults 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inverted 0
    while 1 {
        set sinks [chain_sinks $net]
        if {[llength $sinks] != 1} {
            puts "scan_netlist: chain $chain forks or ends after $length flops ([llength $sinks] scan loads)"
            incr faults
            break
        }
        lassign [lindex $sinks 0] kind object parity
        set inverted [expr {$inverted ^ $parity}]
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                puts "scan_netlist: chain $chain ends on $object"
                incr faults
            }
            break
        }
        incr length
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            puts "scan_netlist: chain $chain stops at [$object getName], whose output is open"
            incr faults
            break
        }
    }
    lappend lengths $length
    puts [format "scan_netlist: chain %d has %d flops%s" $chain $length [expr {$inverted ? ", inverted" : ""}]]
    if {$inverted} { incr faults }
}

# Write the lengths for the bench
set channel [open $output_dir/chains.f w]
for {set chain 0} {$chain < 8} {incr chain} {
    puts $channel "+length$chain=[lindex $lengths $chain]"
}
close $channel
if {$faults} {
    puts "scan_netlist: $faults chain faults"
    exit 1
}
