# ============================================================================
# region_release.tcl  Release the placement regions after global placement
# ============================================================================

# The regions steer global placement only. The legaliser keeps every cell
# that is not a member out of a region, and the repair and clock buffers that
# later steps add to the east column join none, so the regions go once the
# members have their places.
set block [ord::get_db_block]

set released {}
foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} {
        lappend released "[$group getName] ([llength [$group getInsts]] cells)"
        odb::dbGroup_destroy $group
    }
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "Regions released: [join $released {, }]"
