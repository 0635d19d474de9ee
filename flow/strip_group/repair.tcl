# Strip group timing repair after the clock tree

set level_dir $::env(SG_DIR)
set report_dir [file join $level_dir reports]

# Read the partition with its tree at the slow and fast corners
define_corners ss ff
read_liberty -corner ss $::env(LIB_SLOW)
read_liberty -corner ff $::env(LIB_FAST)
read_db [file join $level_dir clock_tree.odb]
source $::env(SETRC)
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_routing_layers -signal met1-met4 -clock met3-met4
set_wire_rc -clock -layer met3
estimate_parasitics -placement

# Read the constraints again with the tree built, so that the clocks are
# propagated and the port delays count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SG_SDC)
estimate_parasitics -placement
puts "repair: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Buffer the ports, so that each boundary wire of the top sees one known cell
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# Keep the port nets as buffered
# Without this, setup repair of the reset's recovery paths rebuilt its tree
# from the port and tied two flops' reset pins to the port net itself.
foreach port [all_inputs -no_clocks] {
    set_dont_touch [get_nets [get_name $port]]
}

# Repair slew and capacitance
# The tree builder moves the clock gates into the tree, away from the logic
# that drives their enables.
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Repair hold at the fast corner
# The margin covers the difference between these estimates and extracted wires.
# The boundary inputs edge_*_in come with a minimum delay of -0.1 ns, for the
# clock offset between neighbouring partitions, and are repaired here with the rest.
set hold_margin 0.15
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report slack at both corners
estimate_parasitics -placement
set summary [file join $report_dir repair_summary.rpt]
file delete $summary
tee -file $summary -append {report_design_area}
tee -file $summary -append {report_worst_slack -max}
tee -file $summary -append {report_tns -max}
tee -file $summary -append {report_worst_slack -min}
tee -file $summary -append {report_tns -min}
foreach corner {ss ff} {
    tee -file $summary -append "report_checks -path_delay min_max -corner $corner -format end -group_path_count 1"
    tee -file $summary -append "report_clock_latency -corner $corner -digits 3"
}
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 3 > [file join $report_dir repair_setup.rpt]
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 3 > [file join $report_dir repair_hold.rpt]
report_checks -path_delay min -corner ff -through [get_ports {edge_w_in* edge_e_in*}] -digits 3 > [file join $report_dir repair_edge_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir repair_electrical.rpt]

# Write the repaired partition
write_db [file join $level_dir repaired.odb]
puts "repair: done"
