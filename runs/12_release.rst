========================
Release run, both levels
========================

``make signoff SIGNOFF_FLAGS="--release -j 10"`` ran in a fresh clone of
commit 5e0a517 with an empty build folder. It rebuilt the partition and the
top from the RTL to GDS, wrote the hand-off views and checked the hand-off
constraints against the working ones, ran the whole sign-off of each level
with the release bars, and then the project's own checks::

    SIGNOFF PASS strip_group: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS count_core: 30 passed; not applicable: lock, frozen, rebuilt, faults
    sdc_check-count_core: PASS, build/handoff within 0.001 ns in func shift
    flat timing: func setup 0.267 ns, hold 0.117 ns
    flat timing: shift setup 13.687 ns, hold 0.117 ns
    budgets: PASS
    port model: PASS, 12736 arcs within 0.05 ns
    check-power-sources: PASS
    scan_shift-strip_group: PASS
    scan_shift-count_core: PASS
    xcheck: PASS
    equiv_routed-strip_group: PASS

The rebuilt final DEFs of both levels were byte for byte those of run 12,
which the sign-off runs with ``--record`` of the work tree had judged, and
``record`` passed at both levels. The run took 27 minutes, and
release_signoff.txt keeps its lines. Both
exit criteria of the requirements hold in this one run: sign-off passes at
each level with flat timing and the clock caps in both modes, and the
testbench gives an increment latency of 5 cycles at every bank and no lost
count over 20 full-load views.

What changed since the last signed-off layout
---------------------------------------------

The layout of commit b605ca0 (record 7) was signed off against partition
budgets that passed the top's port budgets on whole. ``make budgets`` then
showed the top's own wires using more (record 9), so the partition's budgets
now hold the top's share, and the layout was rebuilt. Its first whole
sign-off (run 10) failed two electrical items, the partition's reset port
tied straight to two flops and one SRAM address pin at its slew limit, which
commit 5d29a74 fixed in the flow (run 12). The supply is now fed at the ends
of the top's met5 straps (record 8).

Not checked
-----------

- ``lock`` was not applicable in the clone, which has no locked copy beside
  it. The work tree's sign-off runs and CI compared the lock.
- The ECO test configuration is not part of ``make signoff`` and was not run.
- Dynamic IR drop, current density and metal density were not checked.
