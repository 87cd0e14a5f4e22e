# Spare with a loose input

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Cut the first spare XOR's A input from its tie cell
set inst ""
foreach candidate [$block getInsts] {
    if {[string match spare_*_xor2_1 [$candidate getName]]} {
        set inst $candidate
        break
    }
}
if {$inst eq ""} {
    puts "loose_input: FAIL: no spare XOR in $::env(DATABASE)"
    exit 1
}
set input [$inst findITerm A]
$inst setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
puts "loose_input: [$inst getName]/A cut from its tie cell in $::env(OUTPUT)"
