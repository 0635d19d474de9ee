# Strip group placement check

set level_dir $::env(SG_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $level_dir placed.odb]}]
puts "check: $database"

# Read the placed partition
read_liberty $::env(LIB_SLOW)
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
    global misses
    puts "check: MISS $text"
    incr misses
}

proc pass {text} {
    puts "check: pass $text"
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Utilisation between the floorplan's start of 41.5% and the routed target of 50%
set core [$block getCoreArea]
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        incr unplaced
    }
}
set utilisation [expr {100 * $cell_area / ([$core dx] * double([$core dy]))}]
if {$utilisation < 41.5 || $utilisation > 50.0} {
    miss [format "utilisation %.1f%% is outside 41.5%% to 50%%" $utilisation]
} else {
    pass [format "utilisation %.1f%%" $utilisation]
}
if {$unplaced > 0} {
    miss "$unplaced instances are not placed"
} else {
    pass "every instance is placed"
}

# Legal placement
if {[catch {check_placement} message]} {
    miss "check_placement: $message"
} else {
    pass "check_placement is clean"
}

# Pin sides
set die [$block getDieArea]
proc pin_box {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}
proc bits {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

# Discriminator inputs on the south edge, in bit order from west to east
set south [bits disc_hit*]
set previous -1
set wrong {}
foreach name $south {
    lassign [pin_box $name] x0 y0 x1 y1 layer
    if {$x0 eq "" || $y0 != [$die yMin] || $x0 <= $previous} {
        lappend wrong $name
    }
    if {$x0 ne ""} {
        set previous $x0
    }
}
if {[llength $south] != 384 || [llength $wrong] > 0} {
    miss "[llength $south] disc_hit pins, out of place on the south edge: [lrange $wrong 0 9]"
} else {
    pass "384 disc_hit pins on the south edge in bit order"
}

# Boundary pins on the east and west edges, each pair at one height
set wrong {}
foreach {east west} {edge_e_out edge_w_in edge_e_in edge_w_out} {
    foreach east_name [bits $east*] west_name [bits $west*] {
        lassign [pin_box $east_name] ex0 ey0 ex1 ey1
        lassign [pin_box $west_name] wx0 wy0 wx1 wy1
        if {$ex0 eq "" || $wx0 eq "" || $ex1 != [$die xMax] || $wx0 != [$die xMin] || $ey0 != $wy0} {
            lappend wrong "$east_name/$west_name"
        }
    }
}
if {[llength [bits edge_*]] != 144 || [llength $wrong] > 0} {
    miss "[llength [bits edge_*]] boundary pins, out of place: [lrange $wrong 0 9]"
} else {
    pass "144 boundary pins on the east and west edges, pairs at one height"
}

# Every other signal pin on the north edge, in its middle third
set wrong {}
set north 0
foreach port [get_ports *] {
    set name [get_name $port]
    set signal_type [[$block findBTerm $name] getSigType]
    if {[string match disc_hit* $name] || [string match edge_* $name] || $signal_type in {POWER GROUND}} {
        continue
    }
    lassign [pin_box $name] x0 y0 x1 y1
    set third [expr {[$die dx] / 3}]
    if {$x0 eq "" || $y1 != [$die yMax] || $x0 < [$die xMin] + $third || $x1 > [$die xMax] - $third} {
        lappend wrong $name
    }
    incr north
}
if {[llength $wrong] > 0} {
    miss "pins off the middle of the north edge: [lrange $wrong 0 9]"
} else {
    pass "$north pins in the middle of the north edge"
}

# Routing layers: the database's range, and every signal pin on met1 to met4
set allowed {met1 met2 met3 met4}
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
set low_name [expr {$low > 0 ? [[$tech findRoutingLayer $low] getName] : "none"}]
set high_name [expr {$high > 0 ? [[$tech findRoutingLayer $high] getName] : "none"}]
if {$low_name ne "met1" || $high_name ne "met4"} {
    miss "routing layers are $low_name to $high_name, not met1 to met4"
} else {
    pass "routing layers met1 to met4"
}
set wrong {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni $allowed} {
                lappend wrong [$bterm getName]
            }
        }
    }
}
if {[llength $wrong] > 0} {
    miss "pins above met4: [lrange $wrong 0 9]"
} else {
    pass "every pin on met1 to met4"
}

# Supply pins on met4
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    if {[llength $layers] == 0 || [lsort -unique $layers] ne "met4"} {
        miss "supply pins of $net_name are on '[lsort -unique $layers]', not met4"
    } else {
        pass "[llength $layers] supply pin shapes of $net_name on met4"
    }
}

# Taps: every point of a row within 15 um of a tap in that row or in the row that
# shares the well
set taps [dict create]
set rows {}
foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] [[$row getBBox] xMin] [[$row getBBox] xMax]]
}
set rows [lsort -integer -index 0 $rows]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lassign [$inst getLocation] x y
        dict lappend taps $y [expr {$x + [[$inst getMaster] getWidth] / 2}]
    }
}
set reach [expr {15.0 * $dbu}]
set far_rows 0
for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] y x_min x_max
    foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
        if {$neighbour < 0 || $neighbour >= [llength $rows]} {
            continue
        }
        set points {}
        if {[dict exists $taps $y]} {
            lappend points {*}[dict get $taps $y]
        }
        set other [lindex $rows $neighbour 0]
        if {[dict exists $taps $other]} {
            lappend points {*}[dict get $taps $other]
        }
        set points [lsort -integer $points]
        set gaps [list [expr {[lindex $points 0] - $x_min}] [expr {$x_max - [lindex $points end]}]]
        for {set tap 1} {$tap < [llength $points]} {incr tap} {
            lappend gaps [expr {([lindex $points $tap] - [lindex $points $tap-1]) / 2.0}]
        }
        if {[llength $points] == 0 || [tcl::mathfunc::max {*}$gaps] > $reach} {
            incr far_rows
            break
        }
    }
}
if {[dict size $taps] == 0 || $far_rows > 0} {
    miss "$far_rows rows have a point more than 15 um from a tap"
} else {
    pass "[llength $rows] rows, every point within 15 um of a tap"
}

# Scan: no plain flop left, every scan flop enabled from scan_en
# The listed spares are left out: their scan pins stay on their tie cells.
source [file join [file dirname [info script]] .. common spare_cells.tcl]
set spares [spare_read_list [file join $level_dir spares.tsv]]
set plain {}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[spare_listed $spares $inst]} {
        incr spare_flops [[$inst getMaster] isSequential]
        continue
    }
    if {[regexp {^sky130_fd_sc_hd__(df|edf|dl[xr])} $name]} {
        lappend plain [$inst getName]
    }
    if {[string match sky130_fd_sc_hd__sdf* $name]} {
        lappend scan_flops $inst
    }
}
if {[llength $plain] > 0 || [llength $scan_flops] == 0} {
    miss "[llength $plain] flops or latches without scan: [lrange $plain 0 9]"
} else {
    pass "[llength $scan_flops] flops, every one a scan flop, and $spare_flops spare flops left out"
}

# Trace a net back through buffers and inverters to the pin or port that
# drives it, and count the inversions on the way
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__*inv_* $master]} {
            incr inversions
        } elseif {![string match sky130_fd_sc_hd__*buf_* $master]} {
            return [list pin $inst [[$driver getMTerm] getName] $inversions]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

set wrong {}
foreach inst $scan_flops {
    lassign [source_of [[$inst findITerm SCE] getNet]] kind name inversions
    if {$kind ne "port" || $name ne "scan_en" || $inversions % 2 != 0} {
        lappend wrong [$inst getName]
    }
}
if {[llength $wrong] > 0} {
    miss "[llength $wrong] scan flops with SCE not on scan_en: [lrange $wrong 0 4]"
} else {
    pass "every scan enable on scan_en"
}

# Chains: from each scan_out back to its scan_in through every flop once
set chained 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set length 0
    set seen [dict create]
    set step [source_of [$bterm getNet]]
    while {[lindex $step 0] eq "pin" && [lindex $step 2] eq "Q"} {
        set inst [lindex $step 1]
        if {[dict exists $seen [$inst getName]]} {
            break
        }
        dict set seen [$inst getName] 1
        incr length
        set step [source_of [[$inst findITerm SCD] getNet]]
    }
    if {[lrange $step 0 1] ne [list port "scan_in\[$chain\]"] || $length == 0} {
        miss "chain $chain ends at '[lrange $step 0 1]' after $length flops, not at scan_in\[$chain\]"
    } else {
        pass "chain $chain joins scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
    }
    incr chained $length
}
if {$chained != [llength $scan_flops]} {
    miss "the chains hold $chained of [llength $scan_flops] scan flops"
} else {
    pass "the chains hold every scan flop"
}

# Verdict
if {$misses > 0} {
    puts "check: FAIL, $misses misses"
    exit 1
}
puts "check: PASS"
