# Partition cell area by class

set top strip_group
set clock_ports {clk ring_clk}

proc fail {message} {
    puts "area classes: FAIL: $message"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Find the inputs
# Without AREA_NETLIST, the synthesis names come from synth.v beside the database.
set db_path [env_or AREA_DB ""]
set netlist_path [env_or AREA_NETLIST ""]
if {$db_path eq "" && $netlist_path eq ""} {
    fail "set AREA_DB, AREA_NETLIST or both"
}
if {$netlist_path eq ""} {
    set netlist_path [file join [file dirname $db_path] synth.v]
}
set platform_dir [file join [env_or FLOW_HOME /opt/orfs/flow] platforms sky130hd]
set tech_lef [env_or TECH_LEF [file join $platform_dir lef sky130_fd_sc_hd.tlef]]
set cell_lef [env_or CELL_LEF [file join $platform_dir lef sky130_fd_sc_hd_merged.lef]]
set typical_lib [env_or LIB_TYPICAL [file join [env_or PDK_ROOT /opt/pdk] sky130A libs.ref sky130_fd_sc_hd lib \
    sky130_fd_sc_hd__tt_025C_1v80.lib]]
set rc_file [env_or SETRC [file join $platform_dir setRC.tcl]]
if {$db_path eq ""} {
    set inputs [list $netlist_path $tech_lef $cell_lef]
} else {
    set inputs [list $db_path $netlist_path]
}
lappend inputs $typical_lib $rc_file
foreach path $inputs {
    if {![file isfile $path] || ![file readable $path]} {
        fail "no file $path"
    }
}

# Read the instance names of the synthesized netlist
set synthesis_names [dict create]
set modules {}
set line_number 0
set file [open $netlist_path]
while {[gets $file line] >= 0} {
    incr line_number
    if {[regexp {^\s*module\s+([A-Za-z_]\w*)} $line -> module]} {
        lappend modules $module
        continue
    }
    if {[regexp {^\s*([A-Za-z_\\]\S*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$} $line -> cell name]} {
        if {![string match sky130_fd_sc_hd__* $cell]} {
            fail "$netlist_path:$line_number: instance of $cell, which is no sky130_fd_sc_hd cell"
        }
        dict set synthesis_names [string map {\\ {}} $name] $cell
    } elseif {[regexp {^\s*sky130_fd_sc_hd__} $line]} {
        fail "$netlist_path:$line_number: unparsed line: $line"
    }
}
close $file
if {$modules ne [list $top]} {
    fail "$netlist_path holds the modules '$modules', not $top alone"
}
puts "area classes: netlist $netlist_path, [dict size $synthesis_names] instances"

# Read the design
read_liberty $typical_lib
if {$db_path eq ""} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_verilog $netlist_path
    link_design $top
    set stage "synthesis"
} else {
    read_db $db_path
    set stage $db_path
}
set block [ord::get_db_block]
if {[$block getName] ne $top} {
    fail "the design is [$block getName], not $top"
}
set units [$block getDbUnitsPerMicron]
set instances [$block getInsts]
puts "area classes: $stage, [llength $instances] instances"

# Estimate the wires where every cell is placed
set unplaced 0
foreach inst $instances {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set wires_estimated [expr {$unplaced == 0 && [llength $instances] > 0}]
if {$wires_estimated} {
    source $rc_file
    estimate_parasitics -placement
    puts "area classes: wire capacitance estimated from the placement"
} else {
    puts "area classes: $unplaced cells unplaced, so no wire capacitance"
}

proc is_gate {master} {
    return [regexp {^sky130_fd_sc_hd__s?dlclkp_\d+$} [$master getName]]
}

# One signal input and one signal output, as buffers and inverters have
proc is_single_stage {master} {
    global single_stage
    set name [$master getName]
    if {![info exists single_stage($name)]} {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            switch [$mterm getIoType] {
                INPUT {incr inputs}
                OUTPUT {incr outputs}
            }
        }
        set single_stage($name) [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
    }
    return $single_stage($name)
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Trace the clock nets from the clock ports through buffers, inverters and gates
set clock_nets [dict create]
set clock_drivers [dict create]
set pending {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no net on the clock port $port"
    }
    lappend pending [$bterm getNet]
}
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set next [[$inst findITerm GCLK] getNet]
        } elseif {[is_single_stage $master]} {
            set next [output_net $inst]
        } else {
            continue
        }
        dict set clock_drivers [$inst getName] 1
        if {$next ne "NULL"} {
            lappend pending $next
        }
    }
}
puts "area classes: [dict size $clock_nets] clock nets from $clock_ports"

# Read the spare list beside the database, which a level without spares lacks
source [file join [file dirname [info script]] .. flow common spare_cells.tcl]
set spares [spare_read_list [file join [file dirname $db_path] spares.tsv]]

# Sort every instance into its class
set classes {
    flops       "flops"
    gates       "clock gates, original"
    copies      "clock gates, copies"
    tree        "tree inverters and buffers"
    ports       "port buffers"
    hold        "hold buffers"
    repair      "other repair"
    logic       "logic from synthesis"
    taps        "taps"
    fill        "fill and decap"
    spares      "spare cells"
}
foreach class [dict keys $classes] {
    set count($class) 0
    set area($class) 0.0
}
set scan_flops 0
set synthesis_on_clock 0
set tree_unnamed 0
set originals {}
set copy_cells {}
set present 0
set seen [dict create]
foreach inst $instances {
    set name [plain_name $inst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set from_synthesis [dict exists $synthesis_names $name]
    if {$from_synthesis} {
        incr present
        dict set seen $name 1
    }
    if {[spare_listed $spares $inst]} {
        set class spares
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match *tapvpwrvgnd* $master_name]} {
        set class taps
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap|lpflow_decapkapwr)_} $master_name]} {
        set class fill
    } elseif {[is_gate $master]} {
        if {$from_synthesis} {
            set class gates
            lappend originals $inst
        } elseif {[regexp {^clone_\d+_} $name]} {
            set class copies
            lappend copy_cells $inst
        } else {
            fail "gate cell $name ($master_name) is neither in the netlist nor a copy of the tree builder"
        }
    } elseif {[$master isSequential]} {
        if {!$from_synthesis} {
            fail "flop $name ($master_name) is not in the netlist"
        }
        set class flops
        if {[string match sky130_fd_sc_hd__sdf* $master_name]} {
            incr scan_flops
        }
    } elseif {$from_synthesis} {
        set class logic
        if {[dict exists $clock_drivers [$inst getName]]} {
            incr synthesis_on_clock
        }
    } elseif {[dict exists $clock_drivers [$inst getName]]} {
        set class tree
        if {![string match clkbuf_* $name]} {
            incr tree_unnamed
        }
    } elseif {[string match clkbuf_* $name]} {
        fail "$name ($master_name) has the tree builder's name but drives no clock net"
    } elseif {[regexp {^(input|output)\d+$} $name -> direction]} {
        set on_port 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
                continue
            }
            if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
                set on_port 1
            }
        }
        if {!$on_port} {
            fail "$name ($master_name) is named as a port buffer but its $direction is on no port"
        }
        set class ports
    } elseif {[regexp {^hold\d+$} $name]} {
        set class hold
    } elseif {$db_path eq ""} {
        fail "$name ($master_name) was read from the netlist but is not among its names"
    } else {
        set class repair
    }
    incr count($class)
    set area($class) [expr {$area($class) + $cell_area}]
    dict incr master_count($class) $master_name
    set master_area($master_name) $cell_area
}
puts "area classes: [expr {[dict size $synthesis_names] - $present}] netlist instances no longer present"

# Check that the netlist is this design's own
# Repair never removes a flop or a gate, so each one of the netlist must be found.
dict for {name cell} $synthesis_names {
    if {[regexp {^sky130_fd_sc_hd__(s?df|s?dlclkp)} $cell] && ![dict exists $seen $name]} {
        fail "$name ($cell) of the netlist is not in the design, so the netlist is another design's"
    }
}
if {$synthesis_on_clock > 0} {
    puts "area classes: $synthesis_on_clock cells from synthesis drive clock nets, counted as logic"
}
if {$tree_unnamed > 0} {
    puts "area classes: $tree_unnamed tree cells do not carry the tree builder's names"
}

# Print the class table
set total_count 0
set total_area 0.0
puts ""
puts [format "%-30s %7s %12s" class cells um2]
foreach {class label} $classes {
    puts [format "%-30s %7d %12.1f" $label $count($class) $area($class)]
    incr total_count $count($class)
    set total_area [expr {$total_area + $area($class)}]
}
set cell_count [expr {$total_count - $count(taps) - $count(fill)}]
set cell_total [expr {$total_area - $area(taps) - $area(fill)}]
puts [format "%-30s %7d %12.1f" "all instances" $total_count $total_area]
puts [format "%-30s %7d %12.1f" "without taps, fill and decap" $cell_count $cell_total]
puts [format "%-30s %7d" "flops that are scan flops" $scan_flops]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area > 0} {
    puts [format "%-30s %7s %12.1f   all instances %.2f%%, without taps %.2f%%" core "" $core_area \
        [expr {100 * $total_area / $core_area}] [expr {100 * $cell_total / $core_area}]]
} else {
    puts "core: none at this stage"
}

# Print the gate cells by master
puts ""
puts [format "%-28s %8s %12s %8s %12s" "gate cell" original um2 copies um2]
set gate_masters [lsort -unique [concat [dict keys [expr {[info exists master_count(gates)] ? $master_count(gates) : {}}]] \
    [dict keys [expr {[info exists master_count(copies)] ? $master_count(copies) : {}}]]]]
foreach master_name $gate_masters {
    set row {}
    foreach class {gates copies} {
        set cells 0
        if {[info exists master_count($class)] && [dict exists $master_count($class) $master_name]} {
            set cells [dict get $master_count($class) $master_name]
        }
        lappend row $cells [expr {$cells * $master_area($master_name)}]
    }
    puts [format "%-28s %8d %12.1f %8d %12.1f" [string map {sky130_fd_sc_hd__ {}} $master_name] {*}$row]
}
puts [format "%-28s %8d %12.1f %8d %12.1f" all $count(gates) $area(gates) $count(copies) $area(copies)]

# Name each original gate's group
set gate_groups {
    channel       {^g_channel_gate\[\d+\]\.u_gate\.u_cell$}
    "queue entry" {^g_strip\[\d+\]\.u_queue\.g_entry\[\d+\]\.u_gate\.u_cell$}
    "queue slot"  {^g_strip\[\d+\]\.u_queue\.g_slot\[\d+\]\.u_gate\.u_cell$}
    "queue state" {^g_strip\[\d+\]\.u_queue\.u_state_gate\.u_cell$}
    capture       {^u_capture\.g_strip\[\d+\]\.u_gate\.u_cell$}
    compton       {^u_decide\.g_compton\[\d+\]\.u_gate\.u_cell$}
    config        {^u_config_sync\.u_config_gate\.u_cell$}
    status        {^u_status_sync\.u_status_gate\.u_cell$}
    "ring hold"   {^u_ring_node\.u_hold_gate\.u_cell$}
    "ring status" {^u_ring_node\.u_status_gate\.u_cell$}
}
set copy_keys [dict create]
foreach inst $originals {
    set name [plain_name $inst]
    set group ""
    dict for {candidate pattern} $gate_groups {
        if {[regexp $pattern $name]} {
            set group $candidate
        }
    }
    if {$group eq ""} {
        fail "gate $name belongs to no group"
    }
    set gate_group($name) $group
    set gate_cells($name) [list $inst]
    # The tree builder names a copy clone_N_ and the gate's name with brackets and dots as underscores
    set key [string map {\[ _ \] _ . _} $name]
    if {[dict exists $copy_keys $key]} {
        fail "gates $name and [dict get $copy_keys $key] have the same copy name"
    }
    dict set copy_keys $key $name
}

# Follow each copy back to its gate
foreach inst $copy_cells {
    regexp {^clone_\d+_(.+)$} [plain_name $inst] -> key
    if {![dict exists $copy_keys $key]} {
        fail "copy [plain_name $inst] has no gate named $key"
    }
    lappend gate_cells([dict get $copy_keys $key]) $inst
}

proc pin_capacitance {master_name pin_name} {
    global liberty_cap
    if {![info exists liberty_cap($master_name/$pin_name)]} {
        set lib_pins [get_lib_pins -quiet */$master_name/$pin_name]
        if {[llength $lib_pins] != 1} {
            fail "no single Liberty pin $master_name/$pin_name"
        }
        set liberty_cap($master_name/$pin_name) [get_property $lib_pins capacitance]
    }
    return $liberty_cap($master_name/$pin_name)
}

# Count the flop clock pins below a gated net, through buffers and inverters
proc flops_below {net} {
    set flops 0
    set others 0
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && ![is_gate $master] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                incr flops
            } elseif {[is_single_stage $master] && [output_net $inst] ne "NULL"} {
                lappend pending [output_net $inst]
            } else {
                incr others
            }
        }
    }
    return [list $flops $others]
}

# Measure each group's gates, flops and loads
foreach group [dict keys $gate_groups] {
    dict set group_sum $group {gates 0 copies 0 flops 0 others 0 pins 0 pin_cap 0.0 wire_cap 0.0 most_pins 0}
}
foreach name [array names gate_group] {
    set group $gate_group($name)
    dict with group_sum $group {
        incr gates
        incr copies [expr {[llength $gate_cells($name)] - 1}]
        foreach inst $gate_cells($name) {
            set net [[$inst findITerm GCLK] getNet]
            if {$net eq "NULL"} {
                fail "gate cell [plain_name $inst] drives no net"
            }
            lassign [flops_below $net] below other_loads
            incr flops $below
            incr others $other_loads
            set cell_pins [llength [$net getBTerms]]
            set cell_cap 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr cell_pins
                    set load_master [[[$iterm getInst] getMaster] getName]
                    set cell_cap [expr {$cell_cap + [pin_capacitance $load_master [[$iterm getMTerm] getName]]}]
                }
            }
            incr pins $cell_pins
            set most_pins [expr {max($most_pins, $cell_pins)}]
            set pin_cap [expr {$pin_cap + $cell_cap}]
            if {$::wires_estimated} {
                set sta_net [get_nets -quiet [$net getName]]
                if {[llength $sta_net] != 1} {
                    fail "timing finds no net [$net getName]"
                }
                set cell_wire [expr {[get_property $sta_net capacitance] - $cell_cap}]
                if {$cell_wire < -1e-6} {
                    fail "net [$net getName] has less capacitance than its pins"
                }
                set wire_cap [expr {$wire_cap + $cell_wire}]
            }
        }
    }
}

# Print the gate table
puts ""
puts "gates by group: flops are the flop clock pins below a gate and its copies, pins and capacitance are the"
puts "loads on the gate cells' own outputs, pins at tt from Liberty, wires [expr {$wires_estimated ? {estimated from the placement} : {not estimated}}]"
puts [format "%-12s %5s %6s %6s %9s %9s %10s %10s %9s %7s" group gates copies flops flops/gate pins/gate "pin fF/g" "wire fF/g" "max pins" others]
set totals {gates 0 copies 0 flops 0 pins 0 pin_cap 0.0 wire_cap 0.0 most_pins 0 others 0}
dict for {group sums} $group_sum {
    dict with sums {
        if {$gates == 0} {
            puts [format "%-12s %5d %6s %6s %9s %9s %10s %10s %9s %7s" $group 0 - - - - - - - -]
            continue
        }
        puts [format "%-12s %5d %6d %6d %9.1f %9.1f %10.1f %10s %9d %7d" $group $gates $copies $flops \
            [expr {double($flops) / $gates}] [expr {double($pins) / $gates}] [expr {1000 * $pin_cap / $gates}] \
            [expr {$wires_estimated ? [format %.1f [expr {1000 * $wire_cap / $gates}]] : "-"}] $most_pins $others]
        foreach key {gates copies flops pins others} {
            dict incr totals $key [set $key]
        }
        dict set totals pin_cap [expr {[dict get $totals pin_cap] + $pin_cap}]
        dict set totals wire_cap [expr {[dict get $totals wire_cap] + $wire_cap}]
        dict set totals most_pins [expr {max([dict get $totals most_pins], $most_pins)}]
    }
}
dict with totals {
    puts [format "%-12s %5d %6d %6d %9.1f %9.1f %10.1f %10s %9d %7d" all $gates $copies $flops \
        [expr {double($flops) / max($gates, 1)}] [expr {double($pins) / max($gates, 1)}] [expr {1000 * $pin_cap / max($gates, 1)}] \
        [expr {$wires_estimated ? [format %.1f [expr {1000 * $wire_cap / max($gates, 1)}]] : "-"}] $most_pins $others]
}
if {[dict get $totals gates] != $count(gates) || [dict get $totals copies] != $count(copies)} {
    fail "the gate table holds [dict get $totals gates] gates and [dict get $totals copies] copies against $count(gates) and $count(copies) cells"
}
puts "area classes: done"
