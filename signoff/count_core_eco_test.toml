# Counting core top-level sign-off, ECO test
include = ["signoff/count_core.limits.toml", "signoff/count_core.sources.toml"]
design = "designs/count_core.json"
patience = 4

# The top after make eco_test-count_core: the ECO stage run under tightened
# clock margins on a copy of the final top
[files]
synth = "build/count_core/synth.v"
def = "build/eco_top/count_core/eco.def"
gds = "build/eco_top/count_core/eco.gds"

[frozen]
start = "build/eco_top/count_core/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "an ECO on the routed top may only size cells and add or remove buffers and inverter pairs; it moves new, resized and repaired cells, so the placement is not kept, and the partitions and SRAMs are compared on their own by the ECO test"

[[mode]]
name = "func"
sdc = ["sdc/count_core_func.sdc"]
vars = { func_period = "13.333" }

[[mode]]
name = "shift"
sdc = ["sdc/count_core_shift.sdc"]
vars = { func_period = "13.333" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/count_core/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "strip_group"
lef = "build/strip_group/views/strip_group.lef"
gds = "build/strip_group/final.gds"
lib = { slow = "build/strip_group/views/strip_group_ss_100C_1v60.lib", typical = "build/strip_group/views/strip_group_tt_025C_1v80.lib", fast = "build/strip_group/views/strip_group_ff_n40C_1v95.lib" }

# Scan ports in functional mode, where the tester holds them still
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The SRAM address and mask pins' 0.04 ns slew limit, which no cell of the kit meets
[[timing.macro_pin]]
name = ["u_bank_*.u_sram.u_macro/addr0*", "u_bank_*.u_sram.u_macro/addr1*", "u_bank_*.u_sram.u_macro/wmask0*"]
reason = "the macro's Liberty limits these pins to 0.04 ns of slew, below what any sky130hd cell drives; the constraints hold them to 0.5 ns, the view's own default limit"

[[inserted]]
hold = { scan_en = 0, "u_sg*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement; the RTL ties the partitions' scan inputs to 0, and the layout joins them to the chains"

# Crossings between clk and ring_clk, as the specification's register ring and reset sections describe
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.status_acknowledge", "u_status_hold.status_request"]
reason = "level request and acknowledge of the top node's status transfer, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.first_stage", "u_ring_reset.second_stage"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously and released through its two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["u_core_reset.second_stage"]
to = ["u_sg*.rst_n"]
reason = "the synchronised core reset enters each partition, whose own reset synchroniser takes it into ring_clk; the partition's sign-off checks that structure"

[[crossing]]
scheme = "qualified"
from = ["u_status_hold.status_hold"]
to = ["u_ring_node.status_copy"]
reason = "held status word, loaded by the ring side on the rising synchronised request"
