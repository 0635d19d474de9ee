# Functional ECO: repair, routes and fill of the changed nets

set eco_dir $::env(ECO_DIR)
define_corners ss ff
foreach library $::env(TOP_LIBS) {
  read_liberty -corner ss $library
}
foreach library $::env(TOP_LIBS_FAST) {
  read_liberty -corner ff $library
}
read_db [file join $eco_dir eco_placed.odb]
source [file join $eco_dir eco_state.tcl]
source [file join $eco_dir eco_taps.tcl]
source [file join $eco_dir start_nets.tcl]
source [file join $eco_dir start_places.tcl]
source $::env(SETRC)
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# Time the functional mode of the layout's grade, and the shift mode, whose
# scan paths get hold repair
set ::clock_tree_built 1
read_sdc -mode func $::env(ECO_SDC)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
define_scene shift_ss -mode shift -liberty $::env(TOP_LIBS)
define_scene shift_ff -mode shift -liberty $::env(TOP_LIBS_FAST)

# Hold slews to 0.48 ns, inside the constraints' 0.5 ns
# Sign-off's extraction read the longest SRAM address net 2.6% slower than this
# session's (0.512 against 0.499 ns at u_bank_a3's addr1[5]).
set slew_limit 0.48
foreach mode {func shift} {
  set_mode $mode
  set_max_transition $slew_limit [current_design]
}
set_mode func
set block [ord::get_db_block]
set reports [file join $eco_dir reports]
file mkdir $reports

# Route as the top's flow does
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.1

# Describe each net by its pins
# Route the changed nets in detail. A call that ends with violations because
# its count no longer falls goes on from its own wires in the next call, which
# closed such routes; after four calls the violations stand.
proc route_detail {report} {
  for {set call 1} {$call <= 4} {incr call} {
    detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -output_drc $report -verbose 1
    set violations [drt::detailed_route_num_drvs]
    if {$violations == 0} {
      break
    }
    puts "eco route: $violations routing violations after call $call"
  }
  return $violations
}

# Let the repair buffer a start net that breaks the slew limit by itself, as
# a rebuilt start can leave one a few picoseconds over: it keeps its cells and
# places, and a new buffer takes part of its wire
proc release_slow_start_nets {block start_nets} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || ![dict exists $start_nets [$net getName]]} {
      continue
    }
    set slew 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] == 1} {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    if {$slew > $::slew_limit} {
      $net setDoNotTouch 0
      puts [format "eco route: start net %s switches in %.3f ns, so the repair may buffer it" [$net getName] $slew]
    }
  }
}

proc net_pins {block} {
  set table [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set table [$net getName] [lsort [lmap iterm [$net getITerms] \
        {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
  }
  return $table
}

# Count the limits that the session breaks in each mode
proc violations {} {
  set total 0
  foreach mode {shift func} {
    set_mode $mode
    set setup_ends [sta::endpoint_violation_count max]
    set hold_ends [sta::endpoint_violation_count min]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    puts [format "eco route: %s: setup %.3f ns at %d ends, hold %.3f ns at %d ends, %d slew, %d capacitance and %d fanout violations" \
      $mode [sta::worst_slack -max] $setup_ends [sta::worst_slack -min] $hold_ends $slew $capacitance $fanout]
    incr total [expr {$setup_ends + $hold_ends + $slew + $capacitance + $fanout}]
  }
  return $total
}

# Legalize the cells that this ECO added, with every start cell locked
# Tie cells get a site of padding on each side, since a conb_1 against some
# cells breaks a well spacing rule.
proc lock_start {block start_cells} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc legalize_new {block start_cells} {
  set locked [lock_start $block $start_cells]
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Hold the start's cells and nets, or release them
# Repair then works on the new logic and its nets alone, and its own
# legalization moves no start cell. A start net that
# gained a load keeps its wires and buffers too: a buffer on a tapped increment
# enable would lie in the bank's write data path. The tap buffers keep their
# small input, and repair buffers the nets behind them instead. The new clock
# leaf buffers keep the size that placement gave them.
proc hold_start {block start_cells start_nets value} {
  global held_places
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [string match eco_tap_* [$inst getName]]
        || [string match eco_clock_* [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
  if {$value} {
    set held_places [lock_start $block $start_cells]
  } else {
    foreach inst $held_places {
      $inst setPlacementStatus PLACED
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [dict exists $start_nets [$net getName]]} {
      $net setDoNotTouch $value
    }
  }
}

# Keep the global routes of the start's clock nets whose pins did not change
# The incremental global route otherwise routes them again round the ECO's
# congestion: on the top with spare groups a clock net of the crossbar's
# subtree grew from 0.111 to 0.201 pF, and with the leaf buffers' loads the
# latest clk arrival rose from 5.225 to 5.633 ns and the flat spread to
# 0.783 ns, over the 0.7 ns cap. They are released for the detailed route,
# which may move their wires aside but not round: held through it, 14 nets
# of a late round left 259 violations. Returns the nets held, and releases
# the list given when VALUE is 0.
proc hold_start_clocks {block start_nets changed value} {
  if {!$value} {
    foreach net $changed {
      $net setDoNotTouch 0
    }
    return {}
  }
  set skip [dict create]
  foreach name $changed {
    dict set skip $name 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [dict exists $start_nets [$net getName]]
        && ![dict exists $skip [$net getName]] && [$net getWire] ne "NULL"} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "eco route: [llength $held] start clock nets keep their wires"
  return $held
}

# Remove the wires of the nets whose pins changed since BEFORE, and touch each
# pin, which tells the incremental global route to route the net again
proc mark_changed {block before} {
  set names {}
  dict for {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend names $name
  }
  return $names
}

# Check that a start cell, as it stands, overlaps no other start cell and
# stays inside the core
proc fits_in_place {block inst start_cells} {
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    return 0
  }
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [dict exists $start_cells [$other getName]]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
        && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
      return 0
    }
  }
  return 1
}

# Upsize the drivers of the nets that switch too slowly after a round
# Repair judges slew on its own estimates, which can read a routed net's slew
# short, so the extracted slew decides here. A new cell takes the next drive
# and legalization moves it if it must. A start cell takes a larger drive of
# the same function only where that overlaps no start cell, so that it keeps
# its place, and new cells in the way are moved instead. In a mirrored
# orientation the swap keeps the origin and moves the box, so the cell is put
# back at its place before the check.
proc upsize_slow_drivers {block start_cells start_nets limit} {
  set resized {}

  # Take every net: besides the nets whose pins changed, the incremental global
  # route moves some neighbours' routes around new congestion
  set candidates [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set candidates [$net getName] $net
    }
  }

  # A net that kept its pins is taken only once it breaks the slew limit
  # itself, since the start has nets close to it
  dict for {name net} $candidates {
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    set net_limit $limit
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq $pins} {
      set net_limit $::slew_limit
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[llength $pin] != 1 || [get_property $pin slew_max] <= 0.8 * $net_limit} {
      continue
    }
    set slew 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] == 1} {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    if {$slew <= $net_limit} {
      continue
    }
    set inst [$driver getInst]
    if {[lsearch -exact $resized $inst] >= 0 || ![regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> base drive]} {
      continue
    }
    set start_cell [dict exists $start_cells [$inst getName]]
    set fixed 0
    foreach size {2 4 8 16} {
      set master [[ord::get_db] findMaster $base$size]
      if {$size <= $drive || $master eq "NULL"} {
        continue
      }
      set old_master [$inst getMaster]
      set old_place [$inst getLocation]
      $inst swapMaster $master
      $inst setLocation {*}$old_place
      if {$start_cell && ![fits_in_place $block $inst $start_cells]} {
        $inst swapMaster $old_master
        $inst setLocation {*}$old_place
        continue
      }
      puts [format "eco route: %s %s to %s%s, slew %.3f ns on %s" [$inst getName] [$old_master getName] \
        [$master getName] [expr {$start_cell ? " in place" : ""}] $slew $name]
      lappend resized $inst
      set fixed 1
      break
    }
    if {!$fixed && $start_cell} {
      lappend ::unsized_nets $net
    }
  }
  return $resized
}

# Move the new loads of a start net behind a buffer beside its driver
# This is the fallback for a start driver that cannot grow in place: the start
# net keeps its own loads and gains one short one.
proc isolate_new_loads {block nets start_cells {behind 1}} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  set isolated {}
  foreach net $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![dict exists $start_cells [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    if {[llength $loads] == 0} {
      # The net has no new load, so the slow input comes from a new load on a
      # net one gate behind it
      if {!$behind} {
        continue
      }
      set count [llength $isolated]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend isolated {*}[isolate_new_loads $block [list [$input getNet]] $start_cells 0]
        }
      }
      # Else the incremental global route took the net round new congestion:
      # route it again
      if {[llength $isolated] == $count} {
        lappend ::reroute_nets [$net getName]
        puts "eco route: [$net getName] kept its pins but switches too slowly, so it is routed again"
      }
      continue
    }

    # A start net that an earlier round's buffer still left too slow gets its
    # own loads back: the buffer gives way to a copy of the start driver on the
    # driver's inputs, whose nets have the stronger drivers. A buffer behind
    # the buffer would only lengthen the chain by one each round.
    set old [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match eco_isolate_* [$old getName]]} {
      set index [incr ::isolation_count]
      set copy [odb::dbInst_create $block [$driver getMaster] eco_copy_$index]
      set output [[$old findITerm X] getNet]
      foreach iterm [$driver getITerms] {
        set driver_net [$iterm getNet]
        if {$driver_net eq "NULL" || [$driver_net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$iterm isInputSignal]} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $driver_net
        } elseif {[$iterm isOutputSignal]} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $output
        }
      }
      foreach iterm [$old getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $old
      $copy setLocation {*}[$driver getLocation]
      $copy setPlacementStatus PLACED
      puts "eco route: eco_copy_$index copies [$driver getName] for the new loads of [$net getName]"
      lappend isolated $copy
      continue
    }

    set index [incr ::isolation_count]
    set buffer [odb::dbInst_create $block $master eco_isolate_$index]
    set output [odb::dbNet_create $block eco_isolate_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco route: eco_isolate_$index takes [llength $loads] new loads of [$net getName]"
    lappend isolated $buffer
  }
  return $isolated
}

# Size the new cells for the wires they drive
# Synthesis sized them for nets of a few microns, and the ECO's nets span the
# block. A larger drive costs no cell, where a repair buffer would.
proc size_for_wires {block new_names} {
  set resized 0
  foreach name [dict keys $new_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || ![regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> base drive]} {
      continue
    }
    set length 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set x0 {}
      foreach other [$net getITerms] {
        set box [[$other getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x0 eq ""} {
          lassign [list $x $x $y $y] x0 x1 y0 y1
        }
        lassign [list [expr {min($x0, $x)}] [expr {max($x1, $x)}] [expr {min($y0, $y)}] [expr {max($y1, $y)}]] x0 x1 y0 y1
      }
      if {$x0 ne ""} {
        set length [expr {max($length, double($x1 - $x0 + $y1 - $y0) / [$block getDbUnitsPerMicron])}]
      }
    }
    set sizes [expr {$length > 150 ? {4 2} : ($length > 60 ? {2} : {})}]
    foreach size $sizes {
      set master [[ord::get_db] findMaster $base$size]
      if {$size > $drive && $master ne "NULL"} {
        $inst swapMaster $master
        incr resized
        break
      }
    }
  }
  puts "eco route: $resized new cells sized for their wires"
}

# The start's cells: every cell but the new ones and the fill
set new_names [dict create]
foreach name [concat $eco_new_cells $eco_tap_cells $eco_clock_cells] {
  dict set new_names $name 1
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start_cells [$inst getName] 1
  }
}

# Repair, place and route in rounds until no limit is missed
# The first round repairs on placement estimates. Each later one reads the
# wires extracted at the end of the round before, so that it starts from the
# timing that sign-off will see.
set before $start_nets
set rerouted [dict create]
set ::isolation_count 0
set last_round 6
for {set round 1} {$round <= $last_round} {incr round} {
  puts "eco route: round $round"
  hold_start $block $start_cells $start_nets 1
  global_route -start_incremental
  if {$round == 1} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
    foreach corner {ss ff} {
      read_spef -corner $corner [file join $eco_dir eco_$corner.spef]
    }
  }
  if {$round == 1} {
    size_for_wires $block $new_names
    legalize_new $block $start_cells
  }
  violations

  # Repair the new nets' electrical limits, then setup and hold on the new paths
  # The patched copy's cells keep the sizes that synthesis gave them without
  # wires. Setup is aimed 0.2 ns beyond the limit and hold 0.05 ns, because the
  # first round's placement estimates read the new wires optimistically.
  release_slow_start_nets $block $start_nets
  repair_design -slew_margin 20
  repair_timing -setup -setup_margin 0.2
  repair_timing -hold -hold_margin 0.05
  legalize_new $block $start_cells
  hold_start $block $start_cells $start_nets 0

  # Route the changed nets
  set names [mark_changed $block $before]
  foreach name $names {
    dict set rerouted $name 1
  }
  puts "eco route: [llength $names] nets to route"
  set held_clocks [hold_start_clocks $block $start_nets $names 1]
  global_route -end_incremental -congestion_report_file [file join $reports eco_congestion_$round.rpt]
  hold_start_clocks $block $start_nets $held_clocks 0
  set route_violations [route_detail [file join $reports eco_route_drc_$round.rpt]]

  # Mend antennas, with a route for each round of diodes
  set antennas [check_antennas -report_file [file join $reports eco_antennas_$round.rpt]]
  for {set pass 1} {$antennas > 0 && $pass <= 2} {incr pass} {
    set before_diodes [net_pins $block]
    global_route -start_incremental
    set locked [lock_start $block $start_cells]
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    legalize_new $block $start_cells
    set names [mark_changed $block $before_diodes]
    foreach name $names {
      dict set rerouted $name 1
    }
    set held_clocks [hold_start_clocks $block $start_nets $names 1]
    global_route -end_incremental
    hold_start_clocks $block $start_nets $held_clocks 0
    set route_violations [route_detail [file join $reports eco_route_drc_${round}_$pass.rpt]]
    set antennas [check_antennas -report_file [file join $reports eco_antennas_${round}_$pass.rpt]]
  }
  puts "eco route: round $round, $route_violations routing violations, $antennas antenna violations"

  # Extract the wires and time the round's result
  foreach {corner rules} [list ss $::env(RCX_MAX) ff $::env(RCX_MIN)] {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef [file join $eco_dir eco_$corner.spef]
    read_spef -corner $corner [file join $eco_dir eco_$corner.spef]
  }
  set remaining [violations]
  set before [net_pins $block]
  if {$remaining == 0 || $route_violations > 0 || $antennas > 0 || $round == $last_round} {
    break
  }

  # Their pins moved with the new size, so the nets of upsized cells are routed again
  set ::unsized_nets {}
  set ::reroute_nets {}
  set changed_cells [upsize_slow_drivers $block $start_cells $start_nets 0.43]
  lappend changed_cells {*}[isolate_new_loads $block $::unsized_nets $start_cells]
  foreach name $::reroute_nets {
    dict set before $name reroute
  }
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set before [$net getName] resized
      }
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Fill the rows again
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
drt::check_drc -output_file [file join $reports eco_fill_drc.rpt]
tee -file [file join $reports eco_area.rpt] {report_design_area}

# List the cells added, removed and resized, and check that no start cell
# moved or changed its orientation
set moved {}
set resized {}
set removed {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed "$name [lindex $place 3]"
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2]} {
    lappend moved "$name from [lrange $place 0 2] to [$inst getLocation] [$inst getOrient]"
  }
  if {[[$inst getMaster] getName] ne [lindex $place 3]} {
    lappend resized "$name [lindex $place 3] -> [[$inst getMaster] getName]"
  }
}
set added {}
set dbu [$block getDbUnitsPerMicron]
set boxes [open [file join $reports eco_cells.txt] w]
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
    set box [$inst getBBox]
    puts $boxes [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
close $boxes
set changes [open [file join $reports eco_changes.rpt] w]
puts $changes "Nets routed again: [dict size $rerouted]"
foreach {title list} [list added $added removed $removed resized $resized moved $moved] {
  puts $changes "Cells $title: [llength $list]"
  puts $changes [join $list \n]
}
close $changes
puts "eco route: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
  [llength $moved] moved, [dict size $rerouted] nets routed again"
foreach line $moved {
  puts "eco route: start cell moved: $line"
}

write_db [file join $eco_dir final.odb]
write_def [file join $eco_dir final.def]
puts "eco route: wrote [file join $eco_dir final.odb] and final.def"
if {$remaining > 0 || $route_violations > 0 || $antennas > 0 || [llength $moved] > 0} {
  puts stderr "eco route: $remaining timing or electrical, $route_violations routing and $antennas antenna violations\
    and [llength $moved] moved start cells remain"
  exit 1
}
