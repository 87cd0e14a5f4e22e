# Release the placement room

# The partial blockages thin the cells out during global placement and
# repair. Detailed placement counts the taps under them as misplaced, so
# they go before it.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr released
    }
}
puts "release_room: $released partial blockages removed"
