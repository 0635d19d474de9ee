# Top scan chains

source [file join [file dirname [info script]] liberty.tcl]
read_db $::env(TOP_DIR)/placed.odb
read_sdc $::env(TOP_SDC)
source $::env(SETRC)
set_routing_layers -signal met1-met5 -clock met3-met5
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set reports $::env(TOP_DIR)/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a pin's net back through buffers and inverters to the cell that drives it
proc driver_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {![regexp {__(clk)?(buf|inv|clkinv|dlybuf|dlygate|dlymetal)} $master]} {
      return [list cell $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [driver_of $iterm] kind object
    if {$kind eq "port"} {
      return $object
    }
    if {$kind ne "cell"} {
      return ""
    }
    set iterm [$object findITerm CLK]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Find the partitions in strip order, by the inputs they take
set strip_order {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "strip_group"} {
    continue
  }
  lassign [driver_of [$inst findITerm {disc_hit[0]}]] kind port_name
  if {![regexp {^disc_hit\[(\d+)\]$} $port_name -> port_bit]} {
    puts "scan: ERROR [$inst getName] disc_hit\[0\] does not come from a top port"
    exit 1
  }
  lappend strip_order [list $port_bit $inst]
}
set partitions [lmap entry [lsort -integer -index 0 $strip_order] {lindex $entry 1}]
puts "scan: partitions in strip order: [lmap inst $partitions {$inst getName}]"

# Number the chains
# The partitions' clk chains come first, one a partition, then the top's own clk
# chains, and the ring chain last. The ring chain runs through the top's ring
# flops and then through each partition's ring chain in strip order.
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set ring_chain [expr {$chain_count - 1}]
set core_chains {}
for {set chain [llength $partitions]} {$chain < $ring_chain} {incr chain} {
  lappend core_chains $chain
}
if {[llength $core_chains] == 0} {
  puts "scan: ERROR $chain_count scan ports leave no chain for the top's clk flops"
  exit 1
}
set chains_of_clock [dict create clk $core_chains ring_clk [list $ring_chain]]
set tails [dict create]
set index 0
foreach inst $partitions {
  dict set tails $index [list [list $inst {scan_in[0]} {scan_out[0]}]]
  dict lappend tails $ring_chain [list $inst {scan_in[1]} {scan_out[1]}]
  incr index
}
puts "scan: $chain_count chains, top clk chains $core_chains, ring chain $ring_chain"

# Sort the scan flops by clock, leaving out the listed spares
source [file join [file dirname [info script]] .. common spare_cells.tcl]
set spares [spare_read_list $::env(TOP_DIR)/spares.tsv]
set flops_of_clock [dict create]
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] || [spare_listed $spares $inst]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $chains_of_clock $clock]} {
    puts "scan: ERROR [$inst getName] is clocked by '$clock', which has no chain"
    exit 1
  }
  dict lappend flops_of_clock $clock $inst
  dict set domain [$inst getName] $clock
}

# Find the first stage of each synchroniser: a flop whose data comes from a flop
# of the other clock, or a reset synchroniser's flop, whose data is a tie cell
proc first_stage {inst} {
  global domain
  lassign [driver_of [$inst findITerm D]] kind driver
  if {$kind ne "cell"} {
    return 0
  }
  if {[[$driver getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    return 1
  }
  if {[dict exists $domain [$driver getName]]} {
    return [expr {[dict get $domain [$driver getName]] ne [dict get $domain [$inst getName]]}]
  }
  return 0
}

# Order the flops of a group in columns from the west edge, where the scan
# ports are: out along the southern half and back along the northern half, so
# that both ends of a chain lie near the ports. A column is about the square root
# of three flop areas wide, where the wire along it and the steps between
# columns are about equal.
set core [$block getCoreArea]
set flop_total [llength [dict keys $domain]]
set column [expr {round(sqrt(3.0 * [$core dx] * [$core dy] / $flop_total))}]
puts [format "scan: columns of %.2f um" [expr {double($column) / $dbu}]]

proc serpentine {flops column} {
  global core
  set ys [lsort -integer [lmap inst $flops {lindex [$inst getLocation] 1}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set ordered {}
  foreach half {south north} {
    set keyed {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      if {($y < $middle) != ($half eq "south")} {
        continue
      }
      lappend keyed [list [expr {($x - [$core xMin]) / $column}] $y $inst]
    }
    set columns [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
    if {$half eq "north"} {
      set columns [lreverse $columns]
    }
    set rank 0
    foreach step $columns {
      set members [lsearch -all -inline -index 0 -integer $keyed $step]
      set order [expr {$rank % 2 == 0 ? "-decreasing" : "-increasing"}]
      if {$half eq "north"} {
        set order [expr {$rank % 2 == 0 ? "-increasing" : "-decreasing"}]
      }
      foreach entry [lsort -integer $order -index 1 $members] {
        lappend ordered [lindex $entry 2]
      }
      incr rank
    }
  }
  return $ordered
}

# Find or make the net on a pin
proc pin_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Take a pin off its tie cell, and remove the tie cell once it drives nothing
proc untie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  set tie ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set tie [$other getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$tie ne "" && [[$tie getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Split each clock's flops into its chains by height, in equal counts, and
# order each chain
set members [dict create]
dict for {clock chains} $chains_of_clock {
  set by_height [lsort -integer -index 0 [lmap inst [dict get $flops_of_clock $clock] {
    list [lindex [$inst getLocation] 1] $inst
  }]]
  set per_chain [expr {double([llength $by_height]) / [llength $chains]}]
  set index 0
  foreach chain $chains {
    set first [expr {round($index * $per_chain)}]
    set last [expr {round(($index + 1) * $per_chain) - 1}]
    set group [lmap entry [lrange $by_height $first $last] {lindex $entry 1}]
    dict set members $chain [serpentine $group $column]
    incr index
  }
}

# Stitch each chain: scan_in, its flops, the partitions' chains, scan_out
set report [open $reports/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s %7s  %s" chain clock flops wire_um "last element"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ordered [expr {[dict exists $members $chain] ? [dict get $members $chain] : {}}]

  # Keep a synchroniser's first stage off the end of the chain, where the scan
  # output would read a flop that may be metastable
  set last [expr {[llength $ordered] - 1}]
  while {$last > 0 && [first_stage [lindex $ordered $last]]} {
    incr last -1
  }
  if {$last >= 0} {
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set wire 0
  set position [list [[$scan_in getBBox] xMin] [[$scan_in getBBox] yMin]]
  set clock ""
  foreach inst $ordered {
    set scan_data [$inst findITerm SCD]
    untie $scan_data
    $scan_data connect $previous
    set previous [pin_net [$inst findITerm Q] "[$inst getName]_scan"]
    lassign [$inst getLocation] x y
    set wire [expr {$wire + abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
    set position [list $x $y]
    set clock [dict get $domain [$inst getName]]
  }
  set last_element [expr {[llength $ordered] > 0 ? [[lindex $ordered end] getName] : "scan_in\[$chain\]"}]

  # Pass through the partitions' chains
  if {[dict exists $tails $chain]} {
    foreach tail [dict get $tails $chain] {
      lassign $tail inst in_pin out_pin
      set in_term [$inst findITerm $in_pin]
      untie $in_term
      $in_term connect $previous
      set previous [pin_net [$inst findITerm $out_pin] "[$inst getName]_$out_pin"]
      set box [$in_term getBBox]
      set wire [expr {$wire + abs([$box xMin] - [lindex $position 0]) + abs([$box yMin] - [lindex $position 1])}]
      set position [list [$box xMin] [$box yMin]]
      set last_element "[$inst getName]/$out_pin"
      if {$clock eq ""} {
        set clock [clock_port [$inst findITerm clk]]
      }
    }
  }

  # Drive scan_out through its port buffer, in place of the tie cell that held it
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
    untie $buffer_input
    $buffer_input connect $previous
  } else {
    $scan_out disconnect
    $scan_out connect $previous
    if {$buffer ne ""} {
      odb::dbInst_destroy $buffer
    }
    odb::dbNet_destroy $out_net
  }
  set box [$scan_out getBBox]
  set wire [expr {$wire + abs([$box xMin] - [lindex $position 0]) + abs([$box yMin] - [lindex $position 1])}]
  puts $report [format "%-6d %-9s %7d %7.0f  %s" $chain $clock [llength $ordered] [expr {double($wire) / $dbu}] $last_element]
  puts [format "scan: chain %d on %s, %d flops, %s last" $chain $clock [llength $ordered] $last_element]
}
close $report

# Buffer the scan inputs, which had no load before the stitch
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]]} {
    continue
  }
  set index [regsub -all {\D} [$bterm getName] {}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
    -buffer_name scan_in_buffer_$index -net_name scan_in_net_$index
}
puts "scan: buffered the scan inputs"

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Collect the network below a port's net: its buffers and inverters, and
# each load with the parity of the inversions before it
proc enable_network {net inversions} {
  set buffers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {__[a-z]*(buf|inv)[a-z]*_[0-9]+$} $master]} {
      lappend loads [list $iterm $inversions]
      continue
    }
    lappend buffers $inst
    set parity [expr {($inversions + [regexp {inv} $master]) % 2}]
    lassign [enable_network [output_net $inst] $parity] below_buffers below_loads
    lappend buffers {*}$below_buffers
    lappend loads {*}$below_loads
  }
  return [list $buffers $loads]
}

# Take the buffers and inverters off a port's network and hang its loads on
# the port's own net, which is returned
proc flatten_port_net {port} {
  global block
  set root_net [[$block findBTerm $port] getNet]
  lassign [enable_network $root_net 0] old_buffers loads
  set odd [lsearch -all -inline -index 1 -integer $loads 1]
  if {[llength $odd] > 0} {
    puts "scan: ERROR [llength $odd] loads of $port see it inverted"
    exit 1
  }
  foreach entry $loads {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $root_net
  }
  foreach inst $old_buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  puts "scan: removed [llength $old_buffers] $port buffers over [llength $loads] loads"
  return $root_net
}

# Rebuild the scan enable tree
# Placement buffered scan_en for load and wire length alone, 16 cells deep,
# which puts scan_en over 6 ns behind its port. The old buffers are removed and
# the loads are grouped by location, in groups of at most 24 (a buf_8 then
# drives about 0.1 pF), level by level up to a single buffer at the port.
set root_net [flatten_port_net scan_en]

# Split a group of load pins in halves across its longer side, down to groups
# of the given size
proc split_by_location {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {[$pin getBBox] xMin}]
  set ys [lmap pin $pins {[$pin getBBox] yMin}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap pin $pins coordinate [expr {$axis ? $ys : $xs}] {list $coordinate $pin}]]
  set half [expr {[llength $keyed] / 2}]
  set low [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
  set high [lmap entry [lrange $keyed $half end] {lindex $entry 1}]
  return [concat [split_by_location $low $size] [split_by_location $high $size]]
}

# The partitions' scan_en pins join at the last level, since behind each lies
# a tree of about 3 ns inside the partition
set group_size 24
set block_pins {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    $iterm disconnect
    lappend block_pins $iterm
  }
}
set level 0
while {[llength [$root_net getITerms]] > 1 || [llength $block_pins] > 0} {
  if {[llength [$root_net getITerms]] + [llength $block_pins] <= $group_size} {
    foreach iterm $block_pins {
      $iterm connect $root_net
    }
    set block_pins {}
  }
  set pins {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  set groups [split_by_location $pins $group_size]
  foreach group $groups {
    set xs [lmap pin $group {expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}}]
    set ys [lmap pin $group {expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}}]
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]]
    set sta_pins [lmap pin $group {get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]}]
    insert_buffer -load_pins $sta_pins -buffer_cell sky130_fd_sc_hd__buf_8 -location $location \
      -buffer_name scan_enable -net_name scan_enable
  }
  incr level
  puts "scan: scan enable level $level, [llength $groups] buffers"
}

# Rebuild the scan mode tree
# The constraints hold scan_mode still, so the repairs see no edge on its nets
# and leave their slew unchecked, and placement gives its port no buffer. It is
# buffered by location alone: a buf_12 at the port, and below it buffers about
# 400 um apart, whose wires go round the macros. A net of 400 um has an edge of
# about 0.15 ns at the slow corner. One that crossed an SRAM was routed round
# it, 1.4 mm long, with an edge of 0.52 ns, over the limit of 0.5 ns.
set mode_net [flatten_port_net scan_mode]
set mode_cell sky130_fd_sc_hd__buf_12
set reach [expr {400 * $dbu}]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Half the perimeter of the box round a list of points
proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Whether a box meets a macro, one micron in from its edges, so that pins on
# the edges stay outside
proc on_macro {x_low y_low x_high y_high} {
  global macro_boxes dbu
  foreach box $macro_boxes {
    if {$x_low < [$box xMax] - $dbu && $x_high > [$box xMin] + $dbu \
      && $y_low < [$box yMax] - $dbu && $y_high > [$box yMin] + $dbu} {
      return 1
    }
  }
  return 0
}

proc crosses_macro {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [on_macro [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

# Whether one of the two L-shaped wires between two points misses the macros
proc clear {from to} {
  foreach corner [list [list [lindex $to 0] [lindex $from 1]] [list [lindex $from 0] [lindex $to 1]]] {
    if {![crosses_macro $from $corner] && ![crosses_macro $corner $to]} {
      return 1
    }
  }
  return 0
}

# Find where a buffer may stand on the way from origin to target: the planned
# point, if it is off the macros and reached round them, or else the point
# nearest to target among the macros' corners and the edges of the macro
# under the planned point, 2 um outside them. A candidate must come nearer the
# target or see it round the macros.
proc waypoint {point origin target} {
  global macro_boxes core dbu
  lassign $point x y
  if {![on_macro $x $y $x $y] && [clear $origin $point]} {
    return $point
  }
  set margin [expr {2 * $dbu}]
  set candidates {}
  foreach box $macro_boxes {
    set left [expr {[$box xMin] - $margin}]
    set right [expr {[$box xMax] + $margin}]
    set bottom [expr {[$box yMin] - $margin}]
    set top [expr {[$box yMax] + $margin}]
    lappend candidates [list $left $bottom] [list $right $bottom] [list $left $top] [list $right $top]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      lappend candidates [list $left $y] [list $right $y] [list $x $bottom] [list $x $top]
    }
  }
  set best {}
  foreach candidate $candidates {
    lassign $candidate candidate_x candidate_y
    if {$candidate_x < [$core xMin] || $candidate_x > [$core xMax] \
      || $candidate_y < [$core yMin] || $candidate_y > [$core yMax] \
      || [on_macro $candidate_x $candidate_y $candidate_x $candidate_y] || ![clear $origin $candidate]} {
      continue
    }
    if {[distance $candidate $target] >= [distance $origin $target] && ![clear $candidate $target]} {
      continue
    }
    set key [distance $candidate $target]
    if {$best eq "" || $key < [lindex $best 0]} {
      set best [list $key $candidate]
    }
  }
  return [lindex $best 1]
}

# Whether a driver at origin reaches a group of pins without a buffer
proc within_reach {pins origin} {
  global reach
  set centres [lmap pin $pins {pin_centre $pin}]
  if {[span [concat [list $origin] $centres]] > $reach} {
    return 0
  }
  foreach centre $centres {
    if {![clear $origin $centre]} {
      return 0
    }
  }
  return 1
}

# Drive a group of pins on one net from a driver at origin. While every pin
# lies beyond reach, one buffer steps the whole group toward its nearest pin;
# otherwise the group is split in halves, and each half beyond reach gets a
# buffer toward its centre.
proc fan_out {pins origin} {
  global reach dbu mode_cell
  if {[within_reach $pins $origin]} {
    return 0
  }
  set centres [lmap pin $pins {pin_centre $pin}]
  set nearest [lindex [lsort -integer -index 0 [lmap point $centres {list [distance $origin $point] $point}]] 0]
  if {[lindex $nearest 0] > $reach} {
    set steps [list [list $pins [lindex $nearest 1]]]
  } else {
    set steps {}
    foreach half [split_by_location $pins [expr {([llength $pins] + 1) / 2}]] {
      if {![within_reach $half $origin]} {
        set half_centres [lmap pin $half {pin_centre $pin}]
        set target [list [expr {[tcl::mathop::+ {*}[lmap point $half_centres {lindex $point 0}]] / [llength $half]}] \
          [expr {[tcl::mathop::+ {*}[lmap point $half_centres {lindex $point 1}]] / [llength $half]}]]
        lappend steps [list $half $target]
      }
    }
  }
  set added 0
  foreach step $steps {
    lassign $step group target
    set location $target
    set length [distance $origin $target]
    if {$length > $reach} {
      lassign $origin x y
      lassign $target target_x target_y
      set location [list [expr {$x + ($target_x - $x) * $reach / $length}] [expr {$y + ($target_y - $y) * $reach / $length}]]
    }
    # A column flush with the core edge can only be passed on its channel
    # side, whose corner may lie farther from the target than the origin does
    set location [waypoint $location $origin $target]
    if {$location eq "" || ($length > 0 && [distance $location $target] >= $length && ![clear $location $target])} {
      puts "scan: ERROR no way from [lmap value $origin {expr {$value / $dbu}}] toward [llength $group] scan_mode loads at [lmap value $target {expr {$value / $dbu}}] um"
      exit 1
    }
    set sta_pins [lmap pin $group {get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]}]
    insert_buffer -load_pins $sta_pins -buffer_cell $mode_cell \
      -location [lmap value $location {expr {double($value) / $dbu}}] \
      -buffer_name scan_mode_tree -net_name scan_mode_tree
    incr added
    incr added [fan_out $group $location]
  }
  return $added
}

# Buffer the port inside the core edge, then fan out to the loads
set mode_pins [$mode_net getITerms]
set port_point [pin_centre [$block findBTerm scan_mode]]
set port_point [list [expr {max([$core xMin], min([$core xMax], [lindex $port_point 0]))}] \
  [expr {max([$core yMin], min([$core yMax], [lindex $port_point 1]))}]]
insert_buffer -net [$mode_net getName] -buffer_cell $mode_cell \
  -location [lmap value $port_point {expr {double($value) / $dbu}}] \
  -buffer_name scan_mode_port -net_name scan_mode_port
set mode_buffers [expr {1 + [fan_out $mode_pins $port_point]}]
puts "scan: scan_mode reaches [llength $mode_pins] loads through $mode_buffers buffers"

# Keep the scan mode tree, cells and nets, out of the repairs' reach: they see
# no slew on it, and timing repair otherwise restrings it with small cells
lassign [enable_network $mode_net 0] mode_tree loads
set_dont_touch [get_cells [lmap inst $mode_tree {$inst getName}]]
set mode_tree_nets [concat [list [$mode_net getName]] [lmap inst $mode_tree {[output_net $inst] getName}]]
set_dont_touch [get_nets $mode_tree_nets]

# Repair slew and load on the new wires, and legalise
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
repair_design
detailed_placement

# Keep the scan enable tree's buffers: timing repair otherwise takes them out
# for area and buffers the wires again one by one. Its nets stay free, so that
# later repairs can still buffer them for slew on the routed wires.
lassign [enable_network $root_net 0] tree_buffers loads
set_dont_touch [get_cells [lmap inst $tree_buffers {$inst getName}]]

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
puts "scan: repaired and legalised"

# Report the scan enable tree
proc tree_levels {net depth} {
  set loads 0
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__[a-z]*(buf|inv)[a-z]*_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend buffers $inst
    } else {
      incr loads
    }
  }
  set summary [list [list $depth $loads [llength $buffers]]]
  foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend summary {*}[tree_levels [$iterm getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $summary
}
set levels [tree_levels $root_net 0]
set depth 0
set largest 0
set reached 0
foreach entry $levels {
  lassign $entry level loads buffers
  set depth [expr {max($depth, $level)}]
  set largest [expr {max($largest, $loads + $buffers)}]
  incr reached $loads
}
set report [open $reports/scan_enable.rpt w]
puts $report "scan_en tree: $reached loads through [expr {[llength $levels] - 1}] buffers, $depth levels, largest fanout $largest"
close $report
puts "scan: scan_en reaches $reached loads through [expr {[llength $levels] - 1}] buffers in $depth levels, largest fanout $largest"

# Report timing at the slow corner
estimate_parasitics -placement
tee -file $reports/scan_slack.rpt {report_worst_slack -max -digits 3}
tee -file $reports/scan_slack.rpt -append {report_tns -digits 3}
tee -file $reports/scan_area.rpt {report_design_area}

write_db $::env(TOP_DIR)/scan.odb
puts "scan: wrote $::env(TOP_DIR)/scan.odb"
