# Boxes of the listed spares, for the picture with the spare groups marked

source [file join [file dirname [info script]] spare_cells.tcl]
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set spares [spare_read_list $::env(SPARE_LIST)]

# Write each spare's box in um
set out [open $::env(SPARE_BOXES) w]
set count 0
foreach inst [$block getInsts] {
    if {![spare_listed $spares $inst]} {
        continue
    }
    set box [$inst getBBox]
    puts $out [format "%s %.2f %.2f %.2f %.2f spare" [$inst getName] [expr {[$box xMin] / double($units)}] \
        [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    incr count
}
close $out
if {$count != [dict size $spares]} {
    puts "spare boxes: ERROR $count of [dict size $spares] listed spares found in $::env(SPARE_DB)"
    exit 1
}
puts "spare boxes: wrote $count boxes to $::env(SPARE_BOXES)"
