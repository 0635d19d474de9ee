================================
Worst paths of the routed layout
================================

The worst paths were listed on the routed databases of both levels as they
were rebuilt from the working tree after commit 8c84961 (partition and top,
with their extracted ss and ff parasitics), in both modes, as the final
reports load them (``make worst-paths``, scripts/worst_paths.tcl). Setup is at
ss and hold at ff. The script stops unless its worst setup and hold slacks
equal those of the level's final report, and in all four sessions they did.
runs/worst_paths_strip_group.txt and runs/worst_paths_count_core.txt keep the
ten worst paths of each check, one per endpoint.

The cause names the boundary that holds a path, if any, and then what the
path spends its time on. A path that starts or ends at a port or a partition
pin is held to its port budget, and one that starts or ends at an SRAM pin to
that pin. The clock is then named where the launch clock arrives more than
0.25 ns after the capture clock (for hold, before it), else the wire where
nets and repeaters take over 40% of the data path with four repeaters or
more, else the logic depth where the path has 10 cells or more besides
repeaters, or where nothing else was named. Repeaters count with the wire,
because the repair drives every long net through a chain of buffers and
inverters, whose delay is a cell delay.

Worst paths
-----------

.. list-table:: Three worst paths of each level, mode and check (ns)
   :header-rows: 1
   :widths: 14 8 9 9 60

   * - Level
     - Mode
     - Check
     - Slack
     - Path and cause
   * - strip_group
     - func
     - setup
     - +0.755, +0.783, +0.784
     - ``u_capture.capture_code[13]`` to ``edge_w_out[13]``, then
       ``u_event_port.evt_data[1]`` to ``evt_data[1]`` and bit 4 to
       ``edge_w_out[4]``. Port budget.
   * - strip_group
     - func
     - hold
     - +0.126, +0.131, +0.132
     - ``edge_e_in[33]`` to ``u_compare``, ``disc_hit[64]`` to
       ``u_capture`` and ``edge_e_in[4]`` to ``u_compare``. Port budget.
   * - strip_group
     - shift
     - setup
     - +7.227, +8.406, +8.509
     - ``edge_w_in[32]``, ``[28]`` and ``[7]`` to ``u_compare.beaten``.
       Port budget.
   * - strip_group
     - shift
     - hold
     - +0.131, +0.135, +0.138
     - ``disc_hit[64]``, ``[9]`` and ``[250]`` to ``u_capture``. Port
       budget.
   * - count_core
     - func
     - setup
     - +0.570, +0.594, +0.639
     - ``u_bank_b2.update_address[2]`` to ``din0[29]``, ``din0[30]`` and
       ``din0[11]`` of B2. SRAM pin, logic depth.
   * - count_core
     - func
     - hold
     - +0.086, +0.086, +0.087
     - ``disc_hit[68]``, ``[944]`` and ``[48]`` through their input buffer
       to ``u_sg0`` and ``u_sg2``. Port budget.
   * - count_core
     - shift
     - setup
     - +17.240, +17.333, +17.363
     - ``rst_n`` to ``u_sg3`` through 24 repeaters and 5.0 mm of wire (port
       budget, wire), then ``dout1[0]`` of B0 and ``dout1[29]`` of B2 to
       their read data registers (SRAM pin)
   * - count_core
     - shift
     - hold
     - +0.086, +0.086, +0.087
     - as in func

The partition's shift-mode setup slack fell from about 23 ns to 7.2 ns
because its budget in ``shift`` now gives 15 ns to the top's wire (the note
'Partition budgets').

All ten worst setup paths of the top end at ``din0``, five of them in B2 and
the others in B0, A3, B1 and A0. They start at ``update_address`` and run
through the forwarding compare, the word select and the saturating increment,
with 17 to 21 logic cells and 11 to 16 repeaters. A listing of the worst, into
B2, with the position of each cell (um), taken in a separate query of the
same session setup, reads::

    u_bank_b2.update_address[2]$_DFF_P_/Q    5.808   (1684, 1583)  spine, beside B2's write port
    hold11175/X      dlygate4sd1_1           6.271   (1688, 1578)  hold delay on the address
    _07168_/Y        nand2b_1                8.413   (1687, 1520)  compare result
    rebuffer4351/Y   inv_4                   9.449   (1917, 1376)  middle band, after 536 um of net
    _07378_/X        o21ba_2                14.956   (1984, 1374)  select and increment done
    rebuffer11080/Y  bufinv_8               15.954   (1645, 1822)  north strip, after 1,136 um of net
    u_bank_b2.u_sram.u_macro/din0[29]       15.973                 slack 0.570

The address compare sits in the spine beside B2's west edge, where the write
port's address pins lie, with ``update_address`` and ``forward_address``. Its
result runs down into the middle band, where the select and increment stand
with ``forward_word`` and the read data register, and the sum climbs back up
the spine to ``din0`` on the north edge. The two crossings take about 2.1 ns
of the 10.2 ns data path. The hold repair also put a delay cell of 0.46 ns on
``update_address[2]`` ahead of the compare. The worst path into B0 crosses
three times, because its ``update_address`` register stands in the middle
band and its compare in the north strip.

SRAM paths
----------

Every setup slack below is beyond the 1.0 ns macro margin, which the constraints
take off each SRAM path, and is an estimate on the macro's typical-only view
derated by 10%. ``wmask0`` is tied high through tie cells in every bank, so
no path reaches it.

.. list-table:: Worst path into or out of each pin class, all eight banks, func (ns)
   :header-rows: 1
   :widths: 12 12 12 64

   * - Pins
     - Setup at ss
     - Hold at ff
     - Worst setup path
   * - ``addr0``
     - +9.375
     - +0.172
     - ``u_bank_b1.update_address[2]`` to ``addr0[2]``
   * - ``addr1``
     - +8.026
     - +0.300
     - ``u_bank_b3.request_address[6]`` to ``addr1[6]``
   * - ``din0``
     - +0.570
     - +0.460
     - ``u_bank_b2.update_address[2]`` to ``din0[29]``
   * - ``wmask0``
     - tied off
     - tied off
     - none
   * - ``csb0``
     - +9.652
     - +0.290
     - ``u_bank_b1.update_valid`` to ``csb0``
   * - ``csb1``
     - +8.999
     - +0.262
     - ``u_bank_b3.request_valid`` to ``csb1``
   * - ``dout1``
     - +3.999
     - +6.851
     - ``dout1[0]`` of B0 to ``u_bank_b0.read_data[0]``, half a period

In shift mode, with its 40 ns period, the same pins keep 17.333 ns
(``dout1``) to 36.319 ns (``csb0``). Their hold slacks are those of func,
except at ``dout1``, whose half-cycle hold grows to 20.185 ns.

Sign-off's figures
------------------

Sign-off extracts the parasitics afresh and times them in OpenSTA (in
openroad), while the flow's final reports, and these lists, use the router's
own extraction and timer. Sign-off is the reference. On the rebuilt layout
only the timers were compared: OpenSTA read the final DEFs with the flow's
SPEF files and the same constraints. The extraction was compared on the
previous layout (commit b605ca0), where the worst-path query ran in both
timers on the flow's SPEF files and on those of a sign-off run on the same
final DEFs. None of these sessions is kept in the project.

.. list-table:: Worst slack in func (ns)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout, timer, parasitics
     - Partition setup
     - Partition hold
     - Top setup
     - Top hold
   * - rebuilt, router, flow's (final reports)
     - +0.755
     - +0.126
     - +0.570
     - +0.086
   * - rebuilt, OpenSTA, flow's
     - +0.860
     - +0.126
     - +0.569
     - +0.086
   * - b605ca0, router, flow's (final reports)
     - +0.284
     - +0.131
     - +0.891
     - +0.092
   * - b605ca0, router, sign-off's
     - +0.286
     - +0.123
     - +0.927
     - +0.114
   * - b605ca0, OpenSTA, flow's
     - +0.409
     - +0.131
     - +0.891
     - +0.092
   * - b605ca0, OpenSTA, sign-off's
     - +0.414
     - +0.123
     - +0.926
     - +0.114

At the top the two timers agree within 1 ps on both layouts. The partition's
setup gap is the timer. Its worst path ends at an output port whose delay
counts from a register's clock pin. The router's timer takes the early,
derated arrival at that pin (1.905 ns, with 0.096 ns of common-path credit),
and OpenSTA the late one (2.105 ns), so the router's required time is 0.10 ns
earlier on the same parasitics (``edge_w_out[13]``, rebuilt layout)::

    router     required 4.034 ns   arrival 3.279 ns   slack 0.755
    OpenSTA    required 4.138 ns   arrival 3.278 ns   slack 0.860

On the previous layout the same gap was 0.12 ns, so the flow's output-port
figures of the partition are pessimistic by that much. The rest of the
difference on that layout was the extraction. Sign-off's parasitics gave
``din0[29]`` of A0 35 ps more and lifted the ``disc_hit`` hold paths of the
top above 0.126 ns, and the partition's hold differed by the extraction too.
In shift mode the figures differed as well (partition +22.788 against
+22.956 ns, top +17.151 against +17.155 ns), and these were not traced.

A 10% faster clock
------------------

At 12.121 ns instead of 13.333 ns every full-cycle path loses 1.212 ns, since
the port delays are absolute, and the half-cycle read loses 0.606 ns. The
lists count the clk endpoints that would then fail at ss. At the top these
are 48 endpoints, all of them ``din0``, in every bank but B3 (nine in B2). In
the partition they are 83, all at ports: the 72 boundary outputs and the 11
pins of the event port. No path inside the partition falls short, and the
recovery from ``rst_n`` keeps 1.999 ns in the partition's final report. The
flat timing on the same databases (``make flat-timing``) gives the boundary
compare between partitions 4.434 ns and the reset from the top's
synchroniser 2.393 ns, and the bank table gives the event port at least
4.684 ns at the top, so those port paths fail only on their budgets, which
would be split anew for the shorter period. The read keeps 3.4 ns, and hold
does not change.

The first change would be the placement of the write side of each bank. The
top's failures all lie on the increment loop, which has no spare stage, and
the worst of them spends 2.1 ns on taking the compare result from beside the
write port to the middle band and the sum back to ``din0``. Holding the
forwarding compare, select and increment of each bank beside its write port
(set A's in the south channel, set B's in the north strip) leaves one
crossing, that of the read data word, which leaves the read data register at
the same edge as the compare starts and runs in parallel with it. The path
from that register to ``din0`` already keeps at least 3.4 ns over a route of
1.2 to 1.9 mm, so it has room for it. By the arrivals above this should win
back most of the 2.1 ns against the 0.64 ns that B2 needs, but no layout was
tried, and with the typical-only SRAM view it stays an estimate. Note that
the south channel is only 84.32 um high and carries the event wires, and the
north strip is 62.18 um high, so their room for four banks' datapaths must be
checked first. In the partition only the budgets would change, since no path
inside it falls short.

Not checked
-----------

The SRAM figures rest on the macro's typical-only view. Wire lengths sum
every branch of the nets on a path, not the route from driver to load. At the
top the partitions are timed by their views, so the wire inside a partition
is not counted. The count of failing endpoints assumes that no delay
changes with the period. On the rebuilt layout the timers were compared on
the worst path of each level in func, and sign-off's extraction was not
compared at all. The latencies in the floorplan note come from the RTL
testbench, not from the routed netlist.
