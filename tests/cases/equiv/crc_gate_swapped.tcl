# One gate of the frame CRC swapped

set opposite {and2 or2 or2 and2 nand2 nor2 nor2 nand2}
set prefix sky130_fd_sc_hd__
set db [ord::get_db]
set block [ord::get_db_block]

proc driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Start at the data pin of CRC bit 0
set start ""
foreach inst [$block getInsts] {
    if {[string match {u_framer.crc\[0\]*} [string map {\\ ""} [$inst getName]]]} {
        set start $inst
    }
}
if {$start eq ""} { error "no register of u_framer.crc\[0\]" }

# Search its input cone, nearest gates first, for a two-input AND, OR, NAND or NOR
set level [list [driver [[$start findITerm D] getNet]]]
set seen {}
set target ""
while {$target eq "" && [llength $level]} {
    set next {}
    foreach inst $level {
        if {$inst eq "" || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[regexp "^${prefix}(\[a-z0-9\]+)_(\[0-9\]+)\$" [[$inst getMaster] getName] -> function size] &&
            [dict exists $opposite $function] &&
            [$db findMaster $prefix[dict get $opposite $function]_$size] ne "NULL"} {
            set target $inst
            break
        }
        if {[$inst findITerm SCD] ne "NULL" || [[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend next [driver [$iterm getNet]] }
        }
    }
    set level $next
}
if {$target eq ""} { error "no two-input gate in the cone of u_framer.crc\[0\]" }

# Swap it for its opposite
set old [[$target getMaster] getName]
regexp "^${prefix}(\[a-z0-9\]+)_(\[0-9\]+)\$" $old -> function size
set new $prefix[dict get $opposite $function]_$size
$target swapMaster [$db findMaster $new]
puts "equiv_edit: [$target getName] changed from $old to $new"
