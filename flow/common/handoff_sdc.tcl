# Hand-off constraints and their slack

set mode $::env(SDC_MODE)
puts "handoff sdc: mode $mode from $::env(SDC_IN)"

# Read the routed block at the slow and fast corners, as the final reports do,
# or at the corners that SDC_CORNERS names
set corners {ss ff}
if {[info exists ::env(SDC_CORNERS)]} {
    set corners $::env(SDC_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(SDC_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(SDC_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(SDC_SPEF_[string toupper $corner])
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)

# Write the constraints as the timer holds them
# The port budgets then name the register clock pin that the mean-arrival
# search chose in this session, so the file needs no other script.
if {[info exists ::env(SDC_OUT)]} {
    write_sdc -digits 6 $::env(SDC_OUT)

    # Drop the library name from the port drivers, so that a session with
    # another corner's libraries finds the cell as well
    set stream [open $::env(SDC_OUT)]
    set constraints [read $stream]
    close $stream
    set count [regsub -all -line {^set_driving_cell -library \S+ } $constraints {set_driving_cell } constraints]
    set stream [open $::env(SDC_OUT) w]
    puts -nonewline $stream $constraints
    close $stream
    puts "handoff sdc: wrote $::env(SDC_OUT), library dropped from $count port drivers"

    # Report each port budget's reference register and its clock arrival,
    # midway between the early and late arrival of the rising edge, per corner
    set references [dict create]
    foreach line [split $constraints "\n"] {
        if {[regexp {^set_(input|output)_delay } $line]
            && [regexp {\-clock \[get_clocks \{?([^\]\} ]+)\}?\]} $line -> clock]
            && [regexp {\-reference_pin \[get_pins (\{[^\}]*\}|[^\]\s]+)\]} $line -> pin]} {
            dict set references [list $clock [string trim $pin "{}"]] 1
        }
    }
    if {![dict size $references]} {
        error "handoff sdc: no reference pin found in $::env(SDC_OUT)"
    }
    foreach reference [dict keys $references] {
        lassign $reference clock pin
        foreach corner $corners {
            with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
            if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
                error "handoff sdc: no rising arrival of $clock read at $pin ($corner)"
            }
            puts [format "handoff sdc: %s reference register %s at %s, clock arrival %.3f ns (early %.3f, late %.3f)" \
                $clock $pin $corner [expr {($early + $late) / 2.0}] $early $late]
        }
    }
}

# Tabulate slack for each check and corner: the worst, the ten worst paths,
# the worst of each path group, every endpoint and every data input
if {![info exists ::env(SDC_SLACK)]} {
    exit
}

proc nanoseconds {path_end} {
    format %.6f [expr {[$path_end slack] * 1e9}]
}

set table [open $::env(SDC_SLACK) w]
puts $table [join {mode check corner kind group name slack_ns path} \t]
set inputs [all_inputs -no_clocks]
foreach {check delay corner} {setup max ss hold min ss hold min ff} {
    if {$corner ni $corners} {
        continue
    }
    set row [list $mode $check $corner]
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if {![llength $ends]} {
        error "handoff sdc: no constrained $check path at $corner"
    }
    puts $table [join [concat $row worst - - [nanoseconds [lindex $ends 0]] -] \t]

    # List the ten worst paths
    set rank 0
    foreach path_end [lrange $ends 0 9] {
        set route "[$path_end path_group]: [get_full_name [$path_end startpoint]] -> [get_full_name [$path_end endpoint]]"
        puts $table [join [concat $row rank - [incr rank] [nanoseconds $path_end] [list $route]] \t]
    }

    # List every endpoint and the worst of each path group
    set groups {}
    foreach path_end $ends {
        set group [$path_end path_group]
        if {![dict exists $groups $group]} {
            dict set groups $group [nanoseconds $path_end]
        }
        puts $table [join [concat $row endpoint [list $group [get_full_name [$path_end endpoint]]] [nanoseconds $path_end] -] \t]
    }
    dict for {group slack} $groups {
        puts $table [join [concat $row group [list $group] - $slack -] \t]
    }

    # List the worst path from each data input
    foreach port $inputs {
        set worst {}
        foreach path_end [find_timing_paths -from $port -path_delay $delay -corner $corner] {
            set slack [nanoseconds $path_end]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst ne ""} {
            puts $table [join [concat $row input - [list [get_full_name $port]] $worst -] \t]
        }
    }
    puts "handoff sdc: $check at $corner, worst [nanoseconds [lindex $ends 0]] ns over [llength $ends] endpoints"
}
close $table
puts "handoff sdc: wrote $::env(SDC_SLACK)"
