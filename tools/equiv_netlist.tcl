# Netlist for the equivalence check

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Remove the scan outputs
# Functional mode leaves them unchecked, and the reference lacks them too.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# Apply a test edit
if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
    source $::env(NETLIST_EDIT)
}

# Find cells with supply pins alone
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}

# Write the logic cells
write_verilog -remove_cells $physical $::env(NETLIST)
puts "equiv_netlist: wrote $::env(NETLIST) without [llength $physical] supply-only cell types"
