# SRAM run-time views
#
# Usage: tclsh scripts/sram_views.tcl OUTPUT_FOLDER
# The kit's Liberty puts a 0.04 ns max_transition on the address and mask
# pins, which no cell meets at the slow corner, so the copy drops it and the
# SDC bounds those pins instead. The kit's LEF gives no gate area, so the copy
# adds one to each input pin for antenna repair.

set macro sky130_sram_1kbyte_1rw1r_32x256_8
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set output [lindex $argv 0]
file mkdir $output

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# Drop the pin transition limits
set liberty [read_text $kit/lib/${macro}_TT_1p8V_25C.lib]
set dropped [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*$\n} $liberty "" liberty]
if {$dropped == 0} {
    puts stderr "sram_views: no max_transition of 0.04 found in the kit's Liberty"
    exit 1
}
write_text $output/${macro}_TT_1p8V_25C.lib $liberty
puts "sram_views: removed $dropped max_transition limits"

# Add gate area to each input pin
set lef [read_text $kit/lef/$macro.lef]
set lef [regsub {VERSION 5\.4 ;} $lef {VERSION 5.7 ;}]
set added [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $lef "&\n\\1ANTENNAGATEAREA 0.06 ;" lef]
if {$added == 0} {
    puts stderr "sram_views: no input pin found in the kit's LEF"
    exit 1
}
write_text $output/$macro.lef $lef
puts "sram_views: added gate area to $added input pins"
