# Strip group clock leaves by gate

set level_dir $::env(SG_DIR)
set corner $::env(LEAF_CORNER)
set report [file join $level_dir reports clock_leaves_$corner.rpt]
file mkdir [file dirname $report]

# Insertion and spread limits of the corner. Release 1.2's clock tree stage,
# read by this script, gave clk leaves from 1.737 to 1.941 ns at ss (a spread
# of 0.204 ns) and from 0.673 to 0.818 ns at ff (0.145 ns).
# The specification's power recovery section targets a rise of the latest leaf
# of 0.2 ns at most; the report gives that rise against it, met or missed. The
# flow stops where the tree would break the flat caps: release 1.2's flat
# insertion of 5.623 ns leaves 0.377 ns under the 6.0 ns cap, of which the
# partition's latest leaf may take 0.28 ns at ss, keeping 0.1 ns for routing;
# at ff, where no cap binds, it keeps the 0.2 ns. The spread may rise by
# 0.15 ns, which keeps the flat spread (0.487 ns at ss in release 1.2) under
# its 0.7 ns cap with room for routing.
set release_latest [dict get {ss 1.941 ff 0.818} $corner]
set target_rise 0.2
set insertion_limit [dict get {ss 2.221 ff 1.018} $corner]
set spread_limit [dict get {ss 0.354 ff 0.295} $corner]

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
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isSequential] || [string match *sdlclkp* [$master getName]]} {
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
set rise [expr {$last - $release_latest}]
lappend lines [format "rise of the latest leaf over release 1.2 (%.3f ns): %.3f ns against the target of %.3f ns, %s" \
    $release_latest $rise $target_rise [expr {$rise <= $target_rise ? "met" : "MISSED"}]]
lappend lines [format "limits: latest %.3f ns, spread %.3f ns" $insertion_limit $spread_limit]

# Hold the tree to its limits before the flow goes on
set failures {}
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
