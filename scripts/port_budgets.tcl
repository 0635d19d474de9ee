# Partition port budgets in the assembled top

set mode $::env(BUDGET_MODE)
set out $::env(BUDGET_OUT)
file mkdir $out
puts "port budgets: mode $mode"

# Read the partition's budgets from its own constraints
# The constraints are sourced in a child interpreter whose SDC commands only
# record their words, so that every figure comes from the file as committed.
set reader [interp create]
$reader eval [list set mode $mode]
$reader eval {
    set delays {}
    set clocks {}
    set constants {}
    set uncertainty {}
    rename source tcl_source
    proc source {file} {
        if {$file ne "/opt/signoff/sdc.tcl"} {
            uplevel 1 [list tcl_source $file]
        }
    }
    proc get_ports {patterns} { return $patterns }
    proc get_clocks {names} { return $names }
    proc all_clocks {} { return {} }
    proc all_inputs {} { return {} }
    proc all_outputs {} { return {} }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    foreach command {set_timing_derate set_driving_cell set_load set_max_delay set_false_path} {
        proc $command {args} {}
    }
    proc create_clock {args} {
        lappend ::clocks {*}[lindex $args end]
    }
    proc set_clock_uncertainty {side value objects} {
        dict set ::uncertainty [string trimleft $side -] $value
    }
    proc set_case_analysis {value objects} {
        lappend ::constants {*}$objects
    }
    proc record_delay {direction words} {
        set clock ""
        set sides {min max}
        set values {}
        foreach word $words {
            if {[info exists option]} {
                set clock $word
                unset option
            } elseif {$word eq "-clock"} {
                set option 1
            } elseif {$word in {-min -max}} {
                set sides [string trimleft $word -]
            } else {
                lappend values $word
            }
        }
        lassign $values delay ports
        foreach port $ports {
            foreach side $sides {
                dict set ::delays $port direction $direction
                dict set ::delays $port clock $clock
                dict set ::delays $port $side $delay
            }
        }
    }
    proc set_input_delay {args} { record_delay input $args }
    proc set_output_delay {args} { record_delay output $args }
}
$reader eval [list source sdc/strip_group_$mode.sdc]
set delays [$reader eval {set delays}]
set partition_clocks [$reader eval {set clocks}]
set case_ports [$reader eval {set constants}]
set setup_uncertainty [dict get [$reader eval {set uncertainty}] setup]
set hold_uncertainty [dict get [$reader eval {set uncertainty}] hold]
interp delete $reader
puts "port budgets: [dict size $delays] port patterns with delays, clocks $partition_clocks, constant in this mode: $case_ports"

# Tighten chosen budgets for a test of this check
# PORT_BUDGET_TIGHTEN holds pairs of a port pattern and a time in ns, by which
# the pattern's maximum delays shrink and its minimum delays grow.
set tighten {}
if {[info exists ::env(PORT_BUDGET_TIGHTEN)]} {
    set tighten $::env(PORT_BUDGET_TIGHTEN)
    puts "port budgets: budgets tightened by PORT_BUDGET_TIGHTEN: $tighten"
}

# Match a port name to SDC patterns, where brackets are bus bits
proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
            return 1
        }
    }
    return 0
}

# Read both corners' libraries
define_corners ss ff
foreach library $::env(TOP_LIBS) {
    read_liberty -corner ss $library
}
foreach library $::env(TOP_LIBS_FAST) {
    read_liberty -corner ff $library
}

# Link the top over the partition netlist
puts "port budgets: top from $::env(TOP_SIGNOFF)"
read_verilog build/strip_group/final.v
read_verilog $::env(TOP_SIGNOFF)/final.v
link_design count_core
set partitions [lsort [lmap cell [get_cells -filter "ref_name == strip_group"] {get_full_name $cell}]]
puts "port budgets: partition copies $partitions"
if {[llength $partitions] != 4} {
    puts "port budgets: FAIL, expected four partition copies"
    exit 1
}

# Read each level's parasitics
foreach corner {ss ff} {
    read_spef -corner $corner $::env(TOP_SIGNOFF)/final_$corner.spef
    foreach partition $partitions {
        read_spef -corner $corner -path $partition build/strip_group/final_$corner.spef
    }
}

# Read the top's constraints with the tree built
set ::clock_tree_built 1
read_sdc sdc/count_core_$mode.sdc
set_propagated_clock [all_clocks]

# Parse the timer's arrival or required lines into {clock edge early late},
# each side a list of the rising and falling data edges' times
proc timing_lines {command scene pin} {
    if {[catch {with_output_to_variable text [list $command -scene $scene -digits 4 $pin]}]} {
        return {}
    }
    set found {}
    foreach line [split [string trim $text] \n] {
        if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
        } elseif {[regexp {^r (\S+):(\S+) f (\S+):(\S+)$} $line -> rise_early rise_late fall_early fall_late]} {
            set clock unclocked
            set edge ""
        } elseif {$line eq ""} {
            continue
        } else {
            error "unparsed timing line of [get_full_name $pin]: $line"
        }
        set early [lsearch -all -inline -not [list $rise_early $fall_early] ---]
        set late [lsearch -all -inline -not [list $rise_late $fall_late] ---]
        if {[llength $early] || [llength $late]} {
            lappend found [list $clock $edge $early $late]
        }
    }
    return $found
}

# Find each copy's reference register
# The partition's constraints count its port delays from the register whose
# clock arrival, midway between early and late, lies nearest the mean of the
# partition's registers. The same rule is applied to each copy as placed in
# the top, over both corners. A maximum input delay and a minimum output delay
# count from that register's late arrival and the others from its early one,
# as the timer counts them.
foreach clock $partition_clocks {
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set copy [lindex [split $name /] 0]
        if {$copy ni $partitions} {
            continue
        }
        set clock_outputs [lmap output [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == output"] {
            get_property $output is_clock
        }]
        if {1 in $clock_outputs} {
            continue
        }
        foreach scene {ss ff} {
            foreach line [timing_lines report_arrival $scene $pin] {
                lassign $line line_clock edge early late
                if {$line_clock eq $clock && $edge eq "^" && [llength $early] && [llength $late]} {
                    dict set arrivals $copy $name $scene [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
                }
            }
        }
    }
    foreach copy $partitions {
        if {![dict exists $arrivals $copy]} {
            puts "port budgets: FAIL, no $clock register found in $copy"
            exit 1
        }
        set registers [dict get $arrivals $copy]
        foreach scene {ss ff} {
            set sum 0.0
            dict for {name arrival} $registers {
                set sum [expr {$sum + [tcl::mathop::+ {*}[dict get $arrival $scene]] / 2.0}]
            }
            set mean($scene) [expr {$sum / [dict size $registers]}]
        }
        set ranked {}
        dict for {name arrival} $registers {
            set offset 0.0
            foreach scene {ss ff} {
                set mid [expr {[tcl::mathop::+ {*}[dict get $arrival $scene]] / 2.0}]
                set offset [expr {max($offset, abs($mid - $mean($scene)))}]
            }
            lappend ranked [list $offset $name]
        }
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name
        lassign [dict get $registers $name ss] early_ss late_ss
        lassign [dict get $registers $name ff] early_ff late_ff
        set reference($copy,$clock) [dict create ss_early $early_ss ss_late $late_ss ff_early $early_ff ff_late $late_ff]
        puts [format "port budgets: %s %s reference %s, mean %.3f ns at ss and %.3f ns at ff, early:late %.3f:%.3f at ss and %.3f:%.3f at ff" \
            $copy $clock $name $mean(ss) $mean(ff) $early_ss $late_ss $early_ff $late_ff]
    }
}

# Port groups and the ports that carry no budget by design
set groups {
    disc_hit            {disc_hit*}
    edge_*_in           {edge_w_in* edge_e_in*}
    edge_*_out          {edge_w_out* edge_e_out*}
    evt_valid/evt_data  {evt_valid evt_data*}
    evt_ready           {evt_ready}
    run                 {run}
    rst_n               {rst_n}
    ring_*              {ring_*}
    scan_*              {scan_*}
}
# The outer edge inputs of the end copies are tied off in the top, and their
# outer edge outputs are left open, so neither has a path.
set row_ends {u_sg0/edge_w_in* u_sg0/edge_w_out* u_sg3/edge_e_in* u_sg3/edge_e_out*}

# Measure every partition pin of every copy against its budget
set rows {}
set failures {}
set unmeasured {}
set excused {}
foreach copy $partitions {
    foreach pin [get_pins $copy/*] {
        set full_name [get_full_name $pin]
        set port [string range $full_name [string length $copy/] end]
        set group ""
        foreach {name patterns} $groups {
            if {[matches $patterns $port]} {
                set group $name
                break
            }
        }

        # Leave out clocks and the ports that case analysis holds
        if {[matches $partition_clocks $port]} {
            continue
        }
        if {[matches $case_ports $port]} {
            dict lappend excused $group "$full_name: constant by case analysis in $mode"
            continue
        }
        if {$group eq ""} {
            lappend unmeasured "$full_name: in no port group"
            continue
        }
        set budget ""
        dict for {pattern settings} $delays {
            if {[matches [list $pattern] $port]} {
                set budget $settings
            }
        }
        if {$budget eq ""} {
            lappend unmeasured "$full_name: no budget in sdc/strip_group_$mode.sdc"
            continue
        }
        set direction [dict get $budget direction]
        set clock [dict get $budget clock]
        set budget_min [dict get $budget min]
        set budget_max [dict get $budget max]
        foreach {pattern change} $tighten {
            if {[matches [list $pattern] $port]} {
                set budget_min [expr {$budget_min + $change}]
                set budget_max [expr {$budget_max - $change}]
            }
        }
        if {[get_property $pin direction] ne $direction} {
            lappend unmeasured "$full_name: the constraints give it an $direction delay"
            continue
        }

        # Read the inputs at the copy's own cells and the outputs at their
        # driver, so that the whole top net counts against the top
        set times(ss) {}
        set times(ff) {}
        set inner [get_pins -quiet -of_objects [get_nets -quiet $full_name] -filter "direction == input"]
        set inner [lsearch -all -inline -not [lmap load $inner {
            expr {[get_property $load is_hierarchical] ? "" : $load}
        }] ""]
        if {$direction eq "input"} {
            foreach scene {ss ff} {
                foreach load $inner {
                    lappend times($scene) {*}[timing_lines report_arrival $scene $load]
                }
            }
        } elseif {[llength $inner]} {
            lappend unmeasured "$full_name: the port's driver also loads the copy's own cells"
            continue
        } else {
            foreach scene {ss ff} {
                set times($scene) [timing_lines report_required $scene $pin]
            }
        }
        if {![llength $times(ss)] && ![llength $times(ff)] && [matches $row_ends $full_name]} {
            set reason [expr {$direction eq "input" ? "tied off" : "open"}]
            dict lappend excused $group "$full_name: $reason at the end of the row"
            continue
        }

        # Judge setup at ss and hold at ff against the budget's clock
        set times_at $reference($copy,$clock)
        set period [get_property [get_clocks $clock] period]
        foreach {check scene} {setup ss hold ff} {
            set values {}
            foreach line $times($scene) {
                lassign $line line_clock edge early late
                if {$line_clock ne $clock} {
                    lappend unmeasured "$full_name: $check path from $line_clock, the budget is on $clock"
                }
                if {$check eq "setup"} {
                    lappend values {*}$late
                } else {
                    lappend values {*}$early
                }
            }
            if {![llength $values]} {
                lappend unmeasured "$full_name: no $check path at $scene"
                continue
            }
            if {$direction eq "input" && $check eq "setup"} {
                set used [expr {[tcl::mathfunc::max {*}$values] - [dict get $times_at ss_late]}]
                set margin [expr {$budget_max - $used}]
                set budget_value $budget_max
            } elseif {$direction eq "input"} {
                set used [expr {[tcl::mathfunc::min {*}$values] - [dict get $times_at ff_early]}]
                set margin [expr {$used - $budget_min}]
                set budget_value $budget_min
            } elseif {$check eq "setup"} {
                set used [expr {[dict get $times_at ss_early] + $period - $setup_uncertainty - [tcl::mathfunc::min {*}$values]}]
                set margin [expr {$budget_max - $used}]
                set budget_value $budget_max
            } else {
                set used [expr {[dict get $times_at ff_late] + $hold_uncertainty - [tcl::mathfunc::max {*}$values]}]
                set margin [expr {$used - $budget_min}]
                set budget_value $budget_min
            }
            lappend rows [list $group $full_name $direction $clock $check $budget_value $used $margin]
        }
    }
}

# Write every pin's row
set report [open $out/budgets_$mode.rpt w]
puts $report "# Partition port budgets against the assembled top, mode $mode"
puts $report "# Setup at ss and hold at ff, in ns from the copy's reference register"
puts $report [format "%-20s %-28s %-6s %-8s %-5s %8s %8s %8s" group pin dir clock check budget used margin]
foreach row $rows {
    puts $report [format "%-20s %-28s %-6s %-8s %-5s %8.3f %8.3f %8.3f" {*}$row]
}
dict for {group reasons} $excused {
    foreach reason $reasons {
        puts $report "no budget: $reason"
    }
}
foreach reason $unmeasured {
    puts $report "unmeasured: $reason"
}
close $report

# Print the worst margin of each group
foreach {group patterns} $groups {
    set line [format "port budgets: %s %-18s" $mode $group]
    set pins {}
    foreach check {setup hold} {
        set worst ""
        foreach row $rows {
            lassign $row row_group pin direction clock row_check budget used margin
            if {$row_group ne $group || $row_check ne $check} {
                continue
            }
            dict set pins $pin 1
            if {$worst eq "" || $margin < [lindex $worst 0]} {
                set worst [list $margin $pin $budget $used]
            }
        }
        if {$worst eq ""} {
            append line [format "  %s none" $check]
            continue
        }
        lassign $worst margin pin budget used
        append line [format "  %s %+.3f ns (%s, budget %.3f, used %.3f)" $check $margin $pin $budget $used]
        if {$margin < 0} {
            lappend failures [format "%s %s %+.3f ns at %s" $group $check $margin $pin]
        }
    }
    append line "  [dict size $pins] pins"
    if {[dict exists $excused $group]} {
        append line ", [llength [dict get $excused $group]] without a budget"
    }
    puts $line
}
foreach reason $unmeasured {
    puts "port budgets: unmeasured $reason"
}
puts "port budgets: $mode report in $out/budgets_$mode.rpt"

# Judge
if {[llength $unmeasured]} {
    lappend failures "[llength $unmeasured] pins unmeasured"
}
if {![llength $rows]} {
    lappend failures "no pin measured"
}
if {[llength $failures]} {
    puts "port budgets: $mode FAIL: [join $failures {; }]"
    exit 1
}
puts "port budgets: $mode PASS"
exit 0
