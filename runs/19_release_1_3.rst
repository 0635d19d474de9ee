=============================
Release run of release 1.3
=============================

``make signoff SIGNOFF_FLAGS="--release -j 7"`` ran in a fresh clone of
commit 4b86743 with an empty build folder, beside the locked limits, on 7 of
the machine's 15 cores for its first 24 minutes (CI ran on the other 8) and
on all 15 after. It rebuilt the gated partition and the release 1.1 top from
the RTL to GDS, applied the patch and ran the ECO stages on the routed top,
wrote the hand-off views of the ECO's top, signed off the partition and the
ECO's top under the configuration of each grade with the release bars, and
ran the project's own checks. Its closing lines::

    signoff-strip_group-75mhz: PASS, SIGNOFF PASS strip_group: 29 passed
    signoff-count_core_eco-75mhz: PASS, SIGNOFF PASS count_core_eco: 32 passed
    signoff-strip_group-82mhz: PASS, SIGNOFF PASS strip_group_82mhz: 29 passed
    signoff-count_core_eco-82mhz: PASS, SIGNOFF PASS count_core_eco_82mhz: 32 passed
    gate_proof-strip_group: PASS (3 s)
    gate_fault-strip_group: PASS (63 s)
    valid_reset-strip_group: PASS (1 s)
    flat-timing-75mhz: PASS (11 s)
    flat-timing-82mhz: PASS (12 s)
    signoff: PASS, 25 steps

The rebuilt final DEFs of the partition and of the ECO's top were byte for
byte those of the work tree's runs at commit e6dd839 (record 18), whose
figures the README gives. The partition's clock tree stage reported its
latest leaf at 2.197 ns at ss, 0.256 ns over release 1.2's, against the
specification's 0.2 ns (missed, as in record 18). The ECO added 887 cells,
removed 4, resized 2 and moved none.

``lock``, ``record`` and ``goals`` (the power goals among them) passed in all
four sign-off runs, and ``frozen`` and ``levels`` at the ECO's top. Every one
of the 17 own checks passed in the same run, the formal check of the clock
gates and its three faulty enables among them. The run took 87 minutes
(5,235 s), and release_1.3_signoff.txt keeps its verdict lines.

The done criterion of the job holds in this one run: SIGNOFF PASS for the
partition and the ECO's top under both grades with the lock and the power
goals, with the own checks and the formal check passing. The items that it
leaves open are in record 18 and the README: the partition's insertion rise
(0.256 against 0.2 ns), its utilisation (54.3% against 50%), and CI, which
fails its placement check at 50.3% and took over 20 minutes beside this run.

Not checked
-----------

Dynamic drop, glitch power and metal density were not checked, as in
release 1.2. The mutant survivors of the partition (31) and of the ECO top
(6) are caught by the project's bench of ``make valid_reset-strip_group``,
which is one of the own checks of this run, not by sign-off's draw.
