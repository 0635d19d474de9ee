# Counting core top-level sign-off after the saturated-increment ECO, 82.5 MHz grade
include = ["signoff/count_core_82mhz.limits.toml", "signoff/count_core.sources.toml", "signoff/count_core_common.toml", "signoff/count_core_eco_common.toml"]
design = "designs/count_core_eco_82mhz.json"
patience = 4

[[mode]]
name = "func"
sdc = ["sdc/count_core_func.sdc"]
vars = { func_period = "12.121" }

[[mode]]
name = "shift"
sdc = ["sdc/count_core_shift.sdc"]
vars = { func_period = "12.121" }

# The partition as its sign-off of this grade judged it
[[macro]]
name = "strip_group"
lef = "build/strip_group/views/strip_group.lef"
gds = "build/strip_group/final.gds"
lib = { slow = "build/strip_group/views/strip_group_ss_100C_1v60.lib", typical = "build/strip_group/views/strip_group_tt_025C_1v80.lib", fast = "build/strip_group/views/strip_group_ff_n40C_1v95.lib" }
report = "build/signoff/strip_group_82mhz/report.json"

# Power recovery of release 1.3 (specification, "Power recovery in the
# partition"): release 1.2's core power less four times the partition's saving, at the sign-off workload
[[goal]]
figure = "power_mw"
max = 152.9
