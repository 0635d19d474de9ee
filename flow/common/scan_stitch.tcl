# Scan chain stitch by location

# Chains by clock domain: chain 0 shifts on clk, chain 1 on ring_clk
set chain_clocks {clk 0 ring_clk 1}
set block [ord::get_db_block]

# Find the clock port behind a clock pin, through clock gates and buffers
source [file join [file dirname [info script]] clock_trace.tcl]

# Sort the scan flops into chains, leaving out the listed spares
source [file join [file dirname [info script]] spare_cells.tcl]
set spares [spare_read_list [file join $level_dir spares.tsv]]
set chains [dict create]
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] || [spare_listed $spares $inst]} {
        continue
    }
    set clock [lindex [clock_trace [$inst findITerm CLK]] 0]
    if {![dict exists $chain_clocks $clock]} {
        puts stderr "scan stitch: [$inst getName] is clocked by '$clock', which has no chain"
        exit 1
    }
    dict lappend chains [dict get $chain_clocks $clock] $inst
    dict set domain [$inst getName] $clock
}

# Order each chain in bands of rows: down the west half, then up the east half,
# so that both ends lie near the scan pins on the north edge. A band is about the
# square root of three flop areas high, where the wire along the band and the
# steps across it are about equal.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set flop_total 0
dict for {chain flops} $chains {
    incr flop_total [llength $flops]
}
set area_per_flop [expr {double([$core dx]) * [$core dy] / $flop_total}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {max(1, round(sqrt(3 * $area_per_flop) / $row_height)) * $row_height}]
puts [format "scan stitch: bands of %.2f um" [expr {double($band) / $dbu}]]

# Order the flops of one half, band by band, turning at the end of each band
proc serpentine {flops band top middle west} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {($x < $middle) != $west} {
            continue
        }
        set row [expr {($top - $y) / $band}]
        if {!$west} {
            set row [expr {-$row}]
        }
        lappend keyed [list $row $x $inst]
    }
    set ordered {}
    set rows [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
    set rank 0
    foreach row $rows {
        set members [lsearch -all -inline -index 0 -integer $keyed $row]
        set order [expr {($rank % 2 == 0) == $west ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -integer $order -index 1 $members] {
            lappend ordered [lindex $entry 2]
        }
        incr rank
    }
    return $ordered
}

# Find the first stage of each synchroniser: a flop whose data comes straight
# from a flop of the other clock
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [dict exists $domain [$driver getName]]} {
            return [expr {[dict get $domain [$driver getName]] ne [dict get $domain [$inst getName]]}]
        }
    }
    return 0
}

# Find or make the net on a pin
proc pin_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

dict for {chain flops} $chains {
    set ordered [concat \
        [serpentine $flops $band [$core yMax] $middle 1] \
        [serpentine $flops $band [$core yMax] $middle 0]]

    # Keep a synchroniser's first stage off the end of the chain, where the scan
    # output would read a flop that may be metastable
    set last [expr {[llength $ordered] - 1}]
    while {$last > 0 && [first_stage [lindex $ordered $last] $domain]} {
        incr last -1
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

    # Join scan_in, the flops and scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set length 0
    foreach inst $ordered {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [pin_net $block [$inst findITerm Q] "[$inst getName]_scan"]
        incr length
    }

    # Drive scan_out from the last flop through its port buffer, in place of the
    # tie cell that held it at 0
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    set buffer ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer ne "" && [[$buffer getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        set buffer_input [$buffer findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        set tie_net $out_net
        $scan_out disconnect
        $scan_out connect $previous
    }

    # Remove a tie cell that now drives nothing
    set loads 0
    set tie ""
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
        if {$tie ne ""} {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
    }
    puts "scan stitch: chain $chain on [dict get [lreverse $chain_clocks] $chain], $length flops"
}
