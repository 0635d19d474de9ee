# Counting core top level: targets from the requirements (sections 2 and 4)
kind = "block"
kit = "sky130hd"
# planned own cells of the top, doubled as a ceiling (estimate 12,000)
cells = 24000

[limits]
# 3% per rail in all, shared: 2% for the top grid, 1% inside a partition
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
# each SRAM is taken at 4 mW, added to its own Liberty power
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# Clocks: core 75 MHz in func, 25 MHz scan shift; ring 20 MHz in both modes
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Ports in func mode
[[timing.port]]
name = "disc_hit*"
modes = ["func"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = "view_trig"
modes = ["func"]
input_ns = [0.0, 7.3]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Ring ports in both modes, against ring_clk
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every port in shift mode: a quarter of the 40 ns shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads in both modes: the front-end latches drive the
# discriminator inputs, every other input (clocks too) sees a buf_4
[[timing.port]]
name = "disc_hit*"
driver = "sky130_fd_sc_hd__buf_2"

# the serializer's input and its wire
[[timing.port]]
name = "rd_*"
load_ff = 20.0

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Throughput, latency and loss, from the testbench's FIGURE lines
[[goal]]
figure = "bench_incr_per_cycle"
min = 4.0

[[goal]]
figure = "bench_incr_latency_max"
max = 5

[[goal]]
figure = "bench_lost_counts"
max = 0

[[goal]]
figure = "bench_full_load_views"
min = 20

[[goal]]
figure = "bench_readout_cycles"
max = 1536

# Outline from the partitions at 50% and the stack: 3142.72 x 1895.84 um at RTL
# freeze; with the gated partitions at most 268 rows tall, the SRAM rows'
# routing-grid step gives 3142.72 x 1972.00 um
[[goal]]
figure = "die_area_um2"
max = 6200000
