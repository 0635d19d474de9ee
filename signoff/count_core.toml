# Counting core top-level sign-off, 75 MHz grade
include = ["signoff/count_core.limits.toml", "signoff/count_core.sources.toml", "signoff/count_core_common.toml"]
design = "designs/count_core.json"
patience = 4

[files]
synth = "build/count_core/synth.v"
def = "build/count_core/final.def"
gds = "build/count_core/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/count_core_func.sdc"]
vars = { func_period = "13.333" }

[[mode]]
name = "shift"
sdc = ["sdc/count_core_shift.sdc"]
vars = { func_period = "13.333" }

# The partition as its sign-off of this grade judged it
[[macro]]
name = "strip_group"
lef = "build/strip_group/views/strip_group.lef"
gds = "build/strip_group/final.gds"
lib = { slow = "build/strip_group/views/strip_group_ss_100C_1v60.lib", typical = "build/strip_group/views/strip_group_tt_025C_1v80.lib", fast = "build/strip_group/views/strip_group_ff_n40C_1v95.lib" }
report = "build/signoff/strip_group/report.json"
