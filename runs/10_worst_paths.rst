================================
Worst paths of the routed layout
================================

The worst paths were listed on the routed databases of both levels from the
layout run of commit 5d29a74 (partition and top, with their extracted ss and
ff parasitics), in both modes, as the final reports load them (``make
worst-paths``, scripts/worst_paths.tcl). Setup is at ss and hold at ff. The
script stops unless its worst setup and hold slacks equal those of the level's
final report, and in all four sessions they did.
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
     - +0.772, +0.787, +0.796
     - ``u_capture.capture_code[13]`` to ``edge_w_out[13]``, then
       ``u_event_port.evt_data[1]`` to ``evt_data[1]`` and bit 7 to
       ``evt_data[7]``. Port budget.
   * - strip_group
     - func
     - hold
     - +0.127, +0.128, +0.133
     - ``disc_hit[64]`` to ``u_capture``, ``edge_e_in[4]`` to
       ``u_compare`` and ``disc_hit[9]`` to ``u_capture``. Port budget.
   * - strip_group
     - shift
     - setup
     - +7.238, +8.395, +8.501
     - ``edge_w_in[32]``, ``[28]`` and ``[7]`` to ``u_compare.beaten``.
       Port budget.
   * - strip_group
     - shift
     - hold
     - +0.127, +0.133, +0.138
     - ``disc_hit[64]``, ``[9]`` and ``[176]`` to ``u_capture``. Port
       budget.
   * - count_core
     - func
     - setup
     - +0.267, +0.414, +0.437
     - ``u_bank_a1.update_address[4]`` to ``din0[14]`` of A1, then
       ``update_address[1]`` to ``din0[31]`` of A0 and
       ``update_address[7]`` to ``din0[29]`` of A3. SRAM pin, logic depth.
   * - count_core
     - func
     - hold
     - +0.087, +0.087, +0.088
     - ``disc_hit[145]``, ``[289]`` and ``[712]`` through their input
       buffer and a hold buffer to ``u_sg0`` and ``u_sg1``. Port budget.
   * - count_core
     - shift
     - setup
     - +16.400, +16.854, +17.153
     - ``rst_n`` to ``u_sg3`` through 26 repeaters and 3.7 mm of wire and
       to ``u_sg1`` through 27 repeaters and 2.3 mm (port budget, wire),
       then ``rst_n`` to ``u_sg3`` again, under its maximum delay
   * - count_core
     - shift
     - hold
     - +0.087, +0.087, +0.088
     - as in func

The partition's shift-mode setup slack fell from about 23 ns to 7.2 ns
because its budget in ``shift`` now gives 15 ns to the top's wire (the note
'Partition budgets').

All ten worst setup paths of the top end at ``din0``, seven of them in A1,
two in A0 and one in A3. They start at ``update_address`` and run through the
forwarding compare, the word select and the saturating increment, with 13 to
23 logic cells and 15 to 17 repeaters. A listing of the worst, into A1, with
the position of each cell (um), taken in a separate query of the same
session setup, reads::

    u_bank_a1.update_address[4]$_DFF_P_/Q    5.837   (1450, 936)   spine, beside A1's east edge
    _06228_/X        xor2_1                  6.499   (1147, 781)   south channel, after 524 um of net
    _06231_/Y        nor4_2                  7.209   (1176, 778)   compare result
    _06233_/X        and4_4                  8.821   (1225, 1216)  middle band, after 938 um of net
    _09540_/X        o21a_1                 15.364   (1011, 1238)  select and increment done
    load_slew13051/X clkbuf_8               16.245   (755, 797)    foot of the channel by A1, after 707 um of net
    u_bank_a1.u_sram.u_macro/din0[14]       16.249                 slack 0.267

The register stands in the spine beside A1's east edge, and the address
compare in the south channel under A1, on the side of its ``din0`` pins. The
compare result climbs the spine into the middle band, where the select and
increment stand, and the sum comes back down the channel between columns 0
and 1 to ``din0`` on A1's south edge. The two crossings take about 1.9 ns of
the 10.4 ns data path, and the way from the register down to the compare
0.37 ns more. No hold delay cell lies on this path. The worst path into A0
crosses three times, because its ``update_address`` register stands in the
middle band and its compare in the south channel.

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
     - +9.100
     - +0.120
     - ``u_bank_a1.update_address[4]`` to ``addr0[4]``
   * - ``addr1``
     - +6.763
     - +0.284
     - ``u_bank_a3.request_address[2]`` to ``addr1[2]``
   * - ``din0``
     - +0.267
     - +0.510
     - ``u_bank_a1.update_address[4]`` to ``din0[14]``
   * - ``wmask0``
     - tied off
     - tied off
     - none
   * - ``csb0``
     - +9.654
     - +0.278
     - ``u_bank_b0.update_valid`` to ``csb0``
   * - ``csb1``
     - +8.145
     - +0.277
     - ``u_bank_a3.request_valid`` to ``csb1``
   * - ``dout1``
     - +3.889
     - +6.908
     - ``dout1[14]`` of A2 to ``u_bank_a2.read_data[14]``, half a period

In shift mode, with its 40 ns period, the same pins keep 17.223 ns
(``dout1``) to 36.321 ns (``csb0``). Their hold slacks are those of func,
except at ``dout1``, whose half-cycle hold grows to 20.242 ns.

Sign-off's figures
------------------

Sign-off extracts the parasitics afresh and times them in OpenSTA (in
openroad), while the flow's final reports, and these lists, use the router's
own extraction and timer. Sign-off is the reference. On the layouts of commits
8c84961 and 5d29a74 only the timers were compared: OpenSTA read the final DEFs
with the flow's SPEF files and the same constraints. The extraction was
compared on the layout of commit b605ca0, where the worst-path query ran in
both timers on the flow's SPEF files and on those of a sign-off run on the
same final DEFs. None of these sessions is kept in the project.

.. list-table:: Worst slack in func (ns)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout, timer, parasitics
     - Partition setup
     - Partition hold
     - Top setup
     - Top hold
   * - 5d29a74, router, flow's (final reports)
     - +0.772
     - +0.127
     - +0.267
     - +0.087
   * - 5d29a74, OpenSTA, flow's
     - +0.855
     - +0.127
     - +0.268
     - +0.087
   * - 8c84961, router, flow's (final reports)
     - +0.755
     - +0.126
     - +0.570
     - +0.086
   * - 8c84961, OpenSTA, flow's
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

At the top the two timers agree within 1 ps on every layout. The partition's
setup gap is the timer. Its worst path ends at an output port whose delay
counts from a register's clock pin. The router's timer takes the early,
derated arrival at that pin (1.929 ns, with 0.120 ns of common-path credit),
and OpenSTA the late one (2.132 ns, at another register of its own search),
so the router's required time is 0.08 ns earlier on the same parasitics
(``edge_w_out[13]``, layout of commit 5d29a74)::

    router     required 4.082 ns   arrival 3.311 ns   slack 0.772
    OpenSTA    required 4.165 ns   arrival 3.310 ns   slack 0.855

The same gap was 0.10 ns on the layout of commit 8c84961 (slack 0.755 against
0.860 ns) and 0.12 ns on that of commit b605ca0, so the flow's output-port
figures of the partition are pessimistic by about that much. The rest of the
difference on the b605ca0 layout was the extraction. Sign-off's parasitics
gave ``din0[29]`` of A0 35 ps more and lifted the ``disc_hit`` hold paths of
the top above 0.126 ns, and the partition's hold differed by the extraction
too. In shift mode the figures differed as well (partition +22.788 against
+22.956 ns, top +17.151 against +17.155 ns), and these were not traced.

A 10% faster clock
------------------

At 12.121 ns instead of 13.333 ns every full-cycle path loses 1.212 ns, since
the port delays are absolute, and the half-cycle read loses 0.606 ns. The
lists count the clk endpoints that would then fail at ss. At the top these
are 47 endpoints. Of these, 45 are ``din0`` pins, in every bank but B1 (16 in
A1, 12 in A0), and two are bits of ``u_view_control.in_flight``, whose worst
path runs from ``evt_valid`` of ``u_sg0`` through a chain of full adders and
keeps 1.127 ns. In the partition they are 84, all on port paths: the 72 boundary
outputs, the 11 pins of the event port and the enable of the configuration
clock gate, which comes from ``rst_n`` and keeps 1.210 ns. No path between
registers inside the partition falls short, and the recovery from ``rst_n``
keeps 1.413 ns in the partition's final report. The flat timing on the same
databases (``make flat-timing``) gives the boundary compare between
partitions 4.371 ns and the reset from the top's synchroniser 2.263 ns, and
the bank table gives the event port at least 4.890 ns at the top, so those
port paths fail only on their budgets, which would be split anew for the
shorter period. The read keeps 3.3 ns, and hold does not change.

The first change would be the placement of the write side of each bank. The
top's ``din0`` failures all lie on the increment loop, which has no spare
stage, and the worst of them spends 1.9 ns on taking the compare result from
the south channel to the middle band and the sum back to ``din0``. Holding the
forwarding compare, select and increment of each bank beside its write port
(set A's in the south channel, set B's in the north strip) leaves one
crossing, that of the read data word, which leaves the read data register at
the same edge as the compare starts and runs in parallel with it. The path
from that register to ``din0`` already keeps at least 3.5 ns over a route of
1.2 to 1.7 mm, so it has room for it. By the arrivals above this should win
back most of the 1.9 ns against the 0.95 ns that A1 needs, but no layout was
tried, and with the typical-only SRAM view it stays an estimate. Note that
the south channel is only 84.32 um high and carries the event wires, and the
north strip is 62.18 um high, so their room for four banks' datapaths must be
checked first. The two ``in_flight`` bits need 0.09 ns more, and no change for
them was studied. In the partition only the budgets would change, since no
path between its registers falls short.

Not checked
-----------

The SRAM figures rest on the macro's typical-only view. Wire lengths sum every
branch of the nets on a path, not the route from driver to load. At the top
the partitions are timed by their views, so the wire inside a partition is not
counted. The count of failing endpoints assumes that no delay changes with the
period. On the layouts of commits 8c84961 and 5d29a74 the timers were compared
on the worst path of each level in func, and sign-off's extraction was not
compared at all. The latencies in the floorplan note come from the RTL
testbench, not from the routed netlist.
