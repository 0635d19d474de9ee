=============================
Release run of release 1.6
=============================

Record runs
-----------

Sign-off refuses ``--record`` together with ``--release`` ("CI and releases
compare figures with the record; write it in a run of your own"), so the
figures of runs/signoff.csv come from record runs of their own, in a clean
clone with an empty build folder. The first ``make signoff
SIGNOFF_FLAGS="--release --record -j 14"`` there, on commit 6b6dcff, built
every level and passed all 27 own checks, and its four sign-off steps
stopped on that refusal. Its final DEFs of the partition, the release 1.1
top and the ECO's top, and both LEFs, were byte for byte those of the work
tree's layouts of commit 63a3451.

In that clone ``signoff run signoff/NAME.toml --record -j 14`` then ran one
configuration at a time::

    strip_group (6b6dcff):          SIGNOFF PASS strip_group: 28 passed
    count_core_eco (6b6dcff):       SIGNOFF FAIL count_core_eco: 30 passed; failed: gatesim
    strip_group_82mhz (6b6dcff):    SIGNOFF PASS
    count_core_eco (fdfe60a):       SIGNOFF PASS count_core_eco: 31 passed
    count_core_eco_82mhz (fdfe60a): SIGNOFF PASS count_core_eco_82mhz: 31 passed

The gate-level check of the ECO's top failed ``shift_mode`` on the routed
netlist from two of three random starts and from all ones, with one
mismatch at the first edge after the resets that follow the run's scan
episode ("rd_valid high while the core reset is asserted"), and passed on
the synthesized netlist and the RTL. The run asserted the resets in the
time step in which the bench's monitor samples (the falling edge of
``clk``), and on the routed netlist the reset reaches the output FIFO through
16 buffers. Commit fdfe60a asserts them a quarter period later; sign-off's
gate-level check then passed 24 of 24 runs on the same layout (work tree,
``--only gatesim``), and the ECO's record runs were made again at fdfe60a in
the same clone, on the same build. The partition's record runs stand from
6b6dcff: the partition's layout and figures do not depend on the bench, and
its gate-level check runs the bench with the top in RTL.

The record runs' figures: the partition 12.75 and 13.88 mW (goals 14.7 and
16.2 mW), setup +0.560 and +0.124 ns, hold +0.106 ns, IR drop 0.012% and
0.014%, clock-pin slew 123.0 ps, 30 of 30 and 20 of 20 mutants; the ECO's
top 135.02 and 144.65 mW (goals 141.9 and 152.9 mW), setup +1.670 and
+0.458 ns, hold +0.102 ns, IR drop 0.292% and 0.310%, clock-pin slew
131.7 ps, 30 of 30 and 19 of 20 mutants (the survivor of release 1.5, the
configuration acknowledge of ``u_sg1`` without its reset), 808 cells added
by sign-off's count, 7 removed, 3 resized and none moved; ``frozen``,
``levels``, ``lock`` and ``goals`` passed. The bench's runs took 229 s and
251 s of simulation in the top's bench checks.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 14"`` ran in a fresh clone of
commit d3d04ee, which holds the records, with an empty build folder, beside
the locked limits, alone on the machine's 15 cores. It rebuilt every level,
the ECO and the hand-off views, signed off the partition and the ECO's top
under the configuration of each grade with the release bars, and ran the
project's own checks. It passed in 121 minutes (7,258 s); its
closing lines::

    signoff-strip_group-75mhz: PASS, SIGNOFF PASS strip_group: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults (1325 s)
    signoff-count_core_eco-75mhz: PASS, SIGNOFF PASS count_core_eco: 32 passed; not applicable: rebuilt, faults (1732 s)
    signoff-strip_group-82mhz: PASS, SIGNOFF PASS strip_group_82mhz: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults (1433 s)
    signoff-count_core_eco-82mhz: PASS, SIGNOFF PASS count_core_eco_82mhz: 32 passed; not applicable: rebuilt, faults (1751 s)
    status_hold: PASS (0 s)
    flat_fault: PASS (10 s)
    flat-timing-75mhz: PASS (13 s)
    flat-timing-82mhz: PASS (14 s)
    signoff: PASS, 35 steps

release_1.6_signoff.txt keeps every verdict line. ``record``, ``lock`` and
``goals`` ran in each of the four sign-off runs against the records above.
