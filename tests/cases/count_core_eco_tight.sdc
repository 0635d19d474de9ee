# Counting core constraints, functional mode with tightened clock margins

set mode func
source [file join [file dirname [info script]] .. .. sdc count_core.sdc]

# Tighten the core clock's margins
# Setup loses 1.2 ns and hold 0.1 ns against the functional constraints, so
# that some dozens of top-level paths fail each check: setup mostly into the
# SRAMs' data inputs, hold from the discriminator ports into the partitions.
set_clock_uncertainty -setup 1.6 [get_clocks clk]
set_clock_uncertainty -hold 0.15 [get_clocks clk]
