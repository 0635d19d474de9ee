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
# ss. The timer adds the view's hold time at the pin to the lower bound and
# takes its setup time off the upper one. The views of release 1.4 give a hold
# time of 0.860 to 0.867 ns at ff and a setup time of 0.428 to 0.704 ns at ss
# over the four partitions (report_checks to u_sg*/rst_n on the rebuilt top),
# so the bounds below keep every partition's path within 1.25 and 7.6 ns.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_min_delay 0.4 -ignore_clock_latency -to [get_pins u_sg*/rst_n]
    set_max_delay 8.0 -ignore_clock_latency -to [get_pins u_sg*/rst_n]
}
