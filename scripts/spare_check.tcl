# Spare cell check

set misses 0

proc miss {text} {
    global misses
    puts "spare check: MISS $text"
    incr misses
}

proc pass {text} {
    puts "spare check: pass $text"
}

# Stop on any miss, and leave no hand-off list behind for this database
proc stop_on_misses {} {
    global misses output
    if {$misses > 0} {
        file delete -force $output
        puts "spare check: FAIL, $misses misses"
        exit 1
    }
}

# Read the settings
foreach name {SPARE_DB SPARE_LIST SPARE_REACH SPARE_SKIP_SOUTH SPARE_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spare check: FAIL, $name is not set"
        exit 1
    }
}
set database $::env(SPARE_DB)
set list_path $::env(SPARE_LIST)
set reach $::env(SPARE_REACH)
set skip_south $::env(SPARE_SKIP_SOUTH)
set output $::env(SPARE_OUTPUT)
if {![string is double -strict $reach] || $reach <= 0 || $skip_south ni {0 1}} {
    puts "spare check: FAIL, reach '$reach' or south strip setting '$skip_south' is not understood"
    exit 1
}
file delete -force $output
puts "spare check: $database against $list_path, reach $reach um[expr {$skip_south ? ", south strip left out" : ""}]"
foreach path [list $database $list_path] {
    if {![file exists $path]} {
        puts "spare check: FAIL, no $path"
        exit 1
    }
}

# Read the database
# The Liberty tells the flops from the other cells.
read_liberty $::env(LIB_SLOW)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. flow common spare_cells.tcl]

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Read the spare list
set spares [dict create]
set groups [dict create]
set file [open $list_path]
set number 0
foreach line [split [read $file] \n] {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    lassign $fields name cell x y group
    if {[llength $fields] != 5 || ![string is double -strict $x] || ![string is double -strict $y]} {
        miss "line $number of $list_path is not understood: $line"
        continue
    }
    if {[dict exists $spares $name]} {
        miss "$name is listed twice"
        continue
    }
    dict set spares $name [list $cell $x $y $group]
    dict lappend groups $group $name
}
close $file
if {[dict size $spares] == 0} {
    miss "$list_path lists no spare"
    stop_on_misses
}
pass "$list_path lists [dict size $spares] spares in [dict size $groups] groups"

# Check that every listed spare is in the database with its listed cell
set present [dict create]
dict for {name row} $spares {
    set inst [$block findInst $name]
    set cell [lindex $row 0]
    if {$inst eq "NULL"} {
        miss "$name is listed but not in the database"
    } elseif {[[$inst getMaster] getName] ne "$spare_library$cell"} {
        miss "$name is a [[$inst getMaster] getName], listed as $cell"
    } else {
        dict set present $name $inst
    }
}
if {[dict size $present] == [dict size $spares]} {
    pass "every listed spare is in the database with its listed cell"
}

# Check that every group holds exactly the mix and one tie cell
set mix [dict create $spare_tie_cell 1]
foreach {cell count} $spare_mix {
    dict incr mix $cell $count
}
set complete 0
dict for {group names} $groups {
    set held [dict create]
    foreach name $names {
        if {[dict exists $present $name]} {
            dict incr held [lindex [dict get $spares $name] 0]
        }
    }
    set wrong {}
    foreach cell [lsort -unique [concat [dict keys $mix] [dict keys $held]]] {
        set want [expr {[dict exists $mix $cell] ? [dict get $mix $cell] : 0}]
        set have [expr {[dict exists $held $cell] ? [dict get $held $cell] : 0}]
        if {$have != $want} {
            lappend wrong "$have $cell of $want"
        }
    }
    if {[llength $wrong] > 0} {
        miss "group $group is incomplete: [join $wrong {, }]"
    } else {
        incr complete
    }
}
if {$complete == [dict size $groups]} {
    pass "$complete groups, each of [spare_group_size] cells: the mix and one $spare_tie_cell"
}

# Check that no unlisted instance carries the prefix
set unlisted 0
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] && ![dict exists $spares [$inst getName]]} {
        miss "[$inst getName] carries the spare prefix but is not listed"
        incr unlisted
    }
}
if {$unlisted == 0} {
    pass "no unlisted instance carries the prefix $spare_prefix"
}

# Check every input pin against its group's tie nets
set inputs 0
set loose 0
dict for {name inst} $present {
    set group [lindex [dict get $spares $name] 3]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        set tie [expr {[$mterm getName] in $spare_high_pins ? "high" : "low"}]
        set want "$spare_prefix${group}_$tie"
        set net [$iterm getNet]
        set have [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$have ne $want} {
            miss "$name/[$mterm getName] is on $have, not $want"
            incr loose
        }
        incr inputs
    }
}
if {$loose == 0} {
    pass "$inputs spare inputs, each on its own group's tie net"
}

# Check that each tie net is driven by its group's tie cell alone, and loads
# only that group's spares
set bad_nets 0
dict for {group names} $groups {
    set tie_name "$spare_prefix${group}_tie"
    foreach {tie pin} {low LO high HI} {
        set net_name "$spare_prefix${group}_$tie"
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            miss "no net $net_name"
            incr bad_nets
            continue
        }
        set drivers {}
        set strangers {}
        foreach iterm [$net getITerms] {
            set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                lappend drivers $pin_name
            } elseif {[[$iterm getInst] getName] ni $names} {
                lappend strangers $pin_name
            }
        }
        if {$drivers ne [list $tie_name/$pin]} {
            miss "$net_name is driven by '$drivers', not $tie_name/$pin alone"
            incr bad_nets
        }
        if {[llength $strangers] > 0} {
            miss "$net_name has loads outside group $group ([llength $strangers] in all): [lrange $strangers 0 9]"
            incr bad_nets
        }
        if {[llength [$net getBTerms]] > 0} {
            miss "$net_name reaches the ports [lmap bterm [$net getBTerms] {$bterm getName}]"
            incr bad_nets
        }
    }
}
if {$bad_nets == 0} {
    pass "[expr {2 * [dict size $groups]}] tie nets, each driven by its group's tie cell alone and loading only that group"
}

# Check that no spare output but the tie's drives another pin
set outputs 0
set flops 0
set loaded 0
dict for {name inst} $present {
    if {[[$inst getMaster] getName] eq "$spare_library$spare_tie_cell"} {
        continue
    }
    incr flops [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] eq "INPUT"} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$others > 0} {
            set pins [lmap other [$net getITerms] {
                if {$other eq $iterm} continue
                string cat [[$other getInst] getName]/[[$other getMTerm] getName]
            }]
            miss "$name/[$mterm getName] drives [$net getName] with $others other pins: [lrange [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]] 0 9]"
            incr loaded
        }
    }
}
if {$loaded == 0} {
    pass "$outputs spare outputs open, $flops spare flops among their cells"
}
if {$flops == 0} {
    miss "no spare flop in the database"
}

# Find each group's centroid in the database
set centroids [dict create]
dict for {group names} $groups {
    set points [lmap name $names {
        if {![dict exists $present $name]} continue
        centre [dict get $present $name]
    }]
    if {[llength $points] == 0} {
        miss "group $group has no cell in the database"
        continue
    }
    dict set centroids $group [list \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

# Find the south edge of the partitions
# Cells below it, in the top's south strip, are the discriminator input
# buffers and their hold repair, which the reach leaves out.
set south_edge ""
if {$skip_south} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] eq "strip_group"} {
            set bottom [[$inst getBBox] yMin]
            set south_edge [expr {$south_edge eq "" ? $bottom : min($south_edge, $bottom)}]
        }
    }
    if {$south_edge eq ""} {
        miss "no strip_group instance bounds the south strip"
    } else {
        puts [format "spare check: partitions' south edge at %.2f um" [expr {double($south_edge) / $dbu}]]
    }
}

# Measure the reach from every logic cell to its nearest group
set logic 0
set south 0
set beyond 0
set worst {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match $spare_prefix* [$inst getName]]
        || [regexp {__(tap|fill|decap|diode)} [$master getName]]} {
        continue
    }
    if {$south_edge ne "" && [[$inst getBBox] yMin] < $south_edge} {
        incr south
        continue
    }
    incr logic
    lassign [centre $inst] x y
    set nearest {}
    dict for {group point} $centroids {
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $group]
        }
    }
    if {$nearest ne {} && [lindex $nearest 0] > $reach} {
        incr beyond
    }
    if {$nearest ne {} && ($worst eq {} || [lindex $nearest 0] > [lindex $worst 0])} {
        set worst [list {*}$nearest [$inst getName] [$master getName]]
    }
}
if {$south_edge ne ""} {
    puts "spare check: $south cells in the south strip left out"
}
if {$logic == 0 || $worst eq {}} {
    miss "no logic cell or no group to measure the reach"
} else {
    lassign $worst distance group name master
    set text [format "reach %.1f um from %s (%s) to group %s, over %d logic cells and %d groups" \
        $distance $name $master $group $logic [dict size $centroids]]
    if {$distance > $reach} {
        miss "$text, over $reach um, with $beyond cells beyond it"
    } else {
        pass "$text, within $reach um"
    }
}

# Check that every spare is placed, and measure how far the legaliser moved it
set unplaced 0
set farthest {}
dict for {name inst} $present {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        miss "$name is [$inst getPlacementStatus]"
        incr unplaced
        continue
    }
    lassign [dict get $spares $name] cell x y group
    lassign [centre $inst] cell_x cell_y
    set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
    if {$farthest eq {} || $distance > [lindex $farthest 0]} {
        set farthest [list $distance $name $group]
    }
}
if {$unplaced == 0 && $farthest ne {}} {
    pass [format "every spare placed, the farthest %.1f um from its group's listed point (%s)" \
        [lindex $farthest 0] [lindex $farthest 1]]
}

# Write the hand-off list
stop_on_misses
file mkdir [file dirname $output]
set file [open $output.new w]
puts $file "# Written by scripts/spare_check.tcl from $database"
puts $file "# name\tcell\tx_um\ty_um\torientation\tgroup"
dict for {name row} $spares {
    set inst [dict get $present $name]
    lassign [$inst getLocation] x y
    puts $file [join [list $name [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] \
        [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] [lindex $row 3]] \t]
}
close $file
file rename -force $output.new $output
puts "spare check: wrote [dict size $spares] spares to $output"
puts "spare check: PASS"
