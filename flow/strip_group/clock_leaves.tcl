# Strip group clock leaves by gate

set level_dir $::env(SG_DIR)
set corner $::env(LEAF_CORNER)
set report [file join $level_dir reports clock_leaves_$corner.rpt]
file mkdir [file dirname $report]

# Insertion and spread limits of the corner
# Release 1.5's tree gave clk leaves from 1.976 to 2.348 ns at ss (a spread of
# 0.373 ns) and from 0.779 to 0.945 ns at ff (0.166 ns), and its flat timing an
# insertion of 5.349 ns against the 6.0 ns cap and a spread of 0.483 ns against
# 0.7 ns. The partition's latest leaf at ss may take that insertion room less
# 0.1 ns for routing, and its spread the spread room less 0.03 ns. At ff, where
# no cap binds, the same rises are allowed.
set release_latest [dict get {ss 2.348 ff 0.945} $corner]
set release_spread [dict get {ss 0.373 ff 0.166} $corner]
set insertion_limit [expr {$release_latest + (6.0 - 5.349) - 0.1}]
set spread_limit [expr {$release_spread + (0.7 - 0.483) - 0.03}]

# Read the tree at one corner, so that each arrival is that corner's
read_liberty [dict get [list ss $::env(LIB_SLOW) ff $::env(LIB_FAST)] $corner]
read_db [file join $level_dir clock_tree.odb]
set ::clock_tree_built 1
read_sdc $::env(SG_SDC)
source $::env(SETRC)
set_wire_rc -clock -layer met3
estimate_parasitics -placement

# Follow a clock pin up to its port and its first gate
source [file join [file dirname [info script]] .. common clock_trace.tcl]

# Sort the clk register pins into free and gated leaves
set block [ord::get_db_block]
set classes {free gated}
foreach class $classes {
    set count($class) 0
    set earliest($class) 1e9
    set latest($class) -1e9
    set sum($class) 0.0
}
set unknown 0

# Leave out the listed spares, whose clock pins stay on their tie cells
source [file join [file dirname [info script]] .. common spare_cells.tcl]
set spares [spare_read_list [file join $level_dir spares.tsv]]
set spare_flops 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isSequential] || [string match *sdlclkp* [$master getName]]} {
        continue
    }
    if {[spare_listed $spares $instance]} {
        incr spare_flops
        continue
    }
    set clock_pin [$instance findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    lassign [clock_trace $clock_pin] port gate
    if {$port eq "ring_clk"} {
        continue
    } elseif {$port eq "clk" && $gate eq ""} {
        set class free
    } elseif {$port eq "clk"} {
        set class gated
    } else {
        incr unknown
        puts "clock leaves: [$instance getName] has an unknown clock: port '$port', gate '$gate'"
        continue
    }
    set pin [get_pins [$instance getName]/CLK]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    incr count($class)
    set earliest($class) [expr {min($earliest($class), $early)}]
    set latest($class) [expr {max($latest($class), $late)}]
    set sum($class) [expr {$sum($class) + $late}]
}

# Report each class and both together
set lines [list "clk leaves at $corner, rising edge, ns (earliest early arrival, latest late arrival)"]
lappend lines [format "%-8s %6s %9s %9s %9s %8s" class pins earliest latest mean spread]
foreach class $classes {
    if {$count($class) == 0} {
        lappend lines "$class: no pins"
        continue
    }
    lappend lines [format "%-8s %6d %9.3f %9.3f %9.3f %8.3f" $class $count($class) $earliest($class) $latest($class) \
        [expr {$sum($class) / $count($class)}] [expr {$latest($class) - $earliest($class)}]]
}
set first [expr {min($earliest(free), $earliest(gated))}]
set last [expr {max($latest(free), $latest(gated))}]
set spread [expr {$last - $first}]
lappend lines [format "%-8s %6d %9.3f %9.3f %9s %8.3f" all [expr {$count(free) + $count(gated)}] $first $last - $spread]
lappend lines [format "against release 1.5: latest %+.3f ns, spread %+.3f ns" \
    [expr {$last - $release_latest}] [expr {$spread - $release_spread}]]
lappend lines [format "limits: latest %.3f ns, spread %.3f ns" $insertion_limit $spread_limit]
lappend lines "spare flops left out, clock pins tied: $spare_flops"

set failures {}
# Report each gate group's cells, loads and delays
# A gate's load is its output net (pins and wire) and, where it drives one leaf
# buffer, that buffer's net. Pins are the register clock pins behind the gate.
set groups {
    channel     {g_channel_gate[*].u_gate.u_cell}
    capture     {u_capture.g_strip[*].u_gate.u_cell}
    queue_state {g_strip[*].u_queue.u_state_gate.u_cell}
    compton     {u_decide.g_compton[*].u_gate.u_cell}
    queue_entry {g_strip[*].u_queue.g_entry[*].u_gate.u_cell}
    queue_slot  {g_strip[*].u_queue.g_slot[*].u_gate.u_cell}
    settings    {u_config_sync.u_config_gate.u_cell u_status_sync.u_status_gate.u_cell}
    ring        {u_ring_node.u_hold_gate.u_cell u_ring_node.u_status_gate.u_cell}
}
proc range_text {values format} {
    if {[llength $values] == 0} {
        return -
    }
    set sorted [lsort -real $values]
    set low [format $format [lindex $sorted 0]]
    set high [format $format [lindex $sorted end]]
    return [expr {$low eq $high ? $low : "$low-$high"}]
}
proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}
proc register_pins {net} {
    set found {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_property $cell ref_name]
        if {[string match *sdlclkp* $lib_cell] || [string match *clkbuf* $lib_cell] || [string match *clkinv* $lib_cell]} {
            set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
            set found [concat $found [register_pins [get_nets -of_objects $output]]]
        } else {
            lappend found $pin
        }
    }
    return $found
}
lappend lines "clock gates at $corner: cells, register pins behind each, load in fF, delays and arrivals at the registers in ns, worst slew there"
lappend lines [format "%-12s %5s %-22s %7s %13s %11s %-12s %13s %11s %11s %6s" group gates gate pins load delay leaf load delay arrival slew]
set gate_count 0
foreach {group patterns} $groups {
    set gates [get_cells $patterns]
    if {[llength $gates] == 0} {
        lappend failures "no gates in group $group"
        continue
    }
    foreach name {cells pins loads delays leaf_cells leaf_loads leaf_delays slews arrivals} {
        set $name {}
    }
    foreach gate $gates {
        incr gate_count
        set gate_name [get_full_name $gate]
        lappend cells [string map {sky130_fd_sc_hd__ {}} [get_property $gate ref_name]]
        set gated_net [get_nets -of_objects [get_pins $gate_name/GCLK]]
        lappend loads [expr {1000 * [get_property $gated_net capacitance]}]
        lappend delays [expr {[arrival $gate_name/GCLK] - [arrival $gate_name/CLK]}]
        set loads_on_net [get_pins -of_objects $gated_net -filter "direction == input"]
        set load_cells [lmap pin $loads_on_net {get_cells -of_objects $pin}]
        if {[llength [lsearch -all -inline -not [lmap cell $load_cells {get_property $cell ref_name}] *clkbuf*]] == 0} {
            foreach cell $load_cells {
                set leaf_name [get_full_name $cell]
                lappend leaf_cells "[llength $load_cells]x[string map {sky130_fd_sc_hd__ {}} [get_property $cell ref_name]]"
                lappend leaf_loads [expr {1000 * [get_property [get_nets -of_objects [get_pins $leaf_name/X]] capacitance]}]
                lappend leaf_delays [expr {[arrival $leaf_name/X] - [arrival $leaf_name/A]}]
            }
        }
        set behind [register_pins $gated_net]
        lappend pins [llength $behind]
        foreach pin $behind {
            lappend slews [get_property $pin slew_max_rise]
            lappend arrivals [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
        }
    }
    lappend lines [format "%-12s %5d %-22s %7s %13s %11s %-12s %13s %11s %11s %6s" $group [llength $gates] \
        [join [lsort -unique $cells] ,] [range_text $pins %d] [range_text $loads %.1f] [range_text $delays %.3f] \
        [expr {[llength $leaf_cells] ? [join [lsort -unique $leaf_cells] ,] : "-"}] [range_text $leaf_loads %.1f] \
        [range_text $leaf_delays %.3f] [range_text $arrivals %.3f] [range_text [lindex [lsort -real $slews] end] %.3f]]
}
set all_gates [llength [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]]
lappend lines "$gate_count gates in the groups, $all_gates in the partition"
if {$gate_count != $all_gates} {
    lappend failures "[expr {$all_gates - $gate_count}] gates outside the groups"
}

# Hold the tree to its limits before the flow goes on
if {$count(free) == 0 || $count(gated) == 0 || $unknown > 0} {
    lappend failures "leaves not sorted: $count(free) free, $count(gated) gated, $unknown unknown"
}
if {$last > $insertion_limit} {
    lappend failures [format "latest arrival %.3f ns is over %.3f ns" $last $insertion_limit]
}
if {$spread > $spread_limit} {
    lappend failures [format "spread %.3f ns is over %.3f ns" $spread $spread_limit]
}
if {[llength $failures] > 0} {
    lappend lines "FAIL: [join $failures {, }]"
} else {
    lappend lines PASS
}
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $failures] > 0} {
    exit 1
}
