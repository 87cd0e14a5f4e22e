# Metal fill and the final views of an ECO database

read_db $::env(DATABASE)
set block [ord::get_db_block]
set fills [llength [$block getFills]]
if {$fills > 0} {
    puts "finish: $fills fill shapes kept"
} else {
    density_fill -rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json
    puts "finish: [llength [$block getFills]] fill shapes added"
}
global_connect
check_placement
write_db $::env(OUTPUT_DIR)/final.odb
write_def $::env(OUTPUT_DIR)/final.def
puts "finish: wrote $::env(OUTPUT_DIR)/final.odb and final.def"
