=============================
Release run of release 1.4
=============================

``make signoff SIGNOFF_FLAGS="--release -j 14"`` ran in a fresh clone of
commit be1269c with an empty build folder, beside the locked limits, alone on
the machine's 15 cores. It rebuilt the partition in 260 rows and the release
1.1 top on it from the RTL to GDS, applied the patch and ran the ECO stages on
the routed top, wrote the hand-off views of the ECO's top, signed off the
partition and the ECO's top under the configuration of each grade with the
release bars, and ran the project's own checks. Its closing lines::

    signoff-strip_group-75mhz: PASS, SIGNOFF PASS strip_group: 29 passed
    signoff-count_core_eco-75mhz: PASS, SIGNOFF PASS count_core_eco: 32 passed
    signoff-strip_group-82mhz: PASS, SIGNOFF PASS strip_group_82mhz: 29 passed
    signoff-count_core_eco-82mhz: PASS, SIGNOFF PASS count_core_eco_82mhz: 32 passed
    lef_check: PASS (3 s)
    lef_check_fault: PASS (0 s)
    check-strip_group: PASS (0 s)
    check_utilisation-strip_group: PASS (1 s)
    gate_proof-strip_group: PASS (2 s)
    gate_fault-strip_group: PASS (62 s)
    flat-timing-82mhz: PASS (11 s)
    signoff: PASS, 28 steps

The rebuilt final DEFs of the partition, the release 1.1 top and the ECO's
top, and the partition's LEF, were byte for byte those of the work tree's
layouts of commit 39dc717 (record 22), whose figures the README gives. The
utilisation check read 264,359 um2 of cells in the 529,933 um2 core of 260
rows, 49.89%, and the clock tree stage read the partition's latest leaf at
2.332 ns and its spread at 0.381 ns at ss, within 2.675 and 0.396 ns. The ECO
added 865 cells (863 by sign-off's count), removed 4, resized 3 and moved
none. No row of the project stands in ``signoff/pending``.

``lock``, ``record`` and ``goals`` passed in all four sign-off runs, the
power goals among them (12.89 and 14.04 mW against 14.7 and 16.2 mW for the
partition, 135.04 and 144.68 mW against 141.9 and 152.9 mW for the core), and
``frozen`` and ``levels`` at the ECO's top. Every one of the 20 own checks
passed in the same run: the LEF check and its failing case, the placement
and utilisation checks, both floorplan checks of the top, the feed points,
scan shift of every chain, the four-state check, equivalence of the routed
partition, the formal check of the clock gates and its three faulty enables,
the valid-reset bench, and flat timing, budgets and the port model at both
grades. The run took 70 minutes (4,173 s), and release_1.4_signoff.txt keeps
its verdict lines.

The done criterion of the job holds in this one run: SIGNOFF PASS for the
partition and the ECO's top under both grades with the lock and the power
goals, the own checks passing in the same run with the utilisation at 49.89%
after repair, and no project row in the pending list.

CI
--

``.ci/run`` in a clean clone of commit be1269c, with an empty HOME, alone on
8 of the machine's cores (``taskset -c 0-7``), after the release run: all 16
checks passed, none open, in 1,215 s (20.3 minutes, 128.7 minutes of CPU).
The partition's function checks took 847 s and the top's 1,213 s; the flow's
checks (placement, its floorplan and utilisation checks, equivalence, the
gate proof and its faulty enables, the valid-reset bench and the early
checks) ran in the top's mutant tail and ended before it. The commits after
be1269c change records and documents only.

Not checked
-----------

Dynamic drop, glitch power and metal density were not checked, as in
release 1.3.
