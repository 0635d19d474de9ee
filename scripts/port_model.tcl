# Top timing model against flat timing at the ports

set out $::env(MODEL_OUT)
set tolerance $::env(MODEL_TOLERANCE)
set models [dict create ss $::env(MODEL_SLOW) ff $::env(MODEL_FAST)]
file mkdir $out
puts "port model: tolerance $tolerance ns, models [dict values $models]"

# Read a Liberty timing model
# Returns {pins {NAME {direction D capacitance C arcs {ARC...}}}}, where each
# arc is {related R type T early 0|1 tables {KIND {axes {VARIABLE VALUES...} values ROWS}}}.
# Every line must be one of the forms below, so that nothing is skipped unread.
proc read_model {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set templates {}
    set pins {}
    set stack {}
    set number 0
    set pending ""
    foreach raw [split $text \n] {
        incr number
        if {[string index $raw end] eq "\\"} {
            append pending [string range $raw 0 end-1]
            continue
        }
        set line [string trim "$pending$raw"]
        set pending ""
        if {$line eq "" || [regexp {^/\*.*\*/$} $line]} {
            continue
        }
        if {[regexp {^(\w+)\s*\((.*)\)\s*\{$} $line -> group argument]} {
            set argument [string trim $argument {" }]
            set parent [lindex $stack end 0]
            lappend stack [list $group $argument]
            switch -- $group {
                lu_table_template {
                    set template [dict create name $argument]
                }
                pin {
                    set pin $argument
                    dict set pins $pin arcs {}
                }
                timing {
                    set arc [dict create related "" type "" early 0 tables {}]
                }
                default {
                    if {$parent eq "timing"} {
                        set table [dict create kind $group template $argument]
                    }
                }
            }
        } elseif {$line eq "\}"} {
            if {![llength $stack]} {
                error "$file line $number: unbalanced brace"
            }
            lassign [lindex $stack end] group argument
            set stack [lrange $stack 0 end-1]
            set parent [lindex $stack end 0]
            if {$group eq "lu_table_template"} {
                dict set templates $argument $template
            } elseif {$group eq "timing"} {
                dict set pins $pin arcs [linsert [dict get $pins $pin arcs] end $arc]
            } elseif {$parent eq "timing"} {
                dict set arc tables [dict get $table kind] $table
            }
        } elseif {[regexp {^(\w+)\s*:\s*(.*?)\s*;$} $line -> name value]} {
            set value [string trim $value {"}]
            set group [lindex $stack end 0]
            if {$group eq "lu_table_template"} {
                dict set template $name $value
            } elseif {$group eq "pin" && $name in {direction capacitance}} {
                dict set pins $pin $name $value
            } elseif {$group eq "timing"} {
                switch -- $name {
                    related_pin { dict set arc related $value }
                    timing_type { dict set arc type $value }
                    sdf_cond { dict set arc early 1 }
                }
            }
        } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name value]} {
            set group [lindex $stack end 0]
            set parent [lindex $stack end-1 0]
            set rows [lmap row [regexp -all -inline {"[^"]*"} $value] {split [string trim $row {"}] ,}]
            if {$group eq "lu_table_template" && [string match index_* $name]} {
                dict set template $name [lindex $rows 0]
            } elseif {$parent eq "timing" && [string match index_* $name]} {
                dict set table $name [lindex $rows 0]
            } elseif {$parent eq "timing" && $name eq "values"} {
                dict set table values $rows
            }
        } else {
            error "$file line $number: unparsed line: $line"
        }
    }
    if {[llength $stack]} {
        error "$file: [llength $stack] groups left open"
    }

    # Give each table its axes, its own indices before the template's
    dict for {name pin} $pins {
        set arcs {}
        foreach arc [dict get $pin arcs] {
            set tables {}
            dict for {kind table} [dict get $arc tables] {
                set axes {}
                set template_name [dict get $table template]
                if {$template_name ne "scalar"} {
                    if {![dict exists $templates $template_name]} {
                        error "$file: pin $name uses the unknown template $template_name"
                    }
                    set template [dict get $templates $template_name]
                    foreach axis {1 2 3} {
                        if {![dict exists $template variable_$axis]} {
                            break
                        }
                        set index [expr {[dict exists $table index_$axis] ? [dict get $table index_$axis] : [dict get $template index_$axis]}]
                        lappend axes [dict get $template variable_$axis] $index
                    }
                }
                dict set tables $kind [dict create axes $axes values [dict get $table values]]
            }
            dict set arc tables $tables
            lappend arcs $arc
        }
        dict set pins $name arcs $arcs
    }
    return $pins
}

# Look a table up at the given point, linear between and beyond its indices,
# as the timer does
proc interpolate {index values x} {
    set last [expr {[llength $index] - 1}]
    if {$last == 0} {
        return [lindex $values 0]
    }
    set low 0
    while {$low < $last - 1 && $x > [lindex $index $low+1]} {
        incr low
    }
    set x0 [lindex $index $low]
    set x1 [lindex $index $low+1]
    set y0 [lindex $values $low]
    set y1 [lindex $values $low+1]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc lookup {table point} {
    set values [dict get $table values]
    set axes [dict get $table axes]
    if {![llength $axes]} {
        return [lindex $values 0 0]
    }
    foreach {variable index} $axes {
        if {![dict exists $point $variable]} {
            error "no point given for the table variable $variable"
        }
    }
    if {[llength $axes] == 2} {
        lassign $axes variable index
        return [interpolate $index [lindex $values 0] [dict get $point $variable]]
    }
    if {[llength $axes] != 4} {
        error "tables of more than two variables are not read"
    }
    lassign $axes first first_index second second_index
    set column [lmap row $values {interpolate $second_index $row [dict get $point $second]}]
    return [interpolate $first_index $column [dict get $point $first]]
}

# Read both models
foreach scene {ss ff} {
    set model($scene) [read_model [dict get $models $scene]]
    set arc_count 0
    dict for {name pin} $model($scene) {
        incr arc_count [llength [dict get $pin arcs]]
    }
    puts "port model: $scene model has [dict size $model($scene)] pins and $arc_count timing groups"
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
puts "port model: top from $::env(TOP_SIGNOFF)"
read_verilog build/strip_group/final.v
read_verilog $::env(TOP_SIGNOFF)/final.v
link_design count_core
set partitions [get_cells -filter "ref_name == strip_group"]
if {[llength $partitions] != 4} {
    puts "port model: FAIL, expected four partition copies"
    exit 1
}

# Read each level's parasitics
foreach corner {ss ff} {
    read_spef -corner $corner $::env(TOP_SIGNOFF)/final_$corner.spef
    foreach partition $partitions {
        read_spef -corner $corner -path [get_full_name $partition] build/strip_group/final_$corner.spef
    }
}

# Read the functional constraints as the views script reads them
# The model was written with the tree built and without the port drivers, so
# every port here has an ideal edge and the tables are read at their zero
# transition index. The model holds no clock uncertainty.
set ::clock_tree_built 1
set without_drivers 1
read_sdc sdc/count_core_func.sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# Parse the timer's arrival or required lines into {clock edge {rise early late} {fall early late}}
proc timing_lines {command scene port} {
    if {[catch {with_output_to_variable text [list $command -scene $scene -digits 4 $port]}]} {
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
            error "unparsed timing line of [get_full_name $port]: $line"
        }
        lappend found [list $clock $edge [list $rise_early $rise_late] [list $fall_early $fall_late]]
    }
    return $found
}

# Port groups and the ports left out
set groups {
    disc_hit   {disc_hit*}
    view_trig  {view_trig}
    rd_*       {rd_data* rd_valid rd_last rd_ready}
    ring_*     {ring_sdi ring_shift ring_upd ring_sdo ring_rst_n}
    scan_*     {scan_in* scan_out* scan_en scan_mode}
}
# Both resets are asserted asynchronously in functional operation, where the
# constraints bound them by set_max_delay without a clock, so the flat run has
# no clock-relative requirement to set against the model's arc.
set left_out {rst_n ring_rst_n}

# Measure the flat run at every port of the groups
# The model's setup and hold arcs carry the constraints' derates, and its
# clock-to-output arcs carry none, as a timer derates a cell's delays but not
# its checks. The inputs are therefore read with the derates and the outputs
# with the derates lifted, which sets each arc against the flat run in its
# own terms.
set ports {}
foreach {group patterns} $groups {
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {$name in $left_out} {
            continue
        }
        dict set ports $name [list $group $port]
        if {[get_property $port direction] eq "input"} {
            foreach scene {ss ff} {
                set flat_lines($name,$scene) [timing_lines report_required $scene $port]
            }
        }
    }
}
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
foreach side {-early -late} {
    set_timing_derate $side 1.0
    set_timing_derate $side 1.0 -cell_delay $sram_cells
}
dict for {name entry} $ports {
    lassign $entry group port
    if {[get_property $port direction] eq "output"} {
        foreach scene {ss ff} {
            set flat_lines($name,$scene) [timing_lines report_arrival $scene $port]
        }
    }
}
puts "port model: [dict size $ports] ports measured in the flat run, left out: $left_out"

# Compare every port's arcs at both corners
# A constraint is the time before the clock edge at the clk pin by which the
# data must arrive (setup) or after which it may change (hold). Output arcs are
# read at the constraints' load plus the model's own pin capacitance, which the
# timer adds to the load of a model's output.
set rows {}
set failures {}
set notes {}
foreach name $left_out {
    lappend notes "$name: not compared, asynchronous reset"
}
dict for {name entry} $ports {
    lassign $entry group port
    foreach scene {ss ff} {
        if {![dict exists $model($scene) $name]} {
            lappend failures "$name: not in the $scene model"
            continue
        }
        set pin [dict get $model($scene) $name]
        set lines $flat_lines($name,$scene)
        if {[get_property $port direction] eq "output"} {
            set net [get_nets -of_objects $port]
            with_output_to_variable text [list report_net -corner $scene -digits 6 [get_full_name $net]]
            if {![regexp -line "^\\s*[string map {[ \\[ ] \\]} $name] output port pin (\\S+)\$" $text -> external]} {
                lappend failures "$name: no load on the port in the constraints"
                continue
            }
            set load [expr {$external + [dict get $pin capacitance]}]
        }

        # Match the model's arcs to the flat lines of their clock
        set matched {}
        foreach arc [dict get $pin arcs] {
            set type [dict get $arc type]
            set clock [dict get $arc related]
            if {$type ni {setup_rising hold_rising rising_edge}} {
                lappend failures "$name: $scene model has a $type arc, which this check does not read"
                continue
            }
            set line [lsearch -inline -index 0 [lsearch -all -inline -index 1 $lines ^] $clock]
            if {$line eq ""} {
                lappend failures "$name: $scene model has a $type arc on $clock, the flat run no path"
                continue
            }
            lappend matched "$clock ^"
            set period [get_property [get_clocks $clock] period]
            foreach {edge kind} {rise rise_constraint fall fall_constraint} {
                if {$type eq "rising_edge"} {
                    set kind [expr {$edge eq "rise" ? "cell_rise" : "cell_fall"}]
                }
                if {![dict exists $arc tables $kind]} {
                    lappend failures "$name: $scene $type arc without $kind"
                    continue
                }
                set table [dict get $arc tables $kind]
                lassign [lindex $line [expr {$edge eq "rise" ? 2 : 3}]] early late
                switch -- $type {
                    setup_rising {
                        set check setup
                        set flat [expr {$late eq "---" ? "" : $period - $late}]
                        set value [lookup $table {related_pin_transition 0 constrained_pin_transition 0}]
                    }
                    hold_rising {
                        set check hold
                        set flat [expr {$early eq "---" ? "" : $early}]
                        set value [lookup $table {related_pin_transition 0 constrained_pin_transition 0}]
                    }
                    rising_edge {
                        set check [expr {[dict get $arc early] ? "early output" : "late output"}]
                        set time [expr {[dict get $arc early] ? $early : $late}]
                        set flat [expr {$time eq "---" ? "" : $time}]
                        set value [lookup $table [list input_net_transition 0 total_output_net_capacitance $load]]
                    }
                }
                if {$flat eq ""} {
                    lappend failures "$name: $scene $check $edge in the model, none in the flat run"
                    continue
                }
                set difference [expr {$value - $flat}]
                lappend rows [list $group $name $scene $check $edge $value $flat $difference]
                if {abs($difference) > $tolerance} {
                    lappend failures [format "%s %s %s %s: model %.3f, flat %.3f" $name $scene $check $edge $value $flat]
                }
            }
        }

        # Every clocked flat line needs an arc of the model
        foreach line $lines {
            lassign $line clock edge
            if {"$clock $edge" ni $matched} {
                lappend failures "$name: flat path from ($clock $edge) at $scene without an arc in the model"
            }
        }
        if {![llength $lines] && ![llength [dict get $pin arcs]]} {
            lappend notes "$name: no arc in the $scene model and no path in the flat run"
        }
    }
}

# Write every arc's row
set report [open $out/port_model.rpt w]
puts $report "# Top timing model against flat timing, tolerance $tolerance ns"
puts $report [format "%-10s %-16s %-5s %-13s %-5s %9s %9s %9s" group port scene check edge model flat difference]
foreach row $rows {
    puts $report [format "%-10s %-16s %-5s %-13s %-5s %9.4f %9.4f %9.4f" {*}$row]
}
foreach note $notes {
    puts $report "note: $note"
}
foreach failure $failures {
    puts $report "failure: $failure"
}
close $report

# Print each group's worst arc and largest difference
foreach {group patterns} $groups {
    foreach scene {ss ff} {
        foreach check {setup hold {late output} {early output}} {
            set group_ports {}
            set worst_model ""
            set worst_flat ""
            set largest ""
            set sign [expr {$check eq "early output" ? -1 : 1}]
            foreach row $rows {
                lassign $row row_group port row_scene row_check edge value flat difference
                if {$row_group ne $group || $row_scene ne $scene || $row_check ne $check} {
                    continue
                }
                dict set group_ports $port 1
                if {$worst_model eq "" || $sign * $value > $sign * $worst_model} {
                    set worst_model $value
                }
                if {$worst_flat eq "" || $sign * $flat > $sign * $worst_flat} {
                    set worst_flat $flat
                }
                if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} {
                    set largest [list $difference $port $edge]
                }
            }
            if {$largest eq ""} {
                continue
            }
            lassign $largest difference port edge
            puts [format "port model: %s %-9s %-12s model %7.3f  flat %7.3f  largest difference %+.3f (%s %s)  %d ports" \
                $scene $group $check $worst_model $worst_flat $difference $port $edge [dict size $group_ports]]
        }
    }
}
foreach note $notes {
    puts "port model: note $note"
}
puts "port model: report in $out/port_model.rpt"

# Judge
if {![llength $rows]} {
    lappend failures "no arc compared"
}
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "port model: failure $failure"
    }
    puts "port model: FAIL, [llength $failures] arcs over the tolerance of $tolerance ns or unmatched"
    exit 1
}
puts "port model: PASS, [llength $rows] arcs within $tolerance ns"
exit 0
