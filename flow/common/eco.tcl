# Final database ECO

set level_dir $::env(ECO_DIR)
set report_dir [file join $level_dir reports]
set slew_margin $::env(ECO_SLEW_MARGIN)
set top_layer $::env(ECO_TOP_LAYER)

# Count the limits that the session breaks
proc violations {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set setup_ends [sta::endpoint_violation_count max]
  set hold_ends [sta::endpoint_violation_count min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts [format "eco: setup %.3f ns at %d ends, hold %.3f ns at %d ends, %d slew, %d capacitance and %d fanout violations" \
    $setup $setup_ends $hold $hold_ends $slew $capacitance $fanout]
  return [expr {$setup_ends + $hold_ends + $slew + $capacitance + $fanout}]
}

# Describe each net by its pins and their cells' masters and places
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Record each cell's master, or its place
proc cell_table {block item} {
  set table [dict create]
  foreach inst [$block getInsts] {
    if {$item eq "master"} {
      dict set table [$inst getName] [[$inst getMaster] getName]
    } else {
      dict set table [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $table
}

# List the movable cells that abut a tie cell in their row
proc tie_neighbours {block} {
  set ties [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      set box [$inst getBBox]
      dict lappend ties [$box yMin] [$box xMin] [$box xMax]
    }
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $ties [$box yMin]]} {
      continue
    }
    foreach {left right} [dict get $ties [$box yMin]] {
      if {[$box xMax] == $left || [$box xMin] == $right} {
        lappend found [$inst getName]
        break
      }
    }
  }
  return $found
}

# Read the final database with its extracted wires
define_corners ss ff
foreach library $::env(ECO_LIBS) {
  read_liberty -corner ss $library
}
foreach library $::env(ECO_LIBS_FAST) {
  read_liberty -corner ff $library
}
read_db [file join $level_dir final.odb]
set spef_prefix [file join $level_dir final]
foreach corner {ss ff} {
  read_spef -corner $corner ${spef_prefix}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# Check setup, hold and the electrical limits
puts "eco: checking [file join $level_dir final.odb]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {[violations] == 0} {
  puts "eco: no violation, no change"
  exit 0
}

# Record the cells before the change
file mkdir $report_dir
set block [ord::get_db_block]
set masters_start [cell_table $block master]
set places_start [cell_table $block place]
set start [clock seconds]

# Set up the router as the flow left it
source $::env(SETRC)
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
if {$top_layer eq "met5"} {
  set_global_routing_layer_adjustment met5 0.1
}
remove_fillers

# Hold repair aims just under zero slack
# At zero or above, the repair also pads every end that meets hold narrowly,
# which at the top took over a thousand buffers for two dozen failing ends.
set hold_margin -0.001

# Repair, place and route in rounds until no limit is missed
# Each round routes its changes and extracts the wires again, so that the next
# one starts from the timing that sign-off will see.
set last_round 3
set route_violations 0
for {set round 1} {$round <= $last_round} {incr round} {
  puts "eco: round $round"
  set rounds $round
  set masters_before [cell_table $block master]
  set signatures_before [net_signatures $block]
  global_route -start_incremental

  # Time the first round on the global routes alone
  # On the extracted wires, setup repair changed only a few cells and left the
  # top's test 0.4 ns short. The global routes set the clock tree's latencies up
  # to 0.5 ns off their extracted values, so setup is aimed 0.15 ns beyond the
  # limit there, and they read hold up to 0.1 ns too well, so hold is left to
  # the next rounds. These read the last extraction for every net and estimate
  # only the nets that they change.
  estimate_parasitics -global_routing
  if {$round == 1} {
    set setup_margin 0.15
  } else {
    set setup_margin 0.0
    foreach corner {ss ff} {
      read_spef -corner $corner ${spef_prefix}_$corner.spef
    }
  }

  # Repair the electrical limits where one is missed, then setup and hold
  # With its margin, repair_design also buffers nets that meet their limits,
  # and on a critical path that cost 0.25 ns of setup that the setup repair did
  # not win back.
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
      + [sta::max_fanout_violation_count] > 0} {
    repair_design -slew_margin $slew_margin
  }
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # Legalize the new and resized cells only
  # Every other placed cell is locked, so that the routes around it stay valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] \
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # Keep the moving cells off the tie cells' sides
  # The legalizer leaves a cell that it finds legal where it stands, even beside
  # a padded conb_1, so the cells that touch one get padding of their own. The
  # padding is taken off again before the check, because the final layout
  # already has antenna diodes against tie cells, placed after its legalization.
  set crowding [lmap name [tie_neighbours $block] {sta::find_instance $name}]
  puts "eco: [llength $crowding] moving cells beside tie cells"
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  if {[llength $crowding] > 0} {
    set_placement_padding -instances $crowding -left 1 -right 1
  }
  detailed_placement
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  if {[llength $crowding] > 0} {
    set_placement_padding -instances $crowding -left 0 -right 0
  }
  set crowding [tie_neighbours $block]
  if {[llength $crowding] > 0} {
    puts "eco: cells beside tie cells after legalization: [join $crowding {, }]"
    exit 1
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Remove the wires of the changed nets
  set changed_nets 0
  dict for {name signature} [net_signatures $block] {
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $signature} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed_nets
  }
  puts "eco: $changed_nets nets to route again"

  # Route the changed nets
  global_route -end_incremental -congestion_report_file [file join $report_dir eco_congestion_$round.rpt]
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  check_placement -verbose
  detailed_route -bottom_routing_layer met1 -top_routing_layer $top_layer \
    -output_drc [file join $report_dir eco_drc_$round.rpt] -verbose 1
  set route_violations [drt::detailed_route_num_drvs]
  puts "eco: $route_violations routing violations"
  if {$route_violations > 0} {
    break
  }

  # Extract the wires again and time the round's result
  set spef_prefix [file join $level_dir eco]
  foreach {corner rules} [list ss $::env(RCX_MAX) ff $::env(RCX_MIN)] {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef ${spef_prefix}_$corner.spef
    read_spef -corner $corner ${spef_prefix}_$corner.spef
  }
  if {[violations] == 0} {
    break
  }
}

# Fill the rows again
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
set antennas [check_antennas -report_file [file join $report_dir eco_antennas.rpt]]
puts "eco: $antennas antenna violations"

# List the cells added, resized, moved and removed
set added {}
set resized {}
set moved {}
set masters_after [cell_table $block master]
set places_after [cell_table $block place]
dict for {name master} $masters_after {
  if {[string match sky130_fd_sc_hd__fill_* $master]} {
    continue
  }
  if {![dict exists $masters_start $name]} {
    lappend added "$name $master"
    continue
  }
  if {[dict get $masters_start $name] ne $master} {
    lappend resized "$name [dict get $masters_start $name] -> $master"
  }
  if {[dict get $places_start $name] ne [dict get $places_after $name]} {
    lappend moved "$name [dict get $places_start $name] -> [dict get $places_after $name]"
  }
}
set removed {}
dict for {name master} $masters_start {
  if {![dict exists $masters_after $name] && ![string match sky130_fd_sc_hd__fill_* $master]} {
    lappend removed "$name $master"
  }
}
set changes [open [file join $report_dir eco_changes.rpt] w]
foreach {title list} [list added $added resized $resized moved $moved removed $removed] {
  puts $changes "Cells $title: [llength $list]"
  puts $changes [join $list \n]
}
close $changes
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, [llength $removed] removed,\
  in $rounds rounds and [expr {[clock seconds] - $start}] s"

# Report the slack after the change
puts "eco: after the change"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set remaining [violations]

# Write the changed database
write_db [file join $level_dir eco.odb]
write_def [file join $level_dir eco.def]
puts "eco: wrote [file join $level_dir eco.odb] and eco.def"
if {$remaining + $route_violations + $antennas > 0} {
  puts "eco: violations remain"
  exit 1
}
puts "eco: done"
