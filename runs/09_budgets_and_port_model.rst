==========================================================
Partition budgets and the top's model against flat timing
==========================================================

The two checks of the note 'Partition budgets' first ran on the signed-off
databases of runs 6 and 9 (partition 5fae690, top 2dcec33). The model check
passed there, but the budget check failed on 9 pins in ``func`` and 1,566 in
``shift``. The partition's budgets were then given a share for the top's wire
(commits 7f06119 and 8c84961), both levels were rebuilt from the working tree
after commit 8c84961, and both checks passed on the rebuilt layout. Commit
5d29a74 then fixed two electrical failures of that layout, and both checks
pass on the final layout of that commit. Each check reads the routed netlists
and the ss and ff parasitics of both levels.

First run, on the signed-off layout
-----------------------------------

The checks ran on two threads::

    make THREADS=2 budgets BUDGETS=build/budgets_work/budgets
    make THREADS=2 port_model PORT_MODEL_OUT=build/budgets_work/port_model

``make port_model`` read the hand-off models ``count_core_ss_100C_1v60.lib``
and ``count_core_ff_n40C_1v95.lib`` as ``make handoff`` had written them for
the signed-off top. The budget check took 16 s for both modes and the model
check 8 s::

    port budgets: func FAIL: ring_* setup -3.956 ns at u_sg3/ring_upd
    port budgets: shift FAIL: disc_hit setup -0.250 ns at u_sg3/disc_hit[370]; rst_n setup -6.694 ns at u_sg1/rst_n; ring_* setup -4.805 ns at u_sg3/ring_rst_n; scan_* setup -3.548 ns at u_sg3/scan_en
    budgets: FAIL (15 s)
    port model: PASS, 12736 arcs within 0.05 ns

Each copy's ``clk`` reference register was ``u_window.stored_region_above[991]``
(``[992]`` in ``u_sg2``), and its ``ring_clk`` reference
``u_ring_node.shift_word[12]``. The ``clk`` references saw the edge at 4.226
to 4.241 ns (early) and 4.671 to 4.687 ns (late) at ss, and at 1.614 to
1.619 ns and 1.784 to 1.790 ns at ff. The tables give each group's worst pin.
Used and margin are in ns, a negative margin exceeds the budget, and the last
column counts the pins over budget. Of the edge ports, the 72 outer pins of
``u_sg0`` and ``u_sg3`` in each direction carry no budget and are not counted.

.. list-table:: Signed-off layout, setup at ss and hold at ff, worst pin of each group
   :header-rows: 1
   :widths: 16 7 12 19 10 16 10 10

   * - Group
     - Mode
     - Setup budget, used
     - Setup margin, pin
     - Hold budget, used
     - Hold margin, pin
     - Pins
     - Over
   * - ``disc_hit``
     - func
     - 5.1, 4.950
     - +0.150, ``u_sg3/disc_hit[370]``
     - 0, 0.057
     - +0.057, ``u_sg1``
     - 1,536
     - 0
   * - ``disc_hit``
     - shift
     - 10, 10.250
     - -0.250, ``u_sg3/disc_hit[370]``
     - 0, 0.057
     - +0.057, ``u_sg1``
     - 1,536
     - 1,536
   * - ``edge_*_in``
     - func
     - 2.5, 1.625
     - +0.875, ``u_sg0/edge_e_in[0]``
     - -0.1, 0.269
     - +0.369, ``u_sg1/edge_w_in[0]``
     - 216
     - 0
   * - ``edge_*_in``
     - shift
     - 10, 1.625
     - +8.375
     - 0, 0.269
     - +0.269
     - 216
     - 0
   * - ``edge_*_out``
     - func
     - 10.9, 6.499
     - +4.401, ``u_sg1/edge_e_out[32]``
     - 0, 0.408
     - +0.408, ``u_sg2/edge_w_out[35]``
     - 216
     - 0
   * - ``edge_*_out``
     - shift
     - 10, 6.499
     - +3.501
     - 0, 0.408
     - +0.408
     - 216
     - 0
   * - ``evt_valid``, ``evt_data``
     - func
     - 10.9, 8.519
     - +2.381, ``u_sg0/evt_valid``
     - 0, 0.319
     - +0.319, ``u_sg1/evt_data[3]``
     - 44
     - 0
   * - ``evt_valid``, ``evt_data``
     - shift
     - 10, 8.519
     - +1.481
     - 0, 0.319
     - +0.319
     - 44
     - 0
   * - ``evt_ready``
     - func
     - 6.4, 2.077
     - +4.323, ``u_sg3``
     - 0, 0.352
     - +0.352, ``u_sg1``
     - 4
     - 0
   * - ``evt_ready``
     - shift
     - 10, 2.077
     - +7.923
     - 0, 0.352
     - +0.352
     - 4
     - 0
   * - ``run``
     - func
     - 6.4, 2.522
     - +3.878, ``u_sg0``
     - 0, 0.338
     - +0.338, ``u_sg2``
     - 4
     - 0
   * - ``run``
     - shift
     - 10, 2.522
     - +7.478
     - 0, 0.338
     - +0.338
     - 4
     - 0
   * - ``rst_n``
     - func
     - 6.4, 5.180
     - +1.220, ``u_sg1``
     - 0, 1.074
     - +1.074, ``u_sg2``
     - 4
     - 0
   * - ``rst_n``
     - shift
     - 10, 16.694
     - -6.694, ``u_sg1``
     - 0, 1.602
     - +1.602, ``u_sg2``
     - 4
     - 4
   * - ``ring_*``
     - func
     - 20, 23.956
     - -3.956, ``u_sg3/ring_upd``
     - 0, 0.131
     - +0.131, ``u_sg0/ring_upd``
     - 20
     - 9
   * - ``ring_*``
     - shift
     - 20, 24.805
     - -4.805, ``u_sg3/ring_rst_n``
     - 0, 0.131
     - +0.131, ``u_sg0/ring_upd``
     - 20
     - 13
   * - ``scan_*``
     - func
     - 10, 6.358
     - +3.642, ``u_sg3/scan_out[1]``
     - 0, 0.193
     - +0.193, ``u_sg0/scan_in[0]``
     - 16
     - 0
   * - ``scan_*``
     - shift
     - 10, 13.548
     - -3.548, ``u_sg3/scan_en``
     - 0, 0.193
     - +0.193, ``u_sg0/scan_in[0]``
     - 20
     - 13

Every hold budget held, and every setup budget on a path between registers
of the two levels held.

Cause
-----

The budgets were exceeded wherever the partition's budget repeated a port
budget of the top, so that the top's wire from its port to the partition had
no share. In ``func`` these were ``ring_shift`` and ``ring_upd`` of all four
copies and ``ring_sdo`` of ``u_sg3`` (9 pins). The ring ports enter on the west edge
and reach ``u_sg3`` through 14 buffers and inverters, 3.96 ns at ss
(``report_checks -through u_sg3/ring_upd`` in the same flat session)::

                        20.000   23.778 ^ input external delay
       0.036    0.171    0.133   23.911 ^ ring_upd (in)
       ...
       0.054    0.236    0.250   27.736 ^ _07025_/Y (sky130_fd_sc_hd__inv_4)
       0.065    0.502    0.622   28.358 ^ u_sg3/input1611/X (sky130_fd_sc_hd__buf_2)

In ``shift`` the same held for every port fed from a top port: ``disc_hit``
(all 1,536 pins, by 0.25 ns at most), ``rst_n`` (6.69 ns, through the bypassed
synchroniser and the reset tree), ``ring_rst_n`` (4.81 ns), ``scan_en`` (3.55
ns, its buffer tree), ``scan_in[0]`` and ``scan_out[0]`` of all copies and
``scan_out[1]`` of ``u_sg3`` (2.36 ns at most). Flat timing of both modes
passed, and the ring and shift paths kept slack of tens of ns, so no path
failed. The partition was, however, signed off against earlier arrivals than
the assembled top gave it on these pins.

The functional budgets of ``disc_hit`` and ``rst_n`` were short as well. A
trial rebuild of the top against them used up to 7.7 ns for the core reset
release, against 6.4 ns, and put a hold delay cell of 1.2 ns on ``disc_hit``,
where the budget kept 0.4 ns for one input buffer. That trial is not kept,
and its two figures are those that commit 7f06119 records.

Fix
---

Commit 7f06119 gives the top's wire its share of each budget. The note
'Partition budgets' gives the reasons:

.. list-table:: Budgets before and after (ns, min / max)
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Mode
     - Before
     - After
     - Commit
   * - ring ports
     - both
     - 0 / 20
     - 0 / 30
     - 7f06119
   * - every other port
     - ``shift``
     - 0 / 10
     - 0 / 25
     - 7f06119
   * - ``disc_hit``
     - ``func``
     - 0 / 5.1
     - 0 / 6.7
     - 7f06119
   * - ``rst_n``
     - ``func``
     - 0 / 6.4
     - 1.0 / 8.4
     - 7f06119
   * - ``rst_n``
     - ``shift``
     - 0 / 10
     - 1.0 / 25
     - 8c84961

With the 1.0 ns minimum on ``rst_n`` in ``func`` alone, the rebuilt partition
dropped its hold delay on the pin and missed removal by 0.113 ns in
``shift``, where the budget still said 0. The reset reaches the partitions
over the same buffered net in both modes, so commit 8c84961 gives ``shift``
the same minimum. The partition of that intermediate step is not kept, and
the 0.113 ns is the figure that the commit records. In the rebuilt partition
the reset passes only buffers to its flops, and removal from ``rst_n`` keeps
0.981 ns at ff in both modes (``report_checks -from rst_n`` at ff in a
session of the partition alone, with the constraints of each mode).

After the rebuild
-----------------

Both checks ran on the layout rebuilt after commit 8c84961 with the default
four threads::

    make budgets BUDGETS=build/refresh_work/budgets
    make port_model PORT_MODEL_OUT=build/refresh_work/port_model

The budget check took 14 s and the model check 7 s::

    port budgets: func PASS
    port budgets: shift PASS
    budgets: PASS (14 s)
    port model: PASS, 12736 arcs within 0.05 ns
    port_model: PASS (7 s)

Each copy's ``clk`` reference register was then
``g_strip[3].u_queue.slot_index[36]``, and its ``ring_clk`` reference
``u_ring_node.shift_word[155]``. A session of the partition alone with its
functional constraints at ss took the same ``clk`` register and
``u_ring_node.shift_word[158]`` for ``ring_clk``. The ``clk`` references saw
the edge at 4.455 to 4.465 ns (early) and 4.924 to 4.935 ns (late) at ss, and
at 1.717 to 1.722 ns and 1.897 to 1.904 ns at ff.

.. list-table:: Rebuilt layout, setup at ss and hold at ff, worst pin of each group
   :header-rows: 1
   :widths: 16 7 12 19 10 16 10 10

   * - Group
     - Mode
     - Setup budget, used
     - Setup margin, pin
     - Hold budget, used
     - Hold margin, pin
     - Pins
     - Over
   * - ``disc_hit``
     - func
     - 6.7, 5.143
     - +1.557, ``u_sg3/disc_hit[291]``
     - 0, 0.054
     - +0.054, ``u_sg0/disc_hit[185]``
     - 1,536
     - 0
   * - ``disc_hit``
     - shift
     - 25, 10.443
     - +14.557
     - 0, 0.054
     - +0.054
     - 1,536
     - 0
   * - ``edge_*_in``
     - func
     - 2.5, 1.154
     - +1.346, ``u_sg1/edge_e_in[13]``
     - -0.1, 0.270
     - +0.370, ``u_sg2/edge_w_in[27]``
     - 216
     - 0
   * - ``edge_*_in``
     - shift
     - 25, 1.154
     - +23.846
     - 0, 0.270
     - +0.270
     - 216
     - 0
   * - ``edge_*_out``
     - func
     - 10.9, 7.028
     - +3.872, ``u_sg1/edge_e_out[32]``
     - 0, 0.422
     - +0.422, ``u_sg2/edge_w_out[33]``
     - 216
     - 0
   * - ``edge_*_out``
     - shift
     - 25, 7.028
     - +17.972
     - 0, 0.422
     - +0.422
     - 216
     - 0
   * - ``evt_valid``, ``evt_data``
     - func
     - 10.9, 9.797
     - +1.103, ``u_sg0/evt_valid``
     - 0, 0.352
     - +0.352, ``u_sg1/evt_data[0]``
     - 44
     - 0
   * - ``evt_valid``, ``evt_data``
     - shift
     - 25, 9.797
     - +15.203
     - 0, 0.352
     - +0.352
     - 44
     - 0
   * - ``evt_ready``
     - func
     - 6.4, 2.287
     - +4.113, ``u_sg3``
     - 0, 0.322
     - +0.322, ``u_sg1``
     - 4
     - 0
   * - ``evt_ready``
     - shift
     - 25, 2.287
     - +22.713
     - 0, 0.322
     - +0.322
     - 4
     - 0
   * - ``run``
     - func
     - 6.4, 2.867
     - +3.533, ``u_sg3``
     - 0, 0.449
     - +0.449, ``u_sg1``
     - 4
     - 0
   * - ``run``
     - shift
     - 25, 2.867
     - +22.133
     - 0, 0.449
     - +0.449
     - 4
     - 0
   * - ``rst_n``
     - func
     - 8.4, 7.957
     - +0.443, ``u_sg3``
     - 1.0, 1.247
     - +0.247, ``u_sg1``
     - 4
     - 0
   * - ``rst_n``
     - shift
     - 25, 19.292
     - +5.708, ``u_sg3``
     - 1.0, 1.724
     - +0.724, ``u_sg1``
     - 4
     - 0
   * - ``ring_*``
     - func
     - 30, 23.531
     - +6.469, ``u_sg3/ring_upd``
     - 0, 0.227
     - +0.227, ``u_sg0/ring_upd``
     - 20
     - 0
   * - ``ring_*``
     - shift
     - 30, 24.362
     - +5.638, ``u_sg3/ring_rst_n``
     - 0, 0.227
     - +0.227, ``u_sg0/ring_upd``
     - 20
     - 0
   * - ``scan_*``
     - func
     - 10, 6.384
     - +3.616, ``u_sg3/scan_out[1]``
     - 0, 0.177
     - +0.177, ``u_sg0/scan_in[0]``
     - 16
     - 0
   * - ``scan_*``
     - shift
     - 25, 13.033
     - +11.967, ``u_sg0/scan_en``
     - 0, 0.177
     - +0.177, ``u_sg0/scan_in[0]``
     - 20
     - 0

No pin exceeded its budget. The tightest was the release of the core reset
in ``func``, 0.443 ns below its 8.4 ns at ``u_sg3``, and the tightest hold was
``disc_hit`` at +0.054 ns. The top held ``disc_hit`` with one buffer per
input and no delay cell. The boundary compare arrived 0.270 ns after the
reference at ff, 0.37 ns later than the -0.1 ns that the receiving partition
was repaired for. Flat timing of the rebuilt layout (``make flat-timing``)
passed with +0.570 ns of setup and +0.106 ns of hold in ``func`` and
+14.265 ns and +0.106 ns in ``shift``.

After commit 5d29a74
--------------------

The whole sign-off of the layout of commit 8c84961 then failed two electrical
items, which commit 5d29a74 fixes. The partition failed ``port_buffers`` on
``rst_n``, because setup repair of the reset's recovery paths had tied two
flops' reset pins to the port net. At the top, ``addr0[3]`` of ``u_bank_b0``
reached 0.528 ns of slew at ss against the 0.5 ns limit. The partition's input
port nets are now kept as the port buffers left them, and the top's repair on
the global routes keeps 40% of the slew limit in hand instead of 20%.

Both levels were rebuilt from the working tree that became commit 5d29a74 (the
hand-off manifest marks it ``167a9f9-dirty``), and the stage stamps match the
committed flow, constraints and RTL. ``rst_n`` of the partition now drives one
buffer, and removal from ``rst_n`` keeps 1.106 ns at ff in both modes (the
same query as above). The flow's final reports of the top list no slew
violation. Sign-off's own verdict on this layout was not available for this
record.

Both checks ran on three threads. Neither target depends on a stage stamp,
as a dry run of each showed, so no layout was run again::

    make THREADS=3 budgets BUDGETS=build/refresh2_work/budgets
    make THREADS=3 port_model PORT_MODEL_OUT=build/refresh2_work/port_model

The budget check took 17 s and the model check 7 s::

    port budgets: func PASS
    port budgets: shift PASS
    budgets: PASS (17 s)
    port model: PASS, 12736 arcs within 0.05 ns
    port_model: PASS (7 s)

Each copy's ``clk`` reference register is now
``g_strip[3].u_queue.slot_valid[6]`` (``slot_valid[11]`` in ``u_sg2``), and
its ``ring_clk`` reference ``u_ring_node.shift_word[158]``. The ``clk``
references see the edge at 4.546 to 4.576 ns (early) and 5.025 to 5.058 ns
(late) at ss, and at 1.755 to 1.765 ns and 1.940 to 1.951 ns at ff.

.. list-table:: Layout of commit 5d29a74, setup at ss and hold at ff, worst pin of each group
   :header-rows: 1
   :widths: 16 7 12 19 10 16 10 10

   * - Group
     - Mode
     - Setup budget, used
     - Setup margin, pin
     - Hold budget, used
     - Hold margin, pin
     - Pins
     - Over
   * - ``disc_hit``
     - func
     - 6.7, 5.966
     - +0.734, ``u_sg3/disc_hit[9]``
     - 0, 0.049
     - +0.049, ``u_sg0/disc_hit[27]``
     - 1,536
     - 0
   * - ``disc_hit``
     - shift
     - 25, 11.266
     - +13.734
     - 0, 0.049
     - +0.049
     - 1,536
     - 0
   * - ``edge_*_in``
     - func
     - 2.5, 1.156
     - +1.344, ``u_sg2/edge_e_in[13]``
     - -0.1, 0.274
     - +0.374, ``u_sg3/edge_w_in[22]``
     - 216
     - 0
   * - ``edge_*_in``
     - shift
     - 25, 1.156
     - +23.844
     - 0, 0.274
     - +0.274
     - 216
     - 0
   * - ``edge_*_out``
     - func
     - 10.9, 7.024
     - +3.876, ``u_sg1/edge_e_out[32]``
     - 0, 0.422
     - +0.422, ``u_sg2/edge_w_out[4]``
     - 216
     - 0
   * - ``edge_*_out``
     - shift
     - 25, 7.024
     - +17.976
     - 0, 0.422
     - +0.422
     - 216
     - 0
   * - ``evt_valid``, ``evt_data``
     - func
     - 10.9, 10.316
     - +0.584, ``u_sg0/evt_valid``
     - 0, 0.423
     - +0.423, ``u_sg1/evt_data[2]``
     - 44
     - 0
   * - ``evt_valid``, ``evt_data``
     - shift
     - 25, 10.316
     - +14.684
     - 0, 0.423
     - +0.423
     - 44
     - 0
   * - ``evt_ready``
     - func
     - 6.4, 2.387
     - +4.013, ``u_sg0``
     - 0, 0.264
     - +0.264, ``u_sg1``
     - 4
     - 0
   * - ``evt_ready``
     - shift
     - 25, 2.387
     - +22.613
     - 0, 0.264
     - +0.264
     - 4
     - 0
   * - ``run``
     - func
     - 6.4, 2.412
     - +3.988, ``u_sg3``
     - 0, 0.335
     - +0.335, ``u_sg1``
     - 4
     - 0
   * - ``run``
     - shift
     - 25, 2.412
     - +22.587
     - 0, 0.335
     - +0.335
     - 4
     - 0
   * - ``rst_n``
     - func
     - 8.4, 7.673
     - +0.727, ``u_sg3``
     - 1.0, 1.436
     - +0.436, ``u_sg0``
     - 4
     - 0
   * - ``rst_n``
     - shift
     - 25, 19.698
     - +5.302, ``u_sg3``
     - 1.0, 2.128
     - +1.128, ``u_sg0``
     - 4
     - 0
   * - ``ring_*``
     - func
     - 30, 24.196
     - +5.804, ``u_sg3/ring_upd``
     - 0, 0.187
     - +0.187, ``u_sg0/ring_shift``
     - 20
     - 0
   * - ``ring_*``
     - shift
     - 30, 24.485
     - +5.515, ``u_sg2/ring_rst_n``
     - 0, 0.187
     - +0.187, ``u_sg0/ring_shift``
     - 20
     - 0
   * - ``scan_*``
     - func
     - 10, 6.413
     - +3.587, ``u_sg3/scan_out[0]``
     - 0, 0.192
     - +0.192, ``u_sg0/scan_in[0]``
     - 16
     - 0
   * - ``scan_*``
     - shift
     - 25, 13.098
     - +11.902, ``u_sg0/scan_en``
     - 0, 0.192
     - +0.192, ``u_sg0/scan_in[0]``
     - 20
     - 0

No pin exceeds its budget. The tightest is the event port in ``func``, whose
``evt_valid`` at ``u_sg0`` leaves 0.584 ns of its 10.9 ns, and then the
release of the core reset, 0.727 ns below its 8.4 ns at ``u_sg3``. The
``disc_hit`` setup margin fell to 0.734 ns at ``u_sg3/disc_hit[9]``, whose
input buffer the top's hold repair made a ``dlygate4sd3_1``. The top now keeps
the input buffer alone on 180 of the 1,536 ``disc_hit`` inputs, has a delay
cell on 82 and one or two hold buffers on the others. The tightest hold is
``disc_hit`` at +0.049 ns, on a pin with the input buffer alone. The boundary
compare arrives 0.274 ns after the reference at ff. Flat timing (``make
flat-timing``, whose reports in build/flat were written for this layout and
were read, not run again) passes with +0.267 ns of setup and +0.117 ns of hold
in ``func`` and +13.687 ns and +0.117 ns in ``shift``.

.. list-table:: Before and after commit 5d29a74
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 8c84961
     - 5d29a74
   * - partition ``rst_n`` port net
     - two flops' reset pins on it
     - one buffer
   * - top slew at ss, ``u_bank_b0`` ``addr0[3]``
     - 0.528 ns, over the 0.5 ns limit
     - no violation in the final reports
   * - top setup and hold, final reports (ns)
     - +0.570, +0.086
     - +0.267, +0.087
   * - partition setup and hold, final reports (ns)
     - +0.755, +0.126
     - +0.772, +0.127
   * - flat timing, ``func`` setup and hold (ns)
     - +0.570, +0.106
     - +0.267, +0.117
   * - flat timing, ``shift`` setup (ns)
     - +14.265
     - +13.687
   * - tightest budget margin, ``func`` (ns)
     - +0.443, ``rst_n``
     - +0.584, ``evt_valid``
   * - tightest hold margin (ns)
     - +0.054, ``disc_hit``
     - +0.049, ``disc_hit``
   * - largest model difference
     - 9 ps
     - 8 ps

The top's model against the flat run
------------------------------------

The model check read the models that ``make handoff`` wrote for the top of
commit 5d29a74 (``build/handoff/count_core_ss_100C_1v60.lib`` and
``count_core_ff_n40C_1v95.lib``), 1,598 pins and 3,194 timing groups from
each, and compared 12,736 arcs of 1,594 ports. Model and flat values are the
worst of each group in ns, and the difference is the largest of any single
arc. The largest is 8 ps, on the early output arc of ``ring_sdo`` falling at
ss. On the layout rebuilt after commit 8c84961 the same check compared the
same arcs, and the largest difference was 9 ps, on the early output arc of
``scan_out[3]`` falling at ss.

.. list-table:: Model against flat run, layout of commit 5d29a74, tolerance 50 ps
   :header-rows: 1
   :widths: 14 8 18 14 14 20 12

   * - Group
     - Corner
     - Arc
     - Model
     - Flat
     - Largest difference
     - Ports
   * - ``disc_hit``
     - ss
     - setup, hold
     - -1.580, 3.792
     - -1.577, 3.789
     - 0.003
     - 1,536
   * - ``disc_hit``
     - ff
     - setup, hold
     - -0.824, 1.531
     - -0.824, 1.530
     - 0.001
     - 1,536
   * - ``view_trig``
     - ss
     - setup, hold
     - -2.385, 3.281
     - -2.385, 3.281
     - 0.000
     - 1
   * - ``view_trig``
     - ff
     - setup, hold
     - -0.997, 1.299
     - -0.997, 1.299
     - 0.000
     - 1
   * - ``rd_ready``
     - ss
     - setup, hold
     - 0.484, 3.465
     - 0.484, 3.465
     - 0.000
     - 1
   * - ``rd_ready``
     - ff
     - setup, hold
     - -0.116, 1.319
     - -0.116, 1.319
     - 0.000
     - 1
   * - ``rd_data``, ``rd_valid``, ``rd_last``
     - ss
     - late, early output
     - 7.542, 6.071
     - 7.541, 6.073
     - 0.004
     - 34
   * - ``rd_data``, ``rd_valid``, ``rd_last``
     - ff
     - late, early output
     - 2.716, 2.228
     - 2.716, 2.228
     - 0.002
     - 34
   * - ``ring_sdi``, ``ring_shift``, ``ring_upd``
     - ss
     - setup, hold
     - 6.706, 2.405
     - 6.709, 2.405
     - 0.002
     - 3
   * - ``ring_sdi``, ``ring_shift``, ``ring_upd``
     - ff
     - setup, hold
     - 2.032, 0.937
     - 2.033, 0.937
     - 0.001
     - 3
   * - ``ring_sdo``
     - ss
     - late, early output
     - 7.652, 7.475
     - 7.648, 7.478
     - 0.008
     - 1
   * - ``ring_sdo``
     - ff
     - late, early output
     - 2.707, 2.682
     - 2.703, 2.683
     - 0.003
     - 1
   * - ``scan_in``
     - ss
     - setup, hold
     - -1.263, 3.555
     - -1.261, 3.555
     - 0.003
     - 8
   * - ``scan_in``
     - ff
     - setup, hold
     - -0.551, 1.433
     - -0.551, 1.432
     - 0.001
     - 8
   * - ``scan_out``
     - ss
     - late, early output
     - 8.647, 6.178
     - 8.642, 6.179
     - 0.007
     - 8
   * - ``scan_out``
     - ff
     - late, early output
     - 3.138, 2.246
     - 3.137, 2.246
     - 0.003
     - 8

The first run of the model check, on the signed-off layout, compared every
arc with the flat run without derates and failed on the inputs, by up to
0.59 ns at ss (``ring_upd`` falling). A run with the derates failed on the
outputs instead, whose arcs were 5% short of the flat run (``rd_data[22]``
falling, model 6.869 ns, flat 7.212 ns at ss). The setup and hold arcs
matched the derated flat run within 1 ps and the clock-to-output arcs the
flat run without derates within 8 ps, so the former carry the constraints'
derates and the latter none. The check now compares each kind in its own
terms, and the note 'Partition budgets' tells you to time the chip with the
same derates.

Fail-once runs
--------------

On the signed-off layout, with the ring budgets loosened through the
environment, the functional budget check passed, and tightening the event
port by 2.5 ns then failed it::

    PORT_BUDGET_TIGHTEN="ring_shift -4.0 ring_upd -4.0 ring_sdo -2.0" make THREADS=2 budget_steps-func ...
    port budgets: func ring_*              setup +0.044 ns (u_sg3/ring_upd, budget 24.000, used 23.956) ...
    port budgets: func PASS
    PORT_BUDGET_TIGHTEN="ring_shift -4.0 ring_upd -4.0 ring_sdo -2.0 evt_valid 2.5 evt_data* 2.5" make THREADS=2 budget_steps-func ...
    port budgets: func FAIL: evt_valid/evt_data setup -0.119 ns at u_sg0/evt_valid; evt_valid/evt_data hold -2.181 ns at u_sg1/evt_data[3]

On the layout rebuilt after commit 8c84961, tightening ``rst_n`` by 0.5 ns
failed the functional check on both sides of the reset budget::

    PORT_BUDGET_TIGHTEN="rst_n 0.5" make budget_steps-func BUDGETS=build/refresh_work/budgets_tight
    port budgets: func FAIL: rst_n setup -0.057 ns at u_sg3/rst_n; rst_n hold -0.253 ns at u_sg1/rst_n

On the layout of commit 5d29a74, tightening ``rst_n`` by 0.8 ns failed it in
the same way::

    PORT_BUDGET_TIGHTEN="rst_n 0.8" make THREADS=3 budget_steps-func BUDGETS=build/refresh2_work/budgets_tight
    port budgets: func FAIL: rst_n setup -0.073 ns at u_sg3/rst_n; rst_n hold -0.364 ns at u_sg0/rst_n

A copy of the ss model with the ``view_trig`` setup arc raised by 0.3 ns (its
rising table, every entry) failed the model check on that one arc, and a copy
with one unreadable line failed in the parser. Both copies were made from the
signed-off top's model first, and again from the rebuilt top's of commit
8c84961, which gave::

    port model: failure view_trig ss setup rise: model -2.870, flat -3.170
    port model: FAIL, 1 arcs over the tolerance of 0.05 ns or unmatched
    ... count_core_ss_100C_1v60.lib line 2144: unparsed line: values(...
    port_model: FAIL (0 s)

Not checked
-----------

* The top's constraints, read over the flat design, take their reference
  register among the registers of both levels, where the top's own sign-off
  takes only its own. The ``disc_hit`` figures and every other input from a
  top port count from that flat reference.
* The budget check finds each copy's reference over both corners at once,
  where sign-off times each corner in a session of its own and may pick
  another register near the mean. Hold at ss and setup at ff were not
  checked.
* The model check reads the tables at the zero transition index only, so a
  wrong slope along the transition axes would pass. The typical corner, the
  clock pins' arcs (insertion, minimum period, pulse width) and the resets
  ``rst_n`` and ``ring_rst_n`` were not compared.
* The trial top that used 7.7 ns on the reset release and the intermediate
  partition that missed removal by 0.113 ns are not kept, so those figures
  were not measured again.
* No sign-off slack check was run on the layouts of commits 8c84961 and
  5d29a74 for this record. Their figures are those of the flow's final
  reports and of these checks. The broken model copies were not made again
  from the model of commit 5d29a74.
