# Before the clock trees

# Keep tie cells apart from their neighbours, where npc.2 fails otherwise
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The tree builder gives blocks a tree of their own, which clocks the SRAMs
# well ahead of the registers that write and read them. Their clock pins go
# off the clock nets here and onto leaves of the same trees afterwards.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 951 "[$inst getName]/$pin is on no clock net"
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off their nets"
