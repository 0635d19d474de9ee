# Functional ECO: placement, clocks and scan of the new cells

set eco_dir $::env(ECO_DIR)
foreach library $::env(TOP_LIBS) {
  read_liberty $library
}
read_db [file join $eco_dir eco_netlist.odb]
source [file join $eco_dir eco_state.tcl]
source $::env(ECO_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the cells into the start's and the new ones
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend new_cells $inst
  }
}
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
puts "eco place: [llength $new_cells] new cells to place"

# Take the fill out, so that the new cells find room in the rows
remove_fillers

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give each new cell a first place at the mean of the cells it connects to
# Nets of more than 24 pins (resets, enables) are left out, since they pull
# toward the middle of the block. New neighbours count once they have a place.
# Putting the top node's new bits beside their buses, or the counts beside the
# status word, crowded the south channel past routing.
set place [dict create]
set flop_boxes [dict create]
proc place_round {new_cells} {
  global place flop_boxes
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $place $name]} {
          lassign [dict get $place $name] x y
        } elseif {[$neighbour getPlacementStatus] in {PLACED LOCKED FIRM COVER}} {
          lassign [cell_center $neighbour] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      set x [expr {round($sum_x / $count)}]
      set y [expr {round($sum_y / $count)}]
      if {[dict exists $flop_boxes [$inst getName]]} {
        lassign [dict get $flop_boxes [$inst getName]] x0 y0 x1 y1
        set x [expr {min(max($x, $x0), $x1)}]
        set y [expr {min(max($y, $y0), $y1)}]
      }
      dict set place [$inst getName] [list $x $y]
    }
  }
}

for {set round 0} {$round < 12} {incr round} {
  place_round $new_cells
}

# Find the clock behind a clock pin: the first clock gate, else the port
source [file join [file dirname [info script]] .. common clock_trace.tcl]
proc clock_origin {iterm} {
  lassign [clock_trace $iterm] port gate
  if {$gate ne ""} {
    return $gate
  }
  return $port
}

# List the start's scan flops by their clock, leaving out the listed spares,
# whose tied clock and scan pins a new flop must not take
source [file join [file dirname [info script]] .. common spare_cells.tcl]
set spares [spare_read_list $::env(ECO_SPARES)]
if {[dict size $spares] == 0} {
  puts stderr "eco place: no spare list at $::env(ECO_SPARES)"
  exit 1
}
set flops_by_origin [dict create]
set flops_by_port [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || ![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
      || [spare_listed $spares $inst]} {
    continue
  }
  dict lappend flops_by_origin [clock_origin [$inst findITerm CLK]] $inst
  dict lappend flops_by_port [lindex [clock_trace [$inst findITerm CLK]] 0] $inst
}

proc nearest_flop {flops x y} {
  set nearest ""
  set nearest_distance 0
  foreach flop $flops {
    lassign [cell_center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  return [list $nearest $nearest_distance]
}

# Keep each new flop within 80 um of the flops on the clock leaf nearest to it
# A gated clock or ring_clk leaf that reaches out to flops placed by their data
# alone switches too slowly at every flop on it (296 ps at tt in the first
# ECO), and a clock gate cannot drive a second long branch without adding to
# the insertion delay.
set reach [expr {80 * $dbu}]
set leaf_boxes [dict create]
foreach entry $eco_flops {
  lassign $entry name origin
  if {![dict exists $flops_by_origin $origin]} {
    puts stderr "eco place: no start flop is clocked from $origin, for $name"
    exit 1
  }
  lassign [dict get $place $name] x y
  set leaf [[[lindex [nearest_flop [dict get $flops_by_origin $origin] $x $y] 0] findITerm CLK] getNet]
  if {![dict exists $leaf_boxes [$leaf getName]]} {
    set x0 {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal] || [dict exists $new_names [[$iterm getInst] getName]]} {
        continue
      }
      lassign [cell_center [$iterm getInst]] fx fy
      if {$x0 eq ""} {
        lassign [list $fx $fy $fx $fy] x0 y0 x1 y1
      }
      lassign [list [expr {min($x0, $fx)}] [expr {min($y0, $fy)}] [expr {max($x1, $fx)}] [expr {max($y1, $fy)}]] x0 y0 x1 y1
    }
    dict set leaf_boxes [$leaf getName] [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  }
  dict set flop_boxes $name [dict get $leaf_boxes [$leaf getName]]
}
for {set round 0} {$round < 12} {incr round} {
  place_round $new_cells
}
set clamped 0
foreach entry $eco_flops {
  lassign [dict get $flop_boxes [lindex $entry 0]] x0 y0 x1 y1
  lassign [dict get $place [lindex $entry 0]] x y
  if {$x == $x0 || $x == $x1 || $y == $y0 || $y == $y1} {
    incr clamped
  }
}
puts "eco place: $clamped new flops held within [expr {$reach / $dbu}] um of their clock leaf's flops"

# Keep each bank's flag in the bank's update region
set core [$block getCoreArea]
foreach inst $new_cells {
  set name [$inst getName]
  if {![regexp {^(u_bank_[ab][0-3])\.saturated_increment} $name -> bank]} {
    continue
  }
  set region [$block findRegion ${bank}_update]
  set group [$block findGroup ${bank}_update]
  if {$region eq "NULL" || $group eq "NULL"} {
    puts stderr "eco place: no update region for $bank"
    exit 1
  }
  $group addInst $inst
  set box [lindex [$region getBoundaries] 0]
  lassign [dict get $place $name] x y
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
  dict set place $name [list $x $y]
}

# Put the new cells at their first places, inside the core
foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $place $name]} {
    puts stderr "eco place: $name connects to no placed cell"
    exit 1
  }
  lassign [dict get $place $name] x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize the new cells only, with every start cell locked
# Tie cells get a site of padding on each side, since a conb_1 against some
# cells breaks a well spacing rule.
proc legalize_new {block new_names} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

legalize_new $block $new_names

# Report how far legalization moved the new cells from their first places
set moves {}
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  lassign [cell_center $inst] cx cy
  lappend moves [list [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu}] [$inst getName] \
    [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}
foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 9] {
  puts [format "eco place: legalization moved %s by %.1f um, to (%.1f, %.1f) um" [lindex $move 1] {*}[lreplace $move 1 1]]
}

# Take the nearest copy of each buffered net
proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [cell_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

set moved_taps 0
foreach choice $eco_choices {
  lassign $choice name pin candidates
  set inst [$block findInst $name]
  lassign [cell_center $inst] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    set net [$block findNet $candidate]
    if {$net eq "NULL"} {
      continue
    }
    set center [driver_center $net]
    if {$center eq ""} {
      continue
    }
    lassign $center dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set iterm [$inst findITerm $pin]
  if {$best ne "" && $best ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best
    incr moved_taps
  }
}
puts "eco place: $moved_taps pins moved to a nearer copy of their net"

# Find the pin that takes a flop's output next on its scan chain: a scan
# input, or the input of a buffer that serves the scan path alone (a hold
# buffer), whose loads are scan inputs, scan ports or more such buffers
proc scan_only {net depth} {
  if {$depth > 4} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {$name eq "SCD" || [string match scan_in* $name]} {
      continue
    }
    set output [[$iterm getInst] findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![scan_only [$output getNet] [expr {$depth + 1}]]} {
      return 0
    }
  }
  return 1
}

proc scan_successor {flop} {
  set net [[$flop findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL" && [scan_only [$output getNet] 1]} {
      return $iterm
    }
  }
  return ""
}

# Find the top's own flops on each chain, from its scan output back
# A partition's chain is passed through from its scan output to its scan
# input, and its flops are not counted.
proc chain_flops {block chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && [regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> inner]} {
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } elseif {[string match sky130_fd_sc_hd__sdf* [$master getName]]} {
      lappend flops $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[$inst findITerm A] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set source [expr {$net eq "NULL" ? "" : [lmap bterm [$net getBTerms] {$bterm getName}]}]
  if {"scan_in\[$chain\]" ni $source} {
    puts stderr "eco place: chain $chain does not lead back to scan_in\[$chain\] after [llength $flops] top flops"
    exit 1
  }
  return $flops
}

# Hold each chain of the top to its length in the specification
# The new flops of the ECO join the chain of the nearest start flop, so a new
# placement of the start can move one from chain to chain: on the top with
# spare groups two moved from chain 4 to chain 5. Each new flop takes its
# place on the chains behind the nearest start flop of its clock port on a
# chain that still has room.
set chain_lengths {4 818 5 793 6 770 7 101}
set chain_room [dict create]
set chain_of [dict create]
dict for {chain length} $chain_lengths {
  set flops [chain_flops $block $chain]
  foreach flop $flops {
    dict set chain_of [$flop getName] $chain
  }
  dict set chain_room $chain [expr {$length - [llength $flops]}]
  puts "eco place: chain $chain holds [llength $flops] top flops, room for [dict get $chain_room $chain]"
}
set new_flop_count [llength $eco_flops]
set room_total [tcl::mathop::+ {*}[dict values $chain_room]]
if {$room_total != $new_flop_count} {
  puts stderr "eco place: the chains have room for $room_total new flops, the ECO has $new_flop_count"
  exit 1
}

# Hang each new flop on the clock leaf of the nearest start flop of its clock,
# and put it on the scan chain just behind the chosen start flop
# The clock leaf and the chain place are chosen apart: a leaf taken from a
# chain neighbour up to 267 um away gave 163 ps of slew at tt on the ECO's
# leaf buffers. The new flop takes the chain neighbour's scan enable and
# output as its scan input, and drives what that flop drove on the chain, so
# the chain stays within one clock port. Where no such pin is found, it goes
# just ahead of the flop instead.
set chained {}
set leaf_loads [dict create]
foreach entry $eco_flops {
  lassign $entry name origin
  set inst [$block findInst $name]
  lassign [cell_center $inst] x y
  set clock_flop [lindex [nearest_flop [dict get $flops_by_origin $origin] $x $y] 0]
  set leaf [[$clock_flop findITerm CLK] getNet]
  dict lappend leaf_loads [$leaf getName] $inst
  set port [lindex [clock_trace [$clock_flop findITerm CLK]] 0]
  set candidates {}
  foreach flop [dict get $flops_by_port $port] {
    if {[dict exists $chain_of [$flop getName]] && [dict get $chain_room [dict get $chain_of [$flop getName]]] > 0} {
      lappend candidates $flop
    }
  }
  if {[llength $candidates] == 0} {
    puts stderr "eco place: no chain with room has a start flop on $port, for $name"
    exit 1
  }
  lassign [nearest_flop $candidates $x $y] nearest nearest_distance
  set chain [dict get $chain_of [$nearest getName]]
  dict incr chain_room $chain -1
  [$inst findITerm SCE] connect [[$nearest findITerm SCE] getNet]
  set successor [scan_successor $nearest]
  if {$successor ne ""} {
    $successor disconnect
    $successor connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect [[$nearest findITerm Q] getNet]
    set side behind
  } else {
    set next_scan [$nearest findITerm SCD]
    set scan_net [$next_scan getNet]
    [$inst findITerm SCD] connect $scan_net
    $next_scan disconnect
    $next_scan connect [[$inst findITerm Q] getNet]
    set side "ahead of"
  }
  lappend chained [format "%s clock %s leaf %s, chain %d %s %s (%.1f um)" $name $origin \
    [$leaf getName] $chain $side [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
}
foreach line $chained {
  puts "eco place: $line"
}
puts "eco place: [llength $chained] new flops on scan chains"

# Give the new flops leaf buffers of their own, on the parent net of their
# leaves' drivers
# The new leaf has as many buffers above it as its neighbour, so the insertion
# delay stays balanced, and the start leaf keeps its loads and slew. A single
# new flop within 60 um once joined its leaf instead, and on the top rebuilt
# against the partition of release 1.4 one such flop, 36 um from a clkbuf_8
# with 17 flops, took all 18 to 160 ps at tt, over the 150 ps limit. The new
# flops of all leaves under one parent share buffers of up to 12 flops, taken
# leaf by leaf: on the top with spare groups a buffer for each of four leaves
# under one clkbuf_4 took that parent net to 0.55 ns of slew, over the 0.5 ns
# limit.
set parent_loads [dict create]
set leaf_drivers [dict create]
dict for {leaf_name flops} $leaf_loads {
  set leaf [$block findNet $leaf_name]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  dict set leaf_drivers $leaf_name $driver
  set input [$driver findITerm A]
  if {$input eq "NULL"} {
    foreach flop $flops {
      [$flop findITerm CLK] connect $leaf
    }
    lassign [cell_center $driver] dx dy
    set farthest 0
    foreach flop $flops {
      lassign [cell_center $flop] fx fy
      set farthest [expr {max($farthest, abs($fx - $dx) + abs($fy - $dy))}]
    }
    puts [format "eco place: %d new flops on %s, %.1f um from its driver" [llength $flops] $leaf_name [expr {double($farthest) / $dbu}]]
    continue
  }
  dict lappend parent_loads [[$input getNet] getName] $leaf_name
}

# Split each parent's leaves into shares of up to 12 new flops, the leaves
# with the most new flops first
set shares {}
dict for {parent_name leaf_names} $parent_loads {
  set ordered [lsort -integer -decreasing -index 1 [lmap name $leaf_names {list $name [llength [dict get $leaf_loads $name]]}]]
  set share {}
  set count 0
  foreach entry $ordered {
    lassign $entry leaf_name size
    if {$count > 0 && $count + $size > 12} {
      lappend shares [list $parent_name $share]
      set share {}
      set count 0
    }
    lappend share $leaf_name
    incr count $size
  }
  lappend shares [list $parent_name $share]
}

set eco_clock_cells {}
foreach entry $shares {
  lassign $entry parent_name leaf_names
  set flops {}
  foreach leaf_name $leaf_names {
    lappend flops {*}[dict get $leaf_loads $leaf_name]
  }

  # Take the driver of the share's first leaf as the buffer's neighbour
  set driver [dict get $leaf_drivers [lindex $leaf_names 0]]
  lassign [cell_center $driver] dx dy
  set sum_x 0.0
  set sum_y 0.0
  set farthest 0
  foreach flop $flops {
    lassign [cell_center $flop] fx fy
    set sum_x [expr {$sum_x + $fx}]
    set sum_y [expr {$sum_y + $fy}]
    set farthest [expr {max($farthest, abs($fx - $dx) + abs($fy - $dy))}]
  }
  # Drive a share of several leaves with a clkbuf_16 as well: a clkbuf_8 on
  # 7 flops of three leaves, up to 114 um apart, gave 156 ps at tt
  set size [expr {[llength $flops] > 8 || [llength $leaf_names] > 1 ? 16 : 8}]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
  set index [expr {[llength $eco_clock_cells] + 1}]
  set buffer [odb::dbInst_create $block $master eco_clock_$index]
  set net [odb::dbNet_create $block eco_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $parent_name]
  [$buffer findITerm X] connect $net
  foreach flop $flops {
    [$flop findITerm CLK] connect $net
  }

  # Put it beside the driver, at most 20 um toward its flops
  set toward_x [expr {$sum_x / [llength $flops] - $dx}]
  set toward_y [expr {$sum_y / [llength $flops] - $dy}]
  set length [expr {max(abs($toward_x) + abs($toward_y), 1.0)}]
  set step [expr {min(1.0, 20.0 * $dbu / $length)}]
  set x [expr {round($dx + $step * $toward_x - [$master getWidth] / 2)}]
  set y [expr {round($dy + $step * $toward_y - [$master getHeight] / 2)}]
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  dict set new_names [$buffer getName] 1
  dict set place [$buffer getName] [cell_center $buffer]
  lappend eco_clock_cells [$buffer getName]
  puts [format "eco place: eco_clock_%d (%s) beside %s takes %d new flops of %s, up to %.1f um from its driver" $index \
    [$master getName] [$driver getName] [llength $flops] [join $leaf_names ", "] [expr {double($farthest) / $dbu}]]
}
puts "eco place: [llength $eco_clock_cells] new clock leaf buffers"

# Buffer each tap of a start net that lies far from a weak driver, or very far
# The buffer sits by the driver, so the start net gains one short load, and
# the new net behind it can be repaired without touching the start's wires.
# A driver of drive 4 or more takes a branch of up to 200 um itself.
proc weak_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {![regexp {_([0-9]+)$} [[[$iterm getInst] getMaster] getName] -> drive] || $drive < 4}]
    }
  }
  return 0
}

set new_net_names [dict create]
foreach name $eco_new_nets {
  dict set new_net_names $name 1
}
set far_taps [dict create]
foreach inst $new_cells {
  lassign [cell_center $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [[$iterm getMTerm] getName] eq "CLK" || [dict exists $new_net_names [$net getName]]} {
      continue
    }
    set center [driver_center $net]
    if {$center eq ""} {
      continue
    }
    lassign $center dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > 200 * $dbu || ($distance > 40 * $dbu && [weak_driver $net])} {
      dict lappend far_taps [$net getName] $iterm
    }
  }
}
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set eco_tap_cells {}
dict for {name iterms} $far_taps {
  set net [$block findNet $name]
  set index [expr {[llength $eco_tap_cells] + 1}]
  set buffer [odb::dbInst_create $block $buffer_master eco_tap_$index]
  set tap_net [odb::dbNet_create $block eco_tap_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tap_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lassign [driver_center $net] dx dy
  $buffer setLocation [expr {min(max($dx, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
    [expr {min(max($dy, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  dict set new_names [$buffer getName] 1
  dict set place [$buffer getName] [cell_center $buffer]
  lappend eco_tap_cells [$buffer getName]
  puts "eco place: eco_tap_$index buffers [llength $iterms] far loads of $name"
}
puts "eco place: [llength $eco_tap_cells] tap buffers"
set state [open [file join $eco_dir eco_taps.tcl] w]
puts $state "# Written by the ECO placement stage"
puts $state [list set eco_tap_cells $eco_tap_cells]
puts $state [list set eco_clock_cells $eco_clock_cells]
close $state

# Legalize the tap and clock buffers
legalize_new $block $new_names

global_connect

write_db [file join $eco_dir eco_placed.odb]
puts "eco place: wrote [file join $eco_dir eco_placed.odb]"
