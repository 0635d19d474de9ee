=================
Partition budgets
=================

The four ``strip_group`` copies are hardened once and signed off on their own,
so every path that crosses a partition edge is timed in two halves. The
partition sees an input or output delay at each pin, and the top sees the
partition's timing view. These delays are the partition's port budgets. Its
constraints (``sdc/strip_group.sdc``) set them, and its sign-off configuration
of each speed grade holds the same figures as limits.

Budgets
-------

In ``func`` a path on ``clk`` shares the period of the speed grade, 13.333 ns
at 75 MHz or 12.121 ns at 82.5 MHz, between the sending side, the top wire and
the receiving side, and leaves 0.4 ns of setup uncertainty. The partition
keeps what its budget does not give away. In ``shift`` every port on ``clk``
gets 25 ns. Of these, 10 ns lie outside the core, a quarter of the 40 ns shift
period as at the top's own ports, and 15 ns go to the top's wire, because the
reset and scan enable reach all four partitions through up to 10 ns of
repeaters at ss. The ring ports run on ``ring_clk`` (50 ns) in both modes and
get 30 ns, the top's 20 ns of the requirements, section 4, and 10 ns of top
wire. The minimum delay is 0 unless the table gives another.

.. list-table:: Partition port budgets, 75 MHz in ``func`` (ns)
   :header-rows: 1
   :widths: 17 8 11 11 9 11 13 20

   * - Ports
     - Clock
     - ``func``, min / max
     - ``shift``, min / max
     - Partition
     - Top wire
     - Other side
     - Reason
   * - ``disc_hit`` in
     - ``clk``
     - 0 / 6.7
     - 0 / 25
     - 6.2 receives
     - 2.0
     - 4.7, front-end latches
     - The requirements give 4.7 ns outside the top. The top keeps 2.0 ns for
       an input buffer or, where the partition's hold needs it, a delay cell of
       up to 1.2 ns at ss, and for up to 0.3 ns by which its reference register
       can follow the partition's.
   * - ``edge_w_in``, ``edge_e_in``
     - ``clk``
     - -0.1 / 2.5
     - 0 / 25
     - 10.4 receives
     - 0.5
     - 2.0, neighbour sends
     - Boundary compare, the one-cycle path of the requirements, section 3. The minimum allows 0.3 ns of clock offset between neighbours at ff.
   * - ``edge_w_out``, ``edge_e_out``
     - ``clk``
     - 0 / 10.9
     - 0 / 25
     - 2.0 sends
     - 0.5
     - 10.4, neighbour receives
     - The same path seen from the sending partition.
   * - ``evt_valid``, ``evt_data`` out
     - ``clk``
     - 0 / 10.9
     - 0 / 25
     - 2.0 sends
     - 4.0
     - 6.9, queue head
     - The event port's register drives a long wire to the crossbar's queues.
   * - ``evt_ready``, ``run`` in
     - ``clk``
     - 0 / 6.4
     - 0 / 25
     - 6.5 receives
     - 4.4
     - 2.0, top flops
     - The controls leave top flops. The wire gets 0.4 ns more for the top's repeaters.
   * - ``rst_n`` in
     - ``clk``
     - 1.0 / 8.4
     - 1.0 / 25
     - 4.5 receives
     - 6.4
     - 2.0, top's synchroniser
     - The core reset release reaches the partitions over a branch of its
       own, a buffer at the top's synchroniser beside the buffered net that
       reaches every top flop across the die. The top's flow bounds the
       branch on both sides, so even at ff it arrives more than 1.0 ns after
       the reference edge, and the 1.0 ns minimum spares the partition a hold
       delay on the pin. The reset takes the same branch in ``shift``.
   * - ``ring_sdi``, ``ring_shift``, ``ring_upd``, ``ring_rst_n`` in
     - ``ring_clk``
     - 0 / 30
     - 0 / 30
     - 19.6 receives
     - 10
     - 20, top's ring ports
     - The top's wire reaches the last partition through up to 5 ns of
       repeaters at ss.
   * - ``ring_sdo`` out
     - ``ring_clk``
     - 0 / 30
     - 0 / 30
     - 19.6 sends
     - 10
     - 20, top's ring port
     - As the ring inputs.
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 0 / 10
     - 0 / 25
     - 14.6 in ``shift``
     - 15 in ``shift``
     - 10
     - Chain 0 shifts on ``clk``. The tester holds the scan ports still in ``func``.
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``ring_clk``
     - 0 / 10
     - 0 / 25
     - 24.6 in ``shift``
     - 15 in ``shift``
     - 10
     - Chain 1 shifts on ``ring_clk``.
   * - ``scan_en`` in
     - ``clk``
     - constant 0
     - 0 / 25
     - 14.6 receives
     - 15
     - 10
     - Case analysis holds it at 0 in ``func``.
   * - ``scan_mode`` in
     -
     - constant 0
     - constant 1
     -
     -
     -
     - Static in each mode, set by case analysis.

``clk`` and ``ring_clk`` are clocks and carry no budget. The top ties the
outer edge inputs of ``u_sg0`` (``edge_w_in``) and ``u_sg3``
(``edge_e_in``) to constants and leaves their outer edge outputs open.

At 82.5 MHz the partition's outputs keep 2.0 ns of sending time, as at
75 MHz, so their output delays shrink with the period. The reset release
gives the top's net 0.4 ns less, because the partition's configuration clock
gate needs that time (SG-2 in the design review). The constraints pick these
figures from the period in force (``grade_budget`` in
``sdc/strip_group.sdc``). The other delays, the ``shift`` budgets included,
are the same at both grades, so the receiving side of those ``clk`` inputs has
1.212 ns less in ``func`` at 82.5 MHz.

.. list-table:: Partition port budgets in ``func`` at 82.5 MHz (ns)
   :header-rows: 1
   :widths: 30 16 18 14 22

   * - Ports
     - min / max
     - Partition
     - Top wire
     - Other side
   * - ``disc_hit`` in
     - 0 / 6.7
     - 5.0 receives
     - 2.0
     - 4.7, front-end latches
   * - ``edge_w_in``, ``edge_e_in``
     - -0.1 / 2.5
     - 9.2 receives
     - 0.5
     - 2.0, neighbour sends
   * - ``edge_w_out``, ``edge_e_out``
     - 0 / 9.7
     - 2.0 sends
     - 0.5
     - 9.2, neighbour receives
   * - ``evt_valid``, ``evt_data`` out
     - 0 / 9.7
     - 2.0 sends
     - 4.0
     - 5.7, queue head
   * - ``evt_ready``, ``run`` in
     - 0 / 6.4
     - 5.3 receives
     - 4.4
     - 2.0, top flops
   * - ``rst_n`` in
     - 1.0 / 8.0
     - 3.7 receives
     - 6.0
     - 2.0, top's synchroniser

Where a budget counts from
--------------------------

A budget counts from the mean clock arrival at the partition's registers, not
from its ``clk`` pin (the specification, section 'Clocking'). The constraints
name the register whose arrival, midway between early and late, lies nearest
that mean as the delay's reference pin. The timer then counts each delay from
that register's own clock arrival, with the 5% derates applied:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Delay
     - Setup (maximum)
     - Hold (minimum)
   * - Input
     - from the reference's late arrival
     - from the reference's early arrival
   * - Output
     - from the reference's early arrival, one period later
     - from the reference's late arrival

In the assembled top of the layout of commit 5d29a74 (release 1.0) the ``clk``
reference of each copy sees the edge 4.546 to 4.576 ns (early) and 5.025 to
5.058 ns (late) after the top's ``clk`` pin at ss, and 1.755 to 1.765 ns and
1.940 to 1.951 ns at ff (run record 'Partition budgets and the top's model
against flat timing'). Early and late thus differ by 0.48 ns at ss, so a check
of the budgets must take the same side as the timer.

Checking the budgets
--------------------

``make budgets`` holds the assembled core to these budgets. For each mode it
reads both levels' routed netlists and parasitics at ss and ff with the top's
constraints, as ``make flat-timing`` does, and reads the budgets from the
partition's constraints of that mode. Both sets of constraints take the
functional period from ``FUNC_PERIOD``, 12.121 ns unless you set it. ``make
budgets-75mhz`` and ``make budgets-82mhz`` run the check at each grade's
period, and ``make signoff`` runs both. The check finds each copy's reference
register by the same rule as the constraints, among that copy's registers in
the top, and then measures every partition pin of every copy:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Pin
     - Used for setup, at ss
     - Used for hold, at ff
   * - Input
     - latest arrival less the reference's late arrival
     - earliest arrival less the reference's early arrival
   * - Output
     - the reference's early arrival plus the period less 0.4 ns, less the required time
     - the reference's late arrival plus 0.05 ns, less the earliest time the top allows

An input's arrival is read at the copy's own first cell and an output's
required time at the copy's own driver, so the whole top net counts as used.
The short stub inside the partition, which the partition's own timing counts
as well, makes the check slightly pessimistic. A pin fails where its setup
use exceeds the maximum delay or its hold use falls below the minimum. A pin that has no path fails too, unless it is a clock, a port that
case analysis holds, or an outer edge port of ``u_sg0`` or ``u_sg3``. The
check prints one line per port group with its worst margins, writes every
pin's row to ``$(BUILD)/budgets/budgets_MODE.rpt`` and ends with a PASS or
FAIL line. Set ``BUDGETS`` to write elsewhere. The grade targets write to
``$(BUILD)/budgets_75mhz`` and ``$(BUILD)/budgets_82mhz``.

To see the check fail, tighten a budget through the environment. The
variable holds pairs of a port pattern and a time in ns, by which the
maximum delays shrink and the minimum delays grow (a negative time loosens)::

    PORT_BUDGET_TIGHTEN="evt_valid 2.5 evt_data* 2.5" make budgets

``make budgets`` passes in both modes on the layout of commit 5d29a74, release
1.0 at 75 MHz (run record 'Partition budgets and the top's model against flat
timing'). The table gives the worst margin of each port group over all four
copies.

.. list-table:: Margins of the layout of commit 5d29a74, release 1.0 at 75 MHz (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - ``func`` setup
     - ``func`` hold
     - ``shift`` setup
     - ``shift`` hold
   * - ``disc_hit``
     - +0.734
     - +0.049
     - +13.734
     - +0.049
   * - ``edge_*_in``
     - +1.344
     - +0.374
     - +23.844
     - +0.274
   * - ``edge_*_out``
     - +3.876
     - +0.422
     - +17.976
     - +0.422
   * - ``evt_valid``, ``evt_data``
     - +0.584
     - +0.423
     - +14.684
     - +0.423
   * - ``evt_ready``
     - +4.013
     - +0.264
     - +22.613
     - +0.264
   * - ``run``
     - +3.988
     - +0.335
     - +22.587
     - +0.335
   * - ``rst_n``
     - +0.727
     - +0.436
     - +5.302
     - +1.128
   * - ``ring_*``
     - +5.804
     - +0.187
     - +5.515
     - +0.187
   * - ``scan_*``
     - +3.587
     - +0.192
     - +11.902
     - +0.192

In release 1.0 the tightest budget was that of the event port in ``func``.
The top's paths from ``evt_valid`` of ``u_sg0`` used 10.316 ns of its 10.9 ns
output delay and left 0.584 ns. The release of the core reset arrived at
``u_sg3`` 7.673 ns after the reference and kept 0.727 ns of its 8.4 ns, and its
earliest arrival at ff lay 0.436 ns above the 1.0 ns minimum. The top's hold
repair left the input buffer alone on only 180 of the 1,536 ``disc_hit``
inputs. It made the input buffer a delay cell on 82 and added one or two
buffers on the other 1,274. The worst ``disc_hit`` setup margin was on one of
the delay cells (``u_sg3/disc_hit[9]``, a ``dlygate4sd3_1``), and the worst
hold margin on a pin with the input buffer alone.

``make budgets-75mhz`` and ``make budgets-82mhz`` both pass in both modes on
the 82.5 MHz layout. The table gives the worst margins of its four copies.
Only the budgets that follow the grade change their ``func`` setup margins,
and hold and ``shift`` are the same at both grades.

.. list-table:: Margins of the 82.5 MHz layout (ns)
   :header-rows: 1
   :widths: 24 16 16 14 16 14

   * - Ports
     - ``func`` setup, 75 MHz
     - ``func`` setup, 82.5 MHz
     - ``func`` hold
     - ``shift`` setup
     - ``shift`` hold
   * - ``disc_hit``
     - +1.460
     - +1.460
     - +0.058
     - +14.460
     - +0.058
   * - ``edge_*_in``
     - +0.973
     - +0.973
     - +0.363
     - +23.473
     - +0.263
   * - ``edge_*_out``
     - +4.869
     - +3.669
     - +0.436
     - +18.969
     - +0.436
   * - ``evt_valid``, ``evt_data``
     - +4.745
     - +3.545
     - +0.387
     - +18.845
     - +0.387
   * - ``evt_ready``
     - +3.727
     - +3.727
     - +0.375
     - +22.327
     - +0.375
   * - ``run``
     - +3.836
     - +3.836
     - +0.466
     - +22.436
     - +0.466
   * - ``rst_n``
     - +0.913
     - +0.513
     - +0.120
     - +5.926
     - +0.784
   * - ``ring_*``
     - +6.119
     - +6.119
     - +0.169
     - +4.156
     - +0.169
   * - ``scan_*``
     - +3.548
     - +3.548
     - +0.209
     - +11.810
     - +0.209

The top's paths from ``evt_valid`` of ``u_sg0`` now use 6.155 ns of the
event port's 9.7 ns. Before the in-flight count change (SG-1) they ran on
through the count's adders and used 9.765 ns, and ``make budgets-82mhz``
failed on that port by 0.065 ns. The tightest ``func`` setup margin is now
that of ``rst_n`` at 82.5 MHz, and the tightest hold margin is on
``disc_hit``.

The top's timing model
----------------------

``make handoff`` writes a Liberty model of ``count_core`` at each corner.
``make port_model`` sets the model's port arcs at ss and ff against the flat
run, with the partitions as routed netlists and parasitics rather than as
their timing views::

    make port_model PORT_MODEL=build/handoff/count_core_CORNER.lib

``CORNER`` stands for ``ss_100C_1v60`` and ``ff_n40C_1v95``. ``make
port_model-75mhz`` and ``make port_model-82mhz`` run the check at each grade's
period, against the one model that serves both. The check covers every port of
the groups ``disc_hit``, ``view_trig``, ``rd_*``, ``ring_*`` and ``scan_*``,
for rising and falling data:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Port
     - Model
     - Flat run
   * - Input
     - setup and hold constraints against ``clk`` or ``ring_clk``
     - the requirement at the port, from its required times with the clock
       edge at the clock pin
   * - Output
     - clock-to-output delay of the late and the early arc
     - latest and earliest arrival at the port

The model was written from the functional constraints with ideal port edges,
so the flat run reads the same constraints without the port drivers and the
tables are read at their zero transition index. Output arcs are read at the
constraints' load on the port plus the model's own pin capacitance,
interpolated linearly on the load axis, which is the load your timer gives a
model's output. Clock uncertainty is left out on both sides.

The model's setup and hold arcs carry the 5% derates of the constraints, and
its clock-to-output arcs carry none, as a timer derates a cell's delays but
not its checks. The check therefore compares the constraints with the derated
flat run and the output delays with the flat run without derates. When you
time the chip with the model, set the same 5% cell and net derates, so that
your timer derates the model's output arcs as the flat run does.

The tolerance is 50 ps (``PORT_MODEL_TOLERANCE``), the hold uncertainty of the
requirements. A model error below it stays within the margin that every hold
check at the chip keeps, and it is an eighth of the setup uncertainty. The
check fails on any arc beyond it, on an arc that one side has and the other
lacks, and on any line of the model it cannot parse. ``rst_n`` and
``ring_rst_n`` are left out, because both resets are asserted asynchronously
in ``func`` and the constraints bound them by a maximum delay without a clock.
The report goes to ``$(BUILD)/port_model/port_model.rpt``, or to
``PORT_MODEL_OUT``, and the grade targets write to
``$(BUILD)/port_model_75mhz`` and ``$(BUILD)/port_model_82mhz``.
