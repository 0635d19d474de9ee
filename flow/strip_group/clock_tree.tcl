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

# Give each large gated group its leaf buffers
# A channel's 38 clock pins (about 68 fF before wire) need three sdlclkp_4 at
# the 150 ps slew limit, and the tree builder copied the gates for that load.
# The channel, capture and queue state gates are instead one small gate each,
# driving clkbuf_16 leaf buffers among their flops. One buffer on 38 flops
# drove 110 to 150 fF and gave 163 ps at tt, so each buffer takes at most 20
# flops, split along the longer side of the group. The builder counts the time
# behind the design's own gates and buffers when it balances the tree, so it
# takes these gates in a stage higher than the other leaves.
set leaf_gates [get_cells {g_channel_gate[*].u_gate.u_cell u_capture.g_strip[*].u_gate.u_cell
    g_strip[*].u_queue.u_state_gate.u_cell}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_nets {}
set leaf_count 0
foreach gate $leaf_gates {
    set gated_net [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
    lappend leaf_nets [get_full_name $gated_net]
    set sinks {}
    set xs {}
    set ys {}
    foreach pin [get_pins -of_objects $gated_net -filter "direction == input"] {
        set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend sinks [list [get_full_name $pin] $x $y]
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sinks [lsort -real -index $axis $sinks]
    set buffers [expr {int(ceil([llength $sinks] / 20.0))}]
    set size [expr {int(ceil([llength $sinks] / double($buffers)))}]
    regsub -all {[^A-Za-z0-9]+} [string map {.u_cell {}} [get_full_name $gate]] _ base
    for {set start 0} {$start < [llength $sinks]} {incr start $size} {
        set part [lrange $sinks $start [expr {$start + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [lmap sink $part {lindex $sink 0}] \
            -location [list $x $y] -buffer_name ${base}_leaf -net_name ${base}_leaf]
        lappend leaf_nets [[[$buffer findITerm X] getNet] getName]
        incr leaf_count
    }
}
puts "clock tree: $leaf_count leaf buffers under [llength $leaf_gates] gates"

# Build the trees of clk and ring_clk from inverters
# A buffer is two stages, and a tree of buffers came out about 0.3 ns later at
# the slow corner. The leaf nets behind the gates are left as they are.
# The builder sizes the gates by their load. The four gates of release 1.0
# (configuration, status, ring hold and ring status) keep their single cells
# and their subtrees.
# The skew is not bounded here. With a bound of 0.15 ns or less the builder
# balanced ring_clk, the ring gates' leaves and clk into one window and raised
# clk's latest leaf at ss from 2.137 to 2.418 ns, over the limit of the clock
# leaves report, which holds the insertion and spread of gated and free leaves
# after this stage instead.
# The builder evens out the small gates' leaves behind a cluster buffer. Left
# to itself it took clkbuf_16 for those, 48 of them; clkbuf_8 took 1,700 um2
# less after repair and 0.11 ns off the latest leaf at ss, and clkbuf_4 left a
# spread of 0.43 ns.
set_dont_touch [get_cells {u_config_sync.u_config_gate.u_cell u_status_sync.u_status_gate.u_cell
    u_ring_node.u_hold_gate.u_cell u_ring_node.u_status_gate.u_cell}]
set_cts_config -skip_nets $leaf_nets
puts "clock tree: building"
# With clkinv_8 and clkinv_16 alone the builder can fail to reach the root of
# the clk tree (CTS-0900, on the placement of the 1.6 netlist); clkinv_4 gives
# it the smaller stage that it needs.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16} \
    -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8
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
