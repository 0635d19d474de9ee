=============================
Release run of release 1.5
=============================

``make signoff SIGNOFF_FLAGS="--release -j 14"`` ran in a fresh clone of
commit f78a9c9 with an empty build folder, beside the locked limits, alone
on the machine's 15 cores. It rebuilt the partition in 262 rows with its 16
spare groups, the release 1.1 top on it with its 27 spare groups, applied
the patch and ran the ECO stages on the routed top, wrote the hand-off views
of the ECO's top with both spare lists, signed off the partition and the
ECO's top under the configuration of each grade with the release bars, and
ran the project's own checks. Its closing lines::

    signoff-strip_group-75mhz: PASS, SIGNOFF PASS strip_group: 29 passed
    signoff-count_core_eco-75mhz: PASS, SIGNOFF PASS count_core_eco: 32 passed
    signoff-strip_group-82mhz: PASS, SIGNOFF PASS strip_group_82mhz: 29 passed
    signoff-count_core_eco-82mhz: PASS, SIGNOFF PASS count_core_eco_82mhz: 32 passed
    lef_check: PASS (2 s)
    check_utilisation-strip_group: PASS (0 s)
    scan_shift-count_core: PASS (3 s)
    spare_check-strip_group: PASS (0 s)
    spare_check-count_core: PASS (1 s)
    spare_check-count_core_eco: PASS (2 s)
    spare_check_fault: PASS (1 s)
    eco_fault: PASS (68 s)
    flat-timing-82mhz: PASS (12 s)
    signoff: PASS, 33 steps

The rebuilt final DEFs of the partition, the release 1.1 top and the ECO's
top, and the partition's and the top's LEF, were byte for byte those of the
work tree's layouts of commit 09504fc (record 24), whose figures the README
gives.

The hand-off spare lists equal the committed ``doc/spares_strip_group.tsv``
and ``doc/spares_count_core.tsv`` below their first line, and the
partition's LEF equals release 1.5's table. The utilisation check read
266,477 um2 of cells in the 534,010 um2 core of 262 rows, 49.90%; the spare
checks read a reach of 139.7 um in the partition (16 groups) and 369.4 um at
the ECO's top (27 groups); the chains of the ECO's top held 818, 792, 770
and 1,697 flops. The ECO added 743 cells (729 by sign-off's count), removed
2, resized 7 and moved none. No row of the project stands in
``signoff/pending``.

``lock``, ``record`` and ``goals`` passed in all four sign-off runs, the
power goals among them (12.99 and 14.15 mW against 14.7 and 16.2 mW for the
partition, 135.65 and 145.34 mW against 141.9 and 152.9 mW for the core),
and ``frozen`` and ``levels`` at the ECO's top. Every one of the 25 own
checks passed in the same run: the LEF check and its failing case, the
placement and utilisation checks, both floorplan checks of the top, the feed
points, scan shift of every chain, the four-state check, equivalence of the
routed partition with its spare flops held to the list, the formal check of
the clock gates and its three faulty enables, the valid-reset bench, the
three spare checks and their two failing copies, the ECO bench's two failing
copies, and flat timing, budgets and the port model at both grades. The run
took 70 minutes (4,197 s), and release_1.5_signoff.txt keeps its verdict
lines.

The done criterion of the job holds in this one run: SIGNOFF PASS for the
partition and the ECO's top under both grades with the lock and the power
goals, the own checks passing in the same run with the spare checks among
them and the utilisation at 49.90% after repair, the top's LEF equal to
release 1.4's, the chains' lengths unchanged and the ECO bench's new cases
passing.

CI
--

``.ci/run`` in a clean clone of commit 9003c17 (which differs from f78a9c9
only in records and documents), with an empty HOME, alone on 8 of the
machine's cores (``taskset -c 0-7``), after the release run: all 18 checks
passed, none open, in 1,303 s (21.7 minutes, 142.8 minutes of CPU), within
the 30 minutes that the job asks. The partition's function checks took
880 s and the top's 1,299 s, against 847 and 1,213 s in release 1.4's CI,
since the ECO bench's runs grew; the flow's checks, now with the
partition's spare check and the ECO bench's failing copies, ran in the
top's mutant tail and ended before it (runs/ci_release_1.5.txt).

Not checked
-----------

Dynamic drop, glitch power and metal density were not checked, as in
release 1.4. No metal-only fix was made on the spares.
