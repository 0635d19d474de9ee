# Strip-group partition sign-off, 75 MHz grade
include = ["signoff/strip_group.limits.toml", "signoff/strip_group.sources.toml", "signoff/strip_group_common.toml"]
design = "designs/strip_group.json"
patience = 3

[[mode]]
name = "func"
sdc = ["sdc/strip_group_func.sdc"]
vars = { func_period = "13.333" }

[[mode]]
name = "shift"
sdc = ["sdc/strip_group_shift.sdc"]
vars = { func_period = "13.333" }

# Outputs to the top: 2.0 ns in the partition after the setup uncertainty
[[timing.port]]
name = "edge_*_out*"
modes = ["func"]
output_ns = [0.0, 10.9]

[[timing.port]]
name = "evt_valid"
modes = ["func"]
output_ns = [0.0, 10.9]

[[timing.port]]
name = "evt_data*"
modes = ["func"]
output_ns = [0.0, 10.9]

# core reset release: 2.0 ns in the top's synchroniser, 6.4 ns for its net across the die
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [1.0, 8.4]

# Power recovery of release 1.3 (specification, "Power recovery in the
# partition"): release 1.2's partition power less 40%, at the sign-off workload
[[goal]]
figure = "power_mw"
max = 14.7
