# Counting core top-level sign-off, settings of both speed grades
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/count_core/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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
