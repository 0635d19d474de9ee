# Worst paths by cause

set level $::env(WORST_LEVEL)
set mode $::env(WORST_MODE)
set level_dir $::env(WORST_DIR)
set output_file $::env(WORST_OUT)
set report_period $::env(WORST_REPORT_PERIOD)
set path_count 10
puts "worst paths: $level, mode $mode"

# Read the routed level at both corners, as its final report does
define_corners ss ff
foreach library $::env(WORST_LIBS) {
  read_liberty -corner ss $library
}
foreach library $::env(WORST_LIBS_FAST) {
  read_liberty -corner ff $library
}
read_db [file join $level_dir final.odb]
foreach corner {ss ff} {
  read_spef -corner $corner [file join $level_dir final_$corner.spef]
}
set ::clock_tree_built 1
read_sdc sdc/${level}_$mode.sdc

# Take the periods in force from the constraints
# read_sdc runs the constraints at global level, so their func_period stays
# behind. It decides the comparison with the final report in both modes, as
# the shift mode's clk keeps 40 ns at either grade.
if {![info exists ::func_period]} {
  error "sdc/${level}_$mode.sdc left no func_period"
}
set func_period $::func_period
set clk_period [get_property [get_clocks clk] period]
if {$mode eq "func" && abs($clk_period - $func_period) > 1e-6} {
  error [format "clk period %.3f ns differs from the functional period %.3f ns" $clk_period $func_period]
}
puts [format "worst paths: functional period %.3f ns, clk period %.3f ns" $func_period $clk_period]

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "BLOCK" && [$master getName] ne $sram_master} {
      lappend block_masters [$master getName]
    }
  }
}

# Cell of a path point, empty for a port
proc point_cell {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
    return ""
  }
  return [get_cells -quiet -of_objects $pin]
}

# Mean rising arrival at a clock pin, early and late averaged
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pin that launches a path from this pin: clk1 for the SRAM read port
proc launch_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $::sram_master} {
    set port [expr {[string match */dout1* [get_full_name $pin]] ? "clk1" : "clk0"}]
    return [get_pins -of_objects $cell -filter "name == $port"]
  }
  foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  error "no clock pin on [get_full_name $cell]"
}

# Logic cells, repeaters, wire share, clock skew and cause of one path
# Buffers, inverters and delay cells count as repeaters, and their delay goes to
# the wire, because the repair drives every long net through a chain of them. A
# lone port buffer is no chain, so the wire is named only with four repeaters
# or more, or on the net delays alone. Skew is the difference of the mean clock
# arrivals at launch and capture, positive where it takes slack away.
proc path_profile {path_end corner kind} {
  set points [get_property $path_end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set start_cell [point_cell $start_pin]
  set end_cell [point_cell $end_pin]

  set logic 0
  set repeaters 0
  set wire 0.0
  set nets 0.0
  set total 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set from_point [lindex $points [expr {$index - 1}]]
    set to_point [lindex $points $index]
    set from_cell [point_cell [get_property $from_point pin]]
    set to_cell [point_cell [get_property $to_point pin]]
    set delay [expr {[get_property $to_point arrival] - [get_property $from_point arrival]}]
    set total [expr {$total + $delay}]
    if {$from_cell eq "" || $to_cell eq "" || [get_full_name $from_cell] ne [get_full_name $to_cell]} {
      set wire [expr {$wire + $delay}]
      set nets [expr {$nets + $delay}]
    } elseif {$index == 1} {
      continue
    } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)} [get_property $to_cell ref_name]]} {
      incr repeaters
      set wire [expr {$wire + $delay}]
    } else {
      incr logic
    }
  }
  set share [expr {$total > 0 ? $wire / $total : 0.0}]
  set net_share [expr {$total > 0 ? $nets / $total : 0.0}]

  set kinds {}
  foreach cell [list $start_cell $end_cell] {
    if {$cell eq ""} {
      lappend kinds port
    } elseif {[get_property $cell ref_name] in $::block_masters} {
      lappend kinds block
    } elseif {[get_property $cell ref_name] eq $::sram_master} {
      lappend kinds sram
    }
  }

  set skew "-"
  if {"port" ni $kinds && "block" ni $kinds} {
    set launch [clock_arrival [launch_clock_pin $start_pin] $corner]
    set capture [clock_arrival [get_property $path_end endpoint_clock_pin] $corner]
    set skew [expr {$kind eq "max" ? $launch - $capture : $capture - $launch}]
  }

  # Name the boundary first, then what the path spends its time on
  set causes {}
  if {"port" in $kinds || "block" in $kinds} {
    lappend causes "port budget"
  } elseif {"sram" in $kinds} {
    lappend causes "SRAM pin"
  }
  if {$skew ne "-" && $skew > 0.25} {
    lappend causes clock
  } elseif {$kind eq "max" && ($net_share > 0.4 || ($share > 0.4 && $repeaters >= 4))} {
    lappend causes wire
  } elseif {$kind eq "max" && $logic >= 10 || [llength $causes] == 0} {
    lappend causes "logic depth"
  }
  return [list $logic $repeaters $share [routed_length $points] $skew [join $causes ", "]]
}

proc format_skew {skew} {
  if {$skew eq "-"} {
    return $skew
  }
  return [format %.2f $skew]
}

# Routed length of the nets along a path, in um
proc routed_length {points} {
  set block [ord::get_db_block]
  set nets {}
  foreach point $points {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
  set length 0
  foreach name [lsort -unique $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      error "net $name has no routed wire"
    }
    incr length [$wire getLength]
  }
  return [expr {double($length) / [$block getDbUnitsPerMicron]}]
}

proc path_line {path_end corner kind} {
  lassign [path_profile $path_end $corner $kind] logic repeaters share length skew cause
  return [format "%8.3f %5d %5d %5.0f%% %7.0f %6s  %-21s %s -> %s" [get_property $path_end slack] $logic $repeaters \
    [expr {100 * $share}] $length [format_skew $skew] $cause [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

set lines [list [format "Mode %s, functional period %.3f ns and clk period %.3f ns as read from the constraints" \
  $mode $func_period $clk_period] ""]

# List the worst setup paths at ss and hold paths at ff
puts "worst paths: listing the $path_count worst setup and hold paths"
set header [format "%8s %5s %5s %6s %7s %6s  %-21s %s" slack logic rep wire wire_um skew cause "startpoint -> endpoint"]
foreach {kind corner check} {max ss setup min ff hold} {
  lappend lines "Mode $mode, $path_count worst $check paths at $corner (one per endpoint)" $header
  set path_ends [find_timing_paths -path_delay $kind -corner $corner -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $path_ends] < $path_count} {
    error "only [llength $path_ends] $check paths found"
  }
  foreach path_end [lrange $path_ends 0 [expr {$path_count - 1}]] {
    lappend lines [path_line $path_end $corner $kind]
  }
  lappend lines ""
}

# Count the clk endpoints that a 10% faster clock would take below zero
# Port delays are absolute, so a full-cycle path loses the whole change of
# period, and a half-cycle read from the SRAM loses half of it.
if {$mode eq "func"} {
  puts "worst paths: counting the endpoints short of a 10% faster clock"
  set period [get_property [get_clocks clk] period]
  set loss [expr {$period - $period / 1.1}]
  set total 0
  set bus_counts {}
  set bus_paths {}
  foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $loss -sort_by_slack] {
    set clock [get_property $path_end endpoint_clock]
    if {$clock eq "" || $clock eq "NULL" || [get_name $clock] ne "clk"} {
      continue
    }
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    if {[string match */dout1* $start] && $slack >= $loss / 2} {
      continue
    }
    incr total
    set bus [regsub -all {\[\d+\]} [get_full_name [get_property $path_end endpoint]] {[*]}]
    if {![dict exists $bus_paths $bus]} {
      dict set bus_paths $bus $path_end
    }
    dict incr bus_counts $bus
  }
  lappend lines [format "Setup endpoints of clk at ss that a 10%% faster clock (%.3f ns) takes below zero: %d, those with less than %.3f ns" \
    [expr {$period / 1.1}] $total $loss]
  if {$total > 0} {
    lappend lines [format "%9s %8s  %-21s %s" endpoints worst cause "endpoint bus"]
    dict for {bus path_end} $bus_paths {
      lappend lines [format "%9d %8.3f  %-21s %s" [dict get $bus_counts $bus] [get_property $path_end slack] \
        [lindex [path_profile $path_end ss max] end] $bus]
    }
  }
  lappend lines ""
}

# Count the endpoints of the clock domain crossings
# A path under the crossing bound has a required time of the bound less the
# endpoint's setup or recovery time, which stays within 2 ns of the bound,
# while a clock check would add the capture edge and the capture clock latency.
# The path group cannot tell them apart, as recovery paths stay in the
# asynchronous group.
if {$mode eq "func"} {
  puts "worst paths: counting the endpoints of the clock domain crossings"
  set path_limit 100000
  lappend lines [format "Clock domain crossings of mode func, setup at ss under the bound of one clk period (%.3f ns), one path per endpoint" \
    $clk_period] [format "%-8s %-8s %9s %8s  %s" from to endpoints worst "worst path"]
  set stage_lines {}
  foreach {from to} {clk ring_clk ring_clk clk} {
    set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -corner ss \
      -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
    if {[llength $path_ends] >= $path_limit} {
      error "the search from $from to $to stopped at $path_limit paths"
    }

    # Check each path against the bound and collect its endpoint
    set endpoints {}
    foreach path_end $path_ends {
      set required [get_property $path_end required]
      set endpoint [get_full_name [get_property $path_end endpoint]]
      if {abs($required - $clk_period) > 2.0} {
        error [format "the %s to %s path to %s has a required time of %.3f ns, far from the bound of %.3f ns" \
          $from $to $endpoint $required $clk_period]
      }
      lappend endpoints $endpoint
    }
    set endpoints [lsort -unique $endpoints]

    # Find the synchroniser first stages that the capture clock drives
    set stages {}
    foreach register [get_cells -quiet [all_registers -cells -clock $to]] {
      if {[string match *_sync.first_stage* [get_full_name $register]]} {
        lappend stages [get_full_name $register]
      }
    }
    set reached 0
    foreach stage $stages {
      if {[lsearch -glob $endpoints "$stage/*"] >= 0} {
        incr reached
      }
    }

    # Write the direction's line, and say so plainly when it has no endpoint
    if {[llength $endpoints] == 0} {
      lappend lines [format "%-8s %-8s %9d %8s  none" $from $to 0 -]
      if {[llength $stages] > 0} {
        lappend stage_lines "No $from to $to endpoint was found, although the synchroniser first stages that run on $to number [llength $stages], which is suspicious"
      } else {
        lappend stage_lines "No $from to $to endpoint was found, and no synchroniser first stage runs on $to"
      }
      puts "worst paths: $from to $to has no endpoint"
      continue
    }
    set worst [lindex $path_ends 0]
    lappend lines [format "%-8s %-8s %9d %8.3f  %s -> %s" $from $to [llength $endpoints] [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    lappend stage_lines "Synchroniser first stages that run on $to number [llength $stages], and $reached of them are $from to $to endpoints"
    puts "worst paths: $from to $to has [llength $endpoints] endpoints"
  }
  lappend lines {*}$stage_lines ""
}

# Compare the worst slacks with the level's final report
# The final report is made at the layout's grade, so its slacks hold only at
# that functional period. At the other grade the excerpt says why it is left out.
set summary_file [file join $level_dir reports final_${mode}_summary.rpt]
if {abs($func_period - $report_period) > 1e-6} {
  lappend lines [format "Worst slack not compared with the final report %s, which was made at a functional period of %.3f ns while this excerpt is at %.3f ns" \
    [file tail $summary_file] $report_period $func_period] ""
  puts "worst paths: no comparison with [file tail $summary_file], made at $report_period ns"
} else {
  set input [open $summary_file]
  set summary [read $input]
  close $input
  foreach kind {max min} {
    if {![regexp "worst slack $kind (\[-0-9.\]+)" $summary -> reported]} {
      error "no worst $kind slack in $summary_file"
    }
    set found [format %.3f [expr {1e9 * [sta::worst_slack_cmd $kind]}]]
    if {$found != $reported} {
      error "worst $kind slack $found differs from $reported in $summary_file"
    }
    lappend checked "$kind $found"
  }
  lappend lines "Worst slack (max, min) as in the final report [file tail $summary_file]: [join $checked {, }] ns" ""
  puts "worst paths: worst slacks agree with [file tail $summary_file]"
}

# List the worst SRAM path of each pin class
# The slack already lies beyond the 1.0 ns macro margin, which the constraints
# take off the budget of every SRAM path. A pin class without a timed path
# must be tied off, and the driver of each of its pins is checked.
set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
if {[llength $srams] > 0} {
  puts "worst paths: tracing the pins of [llength $srams] SRAMs"
  lappend lines "SRAM paths of mode $mode by pin class, [llength $srams] macros; estimates on the typical-only SRAM view" \
    [format "%-7s %8s %8s  %s" class "setup" "hold" "worst setup path (slack beyond the 1.0 ns margin at ss; hold at ff)"]
  foreach {class filter} {
    addr0 {name =~ addr0*} addr1 {name =~ addr1*} din0 {name =~ din0*} wmask0 {name =~ wmask0*}
    csb0 {name == csb0} csb1 {name == csb1} dout1 {name =~ dout1*}
  } {
    set pins [get_pins -of_objects $srams -filter $filter]
    set direction [expr {$class eq "dout1" ? "-through" : "-to"}]
    set setup_path [find_timing_paths $direction $pins -path_delay max -corner ss -group_path_count 1]
    set hold_path [find_timing_paths $direction $pins -path_delay min -corner ff -group_path_count 1]
    if {[llength $setup_path] != [llength $hold_path]} {
      error "$class pins have a setup or a hold path, not both"
    }
    if {[llength $setup_path] == 0} {
      set drivers {}
      foreach pin $pins {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || ![string match *conb* [get_property [get_cells -of_objects $driver] ref_name]]} {
          error "no timed path to [get_full_name $pin], and it is not tied off"
        }
        lappend drivers [get_property $driver name]
      }
      set drivers [lsort -unique $drivers]
      lappend lines [format "%-7s %8s %8s  tied off: all %d pins driven by a tie cell's %s" $class - - [llength $pins] [join $drivers /]]
      continue
    }
    lappend lines [format "%-7s %8.3f %8.3f  %s -> %s" $class [get_property $setup_path slack] [get_property $hold_path slack] \
      [get_full_name [get_property $setup_path startpoint]] [get_full_name [get_property $setup_path endpoint]]]
  }
  lappend lines ""
}

# Write the excerpt
set output [open $output_file w]
foreach line $lines {
  puts $output $line
  puts $line
}
close $output
puts "worst paths: wrote $output_file"
