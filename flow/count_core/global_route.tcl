# Top global route

define_corners ss ff
foreach library $::env(TOP_LIBS) {
  read_liberty -corner ss $library
}
foreach library $::env(TOP_LIBS_FAST) {
  read_liberty -corner ff $library
}
read_db $::env(TOP_DIR)/clock.odb
source $::env(SETRC)
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# Time the flow's constraints and the shift mode, which times the reset inputs
set ::clock_tree_built 1
read_sdc -mode flow $::env(TOP_SDC)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
define_scene shift_ss -mode shift -liberty $::env(TOP_LIBS)
define_scene shift_ff -mode shift -liberty $::env(TOP_LIBS_FAST)
set_mode flow
set reports $::env(TOP_DIR)/reports
set_routing_layers -signal met1-met5 -clock met3-met5

# Keep room on the lower layers for pin access
# The cells' pins and the rails crowd met1 and met2, and met4 and met5 also
# carry the supply straps.
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.1

# Keep signal wires on met5 off the SRAMs of the outer columns
# Their outer edge lies on the core edge, with no row beyond it for a diode.
# A wire that crosses such a macro on met5 and drops to a pin on that edge
# brings a via4 to the pin that no diode protects, and one via4 cut already
# passes the ratio for the gate area of an SRAM input.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || [$master getName] eq "strip_group"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]} {
    continue
  }
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  set_global_routing_region_adjustment $region -layer met5 -adjustment 1.0
  puts "global route: no signal wires on met5 over [$inst getName]"
}

# Route
puts "global route: routing"
global_route -verbose -congestion_report_file $reports/global_route_congestion.rpt
estimate_parasitics -global_routing
puts "global route: slack on the routes before repair"
report_checks -path_delay min_max -scene ss -format slack_only -digits 3
report_checks -path_delay min -scene ff -format slack_only -digits 3
report_checks -path_delay min -scene shift_ff -format slack_only -digits 3

# Repair on the routed wires, then route the changed nets again
# Setup is aimed 0.3 ns beyond the limit: on the bank's write data path the
# extracted detailed routes read up to 0.5 ns slower than the global routes
# (bank a1's din0, +0.495 ns here and -0.002 ns after routing, in the first
# build on the partition with spare cells).
# Slews keep 40% of their limit in hand for the antenna diodes added below and
# the detailed routes. With 20% an SRAM address pin reached its 0.5 ns limit
# at ss after routing.
global_route -start_incremental
repair_design -slew_margin 40
set setup_margin 0.3
repair_timing -setup -setup_margin $setup_margin
set hold_margin 0.15
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repaired.rpt
puts "global route: repaired"

# Repair antennas with diodes, 30% under the rules' ratios
# The margin covers the wire that detailed routing adds to the global routes.
# The SRAM and partition inputs count with the gate areas of the run-time views.
estimate_parasitics -global_routing
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose
set antennas [check_antennas -report_file $reports/global_route_antennas.rpt]
puts "global route: $antennas antenna violations left"

# Report slack, limits and congestion at both corners
estimate_parasitics -global_routing
set summary $reports/global_route_summary.rpt
file delete $summary
tee -file $summary -append {report_design_area}
tee -file $summary -append {report_tns -max -digits 3}
tee -file $summary -append {report_tns -min -digits 3}
foreach scene {ss ff shift_ss shift_ff} {
  tee -file $summary -append "report_checks -path_delay min_max -scene $scene -format slack_only -digits 3"
}
foreach corner {ss ff} {
  tee -file $summary -append "report_clock_latency -corner $corner -digits 3"
}
report_checks -path_delay max -scene ss -group_path_count 10 -format end -digits 3 > $reports/global_route_setup_ends.rpt
report_checks -path_delay max -scene ss -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/global_route_setup.rpt
report_checks -path_delay min -scene ff -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/global_route_hold.rpt
report_checks -path_delay min -scene shift_ff -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/global_route_shift_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt

write_db $::env(TOP_DIR)/global_route.odb
puts "global route: wrote $::env(TOP_DIR)/global_route.odb"
