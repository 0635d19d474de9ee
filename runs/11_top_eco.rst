====================
ECO stage at the top
====================

The ECO stage (``make eco-LEVEL``, flow/common/eco.tcl) repairs a limit that a
final database breaks, routes the change and writes eco.odb and eco.def beside
the database. Until this run it had been tried on a tightened copy of the
partition only (record 6). This record tries it on a copy of the routed top
under constraints with tightened clock margins. ``make eco_test-count_core``
repeats the whole test: it copies the top's final.odb, final.def and extracted
parasitics into build/eco_top/count_core, runs the stage there, compares every
partition and SRAM before and after, and streams eco.gds from eco.def with the
top's own stream rule. The signed-off databases are only read.

The test was first run on the final top of commit 8c84961 (final.odb
a84881cf...), which the tables and the sign-off run below describe. It was
repeated on the final top of commit 5d29a74, whose figures follow the tables.

Tightened constraints
---------------------

tests/cases/count_core_eco_tight.sdc reads the top's constraints in
functional mode and sets new margins on ``clk`` alone. ``ring_clk`` keeps its
own.

.. list-table::
   :header-rows: 1

   * - Clock margin on ``clk``
     - Functional constraints
     - Tightened copy
   * - Setup uncertainty
     - 0.4 ns
     - 1.6 ns
   * - Hold uncertainty
     - 0.05 ns
     - 0.15 ns

Under the copy, 46 endpoints fail setup, all of them SRAM data inputs
(``din0``) of every bank but ``u_bank_b3``. 198 fail hold, all of them
discriminator inputs of the four partitions (71 on ``u_sg0``, 32 on ``u_sg1``,
51 on ``u_sg2`` and 44 on ``u_sg3``), which the top times at the partitions'
views. Every failing path is a path of the top, and the partitions stay
timing models.

Result
------

The stage needed two rounds and 9 s of run time. The figures are those that
the stage prints, with both corners loaded in one session and the copy of
the constraints.

.. list-table:: Slack under the tightened constraints
   :header-rows: 1

   * - Figure
     - Before
     - After round 1
     - After round 2
   * - Worst setup slack (ss)
     - -0.630 ns
     - +0.228 ns
     - +0.229 ns
   * - Setup TNS
     - -12.148 ns
     - 0
     - 0
   * - Endpoints failing setup
     - 46
     - 0
     - 0
   * - Worst hold slack
     - -0.014 ns
     - -0.011 ns
     - +0.013 ns
   * - Endpoints failing hold
     - 198
     - 127
     - 0
   * - Slew violations
     - 1
     - 1
     - 0

The slew violation before the change is ``u_bank_b0.u_sram.u_macro/addr0[3]``
at 0.50 ns, on its limit.

On the final top of commit 5d29a74, ``make eco_test-count_core`` found 47
endpoints failing setup by up to 0.933 ns and 333 failing hold by up to
0.013 ns under the same constraints. Two rounds (12 s) left setup at +0.268 ns
and hold at +0.012 ns with no endpoint failing, after adding 1,162 cells,
resizing 1,543, moving 1,046 and removing 272. Detailed routing and the
antenna check ended with 0 violations, and the partitions and SRAMs were
unchanged. Sign-off was not run on this second result.

The first round repaired setup on the global routes and the second, timed on
the first round's extraction, repaired hold. eco_changes.rpt in the copy's
reports lists every cell.

.. list-table:: Changes against the final top
   :header-rows: 1

   * - Change
     - Cells
   * - Hold buffers added (106 in round 1, 438 in round 2)
     - 544
   * - Setup repeaters added
     - 519
   * - Antenna diodes and antenna load cells added
     - 41
   * - Slew buffers added
     - 8
   * - Cells with another size at the end
     - 1,495
   * - Repeaters removed (91 inv, 60 buf, 10 clkbuf, 4 clkinv, none in the clock tree)
     - 165
   * - Start cells moved (903 resized, 226 moved by the setup repair)
     - 1,129

Round 1 routed 3,722 nets again and round 2 929. Detailed routing ended with
0 violations in both rounds, and check_antennas found 0 violations after the
fill.

Partitions and SRAMs
--------------------

scripts/compare_macros.tcl reads the COMPONENTS of two DEFs and fails unless
both hold exactly the given number of instances of each master, with the same
names, status, place and orientation. On final.def and eco.def of the copy::

    compare macros: u_sg0 strip_group FIXED 20240 32640 N unchanged
    ...
    compare macros: u_bank_b3.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 FIXED 2439380 1406240 FS unchanged
    compare macros: PASS

It failed, as it must, on a copy of eco.def with ``u_bank_a2.u_sram.u_macro``
moved by one site (1696020 to 1696480), on one with ``u_sg2`` flipped to FN,
and when told to expect five partitions (``make eco_test-count_core
ECO_TEST_MACROS="strip_group=5 sky130_sram_2kbyte_1rw1r_32x512_8=8"`` ended in
``eco_test-count_core: FAIL``).

Sign-off
--------

signoff/count_core_eco_test.toml mirrors signoff/count_core.toml, with the
same locked limits and supply feed points, and names eco.def and eco.gds of
the copy. Its ``[frozen]`` table names the copy's final.def as the start and
keeps ports, logic, clock tree, pins, pin order and outline. Placement is not
kept, because the repair moves new, resized and repaired cells. One whole run
was made (``signoff run signoff/count_core_eco_test.toml -j 4``)::

    PASS  frozen       6 of 6 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  antenna      1 of 1 items passed, 168 s
    PASS  routing      6 of 6 items passed, 747 s
    PASS  electrical   19 of 19 items passed, 772 s
    PASS  slack        48 of 48 items passed, 772 s
    PASS  drc          3 of 3 items passed, 1047 s
    PASS  lvs          11 of 11 items passed, 1095 s
    PASS  gatesim      22 of 22 items passed, 1245 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail strip_group: build/signoff/strip_group/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for count_core_eco_test: run once with --record, and commit it
    figures: ... cell_area_um2=1.5587e+05 wire_length_um=1.2559e+06 power_mw=180.18 setup_slack_ns=0.32392 hold_slack_ns=0.11712
    SIGNOFF FAIL count_core_eco_test (not signed off): 30 passed; failed: levels, record; not applicable: rebuilt, faults

Every check of the ECO'd layout passed. This configuration is not part of
``make signoff`` and was not run again. ``levels`` failed because the
partition's latest whole run, made before this one, had failed on its own
electrical check (``rst_n`` meets logic with no port buffer), which the ECO
does not touch. ``record`` failed because runs/signoff.csv has no figures for
this configuration. The frozen check counted 1,090 cells added, 165 removed,
1,495 resized, 1,129 moved and 5,159 nets rerouted.

Under the functional constraints the worst setup slack is +0.324 ns at ss, on
the read path from ``u_bank_a1.u_sram.u_macro/dout1[1]`` to ``ANTENNA_37``, a
diode that the ECO's antenna repair added. The signed-off top had +0.828 ns.
Hold is +0.117 ns at ff.

Changes to the stage
--------------------

The first tries were made on an earlier build of the top (final.odb
a4bed888...) with a setup uncertainty of 2.0 ns and the same hold
uncertainty (39 endpoints failing setup by up to 0.709 ns, 23 failing hold by
up to 0.008 ns). The stage as committed stopped there in its legalization check
(DPL-0033, padding check failed). Six antenna diodes of the top's own flow
abut tie cells, because the flow placed them after its legalization, and the
legalizer had left one new repeater against a tie cell although conb_1 was
padded. The stage now pads the moving cells that touch a tie cell, removes
all padding before the check, and stops if a moving cell still touches one.

With the hold margin of 0.15 ns, hold repair found 3,095 endpoints under the
margin on the global routes and added 2,304 buffers, and one landed on a
setup-critical SRAM path (setup -0.279 ns after extraction). The global
routes also set the clock tree's latencies up to 0.5 ns off their extracted
values and read hold up to 0.1 ns too well. The stage now runs up to three
rounds. The first times on the global routes and aims setup 0.15 ns past the
limit. Later rounds read the last extraction for every unchanged net, so that
only changed nets are estimated. Hold repair aims at -0.001 ns, because at
zero or above it also pads every endpoint that meets hold narrowly (1,511
buffers for the 23 failing endpoints in one try). On that build the final
stage closed both checks (setup +0.098 ns, hold +0.012 ns).

In a second round, repair_design with its 20% slew margin buffered a net on
a critical path and took setup from -0.065 to -0.321 ns, which the setup
repair did not win back. repair_design now runs only where a limit is
missed.

The partition's test was run again in build/eco_top_sg on a copy of the
final partition, with the flow constraints at 12.0 ns. Both the committed
stage and the new one took setup from -0.578 ns (84 endpoints) to -0.470 ns
(83 endpoints) with no routing or antenna violation. The 83 left are outputs
(``edge_e_out``, ``edge_w_out``, ``evt_data``, ``evt_valid``), whose budget no
repair inside the partition can meet.

Known weaknesses
----------------

The antenna repair on the global routes judges every net, not only the
changed ones. In the tightened test it put 18 of its 22 new diodes on SRAM
nets that the repair had not changed, and the SRAM read paths that reach such
a diode became the worst setup paths of the functional mode (+0.324 ns).

On the final top of commit 8c84961 the stage was not a no-op: with the
functional constraints it counted ``u_bank_b0.u_sram.u_macro/addr0[3]`` at its
0.50 ns slew limit as a violation, and its two rounds took setup from +0.570 to
+0.370 ns through new diodes. Commit 5d29a74 removed that violation in the
flow, and the stage then reports no violation and changes nothing on the final
top (``eco: no violation, no change``).

Not checked
-----------

- Flat timing over both levels, scan shift simulation and the hand-off views
  were not run on the ECO'd top. The stage writes no routed netlist of its
  own. Sign-off's equiv and gatesim checks ran on the netlist of eco.def.
- The partition was not changed by an ECO, and no ECO was tried with a
  functional patch.
- The stage was tried with two tightened constraint sets on two builds of
  the top only, and sign-off ran on the result of one of them.
- eco.gds differs byte for byte between two streams of the same eco.def, in
  its time stamps only (strmcmp found no difference in the layout).
