# Strip group constraints

# Core clock
# The speed grade sets the functional period: 12.121 ns at 82.5 MHz, for which
# the layout is built, or 13.333 ns at 75 MHz. Sign-off sets func_period for
# each grade, and the make files pass FUNC_PERIOD to the other tools.
if {![info exists func_period]} {
    set func_period [expr {[info exists ::env(FUNC_PERIOD)] ? $::env(FUNC_PERIOD) : 12.121}]
}
if {$func_period ni {12.121 13.333}} {
    error "no speed grade with a period of $func_period ns"
}
set clk_period [dict get [list func $func_period flow $func_period shift 40.0] $mode]
create_clock -name clk -period $clk_period [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Clock margins
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Variation on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# Case analysis: scan_mode is static, 0 outside scan test and 1 in it.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_mode]
# Case analysis: scan_en is held at 0 in functional operation. The flow leaves it
# free so that the shift paths get hold repair.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Every input is driven by a port buffer of the top, every output sees 10 fF.
# Timing views are written with without_drivers set, as a model must not
# count the driver into its arcs.
if {![info exists without_drivers]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Ring interface
# The top's ring ports get 20 ns outside the core. Another 10 ns go to the
# top's wire, which reaches the last partition through up to 5 ns of repeaters
# at ss.
set ring_inputs [get_ports {ring_sdi ring_shift ring_upd ring_rst_n}]
set_input_delay {*}$ring -max 30.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 30.0 [get_ports ring_sdo]
set_output_delay {*}$ring -min 0.0 [get_ports ring_sdo]

# Scan chain ports: chain 0 shifts on clk, chain 1 on ring_clk
# In shift mode they get the shift budget below, in functional mode, where the
# tester holds them still, 10 ns.
set scan_budget [dict get {func 10.0 flow 10.0 shift 25.0} $mode]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring -max $scan_budget [get_ports {scan_in[1]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max $scan_budget [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[1]}]

if {$mode eq "shift"} {
    # Shift mode: every other port 10 ns outside the core, a quarter of the
    # shift period, and 15 ns of top wire. The reset and scan enable reach all
    # four partitions through up to 10 ns of repeaters at ss.
    set core_inputs [get_ports {disc_hit* edge_w_in* edge_e_in* evt_ready run scan_en}]
    set_input_delay {*}$core -max 25.0 $core_inputs
    set_input_delay {*}$core -min 0.0 $core_inputs

    # The reset passes the bypassed synchroniser and the same buffered net as
    # in functional mode, so it keeps the functional minimum of 1.0 ns.
    set_input_delay {*}$core -max 25.0 [get_ports rst_n]
    set_input_delay {*}$core -min 1.0 [get_ports rst_n]
    set core_outputs [get_ports {edge_w_out* edge_e_out* evt_valid evt_data*}]
    set_output_delay {*}$core -max 25.0 $core_outputs
    set_output_delay {*}$core -min 0.0 $core_outputs
} else {
    # Discriminator inputs: 4.7 ns outside the top and 2.0 ns in the top. The top
    # gives each input a buffer or, where the partition's hold needs it, a delay
    # cell of up to 1.2 ns at ss, and the top's reference register can lie up to
    # 0.3 ns after the partition's.
    set_input_delay {*}$core -max 6.7 [get_ports disc_hit*]
    set_input_delay {*}$core -min 0.0 [get_ports disc_hit*]

    # Boundary compare, inputs: 2.0 ns in the neighbour and 0.5 ns of top wire.
    # The minimum of -0.1 ns allows 0.3 ns of clock offset between two partitions
    # against a 0.4 ns shortest path at the fast corner, and this side repairs it.
    set edge_inputs [get_ports {edge_w_in* edge_e_in*}]
    set_input_delay {*}$core -max 2.5 $edge_inputs
    set_input_delay {*}$core -min -0.1 $edge_inputs

    # Budgets that follow the speed grade: the sending side keeps 2.0 ns at
    # either period, and the reset release keeps the top's synchroniser and net
    set grade_budget [dict get {
        13.333 {edge_out 10.9 event_out 10.9 reset_in 8.4}
        12.121 {edge_out 9.7 event_out 9.7 reset_in 8.0}
    } $func_period]

    # Boundary compare, outputs: 0.5 ns of top wire and the rest in the
    # neighbour, which leaves 2.0 ns here after the setup uncertainty
    set edge_outputs [get_ports {edge_w_out* edge_e_out*}]
    set_output_delay {*}$core -max [dict get $grade_budget edge_out] $edge_outputs
    set_output_delay {*}$core -min 0.0 $edge_outputs

    # Event port: 4.0 ns of top wire and the rest to the queue head, which
    # leaves 2.0 ns here after the setup uncertainty
    set event_outputs [get_ports {evt_valid evt_data*}]
    set_output_delay {*}$core -max [dict get $grade_budget event_out] $event_outputs
    set_output_delay {*}$core -min 0.0 $event_outputs

    # Controls from top flops: 2.0 ns in the top and 4.0 ns of top wire, with
    # 0.4 ns held back for the top's repeaters on that wire
    set control_inputs [get_ports {evt_ready run}]
    if {$mode eq "flow"} {
        lappend control_inputs [get_ports scan_en]
    }
    set_input_delay {*}$core -max 6.4 $control_inputs
    set_input_delay {*}$core -min 0.0 $control_inputs

    # Core reset release: 2.0 ns in the top's synchroniser and the buffered net
    # that also reaches every top flop across the die (6.4 ns at 75 MHz, 6.0 ns
    # at 82.5 MHz). Its earliest arrival at ff lies over 2 ns after the clock, so
    # a minimum of 1.0 ns spares the partition a hold delay on the pin.
    set_input_delay {*}$core -max [dict get $grade_budget reset_in] [get_ports rst_n]
    set_input_delay {*}$core -min 1.0 [get_ports rst_n]
}

# Clock domain crossings
# Exception: paths between clk and ring_clk pass only through two-flop
# synchronisers or held words that are loaded two synchronised edges after their
# request. Their setup is bounded by one clk period, the shorter of the two, which
# is less than that delay, and their hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
