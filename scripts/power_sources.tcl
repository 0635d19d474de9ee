# Supply feed points of both levels

read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set nets {VDD VSS}
set errors 0

proc complain {message} {
    global errors
    puts "power sources: ERROR $message"
    incr errors
}

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# Write a configuration fragment with each net's points, south to north and
# west to east
proc write_sources {path header points} {
    global nets
    set file [open $path w]
    puts $file [join $header \n]
    puts $file "\[power\]"
    foreach net $nets {
        puts $file "sources.$net = \["
        foreach point [lsort -real -index 2 [lsort -real -index 1 [dict get $points $net]]] {
            lassign $point layer x y
            puts $file "  \[\"$layer\", $x, $y\],"
        }
        puts $file "\]"
    }
    close $file
    puts "power sources: wrote $path"
}

# Collect the top's strap ends on the die edges
# A met5 strap is fed where it reaches the west or east edge, and a met4 strap
# where it reaches the north edge. Each point lies half a strap width inside
# the edge, so that it is on the strap and not on its outline.
set top_points [dict create]
foreach net $nets {
    set points {}
    set straps 0
    set north 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {$layer eq "met5" && $x1 - $x0 > $y1 - $y0} {
                incr straps
                set y [expr {($y0 + $y1) / 2}]
                set half [expr {($y1 - $y0) / 2}]
                if {$x0 <= [$die xMin]} {
                    lappend points [list met5 [um [expr {$x0 + $half}]] [um $y]]
                }
                if {$x1 >= [$die xMax]} {
                    lappend points [list met5 [um [expr {$x1 - $half}]] [um $y]]
                }
                if {$x0 > [$die xMin] || $x1 < [$die xMax]} {
                    puts "power sources: $net met5 strap at y [um $y] um runs from x [um $x0] to [um $x1] um,\
                        and an end short of the die edge is not fed"
                }
            } elseif {$layer eq "met4" && $y1 - $y0 > $x1 - $x0 && $y1 >= [$die yMax]} {
                incr north
                set half [expr {($x1 - $x0) / 2}]
                lappend points [list met4 [um [expr {$x0 + $half}]] [um [expr {$y1 - $half}]]]
            }
        }
    }
    set points [lsort -unique $points]
    puts "power sources: $net has $straps met5 straps, [llength $points] feed points,\
        $north of them on met4 straps at the north edge"
    if {[llength $points] == 0} {
        complain "no strap of $net reaches the die edge"
    }
    dict set top_points $net $points
}

# Find the partitions
set partition_master $::env(SOURCES_MASTER)
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions $inst
    }
}
if {[llength $partitions] == 0} {
    complain "no instance of $partition_master"
}

# Collect the met4 to met5 vias over each partition in its own coordinates
# Every via must land on the partition's met4 pin of its net.
set crossings [dict create]
foreach inst $partitions {
    set name [$inst getName]
    if {[$inst getOrient] ne "R0"} {
        complain "$name is placed [$inst getOrient], and only N is handled"
        continue
    }
    lassign [$inst getOrigin] origin_x origin_y
    set bbox [$inst getBBox]
    puts "power sources: $name at ([um $origin_x], [um $origin_y]) um, orientation N"
    foreach net $nets {
        set pins {}
        foreach iterm [$inst getITerms] {
            set iterm_net [$iterm getNet]
            if {$iterm_net eq "NULL" || [$iterm_net getName] ne $net} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[[$shape getTechLayer] getName] eq "met4"} {
                        lappend pins [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
        }
        if {[llength $pins] == 0} {
            complain "$name has no met4 pin on $net"
        }
        set points {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {[[$via getBottomLayer] getName] ne "met4" || [[$via getTopLayer] getName] ne "met5"} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x < [$bbox xMin] || $x > [$bbox xMax] || $y < [$bbox yMin] || $y > [$bbox yMax]} {
                    continue
                }
                set local_x [expr {$x - $origin_x}]
                set local_y [expr {$y - $origin_y}]
                set landed 0
                foreach pin $pins {
                    lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
                    if {$local_x >= $pin_x0 && $local_x <= $pin_x1 && $local_y >= $pin_y0 && $local_y <= $pin_y1} {
                        set landed 1
                        break
                    }
                }
                if {!$landed} {
                    complain "$net via at ([um $x], [um $y]) um over $name misses its met4 pins"
                    continue
                }
                lappend points [list met4 [um $local_x] [um $local_y]]
            }
        }
        set points [lsort -unique $points]
        puts "power sources: $name $net has [llength $points] crossings on [llength $pins] met4 pins"
        if {[llength $points] == 0} {
            complain "no met5 strap of $net reaches $name through a via"
        }
        dict set crossings $name $net $points
    }
}

# Check that every partition is fed at the same points
set reference [lindex [dict keys $crossings] 0]
foreach name [lrange [dict keys $crossings] 1 end] {
    foreach net $nets {
        if {[dict get $crossings $name $net] ne [dict get $crossings $reference $net]} {
            complain "$name and $reference differ in their $net crossings"
        }
    }
}

if {$errors > 0} {
    puts "power sources: FAIL, $errors errors, nothing written"
    exit 1
}

# Write both levels' fragments
set generated "# Generated by 'make power-sources' (scripts/power_sources.tcl) from the routed top; do not edit"
write_sources $::env(SOURCES_TOP_OUT) [list $generated \
    "# The chip's supply ring feeds every met5 strap that reaches the west or east die edge at that end."] \
    $top_points
write_sources $::env(SOURCES_PARTITION_OUT) [list $generated \
    "# The top's met5 straps feed the partition's met4 pins through the vias where they cross them," \
    "# here in the partition's own coordinates, the same for every instance."] \
    [dict get $crossings $reference]
puts "power sources: PASS"
