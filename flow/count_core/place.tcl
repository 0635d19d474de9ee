# Top placement

source [file join [file dirname [info script]] liberty.tcl]
read_db $::env(TOP_DIR)/power.odb
read_sdc $::env(TOP_SDC)
source $::env(SETRC)
set_routing_layers -signal met1-met5 -clock met3-met5
set reports $::env(TOP_DIR)/reports
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# Give each tie load its own tie cell
foreach lib_cell [get_lib_cells */sky130_fd_sc_hd__conb_1] {
  set library [get_name [get_property $lib_cell library]]
  foreach tie_port {HI LO} {
    repair_tie_fanout $library/sky130_fd_sc_hd__conb_1/$tie_port
  }
}

# Buffer the ports
buffer_ports -inputs -outputs
puts "Buffered the ports"

# Find the driver of the partitions' core reset
set reset_pin [get_pins -of_objects [get_nets -of_objects [lindex [get_pins u_sg*/rst_n] 0]] -filter "direction == output"]
set reset_driver_name [get_full_name [get_cells -of_objects $reset_pin]]

# Tie cells beside some cells break the kit's npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Place globally
global_placement -timing_driven -routability_driven -density 0.6
puts "Global placement done"

# Give the partitions' core reset a branch of its own, at the synchroniser
# The synchronised core reset also reaches some 2,300 top flops, and repair
# buffers that net in a chain along them. With the partitions' pins on the
# same net, u_sg0's pin came at the chain's end, 8.4 ns from the synchroniser
# against the flow's 8.0 ns bound (release 1.5's layout had 5.0 ns). The
# branch is made after global placement, so that the placement stays that of
# the netlist, and the cells that global placement put in front of the
# partitions' pins alone are taken out.
set block [ord::get_db_block]
set reset_driver [$block findInst $reset_driver_name]
set reset_source NULL
foreach iterm [$reset_driver getITerms] {
  if {[$iterm isOutputSignal]} {
    set reset_source [$iterm getNet]
  }
}
set branch [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] partition_reset_buffer]
set branch_net [odb::dbNet_create $block partition_reset]
[$branch findITerm A] connect $reset_source
[$branch findITerm X] connect $branch_net
$branch setLocation {*}[$reset_driver getLocation]
$branch setPlacementStatus PLACED
set left_nets {}
foreach partition {u_sg0 u_sg1 u_sg2 u_sg3} {
  set iterm [[$block findInst $partition] findITerm rst_n]
  lappend left_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $branch_net
}
set removed 0
while {[llength $left_nets] > 0} {
  set net [$block findNet [lindex $left_nets 0]]
  set left_nets [lrange $left_nets 1 end]
  if {$net eq "NULL" || $net eq $reset_source || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend left_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
global_connect
set_dont_touch [get_cells partition_reset_buffer]
puts "Buffered the partitions' core reset at $reset_driver_name, $removed cells without loads taken out"

# Repair slew, load and setup timing
estimate_parasitics -placement
repair_design
repair_timing -setup
puts "Timing repair done"

# Legalise
detailed_placement
check_placement -verbose

# Check that every cell reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin net} -digits 3 > $reports/place_worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/place_hold_paths.rpt
tee -file $reports/place_slack.rpt {report_worst_slack -max -digits 3}
tee -file $reports/place_slack.rpt -append {report_tns -digits 3}
tee -quiet -file $reports/place_check_setup.rpt {check_setup -verbose}
check_setup
tee -file $reports/place_area.rpt {report_design_area}

write_db $::env(TOP_DIR)/placed.odb
write_def $::env(TOP_DIR)/placed.def
write_verilog $::env(TOP_DIR)/placed.v
puts "Wrote $::env(TOP_DIR)/placed.odb and .def"

# Estimate congestion by a global route of a copy
tee -file $reports/place_congestion.rpt {global_route -verbose -allow_congestion}
puts "Congestion estimate written"
