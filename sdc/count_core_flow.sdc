# Counting core constraints, layout flow

set mode flow
source [file join [file dirname [info script]] count_core.sdc]

# Partition reset budget (the partition budgets, rst_n: between 1.0 ns and
# 8.0 ns after the partition's mean clock arrival at the 82.5 MHz grade). The
# partition views time the pin against the partition's clock pin, which leaves
# about 0.9 ns more on either side than the budget, and release 1.1's flow met
# the budget only by its buffering (1.127 ns and 7.951 ns in release 1.2). A
# rebuild against the gated partition of release 1.3 gave 0.860 ns at u_sg0,
# nearest the core reset synchroniser. So the flow bounds the release path
# from the synchroniser to each partition's rst_n on both sides. The top's
# tree lines each partition's mean clock arrival up with its own flops within
# about 0.2 ns, so the path takes at least 1.25 ns at ff and at most 7.6 ns at
# ss. The timer adds the view's hold time at the pin (0.68 ns at ff) to the
# lower bound and its setup time (-1.15 ns at ss) to the upper one, which gives
# the figures below.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_min_delay 0.6 -ignore_clock_latency -to [get_pins u_sg*/rst_n]
    set_max_delay 6.45 -ignore_clock_latency -to [get_pins u_sg*/rst_n]
}
