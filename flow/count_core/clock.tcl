# Top clock tree

define_corners ss ff
foreach library $::env(TOP_LIBS) {
  read_liberty -corner ss $library
}
foreach library $::env(TOP_LIBS_FAST) {
  read_liberty -corner ff $library
}
read_db $::env(TOP_DIR)/spares.odb
read_sdc -mode flow $::env(TOP_SDC)
source $::env(SETRC)
set_routing_layers -signal met1-met5 -clock met3-met5
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set reports $::env(TOP_DIR)/reports
source [file join [file dirname [info script]] clock_report.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_cell sky130_fd_sc_hd__clkbuf_16

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Find the blocks: partitions in strip order, by the inputs they take
set strip_order {}
set sram_rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "strip_group"} {
    set port_net [[$inst findITerm {disc_hit[0]}] getNet]
    foreach driver [$port_net getITerms] {
      if {[$driver isOutputSignal]} {
        set port_net [[[$driver getInst] findITerm A] getNet]
      }
    }
    regexp {^disc_hit\[(\d+)\]$} [[lindex [$port_net getBTerms] 0] getName] -> port_bit
    lappend strip_order [list $port_bit $inst]
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set sram_rows [[$inst getBBox] yMin] 1
  }
}
set partitions [lmap entry [lsort -integer -index 0 $strip_order] {lindex $entry 1}]
set partition_top [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
set south_row [lindex [lsort -integer [dict keys $sram_rows]] 0]

# Find the die centre, the clock port and the south channel
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set clock_port [$block findBTerm clk]
set port_y [expr {([[$clock_port getBBox] yMin] + [[$clock_port getBBox] yMax]) / 2}]
set channel_y [expr {($partition_top + $south_row) / 2}]
puts [format "clock: die centre (%.2f %.2f), clk enters at y %.2f, south channel at y %.2f um" \
  [microns $centre_x] [microns $centre_y] [microns $port_y] [microns $channel_y]]

# Build the trunk from the west edge along the middle band and down the spine
# to the die centre. Its clkbuf_16 cells stand at most 700 um apart: each then
# drives about 0.1 pF of upper metal, and its edge stays near 0.2 ns at the
# slow corner.
set longest_segment [expr {700 * $dbu}]
set start_x [$core xMin]
set run_east [expr {$centre_x - $start_x}]
set trunk_length [expr {$run_east + abs($port_y - $centre_y)}]
set segments [expr {int(ceil(double($trunk_length) / $longest_segment))}]
set net [[$clock_port getNet] getName]
set trunk {}
for {set index 0} {$index <= $segments} {incr index} {
  set along [expr {$trunk_length * $index / $segments}]
  if {$along <= $run_east} {
    set point [list [microns [expr {$start_x + $along}]] [microns $port_y]]
  } else {
    set down [expr {($along - $run_east) * ($centre_y < $port_y ? -1 : 1)}]
    set point [list [microns $centre_x] [microns [expr {$port_y + $down}]]]
  }
  set buffer [insert_buffer -net $net -buffer_cell $clock_cell -location $point \
    -buffer_name clock_trunk -net_name clock_trunk]
  set net [[output_net [sta::sta_to_db_inst $buffer]] getName]
  lappend trunk [sta::sta_to_db_inst $buffer]
}
set centre_net [[output_net [lindex $trunk end]] getName]
puts [format "clock: trunk of %.0f um in %d buffers, centre net %s" [microns $trunk_length] [llength $trunk] $centre_net]

# Hang the partition clock pins on one branch in the south channel: one buffer
# under the die centre for each half of the row, one between each pair of
# neighbours and one above each pin, so that neighbours share all but their
# last two or three cells. The last buffer keeps the edge at the pin sharp,
# since the partition's insertion delay grows with its slew.
proc pin_x {inst} {
  set box [[$inst findITerm clk] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set branch {}
set half [expr {[llength $partitions] / 2}]
set cell_width [[[ord::get_db] findMaster $clock_cell] getWidth]
set side -1
foreach group [list [lrange $partitions 0 [expr {$half - 1}]] [lrange $partitions $half end]] {
  set group_pins [lmap inst $group {get_pins [$inst getName]/clk}]
  set side_x [expr {$centre_x + $side * $cell_width}]
  lappend branch [sta::sta_to_db_inst [insert_buffer -load_pins $group_pins -buffer_cell $clock_cell \
    -location [list [microns $side_x] [microns $channel_y]] \
    -buffer_name clock_partition_side -net_name clock_partition_side]]
  set xs [lmap inst $group {pin_x $inst}]
  set group_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  lappend branch [sta::sta_to_db_inst [insert_buffer -load_pins $group_pins \
    -buffer_cell $clock_cell -location [list [microns $group_x] [microns $channel_y]] \
    -buffer_name clock_partition_pair -net_name clock_partition_pair]]
  set side 1
}
foreach inst $partitions {
  lappend branch [sta::sta_to_db_inst [insert_buffer -load_pins [list [get_pins [$inst getName]/clk]] \
    -buffer_cell $clock_cell -location [list [microns [pin_x $inst]] [microns $channel_y]] \
    -buffer_name clock_partition_pin -net_name clock_partition_pin]]
}
puts "clock: partition branch of [llength $branch] buffers"

# Legalise the hand-placed buffers and keep them, with their nets, out of the
# tree builder's and the repairs' reach. The centre net stays free: the tree
# starts there.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set kept_nets {}
foreach inst [concat $trunk $branch] {
  set_dont_touch [get_cells [$inst getName]]
  set inst_net [[output_net $inst] getName]
  if {$inst_net ne $centre_net} {
    lappend kept_nets $inst_net
  }
}
lappend kept_nets [[$clock_port getNet] getName]
set_dont_touch [get_nets $kept_nets]

# Route the trunk and the branch at double width and spacing on the clock layers
create_ndr -name clock_trunk -width {met3:met5 *2} -spacing {met3:met5 *2}
foreach net_name $kept_nets {
  assign_ndr -ndr clock_trunk -net $net_name
}

# Build the trees of clk below the centre and of ring_clk
# The tree builder balances the top's flops and SRAM clock pins against the
# partition branch, counting each partition's internal insertion delay from its
# timing view. The skew is bounded, since the builder otherwise spends it on
# the data paths: the 0.7 ns window holds the partitions' own 0.25 ns, the top's
# 0.35 ns and 0.1 ns for routing.
set max_skew 0.35
set skew_bound {}
if {[info exists ::env(LAYOUT_SKEW_OPTION)]} {
  set skew_bound [list $::env(LAYOUT_SKEW_OPTION) $max_skew]
}
clock_tree_synthesis -root_buf $clock_cell \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  {*}$skew_bound
report_cts -out_file $reports/clock_cts.rpt
detailed_placement
puts "clock: trees built"

# Time with the tree: the port budgets follow the mean clock arrival
# The shift mode is timed beside the flow's constraints, since it times the
# reset inputs, which the flow's leave without a hold check.
set ::clock_tree_built 1
read_sdc -mode flow $::env(TOP_SDC)
read_sdc -mode shift $::env(TOP_SDC_SHIFT)
define_scene shift_ss -mode shift -liberty $::env(TOP_LIBS)
define_scene shift_ff -mode shift -liberty $::env(TOP_LIBS_FAST)
set_mode flow
estimate_parasitics -placement
report_clock_arrivals $reports/clock_arrivals_built.rpt $partitions

# Repair slew and load, then setup, then hold with a margin for the routed wires
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
set hold_margin 0.15
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
puts "clock: repaired"

# Report the tree and the timing at both corners
estimate_parasitics -placement
report_clock_arrivals $reports/clock_arrivals.rpt $partitions
set summary $reports/clock_slack.rpt
file delete $summary
foreach corner {ss ff} {
  tee -file $summary -append "report_clock_latency -corner $corner -digits 3"
}
tee -file $summary -append {report_tns -max -digits 3}
tee -file $summary -append {report_tns -min -digits 3}
foreach scene {ss ff shift_ss shift_ff} {
  tee -file $summary -append "report_checks -path_delay min_max -scene $scene -format slack_only -digits 3"
}
tee -file $summary -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -scene ss -group_path_count 10 -format end > $reports/clock_setup_ends.rpt
report_checks -path_delay min -scene ff -group_path_count 10 -format end > $reports/clock_hold_ends.rpt
tee -file $reports/clock_area.rpt {report_design_area}

write_db $::env(TOP_DIR)/clock.odb
puts "clock: wrote $::env(TOP_DIR)/clock.odb"
