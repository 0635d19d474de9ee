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
except = ["_10354_", "_10355_", "rebuffer1714", "rebuffer1715"]
reason = "the ECO adds the saturated-increment logic and its buffers and moves no start cell; on the release 1.1 top rebuilt against the partition views of release 1.3 it removes _10355_ (a221o_1), the select of u_ring_node.shift_register[31] that took ring_sdi, which now comes from shift_register[32], and _10354_ (and2_1), rebuffer1714 (bufinv_8) and rebuffer1715 (inv_4), which fed only that select"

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
