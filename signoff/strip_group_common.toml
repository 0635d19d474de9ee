# Strip-group partition sign-off, settings of both speed grades
[files]
synth = "build/strip_group/synth.v"
def = "build/strip_group/final.def"
gds = "build/strip_group/final.gds"

# Partition port budgets that both speed grades share, from the specification's
# timing budget table
[[timing.port]]
name = "disc_hit*"
modes = ["func"]
input_ns = [0.0, 6.7]

# boundary compare: 2.0 ns in the sender, 0.5 ns of top wire; -0.1 ns early for the clock offset of DR-5
[[timing.port]]
name = "edge_*_in*"
modes = ["func"]
input_ns = [-0.1, 2.5]

# control inputs from top flops: 2.0 ns in the top, 4.0 ns of wire, 0.4 ns for repeaters
[[timing.port]]
name = "evt_ready"
modes = ["func"]
input_ns = [0.0, 6.4]

[[timing.port]]
name = "run"
modes = ["func"]
input_ns = [0.0, 6.4]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [1.0, 25.0]

# scan ports in functional mode, held to the shift-mode budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ring ports: 20 ns outside the core and 10 ns of top wire
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 30.0]
output_ns = [0.0, 30.0]

# every other port in shift mode: 10 ns outside the core and 15 ns of top wire
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"

# The top's SRAM, which the partition's bench and workload simulate
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Crossings between clk and ring_clk, as the specification's register ring section describes
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_acknowledge", "u_ring_node.config_request", "u_ring_node.status_acknowledge", "u_status_sync.status_request"]
reason = "level request and acknowledge of the configuration and status transfers, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ring_node.u_core_reset_sync.first_stage", "u_ring_node.u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "the core reset is synchronised into the ring side, so a core reset cancels a configuration request there"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ring_node.config_request", "u_ring_node.deferred", "u_ring_node.u_core_reset_sync.first_stage", "u_ring_node.u_core_reset_sync.second_stage"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchroniser, and the resets are held inactive while the chains shift"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.status_hold"]
to = ["u_ring_node.status_copy"]
reason = "held status word, loaded by the ring side on the rising synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_hold"]
to = ["u_config_sync.bin_map", "u_config_sync.channel_mask", "u_config_sync.window_length"]
reason = "held configuration word, loaded by the core side on the rising synchronised request"
