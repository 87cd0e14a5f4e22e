# Scan flops in place of plain ones
#
# Each flop is rebuilt as its scan twin under the same name and on the same
# nets, with its scan enable on the scan_enable port. Scan data pins stay
# open until the chains are stitched after global placement.

set scan_twins {
    dfxtp_1 sdfxtp_1  dfxtp_2 sdfxtp_2  dfxtp_4 sdfxtp_4
    dfrtp_1 sdfrtp_1  dfrtp_2 sdfrtp_2  dfrtp_4 sdfrtp_4
    dfstp_1 sdfstp_1  dfstp_2 sdfstp_2  dfstp_4 sdfstp_4
    dfrtn_1 sdfrtn_1
    dfxbp_1 sdfxbp_1  dfxbp_2 sdfxbp_2
    dfrbp_1 sdfrbp_1  dfrbp_2 sdfrbp_2
    dfsbp_1 sdfsbp_1  dfsbp_2 sdfsbp_2
    dfbbp_1 sdfbbp_1  dfbbn_1 sdfbbn_1  dfbbn_2 sdfbbn_2
    edfxtp_1 sedfxtp_1  edfxbp_1 sedfxbp_1
}
set prefix sky130_fd_sc_hd__

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_enable]
    [$block findBTerm scan_enable] connect $scan_enable
}
set power [$block findNet VDD]
set ground [$block findNet VSS]

# Rebuild each plain flop
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set cell [string map [list $prefix ""] [[$inst getMaster] getName]]
    if {![dict exists $scan_twins $cell]} {
        if {[regexp {^(df|edf)} $cell]} { lappend missing $cell }
        continue
    }
    set twin [$db findMaster $prefix[dict get $scan_twins $cell]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    foreach pin {VPWR VPB} { [$scan findITerm $pin] connect $power }
    foreach pin {VGND VNB} { [$scan findITerm $pin] connect $ground }
    incr swapped
}

if {[llength $missing]} {
    utl::error FLW 921 "flops without a scan twin: [lsort -unique $missing]"
}
puts "scan_swap: $swapped flops now scan flops"
