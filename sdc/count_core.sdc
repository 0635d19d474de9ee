# Counting core constraints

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

# Variation on the SRAMs, whose only view is typical at 25 C
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_name]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_name]

# Test mode
# Case analysis: scan_mode is static, 0 outside scan test and 1 in it.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_mode]
# Case analysis: scan_en is held at 0 in functional operation. The flow leaves it
# free so that the shift paths get hold repair.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The front-end latches drive the discriminator inputs, a buf_4 every other input.
# The serializer and its wire load the readout port with 20 fF, the rest see 10 fF.
# Timing views are written with without_drivers set, as a model must not
# count the driver into its arcs.
if {![info exists without_drivers]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports disc_hit*]
    set other_inputs {}
    foreach port [all_inputs] {
        if {![string match disc_hit* [get_name $port]]} {
            lappend other_inputs $port
        }
    }
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $other_inputs
}
set_load 0.020 [get_ports {rd_data* rd_valid rd_last}]
set_load 0.010 [get_ports {scan_out* ring_sdo}]

# Slew limit
# The SRAM view limits its address and mask pins to 0.04 ns, which no cell meets,
# so the flow reads a copy of the view without that limit. The whole top is held
# instead to the view's default limit of 0.5 ns.
set_max_transition 0.5 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Ring interface
set ring_inputs [get_ports {ring_sdi ring_shift ring_upd}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 20.0 [get_ports ring_sdo]
set_output_delay {*}$ring -min 0.0 [get_ports ring_sdo]

# Scan chain ports: chains 0 to 6 shift on clk, chain 7 on ring_clk
# The tester holds them still in functional operation, where they are given a
# bound of 4.0 ns so that no path is left unconstrained. The partitions' views
# carry their scan input arcs with scan_en free, so the shift budget of 10 ns
# would time a path here that functional operation never uses.
set scan_delay [expr {$mode eq "shift" ? 10.0 : 4.0}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $scan_delay $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $scan_delay $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max $scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max $scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

if {$mode eq "shift"} {
    # Shift mode: every other port 10 ns outside, a quarter of the shift period.
    # The reset synchronisers are bypassed, so both resets are timed inputs.
    set core_inputs [get_ports {disc_hit* view_trig rd_ready rst_n scan_en}]
    set_input_delay {*}$core -max 10.0 $core_inputs
    set_input_delay {*}$core -min 0.0 $core_inputs
    set core_outputs [get_ports {rd_data* rd_valid rd_last}]
    set_output_delay {*}$core -max 10.0 $core_outputs
    set_output_delay {*}$core -min 0.0 $core_outputs
    set_input_delay {*}$ring -max 20.0 [get_ports ring_rst_n]
    set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]
} else {
    # Discriminator inputs
    set_input_delay {*}$core -max 4.7 [get_ports disc_hit*]
    set_input_delay {*}$core -min 0.0 [get_ports disc_hit*]

    # View trigger
    set_input_delay {*}$core -max 7.3 [get_ports view_trig]
    set_input_delay {*}$core -min 0.0 [get_ports view_trig]

    # Readout port to the serializer
    set_input_delay {*}$core -max 6.0 [get_ports rd_ready]
    set_input_delay {*}$core -min 0.0 [get_ports rd_ready]
    set readout_outputs [get_ports {rd_data* rd_valid rd_last}]
    set_output_delay {*}$core -max 6.0 $readout_outputs
    set_output_delay {*}$core -min 0.0 $readout_outputs

    # Scan enable in the flow, as at the partitions
    if {$mode eq "flow"} {
        set_input_delay {*}$core -max 6.4 [get_ports scan_en]
        set_input_delay {*}$core -min 0.0 [get_ports scan_en]
    }

    # Exception: the resets are asserted asynchronously and reach only their
    # two-flop synchronisers, which time the release. The assertion is bounded by
    # one clk period for rst_n and by the ring ports' 20 ns for ring_rst_n.
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports ring_rst_n]
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# SRAM setup margin
# Exception: paths into and out of the SRAMs keep 1.0 ns of setup slack beyond the
# uncertainty and the 10% derate, because the macro's only view is typical. Paths
# into its inputs get one period less 1.0 ns. dout1 is valid after the falling
# edge, so the read path from it to the read data registers gets half a period
# less 1.0 ns. The bound names those registers, because an antenna diode on a
# dout1 wire would otherwise end a path with no capture clock.
set sram_cells [get_cells -hierarchical -filter "ref_name == $sram_name"]
set sram_inputs {}
foreach pin [get_pins -of_objects $sram_cells -filter "direction == input"] {
    if {![string match */clk? [get_full_name $pin]]} {
        lappend sram_inputs $pin
    }
}
set sram_reads {}
foreach pin [get_pins -of_objects $sram_cells -filter "direction == output"] {
    if {[string match */dout1* [get_full_name $pin]]} {
        lappend sram_reads $pin
    }
}
set_max_delay [expr {$clk_period - 1.0}] -to $sram_inputs
set_max_delay [expr {$clk_period / 2 - 1.0}] -through $sram_reads -to [all_registers -data_pins]

# Clock domain crossings
# Exception: paths between clk and ring_clk pass only through two-flop
# synchronisers or held words that are loaded two synchronised edges after their
# request. Their setup is bounded by one clk period, the shorter of the two, which
# is less than that delay, and their hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
