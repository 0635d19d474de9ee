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
except = ["_09210_", "_10308_", "rebuffer1721", "rebuffer1722"]
reason = "the ECO adds the saturated-increment logic and its buffers and moves no start cell; on the release 1.1 top rebuilt against the partition views of release 1.4 it removes _10308_ (a221o_1), the select of u_ring_node.shift_register[31] that took ring_sdi, which now comes from shift_register[32], and _09210_ (nor2b_1), rebuffer1721 and rebuffer1722 (clkinv_4), which fed only that select"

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
