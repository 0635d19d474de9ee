=========================
Counting core interface
=========================

The counting core works in two clock domains. The core domain (``clk``) takes
the discriminator bits and the view trigger and drives the readout port, and
the ring domain (``ring_clk``) carries the register ring. Each partition has
the same two domains, an event port to the top and edge code buses to its
neighbours. The rules behind what you see here, and the derivation of every
budget, are in the specification.

Top ports
---------

Budgets are the external delays in ns, with a minimum of 0. In ``shift`` every
port except the ring ports gets 10 ns in and out, and the ring ports keep
20 ns. Inputs are driven by a ``sky130_fd_sc_hd__buf_4``
(``disc_hit`` by a ``buf_2``), and outputs drive 10 fF (``rd_*`` 20 fF).

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 13 14 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - clock
     - core clock, 75 MHz or 82.5 MHz in ``func`` by speed grade, 25 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous
     - core reset, active low, released through the top's synchroniser
   * - ``ring_clk``
     - in
     - 1
     -
     - clock
     - ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - asynchronous
     - ring reset, active low, released through the top's synchroniser
   * - ``scan_en``
     - in
     - 1
     - both
     - 0 in ``func``
     - 1 shifts the scan chains
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - 1 in ``shift``, 0 in ``func``. 1 bypasses the reset synchronisers.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``clk``, 7 on ``ring_clk``
     - 4.0 in ``func``, 10 in ``shift``
     - chains 0 to 3 through ``u_sg0`` to ``u_sg3``, 4 to 6 in the top, 7
       the ring chain. Held still by the tester in ``func``.
   * - ``disc_hit``
     - in
     - 1536
     - ``clk``
     - in 4.7
     - bit 4C+k is threshold k of global channel C, sampled at every edge
   * - ``view_trig``
     - in
     - 1
     - ``clk``
     - in 7.3
     - a sample of 1 after a sample of 0 starts a new view
   * - ``rd_data``
     - out
     - 32
     - ``clk``
     - out 6.0
     - {merged[15:0], clean[15:0]} of the readout word, from flops
   * - ``rd_valid``
     - out
     - 1
     - ``clk``
     - out 6.0
     - ``rd_data`` holds a word, from a flop
   * - ``rd_last``
     - out
     - 1
     - ``clk``
     - out 6.0
     - the word is word 1535 of its view, from a flop
   * - ``rd_ready``
     - in
     - 1
     - ``clk``
     - in 6.0
     - the host takes the word at this edge
   * - ``ring_sdi``
     - in
     - 1
     - ``ring_clk``
     - in 20
     - serial data into the top node
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - in 20
     - 1 shifts every node one bit towards ``ring_sdo``
   * - ``ring_upd``
     - in
     - 1
     - ``ring_clk``
     - in 20
     - 1 updates every node (it wins over ``ring_shift``)
   * - ``ring_sdo``
     - out
     - 1
     - ``ring_clk``
     - out 20
     - bit 0 of ``u_sg3``'s shift register

Partition ports
---------------

Budgets are the partition's input and output delays in ns in ``func``, with
a minimum of 0 unless stated. Where the two speed grades differ, the 75 MHz
figure comes first and the 82.5 MHz one second. In ``shift`` the ring ports
keep 30 ns, and every other port gets 25 ns in and out against the 40 ns
clock, since the top's wire takes its share of the top's 20 ns and 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 11 16 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1
     -
     - clock
     - as at the top
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - release in 8.4 or 8.0, min 1.0
     - synchronised core reset (asynchronous assertion)
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - release in 30
     - synchronised ring reset (asynchronous assertion)
   * - ``scan_en``
     - in
     - 1
     - both
     - in 10 (``shift``)
     - 1 shifts, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - 1 in ``shift``, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - 0 ``clk``, 1 ``ring_clk``
     - in 10, out 10
     - chain 0 holds the ``clk`` flops, chain 1 the ``ring_clk`` flops.
       The RTL ties the outputs to 0, and layout stitches the chains.
   * - ``disc_hit``
     - in
     - 384
     - ``clk``
     - in 6.7
     - bit 4c+k is threshold k of local channel c
   * - ``edge_w_in``, ``edge_e_in``
     - in
     - 36
     - ``clk``
     - in 2.5, min -0.1 at ff
     - capture codes of the neighbour partition's adjacent strip, segment g
       in bits 3g+2:3g
   * - ``edge_w_out``, ``edge_e_out``
     - out
     - 36
     - ``clk``
     - out 10.9 or 9.7
     - capture codes of strip 0 (west) and strip 7 (east), from flops
   * - ``evt_valid``
     - out
     - 1
     - ``clk``
     - out 10.9 or 9.7
     - ``evt_data`` holds an event, from a flop
   * - ``evt_data``
     - out
     - 10
     - ``clk``
     - out 10.9 or 9.7
     - {local strip[2:0], segment[3:0], bin[2:0]}, from flops
   * - ``evt_ready``
     - in
     - 1
     - ``clk``
     - in 6.4
     - the top takes the event at this edge, from a top flop
   * - ``run``
     - in
     - 1
     - ``clk``
     - in 6.4
     - 0 sets every capture code to 0, from a top flop
   * - ``ring_sdi``
     - in
     - 1
     - ``ring_clk``
     - in 30
     - serial data from the node before
   * - ``ring_shift``, ``ring_upd``
     - in
     - 1
     - ``ring_clk``
     - in 30
     - as at the top
   * - ``ring_sdo``
     - out
     - 1
     - ``ring_clk``
     - out 30
     - bit 0 of the node's shift register

The top connects ``disc_hit[384p+383:384p]`` to partition p, and
``u_sg(p).edge_e_in`` to ``u_sg(p+1).edge_w_out`` and ``u_sg(p+1).edge_w_in``
to ``u_sg(p).edge_e_out``. It ties ``u_sg0.edge_w_in`` and ``u_sg3.edge_e_in``
to 0. The ring runs from ``ring_sdi`` through the top node and ``u_sg0`` to
``u_sg3`` to ``ring_sdo``.

From release 1.3 the partition stops the clocks of its window, compare,
decision, capture and queue registers in the cycles where they would load the
value they hold. No port of the partition or of the core changes in any
cycle: every register holds in every cycle the value it held in release 1.2,
which the formal check of the gates proves register by register, and the
partition's pins and budgets are those of release 1.2.

Release 1.4 changes no port, budget or cycle of either level, but it changes
both outlines, which is an interface change against release 1.3. The partition
is 760.38 x 718.08 um (760.38 x 674.56 um up to release 1.3) and the core
3,142.72 x 1,972.00 um (3,142.72 x 1,895.84 um). The ``disc_hit`` pins keep
release 1.0's shapes and places on the south edge, and every other pin keeps
its edge, layer, shape and order but moves up with the band it serves. The
integration notes give the new places.

Transfers
---------

The event port and the readout port are valid/ready ports. A transfer happens
at an edge where valid and ready are both 1. Valid and data change only at a
transfer or while valid is 0, so an offered item is never withdrawn. Ready
can change at any edge. ``evt_ready`` is 0 while ``run`` is 0, and ``rd_valid``
is 0 during the core reset and the clear. ``rd_last`` is 1 only with word 1535.
``rd_data`` and ``rd_last`` have meaning only while ``rd_valid`` is 1.

Register ring
-------------

Bit b of a node lies at ring position base + b, where position 0 is next to
``ring_sdo``. After 828 shifts, bit k of the stream you shifted in (k from 0)
is at position k. Before shift k+1, ``ring_sdo`` shows the old content of
position k.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Node
     - Length
     - Positions
   * - ``u_sg3``
     - 195
     - 0 to 194
   * - ``u_sg2``
     - 195
     - 195 to 389
   * - ``u_sg1``
     - 195
     - 390 to 584
   * - ``u_sg0``
     - 195
     - 585 to 779
   * - top node
     - 48
     - 780 to 827

Release 1.2 widens the top node from 32 to 48 bits, so the ring grows from
812 to 828 bits. This is an interface change against release 1.1, whose ring,
like that of release 1.0, has 812 bits with the top node at 780 to 811. Every
partition node keeps its positions. A host that shifts 812 bits into release
1.2 leaves bit k of its stream at position k+16, so every partition node takes
the wrong bits, and nothing flags it. Entries 0 to 3 of the bin map then take
mask bits and the window length, so their keep bits are 0 with the usual
configuration and clean events are discarded, and each later entry takes the
entry four below it. A host that can meet more than one release finds the
ring length first, as the integration notes, section 'Finding the ring
length', describe.

The shift registers reset to 0 with ``ring_rst_n``. The reset column below is
the value that the core reset gives to the core's copy of a field.

.. list-table:: Top node
   :header-rows: 1
   :widths: 12 26 14 48

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 15:0
     - dropped triggers
     - 0
     - triggers dropped while one was held, saturating at 65535
   * - 31:16
     - view count
     - 0
     - view flips since the core reset, wrapping
   * - 47:32
     - saturated increments
     - 0
     - increments lost to saturation in the last view released to readout,
       saturating at 65535 (release 1.2)

An update loads every field from the status copy, so bits shifted into the
top node only pass through it. The specification, section 'Saturated
increments', gives when the saturated-increment field changes.

.. list-table:: Partition node
   :header-rows: 1
   :widths: 12 20 24 44

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 95:0
     - mask
     - 0
     - bit c = 1 masks local channel c
   * - 98:96
     - window length L
     - W
     - 1 to W. 0 or a value above W is taken as W.
   * - 162:99
     - bin map
     - 0xFDB9ECA8FDB9ECA8
     - entry i = {compton, merged, level} at bits 99+4i+3:99+4i, holding
       {keep, bin[2:0]}. Entry i resets to {1, level, merged}.
   * - 178:163
     - lost events
     - 0
     - read only, saturating at 65535
   * - 194:179
     - discarded events
     - 0
     - read only, saturating at 65535

An update loads bits 194:163 from the status copy and sends bits 162:0 to the
core. The specification, section 'Register ring', gives the spacing of updates
and the timing of the crossings.

Status reads
~~~~~~~~~~~~

A status handshake refreshes each node's status copy from the core's counters,
and an update loads the copy as it stood before the update's edge. An update
therefore reads each counter's value from just before one ``clk`` edge, which
lies within the 16 ``ring_clk`` cycles before the update and ahead of the
third ``ring_clk`` edge before it. A change is never read at the first three
``ring_clk`` edges after it, and is always read from 16 cycles after it. In
between you can read the old or the new value.

A reset suspends this rule for a short time, as the table gives. Edge n is the
nth rising edge of ``ring_clk`` after the named reset rises. The rules of this
section hold in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - What an update reads
   * - ``rst_n`` alone
     - While ``rst_n`` is low and at edges 1 to 3, the counts from before
       ``rst_n`` fell, also where the reset cut a status transfer. From edge
       7, 0 until a counter first changes after the clear. Edges 4 to 6 read
       either.
   * - ``ring_rst_n`` alone
     - 0 from the fall to edge 5. At edges 7 to 11, each counter's value from
       just before one ``clk`` edge between 16 ``ring_clk`` cycles before the
       fall and the fourth ``clk`` edge after it. Edge 6 reads 0 or that word, and
       edges 12 to 15 that word or a newer one. From edge 16 the rule above
       holds.
   * - Both, low at once
     - 0 from the fall of ``ring_rst_n`` until a counter first changes after
       the clear.

The rules of this section and the table hold for the saturated-increment
field of release 1.2 too. While ``rst_n`` is low the core's held status word
keeps its counts, so a transfer that the reset cuts brings the counts from
before the reset across. The first transfer after the reset loads the cleared
counters one ``clk`` edge later than in releases up to 1.5, which read 0 from
edge 6 and could read 0 at edges 1 to 3 where the reset cut a transfer.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Increments commute, so the order in which different banks, or
different words of one bank, are written has no visible effect. Counts are
seen only at readout, and the testbench compares the counts of each view.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Same bank and address, bank requests 1 cycle apart
     - The second read misses the first write and the increment takes fwd0.
       The word ends two higher.
   * - Same address, 2 cycles apart
     - The increment takes fwd1, or fwd0 when the request between them wrote
       the same address.
   * - Same address, 3 or more cycles apart
     - The read sees the write, and no forwarding register matches.
   * - Clean and merged halves of one word close together
     - Same address, so forwarding applies to the whole word as above.
   * - Several VOQ heads of one lane
     - Round robin from the input after the one served last (input 0 first
       after reset). The others wait, each queue in order.
   * - One of partition p's queues holds three or more entries before an edge
     - ``evt_ready`` of p loads 0 at that edge for every lane, and the event
       port holds its event. Other partitions are not affected.
   * - Several pending events in one strip
     - The lowest segment moves first.
   * - A strip FIFO holds 8 entries before an edge
     - No event moves in at that edge, even if the head leaves.
   * - Several non-empty strip FIFOs
     - Round robin from the strip after the one served last (strip 0 first
       after reset).
   * - A kept survivor for a slot that is full
     - Accepted if the slot moves out at that edge, else dropped and counted
       as lost. A survivor with keep 0 is counted as discarded and never
       takes a slot.
   * - Bin map update while an event waits in its slot
     - The event is kept by the old map and binned by the new one.
   * - Several counter increments at one edge
     - The counter adds their number and saturates at 65535.
   * - Saturated increments in several banks at one edge
     - At most four banks flag at one edge, all of one set. The set's count
       adds their number and saturates at 65535.
   * - Saturated increments of the old set at the last edges before the
       release
     - Every one counts in the released view, up to the last write at the
       edge before the release. The field takes the whole count, saturating
       at 65535, and the count restarts from 0. Flags of the new set go to
       its own count and to the next view.
   * - Trigger during a drain or a readout
     - Held, and acts as if sampled at the readout's last zero write.
   * - Trigger during the clear
     - Held, and acts as if sampled at the clear's last write.
   * - Trigger sampled at the edge where the readout finishes
     - Not held, it acts at once.
   * - Second trigger while one is held
     - Dropped, also when it is sampled at the edge where the held one acts,
       and the dropped-trigger counter adds one.
   * - Event accepted at the trigger's boundary
     - VOQ writes up to edge t+1 count in the old view, from t+2 in the new.
   * - Readout zero writes and increments
     - Never in one bank, because a set is released only after its last
       increment and new events go to the other set.
   * - ``rd_ready`` low
     - ``rd_valid`` and ``rd_data`` hold. Reads stop when the 8 credits are
       used, and no word is lost or repeated. The readout and its zero writes
       finish later, and triggers meanwhile are held or dropped.
   * - ``ring_upd`` and ``ring_shift`` in one cycle
     - Update only, no shift.
   * - Update during a configuration transfer
     - Deferred until the handshake is idle, and then loads sr as it is.
       Further updates merge into it.
   * - Update and a status copy refresh at one edge
     - sr takes the status copy as it was before that edge.
   * - ``rst_n`` during traffic
     - The core domain is cleared, with every event in flight. A cut readout
       ends without ``rd_last``, and the clear zeroes both sets. The ring goes
       on, and the status fields read as 'Status reads' gives.
   * - ``rst_n`` during a configuration transfer
     - Every partition stays at reset values until the next update (DR-13).
   * - ``ring_rst_n`` during traffic
     - Counting goes on with the same configuration. A ring access in
       progress is cut, and you restart it after the ignored edges.
   * - ``ring_rst_n`` during a configuration transfer
     - The core keeps the old word or loads the whole new word (DR-14).
   * - Either reset during a status transfer
     - As 'Status reads' gives for the reset.
   * - Both resets together
     - Each acts as it does alone, and an update starts a transfer only
       when both rules allow it.
   * - An input in the edges after a reset
     - Ignored, or acting, as the ignored-input table of the specification,
       section 'Resets', gives.
