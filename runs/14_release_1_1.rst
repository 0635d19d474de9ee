==========================
Release run, both grades
==========================

``make signoff SIGNOFF_FLAGS="--release -j 10"`` ran in a fresh clone of
commit c3bd9c2 with an empty build folder, beside the locked limits. It
rebuilt the partition and the top from the RTL to GDS, wrote the hand-off
views with the constraints of each grade and checked them against the working
ones, signed off each level under the configuration of each grade with the
release bars, and ran the project's own checks. Its closing lines::

    signoff-strip_group-75mhz: PASS, SIGNOFF PASS strip_group: 29 passed
    signoff-count_core-75mhz: PASS, SIGNOFF PASS count_core: 31 passed
    signoff-strip_group-82mhz: PASS, SIGNOFF PASS strip_group_82mhz: 29 passed
    signoff-count_core-82mhz: PASS, SIGNOFF PASS count_core_82mhz: 31 passed
    flat-timing-75mhz: PASS
    flat-timing-82mhz: PASS
    signoff: PASS, 20 steps

``lock``, ``record`` and, at the top, ``levels`` passed in every sign-off
run. The rebuilt final DEFs of both levels were byte for byte those of the
work tree's runs of record 13, and the GDS differed only in date records. Flat
timing gave +1.634 ns setup at 75 MHz and +0.422 ns at 82.5 MHz in ``func``,
+12.904 ns in ``shift``, and +0.103 ns hold. The run took 61 minutes, and
release_1.1_signoff.txt keeps its lines.

Both exit criteria of the requirements hold in this one run at both grades:
sign-off passes at each level with flat timing and the clock caps in both
modes, and the testbench gives an increment latency of 5 cycles at every bank
and no lost count over 20 full-load views.

Not checked
-----------

- The ECO test configuration is not part of ``make signoff`` and was not run.
- Dynamic IR drop, current density and metal density were not checked.
