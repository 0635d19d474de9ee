=============================
Release run of release 1.2
=============================

``make signoff SIGNOFF_FLAGS="--release -j 10"`` ran in a fresh clone of
commit 8bb83ac with an empty build folder, beside the locked limits. It
rebuilt the partition and the release 1.1 top from the RTL to GDS, applied
the patch and ran the ECO stages on the routed top, wrote the hand-off views
of the ECO's top, signed off the partition and the ECO's top under the
configuration of each grade with the release bars, and ran the project's own
checks. Its closing lines::

    layout-count_core_eco: PASS (153 s)
    signoff-strip_group-75mhz: PASS, SIGNOFF PASS strip_group: 29 passed
    signoff-count_core_eco-75mhz: PASS, SIGNOFF PASS count_core_eco: 32 passed
    signoff-strip_group-82mhz: PASS, SIGNOFF PASS strip_group_82mhz: 29 passed
    signoff-count_core_eco-82mhz: PASS, SIGNOFF PASS count_core_eco_82mhz: 32 passed
    check-count_core_eco: PASS (1 s)
    flat-timing-75mhz: PASS (10 s)
    flat-timing-82mhz: PASS (10 s)
    signoff: PASS, 22 steps

``lock`` and ``record`` passed in all four sign-off runs, and ``frozen``,
``levels`` and ``goals`` at the ECO's top. The rebuilt final DEFs of the
partition, the release 1.1 top and the ECO's top were byte for byte those of
the work tree's runs of record 15, and the ECO's GDS differed only in its
date records. The ECO's top gave setup +1.807 ns at 75 MHz and +0.595 ns at
82.5 MHz, hold +0.095 ns, and 135.7 ps of clock-pin slew at tt. Flat timing
gave +1.634 ns and +0.422 ns of setup in ``func``, +12.286 ns in ``shift``,
+0.093 ns of hold, and ``clk`` arrivals from 5.136 to 5.623 ns at ss (spread
0.487 ns). The run took 56 minutes, and release_1.2_signoff.txt keeps its
lines.

Both exit criteria of the requirements hold in this one run at both grades:
sign-off passes at each level with flat timing and the clock caps in both
modes, and the testbench gives an increment latency of 5 cycles at every bank
and no lost count over 20 full-load views.

Not checked
-----------

- Dynamic IR drop, current density and metal density were not checked.
- The SRAM's paths rest on its typical-only view and are estimates.
