# Strip-group partition, 82.5 MHz speed grade: the targets of the 75 MHz grade
# (requirements sections 2 and 4) with the core clock at 12.121 ns in func, in the same outline.
kind = "block"
kit = "sky130hd"
# planned cells of one partition, doubled as a ceiling (estimate 16,000)
cells = 32000

[limits]
# 3% per rail in all, shared: 1% inside a partition, 2% for the top grid
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# Clocks: core 82.5 MHz in func, 25 MHz scan shift; ring 20 MHz in both modes
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.121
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

# Outline that 50% utilisation gives: 760.38 x 674.56 um at RTL freeze; with
# the clock gates of release 1.3, 760.38 um wide and at most 268 rows
# (739.84 um) tall, no smaller than release 1.0's
[[goal]]
figure = "die_area_um2"
min = 507800
max = 563000
