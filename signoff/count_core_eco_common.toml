# Counting core top-level sign-off after the saturated-increment ECO, settings of both speed grades

# The patched copy's netlist, and the ECO's layout
[files]
synth = "build/eco/synth.v"
def = "build/count_core_eco/final.def"
gds = "build/count_core_eco/final.gds"

# The ECO starts from the routed release 1.1 top that make rebuilds from rtl/
[frozen]
start = "build/count_core/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_10322_", "_10323_", "input1669", "rebuffer7748", "rebuffer7749", "rebuffer7750", "rebuffer7751"]
reason = "the ECO adds the saturated-increment logic, its buffers and leaf buffers, moves no start cell and keeps every spare; on the release 1.1 top rebuilt with release 1.6's status crossing and reset branch it removes _10323_ (a221o_1), the next-state select of u_ring_node.shift_register[31] that took ring_sdi, which now comes from shift_register[32]; _10322_ (and2_0), the hold term that fed only that select; and the port buffer input1669 (clkbuf_1) of ring_sdi with the four repair buffers rebuffer7748 to rebuffer7751 (buf_4) behind it, which fed only that select, since the ECO's shift_register[47] takes ring_sdi through a tap buffer of its own"

# Cells added: within twice the estimate of 600 (the specification, functional ECO)
[[goal]]
figure = "cells_added"
max = 1200

# The bench's saturated-increment figure: four lanes lose two increments
# each at the end of a view, as the model gives
[[goal]]
figure = "bench_saturated_increments"
min = 8
max = 8
