# Spare cells for metal-only ECOs

# Every spare's name starts with this prefix
set spare_prefix spare_

# Mix of one group, cell and count, from the cells that both levels use most
# The two flops are the levels' two flop types, with and without reset. Each
# group has one tie cell, whose LO output holds every input but the reset,
# which its HI output holds inactive.
set spare_mix {
    sdfxtp_1 1 sdfrtp_1 1
    nand2_1 2 nor2_1 2 inv_2 2
    and2_1 1 or2_1 1 mux2_1 1 xor2_1 1 a21oi_1 1 o21ai_0 1 buf_4 1
}
set spare_tie_cell conb_1
set spare_library sky130_fd_sc_hd__
set spare_high_pins {RESET_B SET_B}

# Area of one group in um2, tie cell included
proc spare_group_area {} {
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach {cell count} [concat $::spare_mix [list $::spare_tie_cell 1]] {
        set master [$db findMaster $::spare_library$cell]
        if {$master eq "NULL"} {
            error "spare cells: no master $::spare_library$cell"
        }
        set area [expr {$area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Cells in one group, tie cell included
proc spare_group_size {} {
    set size 1
    foreach {cell count} $::spare_mix {
        incr size $count
    }
    return $size
}

# Make one group about a point, in um
# The cells are laid side by side in two rows from the point, for the
# legaliser to move into the rows with the logic. The flops take their clock
# from the tie, so that neither clock tree sees them, and every cell but the
# flops is kept from repair, which would remove or resize it. Returns the
# group's list rows: name, cell, x and y in um, group.
proc spare_make_group {group x y} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set base "$::spare_prefix$group"

    # Make the tie cell and its two nets
    set tie [odb::dbInst_create $block [$db findMaster $::spare_library$::spare_tie_cell] ${base}_tie]
    set low [odb::dbNet_create $block ${base}_low]
    set high [odb::dbNet_create $block ${base}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set cells [list $tie]

    # Make the cells and tie their inputs
    foreach {cell count} $::spare_mix {
        set master [$db findMaster $::spare_library$cell]
        set kind [regsub {_[0-9]+$} $cell {}]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${base}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[$mterm getName] in $::spare_high_pins} {
                    $iterm connect $high
                } else {
                    $iterm connect $low
                }
            }
            lappend cells $inst
        }
    }

    # Lay the cells out in two rows about the point
    set total 0
    foreach inst $cells {
        incr total [[$inst getMaster] getWidth]
    }
    set row_width [expr {$total / 2}]
    set x0 [expr {round($x * $dbu) - $row_width / 2}]
    set y0 [expr {round($y * $dbu) - $row_height}]
    set offset 0
    set row 0
    set rows {}
    foreach inst $cells {
        if {$row == 0 && $offset >= $row_width} {
            set row 1
            set offset 0
        }
        $inst setLocation [expr {$x0 + $offset}] [expr {$y0 + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr offset [[$inst getMaster] getWidth]
        set cell [string range [[$inst getMaster] getName] [string length $::spare_library] end]
        lappend rows [list [$inst getName] $cell [format %.2f $x] [format %.2f $y] $group]
    }

    # Keep every cell but the flops, and the tie nets, from repair
    foreach inst $cells {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    return $rows
}

# Write the spare list, one spare a line: name, cell, x and y in um, group
proc spare_write_list {path rows} {
    set file [open $path.new w]
    puts $file "# name\tcell\tx_um\ty_um\tgroup"
    foreach row $rows {
        puts $file [join $row \t]
    }
    close $file
    file rename -force $path.new $path
    puts "spare cells: wrote [llength $rows] spares to $path"
}

# Read a spare list into a dict of name to {cell group}
# A level whose spares are not yet made has no list, and then no spare
# may be in its database either.
proc spare_read_list {path} {
    set spares [dict create]
    if {[file exists $path]} {
        set file [open $path]
        foreach line [split [read $file] \n] {
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            set fields [split $line \t]
            if {[llength $fields] != 5} {
                close $file
                error "spare cells: unreadable line in $path: $line"
            }
            lassign $fields name cell x y group
            dict set spares $name [list $cell $group]
        }
        close $file
    }
    return $spares
}

# Whether an instance is a listed spare
# A cell that carries the prefix without being listed stops the stage, since
# it would be taken as logic.
proc spare_listed {spares inst} {
    set name [$inst getName]
    if {[dict exists $spares $name]} {
        return 1
    }
    if {[string match $::spare_prefix* $name]} {
        error "spare cells: [$inst getName] carries the spare prefix but is not in the spare list"
    }
    return 0
}
