# Routed increment loop of each bank

set level_dir $::env(BANK_DIR)
set bench_log $::env(BANK_BENCH_LOG)
set report_file $::env(BANK_REPORT)
puts "bank table: [file join $level_dir final.odb], latency from $bench_log"

# Read the routed top at both corners, as its final report does
define_corners ss ff
foreach library $::env(BANK_LIBS) {
  read_liberty -corner ss $library
}
foreach library $::env(BANK_LIBS_FAST) {
  read_liberty -corner ff $library
}
read_db [file join $level_dir final.odb]
foreach corner {ss ff} {
  read_spef -corner $corner [file join $level_dir final_$corner.spef]
}
set ::clock_tree_built 1
read_sdc sdc/count_core_func.sdc
set block [ord::get_db_block]

# Take the clk period in force from the constraints
set clk_period [get_property [get_clocks clk] period]
puts [format "bank table: clk period %.3f ns" $clk_period]

# Routed length of the nets along a path, in um
proc routed_length {points} {
  set nets {}
  foreach point $points {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
  set length 0
  foreach name [lsort -unique $nets] {
    set wire [[$::block findNet $name] getWire]
    if {$wire eq "NULL"} {
      error "net $name has no routed wire"
    }
    incr length [$wire getLength]
  }
  return [expr {double($length) / [$::block getDbUnitsPerMicron]}]
}

proc cells_matching {pattern} {
  set cells [get_cells -quiet -regexp $pattern]
  if {[llength $cells] == 0} {
    error "no cell matches $pattern"
  }
  return $cells
}

# Read the measured latency of each bank from the testbench's latency run
# Check the clk period on the run's first line against the one in force, so
# that a log of the other grade is never taken.
set latency {}
set bench_period ""
set input [open $bench_log]
foreach line [split [read $input] \n] {
  if {$bench_period eq ""} {
    if {![regexp {^test latency, seed \d+, clk period ([0-9.]+) ns,} $line -> bench_period]} {
      error "unparsed first line of $bench_log: $line"
    }
    if {abs($bench_period - $clk_period) > 1e-6} {
      error [format "%s ran at a clk period of %s ns, not %.3f ns" $bench_log $bench_period $clk_period]
    }
    continue
  }
  if {![string match "latency: *" $line]} {
    continue
  }
  if {![regexp {^latency: partition (\d+) to bank ([AB]\d), event port edge \d+, write edge \d+, (\d+) cycles$} \
      $line -> partition bank cycles]} {
    error "unparsed latency line: $line"
  }
  dict set latency $bank [list $partition $cycles]
}
close $input

# Name the banks by row and column, and check the names against the placement
# Set A stands in the south row at orientation R0, set B in the north row
# mirrored, and the bank of lane l in column l.
set banks {}
foreach sram [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
  set name [get_full_name $sram]
  if {![regexp {^u_bank_([ab])(\d)\.u_sram\.u_macro$} $name -> set_name lane]} {
    error "unexpected SRAM instance $name"
  }
  set inst [$block findInst $name]
  dict set banks [string toupper $set_name]$lane [list $sram $lane [$inst getOrient] [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
}
foreach set_name {A B} orient {R0 MX} {
  set row [lsort -integer -index 1 [lmap bank [lsort [dict keys $banks $set_name*]] {
    list $bank [lindex [dict get $banks $bank] 3]
  }]]
  if {[llength $row] != 4} {
    error "set $set_name has [llength $row] banks"
  }
  set column 0
  foreach entry $row {
    lassign [dict get $banks [lindex $entry 0]] sram lane bank_orient
    if {$lane != $column || $bank_orient ne $orient} {
      error "bank [lindex $entry 0] stands in column $column at $bank_orient"
    }
    incr column
  }
}
set south [lindex [dict get $banks A0] 4]
set north [lindex [dict get $banks B0] 4]
if {$south >= $north} {
  error "set A does not stand south of set B"
}
puts "bank table: names match the rows and columns"

# Trace the worst path at ss into each stage of the loop
set event_pins [get_pins -of_objects [get_cells -filter "ref_name == strip_group" *] -filter "name =~ evt_*"]
set stages {event queue request read write}
set lines {}
set details {}
foreach bank [lsort [dict keys $banks]] {
  lassign [dict get $banks $bank] sram lane
  set prefix "u_bank_[string tolower $bank]"
  set queues [cells_matching "u_crossbar\\.g_input\\\[\\d\\\]\\.g_lane\\\[$lane\\\]\\.u_voq\\..*"]
  set requests [cells_matching "$prefix\\.request_.*"]
  set read_registers [cells_matching "$prefix\\.read_data.*"]
  set read_address [get_pins -of_objects $sram -filter "name =~ addr1* || name == csb1"]
  set read_data [get_pins -of_objects $sram -filter "name =~ dout1*"]
  set write_data [get_pins -of_objects $sram -filter "name =~ din0*"]
  set selections [list \
    event [list -through $event_pins -to $queues] \
    queue [list -from $queues -to $requests] \
    request [list -from $requests -to $read_address] \
    read [list -through $read_data -to $read_registers] \
    write [list -from $read_registers -to $write_data]]

  set lengths {}
  set slacks {}
  foreach stage $stages {
    set path_end [lindex [find_timing_paths {*}[dict get $selections $stage] -path_delay max -corner ss \
      -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
      error "no path into stage $stage of bank $bank"
    }
    set length [routed_length [get_property $path_end points]]
    lappend lengths $length
    lappend slacks [get_property $path_end slack]
    lappend details [format "%-4s %-8s %7.0f um %7.3f ns  %s -> %s" $bank $stage $length [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }

  if {![dict exists $latency $bank]} {
    error "no latency line for bank $bank in $bench_log"
  }
  lassign [dict get $latency $bank] partition cycles
  lappend lines [format "%-4s %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f   %7.3f %7.3f %7.3f %7.3f %7.3f   %d (partition %d)" $bank \
    {*}$lengths [tcl::mathop::+ {*}$lengths] {*}$slacks $cycles $partition]
  puts "bank table: [lindex $lines end]"
}

# Write the report
set output [open $report_file w]
puts $output [format "Routed wire (um, sum of the routed nets of the stage's worst path at ss) and setup slack at ss (ns, func, clk period %.3f ns)" \
  $clk_period]
puts $output "into each stage of the increment loop, and the latency that the testbench measured"
puts $output "event: event port to VOQ, queue: VOQ head to bank request, request: request to SRAM read address,"
puts $output "read: dout1 to read data register, write: read data register to din0; loop sums all five"
puts $output ""
puts $output [format "%-4s %7s %7s %7s %7s %7s %7s   %7s %7s %7s %7s %7s   %s" bank event queue request read write loop \
  event queue request read write "latency (cycles)"]
foreach line $lines {
  puts $output $line
}
puts $output ""
foreach line $details {
  puts $output $line
}
close $output
puts "bank table: wrote $report_file"
