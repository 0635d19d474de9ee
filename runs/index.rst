====
Runs
====

Each row is a run that decided something. Figures are from the run's own
reports: setup at ss (ss_100C_1v60, maximum RC), hold at ff (ff_n40C_1v95,
minimum RC), both in functional mode. Overflow is global-route overflow, DRC
the router's violation count after detailed routing. A dash means the stage
did not reach that figure. The record of each run gives the cause and fix.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 10 9 9 8 8 20

   * - Run
     - Level, commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 1
     - strip_group, d446470
     - synthesis, W = 4
     - 0.843 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 21,398 cells, 230,002 um2
   * - 2
     - strip_group, 35fb399
     - placement
     - +0.99
     - 0
     - \-
     - \-
     - \-
     - 280,752 um2, 44%
   * - 3
     - count_core, ab8e8a3
     - placement
     - +1.006
     - 0
     - \-
     - 0
     - \-
     - 7,362 cells, 11.1% beside blocks
   * - 4
     - strip_group, f14fd92
     - routed, W = 4
     - +0.638
     - 0
     - +0.149
     - 0
     - 0
     - 292,883 um2, 46%
   * - 5
     - strip_group, 719cb30
     - routed, W = 3
     - +0.289
     - 0
     - +0.129
     - 0
     - 0
     - 250,370 um2, 46%
   * - 6
     - strip_group, 5fae690
     - routed, W = 3
     - +0.284
     - 0
     - +0.131
     - 0
     - 0
     - 248,438 um2, 50%
   * - 7
     - count_core, e27af61
     - routed
     - -0.433
     - -1.02
     - +0.121
     - 0
     - 0
     - 147,181 cells, 77.4% with macros
   * - 8
     - count_core, e27af61 and scan budget
     - routed
     - +0.344
     - 0
     - +0.101
     - 0
     - 0
     - 4,500,286 um2 with macros, 77%
   * - 9
     - count_core, 2dcec33
     - routed, whole sign-off PASS
     - +0.926
     - 0
     - +0.114
     - 0
     - 0
     - 149,270 um2 of cells, 77.4% with macros
   * - 10
     - both levels, 8c84961
     - routed, partition budgets with the top's share, sign-off FAIL
       (electrical at both levels)
     - +0.570
     - 0
     - +0.086
     - 0
     - 0
     - 4,498,595 um2 with macros, 77%
   * - 11
     - count_core ECO test, tightened margins
     - ECO routed, sign-off of the ECO'd copy
     - +0.229
     - 0
     - +0.013
     - \-
     - 0
     - 1,112 cells added
   * - 12
     - both levels, 5d29a74
     - routed, whole sign-off PASS at both levels
     - +0.267
     - 0
     - +0.087
     - 0
     - 0
     - partition 50%, top 78% with macros
   * - 13
     - count_core at 12.121 ns, no regions, 14d2d72
     - routed
     - +0.218
     - 0
     - +0.123
     - 0
     - 0
     - 4,509,356 um2 with macros, 78%
   * - 14
     - count_core, update-stage regions, 3ca9394
     - routed, flat timing PASS
     - +0.131
     - 0
     - +0.108
     - 0
     - 0
     - 4,510,852 um2 with macros, 78%
   * - 15
     - count_core, pins of release 1.0, 6246b87
     - routed, ``make budgets-82mhz`` FAIL (event port)
     - +0.249
     - 0
     - +0.071
     - 0
     - 0
     - 4,504,181 um2 with macros, 77%
   * - 16
     - both levels, in-flight count by selection, 18b3519
     - routed, whole sign-off PASS at both levels under both grades
     - +0.568
     - 0
     - +0.099
     - 0
     - 0
     - partition 50.2%, top 77% with macros
   * - 17
     - both levels, c3bd9c2, clean clone
     - release run, SIGNOFF PASS at both levels under both grades
     - +0.568
     - 0
     - +0.099
     - 0
     - 0
     - partition 50.2%, top 77% with macros
   * - 18
     - count_core ECO, 1a03fde
     - first ECO route, setup 4.50 ns short on the count
     - -4.501
     - -110.519
     - +0.077
     - 0
     - 0
     - 792 cells added
   * - 19
     - count_core ECO, 1a03fde
     - new status bits beside their buses, first detailed route
     - \-
     - \-
     - \-
     - \-
     - 6,201
     - \-
   * - 20
     - count_core ECO, 1a03fde
     - ECO to GDS, sign-off FAIL on clocks alone at 82.5 MHz
     - +0.606
     - 0
     - +0.087
     - 0
     - 0
     - 669 cells added, 2 removed, 4 resized, 0 moved
   * - 21
     - count_core ECO, c81f5d2
     - ECO to GDS with leaf buffers for the new flops, sign-off PASS at both
       grades
     - +0.595
     - 0
     - +0.095
     - 0
     - 0
     - 654 cells added, 2 removed, 4 resized, 0 moved
   * - 22
     - strip_group, 2d6cfa6 and later
     - clock gates, one a channel, on a die sized from the netlist: partition
       sign-off
     - +0.80 (75 MHz)
     - 0
     - +0.126
     - 0
     - 0
     - 531,540 um2 die, over the goal; 15.40 mW
   * - 23
     - strip_group, work tree
     - the two- and three-gate channel groupings, to a routed power run
     - +0.61, +0.77 (75 MHz)
     - 0
     - +0.120, +0.126
     - 0
     - 0
     - 14.02 and 14.25 mW; latest leaf 2.304 and 2.197 ns
   * - 24
     - strip_group, e6dd839
     - gated partition of release 1.3, sign-off PASS at both grades
     - +0.570 (75 MHz), +0.065
     - 0
     - +0.117
     - 0
     - 0
     - 270,258 um2, 54.3%; 14.58 / 15.90 mW
   * - 25
     - count_core ECO, e6dd839
     - release 1.1 top and ECO against the gated partition, sign-off
       passing all but frozen (then listed and passed)
     - +0.792
     - 0
     - +0.104
     - 0
     - 0
     - 887 cells added, 4 removed, 2 resized, 0 moved; 141.51 / 151.81 mW
   * - 26
     - count_core ECO, work tree after 204382a
     - release 1.1 top against the partition of release 1.4, ECO to GDS;
       stopped with four slew misses after six rounds
     - +0.514
     - 0
     - +0.011
     - 0
     - 0
     - 831 cells added, 4 removed, 3 resized, 0 moved
   * - 27
     - count_core ECO, 8984dd3
     - ECO routed clean in six rounds; sign-off failed the clock-pin slew
       (160.6 ps) and the RTL comparison (two ring bits' resets)
     - +0.597
     - 0
     - +0.036
     - 0
     - 0
     - 951 cells added, 4 removed, 4 resized, 0 moved
   * - 28
     - strip_group, 39dc717
     - gated partition of release 1.4 in 260 rows, sign-off PASS at both
       grades
     - +0.840 (75 MHz), +0.049
     - 0
     - +0.117
     - 0
     - 0
     - 264,359 um2, 49.89%; 12.89 / 14.04 mW
   * - 29
     - count_core ECO, 39dc717
     - release 1.1 top and ECO on the partition of release 1.4, sign-off PASS
       at both grades
     - +1.964 (75 MHz), +0.752
     - 0
     - +0.035
     - 0
     - 0
     - 865 cells added (863 by sign-off), 4 removed, 3 resized, 0 moved;
       135.04 / 144.68 mW
   * - 30
     - strip_group, 443bb75
     - routed with 16 spare groups, sign-off PASS at both grades
     - +0.491 (75 MHz), +0.064
     - 0
     - +0.102
     - 0
     - 0
     - 257,750 um2 of cells, 49.90% after repair, 262 rows
   * - 31
     - count_core ECO, f99fc82
     - ECO on the top with spare groups, flat timing
     - +0.383 (82.5 MHz, flow)
     - 0
     - +0.040
     - \-
     - 0
     - flat spread 0.783 ns over the 0.7 ns cap
   * - 32
     - count_core ECO, 71976e3
     - ECO, route of round 5
     - +0.242 (82.5 MHz, flow)
     - 0
     - +0.105
     - \-
     - 259
     - stopped with routing violations
   * - 33
     - count_core ECO, 00880d5
     - ECO, sign-off at 75 MHz
     - \-
     - \-
     - \-
     - 0
     - 0
     - clock-pin slew 162.93 ps on 14 pins
   * - 34
     - count_core ECO, 09504fc
     - release 1.1 top and ECO with 27 spare groups, sign-off PASS at both
       grades
     - +1.606 (75 MHz), +0.394
     - 0
     - +0.125
     - 0
     - 0
     - 743 cells added (729 by sign-off), 2 removed, 7 resized, 0 moved;
       135.65 / 145.34 mW
   * - 35
     - both levels, f78a9c9
     - release run from a clean clone, SIGNOFF PASS at both levels and
       grades, 25 own checks
     - +1.606 (75 MHz), +0.394
     - 0
     - +0.125
     - 0
     - 0
     - layouts byte for byte those of runs 30 and 34
   * - 36
     - strip_group, 567bb5b
     - clock tree with ``clkinv_8`` and ``clkinv_16``
     - \-
     - \-
     - \-
     - \-
     - \-
     - CTS-0900, the clk tree does not reach its root
   * - 37
     - strip_group, 7da023d
     - routed with ``clkinv_4`` in the tree, sign-off PASS at both grades
     - +0.560 (75 MHz), +0.124
     - 0
     - +0.106
     - 0
     - 0
     - 257,062 um2 of cells, 49.75% after repair, 262 rows
   * - 38
     - count_core ECO, 567bb5b
     - ECO placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - the chains had room for 113 new flops, the ECO has 114
   * - 39
     - count_core ECO, 567bb5b
     - ECO routed, sign-off slack and electrical, budgets
     - +0.475 (82.5 MHz)
     - 0
     - +0.086
     - \-
     - 0
     - slew 0.512 ns at ``u_bank_a3``'s ``addr1[5]``; ``rst_n`` budget
       -0.217 / -0.617 ns at ``u_sg0``
   * - 40
     - count_core ECO, work tree before f804db9
     - reset branch made before global placement, ECO route
     - -0.913 (82.5 MHz, ECO session)
     - \-
     - +0.078
     - \-
     - 700
     - stopped, not converging
   * - 41
     - count_core ECO, work tree before f804db9
     - ECO isolating clock drivers, flat timing
     - +0.362 (82.5 MHz, flat)
     - 0
     - +0.056
     - \-
     - 0
     - flat insertion 6.006 ns, spread 1.029 ns over the caps
   * - 42
     - count_core ECO, 63a3451
     - release 1.1 top with the reset branch and the ECO, sign-off PASS at
       both grades
     - +1.670 (75 MHz), +0.458
     - 0
     - +0.102
     - 0
     - 0
     - 814 cells added (808 by sign-off), 7 removed, 3 resized, 0 moved;
       135.02 / 144.65 mW
   * - 43
     - both levels, d3d04ee
     - release run from a clean clone, SIGNOFF PASS at both levels and
       grades, 27 own checks
     - +1.670 (75 MHz), +0.458
     - 0
     - +0.102
     - 0
     - 0
     - layouts byte for byte those of runs 37 and 42
   * - 44
     - both levels, 3a0d3b1
     - release run of release 1.7 from a clean clone, SIGNOFF PASS at both
       levels and grades, 27 own checks
     - +1.670 (75 MHz), +0.458
     - 0
     - +0.102
     - 0
     - 0
     - DEFs and LEFs byte for byte those of the work tree's rebuild (record 28)

Runs 30 to 35 are release 1.5's (run records 24 and 25); the slacks of runs 31 and
32 are the ECO stage's own, those of runs 30 and 34 sign-off's.

Runs 22 to 25 are release 1.3's (run record 18); run 23's figures come from
work-tree runs of sign-off's slack and power checks only. Runs 26 to 29 are
release 1.4's (run record 22); the slacks of runs 26 and 27 are the ECO
stage's own, those of runs 28 and 29 sign-off's.

Runs 18 to 21 are the saturated-increment ECO at 12.121 ns: run 18's slacks
are the ECO's final report, those of runs 20 and 21 the ECO top's sign-off.

Run 11 times the ECO'd copy under the tightened constraints. Run 12's slacks
are the top's final reports; the partition's are +0.772 ns and +0.127 ns.
Runs 13 to 17 are at 12.121 ns, and their slacks are the top's final reports;
the partition's of run 16 are +0.171 ns and +0.131 ns. The overflow column
counts what the router left after its passes.

Pictures: count_core_final.png (``make image-count_core TOP_IMAGE_WIDTH=800``, for the
README) and strip_group_final.png (``make image-strip_group``), both of
release 1.6's final databases (runs 37 and 42; see below).

Records:

- 01_synthesis_and_window.rst: first synthesis and the window depth
- 02_queue_depth.rst: strip FIFO depth from the queue model
- 03_partition_layout.rst: partition placement, routing and utilisation
- 04_top_layout.rst: top placement, routing and the scan port budget
- 05_signoff_layout_checks.rst: first sign-off runs and the partition's pass
- 06_top_signoff_and_checks.rst: the top's pass and the project's own checks
- 07_clean_signoff.rst: the whole sign-off from a clean clone
- 08_supply_feed.rst: supply feed at the strap ends and the static IR drop of both levels
- 09_budgets_and_port_model.rst: partition budgets and the top's model against flat timing
- 10_worst_paths.rst: worst paths and SRAM margins of the routed layout, and a 10% faster clock
- 11_top_eco.rst: the ECO stage on a tightened copy of the top
- 12_release.rst: the release run of both levels from a clean clone
- 13_speed_grade.rst: the 82.5 MHz grade on one layout, its regions, pins and event count
- 14_release_1_1.rst: the release run of both levels under both grades from a clean clone
- 15_saturated_increment_eco.rst: the survivors' tests, the ECO of the saturated-increment field on the routed top, its attempts and sign-off
- 16_release_1_2.rst: the release run of the partition and the ECO's top under both grades from a clean clone
- 17_power_release_1_2.rst: release 1.2's power by unit, clock tree and part, and the workload's activity, at both grades
- 18_power_recovery.rst: the partition's clock gating, its attempts, the clock tree, the checks and the before-and-after tables of release 1.3
- 19_release_1_3.rst: the release run of release 1.3 from a clean clone
- 20_ci_release_1_3.rst: CI of release 1.3, the open row of its placement check, CI's time, and the release rerun
- 21_area_by_class.rst: the partition's area by class, release 1.3 against release 1.2, at synthesis, placement and after repair, with the gate table
- 22_partition_at_50_percent.rst: release 1.4, the gates' leaf buffers, the rows sized from the netlist, the top and the ECO on the taller partition, and the before-and-after tables
- 23_release_1_4.rst: the release run of release 1.4 from a clean clone
- 24_spare_cells.rst: release 1.5, the spare groups of both levels, the south strip, the ECO bench's new cases, the work runs of the top and the ECO, and the before-and-after tables
- 25_release_1_5.rst: the release run of release 1.5 from a clean clone
- 26_status_crossing.rst: release 1.6, the held status word under the core reset, the ring node's assertion in shift, ring_clk in flat timing, the partition's tree, the top's reset branch and the ECO, with the before-and-after table
- 27_release_1_6.rst: the record runs and the release run of release 1.6 from a clean clone
- 28_trigger_sample_reset.rst: release 1.7, the core reset case of a ``view_trig`` level sampled before ``rst_n`` falls, release 1.6's bench on the fault it catches, and ``make eco_fault``'s third fault
- 29_release_1_7.rst: CI and the release run of release 1.7 from clean clones

Picture count_core_eco.png (``make image-count_core_eco``) marks the cells
that the ECO of run 42 added. strip_group_gates.png (``make image-strip_group``)
marks the clock gates of run 37 in red, their leaf and cluster buffers in
green and the flops on their outputs in blue, strip_group_spares.png marks
run 37's spare groups in red, and strip_group_final.png is run 37's final
database. count_core_final.png is the release 1.1 top of run 42's start.
