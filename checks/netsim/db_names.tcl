# ============================================================================
# db_names.tcl  Instance names as the timer knows them
# ============================================================================

# The activity dump names pins by the netlist's instances, and the timer
# finds them by the database's names. The list lets the two be compared.
set design $::env(NAMES_ODB)
set output $::env(NAMES_OUT)

if {![file exists $design]} {
    puts "NAMES FAIL no database $design"
    exit 1
}
read_db $design
set block [ord::get_db_block]

set handle [open $output w]
foreach inst [$block getInsts] {
    puts $handle [$inst getName]
}
close $handle
puts "NAMES PASS [llength [$block getInsts]] instances"
