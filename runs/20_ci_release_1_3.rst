===============================
CI of release 1.3 and its rerun
===============================

CI on the landing of release 1.3 (commit 9fadf3b) failed after 1,155 s on one
check, the partition's placement check (``make check-strip_group``)::

    check: pass the chains hold every scan flop
    check: FAIL, 1 misses
    ci: failed checks: floorplan-strip_group
    14 passed, 1 failed

The miss is the placed utilisation of the gated partition, 50.3% against the
check's 50%, which stands for the requirements' 50% utilisation of the
partitions. Record 18 gives its cause: in release 1.0's fixed outline the
cells after repair take 20,800 um2 more than release 1.2's, the clock gates
and their enables 10,300 um2 in synthesis and the tree's 528 gate copies
about 11,300 um2. The utilisation after repair is 54.3%.

Open row
--------

The check stays as it is. Its miss stands in ``signoff/pending`` as a row of
the project's own (a key without a colon) with the figure and cause, as the
requirements allow for a miss of the project's scripts. CI now reads those
rows as sign-off reads its own (``scripts/open_row.sh``): a listed check
that fails is open and printed with its last lines, a listed check that
passes fails so that the row is removed, and any other failure fails. The
script was run on its bad inputs before use, each with the answer expected::

    floorplan-strip_group 1, listed            open: placed utilisation 50.3% ...   exit 0
    floorplan-strip_group 0, listed            FAIL: floorplan-strip_group passed,
                                               so its row in signoff/pending must be removed   exit 1
    equiv-strip_group 2, not listed            FAIL   exit 1
    equiv-strip_group 1, row without a reason  FAIL: the row ... gives no reason   exit 1
    strip_group:lock 1, a sign-off row         FAIL   exit 1

Sign-off takes the row as the project's own: ``signoff lock`` passed with it
in place, and so did every configuration of the release run below.

Time
----

Both runs below are CI in a clean clone, with an empty HOME, pinned to 8 of
the machine's 15 cores (``taskset -c 0-7``) and alone on it.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Order of the checks
     - Partition function checks
     - Top function checks
     - Whole CI
     - CPU time (user)
   * - flow checks beside both function checks (commit 72150fe)
     - 1,314 s
     - 1,667 s
     - 27.9 min
     - 177 min
   * - flow checks once the partition's function checks end (commit dd1fe47)
     - 1,168 s
     - 1,524 s
     - 25.5 min
     - 165 min

Started beside both function checks, the flow's checks slowed the benches'
builds: the 82.5 MHz period bench took 155 s against 40 s after them. Started
in the top's last mutant runs, they ended at 1,274 s, 250 s before the top's
function checks, so these now set CI's time alone.

At 165 minutes of CPU time, CI needs 20.6 minutes on 8 cores of this machine
however its checks are ordered. Release 1.2's CI used 71 minutes. The
function checks grew with the gated RTL: the bench's runs took 76 s and 147 s
in all at the two levels (sign-off notes that over 40 s makes mutants slow),
and each mutant reruns them. The likely cause, not profiled, is that the four
partitions' 1,136 clock gates are latches on as many gated clocks in each
build. The same function checks
took 815 s and 1,104 s in the run beside record 19's release run, and 646 s
and 949 s on the machine of the landing, where the whole CI took 1,155 s with
the flow checks after both. Started in the top's mutant tail there, the flow
checks' 200 s no longer add to it. The 20-minute aim is therefore missed on
this machine and was met on the machine of the landing; no run of this
order on that machine is on record yet. ci_release_1.3.txt keeps the closing
lines of the second run.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 14"`` ran in a clean clone of
commit dd1fe47, which differs from record 19's commit 4b86743 only in CI's
script, the new ``scripts/open_row.sh`` and the open row. Its closing lines::

    layout-count_core_eco: PASS (419 s)
    signoff-strip_group-75mhz: PASS, SIGNOFF PASS strip_group: 29 passed
    signoff-count_core_eco-75mhz: PASS, SIGNOFF PASS count_core_eco: 32 passed
    signoff-strip_group-82mhz: PASS, SIGNOFF PASS strip_group_82mhz: 29 passed
    signoff-count_core_eco-82mhz: PASS, SIGNOFF PASS count_core_eco_82mhz: 32 passed
    gate_proof-strip_group: PASS (4 s)
    gate_fault-strip_group: PASS (80 s)
    signoff: PASS, 25 steps

All four sign-off runs passed with the release bars and the open row in
place, and all 17 own checks passed. The final DEFs of the partition, the
release 1.1 top and the ECO's top were byte for byte those of the work tree
and of record 19's run, and the figures of the four reports were equal to
record 19's: the partition at 14.58 and 15.90 mW, setup +0.570 and
+0.065 ns, hold +0.117 ns; the ECO's top at 141.51 and 151.81 mW, setup
+2.004 and +0.792 ns, hold +0.104 ns; the ECO added 887 cells. The run took
92 minutes (5,492 s) with 14 jobs, and release_1.3_signoff.txt keeps its
verdict lines.

Not checked
-----------

CI was not run in the new order on the landing machine before this record.
The CPU time of the function checks was not reduced: the bench and the
mutant draw are sign-off's, and the gates' models are sign-off's models of
the kit cell.
