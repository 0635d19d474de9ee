# South strip cells by row

set source_db $::env(STRIP_DB)
read_db $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions' south edge and the strip's rows below it
set partition_bottom ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "strip_group"} {
        set bottom [[$inst getBBox] yMin]
        if {$partition_bottom eq "" || $bottom < $partition_bottom} {
            set partition_bottom $bottom
        }
    }
}
if {$partition_bottom eq ""} {
    puts "strip cells: ERROR no partition in $source_db"
    exit 1
}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_rows [expr {($partition_bottom - [$core yMin]) / $row_height}]
puts [format "strip cells: %s, %d rows from %.2f to %.2f um" $source_db $strip_rows \
    [expr {double([$core yMin]) / $dbu}] [expr {double($partition_bottom) / $dbu}]]

# Sort the strip's cells by row and by kind
set kinds {input_buffer hold_delay hold_buffer tap other}
for {set row 0} {$row < $strip_rows} {incr row} {
    foreach kind $kinds {
        set count($row,$kind) 0
    }
    set area($row) 0.0
}
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $partition_bottom} {
        continue
    }
    set row [expr {($y - [$core yMin]) / $row_height}]
    set name [$master getName]
    if {[string match *tapvpwrvgnd* $name]} {
        set kind tap
    } elseif {[string match *fill* $name] || [string match *decap* $name]} {
        continue
    } elseif {[string match *dlygate* $name] || [string match *dlymetal* $name]} {
        set kind hold_delay
    } elseif {[regexp {^input[0-9]+$} [$inst getName]]} {
        set kind input_buffer
    } elseif {[string match *hold* [$inst getName]]} {
        set kind hold_buffer
    } else {
        set kind other
    }
    incr count($row,$kind)
    set area($row) [expr {$area($row) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr total
}

# Report each row, south to north
set row_area [expr {double([$core dx]) * $row_height / $dbu / $dbu}]
puts [format "%4s %8s %8s %8s %6s %6s %10s %6s" row inputs delays hold taps other "area um2" "use"]
set strip_area 0.0
for {set row 0} {$row < $strip_rows} {incr row} {
    puts [format "%4d %8d %8d %8d %6d %6d %10.0f %5.1f%%" $row $count($row,input_buffer) $count($row,hold_delay) \
        $count($row,hold_buffer) $count($row,tap) $count($row,other) $area($row) [expr {100 * $area($row) / $row_area}]]
    set strip_area [expr {$strip_area + $area($row)}]
}
puts [format "strip cells: %d cells, %.0f um2 in %d rows of %.0f um2, %.1f%%" $total $strip_area $strip_rows \
    $row_area [expr {100 * $strip_area / $strip_rows / $row_area}]]
