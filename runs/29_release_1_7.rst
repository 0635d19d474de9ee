=============================
Release run of release 1.7
=============================

Release 1.7 (commit 3a0d3b1) adds the ``reset_core`` case and the third
fault of ``make eco_fault`` of run record 28. Its RTL, constraints and flow
are release 1.6's, so no record run was made: the release run's ``record``
check held its figures to those of runs/signoff.csv from release 1.6's record
runs (run record 27), and they match.

CI
--

``env HOME=<empty folder> taskset -c 0-7 .ci/run`` in a clean clone of
commit 3a0d3b1, alone on the machine, with an empty build folder::

    ci: function-strip_group: pass (1711 s)
    ci: function-count_core_eco: pass (2282 s)
    ci: bench_period-82mhz: pass (110 s)
    ci: eco_fault: pass (140 s)
    ...
    19 passed, 0 open, 0 failed

It took 38.6 minutes (17:46:46 to 18:25:20), over the 30 minutes that
release 1.5 asks for: the top's function checks took 2,282 s, and sign-off
printed its bench check ending at 672 s, coverage at 723 s and the mutant
check at 2,279 s of that run; the bench's runs took 268 s of simulation
(sign-off's note). Release 1.5's CI took 21.7 minutes alone and release 1.6's 33.3
minutes beside record runs, on earlier machines of this kind.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 14"`` ran in a fresh clone of
commit 3a0d3b1, with an empty build folder, beside the locked limits, alone on
the machine's 15 cores. It rebuilt every level, the ECO and the hand-off
views, signed off the partition and the ECO's top under the configuration of
each grade with the release bars, and ran the project's own checks. It passed
in 132 minutes (18:27:24 to 20:38:57); its closing lines::

    signoff-strip_group-75mhz: PASS, SIGNOFF PASS strip_group: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults (1560 s)
    signoff-count_core_eco-75mhz: PASS, SIGNOFF PASS count_core_eco: 32 passed; not applicable: rebuilt, faults (2037 s)
    signoff-strip_group-82mhz: PASS, SIGNOFF PASS strip_group_82mhz: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults (1626 s)
    signoff-count_core_eco-82mhz: PASS, SIGNOFF PASS count_core_eco_82mhz: 32 passed; not applicable: rebuilt, faults (1580 s)
    eco_fault: PASS (100 s)
    signoff: PASS, 35 steps

release_1.7_signoff.txt keeps every verdict line. ``record``, ``lock`` and
``goals`` ran in each of the four sign-off runs.

Figures of the four runs, the same as release 1.6's: the partition 12.749
and 13.883 mW, setup +0.560 and +0.124 ns, hold +0.106 ns, IR drop 0.012%
and 0.014%, clock-pin slew 122.97 ps, mutants 100% and 100% in control
logic; the ECO's top 135.02 and 144.65 mW, setup +1.670 and +0.458 ns, hold
+0.102 ns, IR drop 0.292% and 0.310%, clock-pin slew 131.69 ps, mutants
100% and 95% in control logic (survivor 99, the configuration acknowledge
of ``u_sg1`` without its reset, as in release 1.6), 808 cells added by
sign-off's count, 7 removed, 3 resized, none moved. The bench's runs took
108 s and 128 s of simulation in the partition's bench checks and 255 s and
208 s in the top's (75 and 82.5 MHz).

The release clone's final DEFs of the partition, the release 1.1 top and
the ECO's top, and both levels' LEFs, are byte for byte those of the work
tree's rebuild of run record 28. The two builds' GDS files of the partition
and the ECO's top, read record by record, differ only in their BGNLIB and
BGNSTR records, which hold the dates of writing (1 and 173, and 1 and 399
records).
