# Flat timing across both levels

set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set insertion_cap 6.0
set skew_cap 0.7
file mkdir $out
puts "flat timing: mode $mode"

# Read both corners' libraries
define_corners ss ff
foreach library $::env(TOP_LIBS) {
  read_liberty -corner ss $library
}
foreach library $::env(TOP_LIBS_FAST) {
  read_liberty -corner ff $library
}

# Link the top over the partition netlist
puts "flat timing: top from $::env(TOP_SIGNOFF)"
read_verilog build/strip_group/final.v
read_verilog $::env(TOP_SIGNOFF)/final.v
link_design count_core
set partitions [get_cells -filter "ref_name == strip_group"]
puts "flat timing: [llength $partitions] partition copies"
if {[llength $partitions] != 4} {
  puts "flat timing: FAIL, expected four partition copies"
  exit 1
}

# Read each level's parasitics
foreach corner {ss ff} {
  read_spef -corner $corner $::env(TOP_SIGNOFF)/final_$corner.spef
  foreach partition $partitions {
    read_spef -corner $corner -path [get_full_name $partition] build/strip_group/final_$corner.spef
  }
}

# Read the top's constraints with the tree built
set ::clock_tree_built 1
read_sdc sdc/count_core_$mode.sdc
set_propagated_clock [all_clocks]

# Apply a faulty input of the check's own fault case
if {[info exists ::env(FLAT_FAULT)]} {
  puts "flat timing: fault case $::env(FLAT_FAULT)"
  source $::env(FLAT_FAULT)
}

# Report slack at both corners
set summary $out/flat_${mode}_summary.rpt
file delete $summary
tee -file $summary -append {report_worst_slack -max -digits 3}
tee -file $summary -append {report_tns -max -digits 3}
tee -file $summary -append {report_worst_slack -min -digits 3}
tee -file $summary -append {report_tns -min -digits 3}
report_checks -path_delay max -corner ss -group_path_count 10 -digits 3 > $out/flat_${mode}_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 3 > $out/flat_${mode}_hold.rpt

# Report the boundary compare paths between neighbouring partitions
set boundary_pins [get_pins -quiet -of_objects $partitions -filter "direction == input && name =~ edge_*"]
report_checks -path_delay min -corner ff -through $boundary_pins -group_path_count 5 -digits 3 > $out/flat_${mode}_boundary_hold.rpt
report_checks -path_delay max -corner ss -through $boundary_pins -group_path_count 5 -digits 3 > $out/flat_${mode}_boundary_setup.rpt

# Report the event port and the partition reset, whose budgets the speed grade sets
set event_pins [get_pins -quiet -of_objects $partitions -filter "direction == output && name =~ evt_*"]
report_checks -path_delay max -corner ss -through $event_pins -group_path_count 5 -digits 3 > $out/flat_${mode}_event_setup.rpt
set reset_pins [get_pins -quiet -of_objects $partitions -filter "direction == input && name == rst_n"]
report_checks -path_delay max -corner ss -through $reset_pins -group_path_count 5 -digits 3 > $out/flat_${mode}_reset_setup.rpt

# Take the slack before the derates are lifted
# The timer's internal unit is the second
set setup_slack [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold_slack [expr {1e9 * [sta::worst_slack_cmd min]}]

# Measure the clock arrivals at every register and SRAM clock pin, per corner
# The caps are on the tree's own arrivals, so the 5% derates are lifted here;
# with them, early and late arrivals differ by a further tenth of the insertion.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set latency_file $out/flat_${mode}_latency.rpt
file delete $latency_file
foreach corner {ss ff} {
  tee -file $latency_file -append "puts {Corner $corner}"
  tee -file $latency_file -append "report_clock_latency -corner $corner -digits 3"
}
# Judge slack and the clock caps
set failures {}
if {$setup_slack < 0} {
  lappend failures [format "setup %.3f ns" $setup_slack]
}
if {$hold_slack < 0} {
  lappend failures [format "hold %.3f ns" $hold_slack]
}
puts [format "flat timing: %s setup %.3f ns, hold %.3f ns" $mode $setup_slack $hold_slack]
set latency_log [open $latency_file r]
set latency_text [read $latency_log]
close $latency_log
# Every register of both levels takes the rising edge of its clock, so the
# caps hold for the rising edge of clk and of ring_clk at every register and
# SRAM clock pin. Behind a clock gate the falling edge arrives earlier than the
# rising one, and no register uses it; the SRAMs use both edges, so the falling
# edge of clk is held to the skew cap at the SRAM clock pins.
set rises_seen [dict create]
set clock ""
set corner ""
set edge ""
foreach line [split $latency_text "\n"] {
  regexp {^Corner (\S+)} $line -> corner
  regexp {^Clock (\S+)} $line -> clock
  regexp {^(rise|fall) -> (rise|fall)\s*$} $line -> edge
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late] && $clock ne ""} {
    set spread [expr {$late - $early}]
    puts [format "flat timing: %s %s %s %s edge arrivals %.3f to %.3f ns, spread %.3f ns" $mode $corner $clock $edge $early $late $spread]
    if {$late > $insertion_cap} {
      lappend failures [format "%s insertion %.3f ns over %.1f" $clock $late $insertion_cap]
    }
    if {$edge eq "rise"} {
      dict incr rises_seen "$clock $corner"
      if {$spread > $skew_cap} {
        lappend failures [format "%s spread %.3f ns over %.1f at %s" $clock $spread $skew_cap $corner]
      }
    }
  }
}
foreach clock {clk ring_clk} {
  foreach corner {ss ff} {
    if {![dict exists $rises_seen "$clock $corner"]} {
      lappend failures "no latency line read for the rising edge of $clock at $corner"
    }
  }
}
set sram_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"]
if {[llength $sram_clock_pins] == 0} {
  lappend failures "no SRAM clock pin found"
}
foreach corner {ss ff} {
  set early 1e9
  set late -1e9
  foreach pin $sram_clock_pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk v\) r \S+ f (-?[0-9.]+):(-?[0-9.]+)} $text -> pin_early pin_late]} {
      lappend failures "no falling-edge arrival read at [get_full_name $pin] ($corner)"
      continue
    }
    set early [expr {min($early, $pin_early)}]
    set late [expr {max($late, $pin_late)}]
  }
  if {[llength $sram_clock_pins] > 0 && $late >= $early} {
    set fall_edge [expr {[get_property [get_clocks clk] period] / 2.0}]
    puts [format "flat timing: %s %s clk falling edge at the %d SRAM clock pins, %.3f to %.3f ns after the edge, spread %.3f ns" \
      $mode $corner [llength $sram_clock_pins] [expr {$early - $fall_edge}] [expr {$late - $fall_edge}] [expr {$late - $early}]]
    if {$late - $early > $skew_cap} {
      lappend failures [format "SRAM falling-edge spread %.3f ns over %.1f at %s" [expr {$late - $early}] $skew_cap $corner]
    }
  }
}
if {[llength $failures] > 0} {
  puts "flat timing: $mode FAIL: [join $failures {, }]"
  exit 1
}
puts "flat timing: $mode PASS"
exit 0
