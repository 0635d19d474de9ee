# Strip group spare groups

# A 4 x 4 grid over the core puts every cell within about 140 um of a group
set spare_columns 4
set spare_rows 4
set spare_reach 150.0

# Find each group's point, in um
# A group sits at the centroid of the logic in its grid cell. In the grid's
# north row, which holds the strip queues, it sits at the queue cells'
# centroid, and in the grid cell that holds the event port at the port's.
proc spare_points {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set cell_width [expr {double([$core dx]) / $::spare_columns}]
    set cell_height [expr {double([$core dy]) / $::spare_rows}]
    foreach unit {logic queue port} {
        set count($unit) [dict create]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match *tapvpwrvgnd* [$master getName]]
            || [string match $::spare_prefix* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set column [expr {min($::spare_columns - 1, int(($x - [$core xMin]) / $cell_width))}]
        set row [expr {min($::spare_rows - 1, int(($y - [$core yMin]) / $cell_height))}]
        dict lappend count(logic) "$column $row" [list $x $y]
        if {[string match {g_strip*.u_queue.*} [$inst getName]]} {
            dict lappend count(queue) "$column $row" [list $x $y]
        }
        if {[string match u_event_port.* [$inst getName]]} {
            lappend port_points [list $x $y]
        }
    }

    # Give the event port's centroid to its grid cell
    if {![info exists port_points]} {
        error "spare cells: no cell of the event port"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $port_points {lindex $point 0}]] / [llength $port_points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $port_points {lindex $point 1}]] / [llength $port_points]}]
    set column [expr {min($::spare_columns - 1, int(($x - [$core xMin]) / $cell_width))}]
    set row [expr {min($::spare_rows - 1, int(($y - [$core yMin]) / $cell_height))}]
    dict set count(port) "$column $row" [list [list $x $y]]
    set points {}
    for {set row 0} {$row < $::spare_rows} {incr row} {
        for {set column 0} {$column < $::spare_columns} {incr column} {
            set cell "$column $row"
            set unit logic
            if {[dict exists $count(port) $cell]} {
                set unit port
            } elseif {$row == $::spare_rows - 1 && [dict exists $count(queue) $cell]} {
                set unit queue
            }
            if {![dict exists $count($unit) $cell]} {
                error "spare cells: grid cell $cell holds no logic"
            }
            set members [dict get $count($unit) $cell]
            set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members] / $dbu}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members] / $dbu}]
            lappend points [list [format g%d%d $row $column] $x $y $unit]
        }
    }
    return $points
}
