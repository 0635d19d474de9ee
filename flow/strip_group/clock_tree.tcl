# Strip group clock tree

set level_dir $::env(SG_DIR)
set report_dir [file join $level_dir reports]
file mkdir $report_dir

# Read the placed partition at the slow and fast corners
define_corners ss ff
read_liberty -corner ss $::env(LIB_SLOW)
read_liberty -corner ff $::env(LIB_FAST)
read_db [file join $level_dir placed.odb]
read_sdc $::env(SG_SDC)
source $::env(SETRC)
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# Route clocks on met3 and met4
set_routing_layers -signal met1-met4 -clock met3-met4
set_wire_rc -clock -layer met3

# Build the trees of clk and ring_clk from inverters
# A buffer is two stages, and a tree of buffers came out about 0.3 ns later at
# the slow corner. The gated partition's trunk drives some 800 gate copies,
# and clkinv_4 stages in it left edges of 0.25 to 0.3 ns at ss: without them
# the latest leaf came 63 ps earlier (2.197 against 2.260 ns at ss).
# The tree builder copies a clock gate where its flops need more than one gate
# can drive within the slew limit, so that each copy drives its flops directly
# in the place of a free branch's leaf inverter pair. The four gates of
# release 1.0 (configuration, status, ring hold and ring status) keep their
# single cells and their subtrees: copied, the configuration gate's leaves came
# last in the tree.
# The skew is not bounded here. With a bound of 0.15 ns or less the builder
# balanced ring_clk, the ring gates' leaves and clk into one window and raised
# clk's latest leaf at ss from 2.137 to 2.418 ns, over the limit of the clock
# leaves report, which holds the insertion and spread of gated and free leaves
# after this stage instead.
set_dont_touch [get_cells {u_config_sync.u_config_gate.u_cell u_status_sync.u_status_gate.u_cell
    u_ring_node.u_hold_gate.u_cell u_ring_node.u_status_gate.u_cell}]
puts "clock tree: building, gates copied where their loads need it"
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16} \
    -clone_clock_gates
report_cts -out_file [file join $report_dir clock_tree_cts.rpt]

# Legalise the tree's cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# Report insertion and skew at both corners
estimate_parasitics -placement
set summary [file join $report_dir clock_tree_summary.rpt]
file delete $summary
foreach corner {ss ff} {
    puts "clock tree: corner $corner"
    tee -file $summary -append "report_clock_latency -corner $corner -digits 3"
    tee -file $summary -append "report_clock_skew -corner $corner -digits 3"
}
tee -file $summary -append {report_worst_slack -max}
tee -file $summary -append {report_worst_slack -min}

# Write the tree
write_db [file join $level_dir clock_tree.odb]
puts "clock tree: done"
