# Strip group utilisation after repair

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $::env(SG_DIR) repaired.odb]}]
puts "utilisation: $database"
if {![file exists $database]} {
    puts "utilisation: FAIL, no $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Sum every instance, taps and tree included, over the core
# The requirements' 50% is held after repair, before fill, as the specification
# measures it: between 49.5% and 50.2%.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set dbu [$block getDbUnitsPerMicron]
if {$cell_area == 0 || $core_area == 0} {
    puts "utilisation: FAIL, no cells or no core in $database"
    exit 1
}
set utilisation [expr {100 * $cell_area / $core_area}]
set rows [llength [$block getRows]]
set text [format "%.0f um2 of cells in a %.0f um2 core of %d rows, %.2f%%" \
    [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] $rows $utilisation]
if {$utilisation < 49.5 || $utilisation > 50.2} {
    puts "utilisation: FAIL, $text, outside 49.5% to 50.2%"
    exit 1
}
puts "utilisation: PASS, $text"
