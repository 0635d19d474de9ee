===========================
Counting core specification
===========================

Design
------

The counting core turns the discriminator outputs of a 384-channel edge-on
silicon detector (32 strips of 12 depth segments, four thresholds each) into
photon counts. It samples all 1,536 discriminator bits at every rising edge of
``clk`` (75 MHz, or 82.5 MHz in the faster speed grade), forms one event per
photon and counts it in one of eight bins of its channel, four energy levels
each counted clean or merged. One view is read out while the next is counted.

Four partitions ``strip_group`` (``u_sg0`` to ``u_sg3``) serve 8 strips each,
partition p the global strips 8p to 8p+7. A partition encodes each channel's
threshold bits into a 3-bit code and keeps a window of samples. A hit survives
when it is the largest in its neighbourhood in space and time, so charge
shared between neighbours, or one pulse seen in two samples, is counted once.
Survivors are flagged, mapped to a bin and queued, and each partition issues
at most one event per cycle. In the top, ``count_core``, the crossbar sends
each event to the lane of its strip (strip mod 4), where a read-modify-write
of one word of a 512 x 32 SRAM counts it. Each lane has a bank in set A and
one in set B. One set counts while the other is read out and cleared, and a
rising edge on ``view_trig`` swaps them. Masks, window length and bin map are
written through a register ring on ``ring_clk`` (20 MHz), which returns status
counters.

::

   disc_hit -> capture -> window -> decision -> slots -> strip FIFOs -> event port   (x4)
   crossbar -> lane l -> increment in bank A_l or B_l -> readout -> output FIFO -> rd_data

Release 1.2 adds a status field that counts the increments lost to saturation
in the last view released to readout (see Saturated increments). It is made
as an ECO of the routed top, with the partitions as signed off, and it
lengthens the register ring to 828 bits. Releases 1.0 and 1.1 have a ring of
812 bits.

The window depth W is a partition parameter, accepted from 3 to 6, and is set
to 3. Synthesis of the partition at each depth, with the present queue, gave
the cell counts below (``make synth-strip_group``, recorded with commit
719cb30). W = 3 comes nearest the planned 16,000 cells. The first synthesis,
at W = 4 with two-entry strip FIFOs and the whole bin map lookup at the
pending stage, gave 21,398 cells.

.. list-table:: Partition cells by window depth
   :header-rows: 1
   :widths: 20 20

   * - W
     - Cells
   * - 3
     - 16,741
   * - 4
     - 18,904
   * - 5
     - 21,246
   * - 6
     - 23,479

The design values below are derived from the RTL in the sections named. This
document records no testbench measurement of them.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - Design value
     - Section
   * - Event port to bank write, no contention
     - at most 5 cycles
     - 5 cycles
     - Increment pipeline
   * - Increments per cycle, spread addresses
     - at least 4
     - 4
     - Crossbar
   * - Readout, first to last word, ``rd_ready`` high
     - at most 1,536
     - 1,536 cycles
     - View swap
   * - Minimum trigger period, no trigger held
     - none
     - 1,559 cycles
     - View swap
   * - Lost counts over 20 full-load views
     - 0
     - none in 60 workloads of the queue model
     - Event queue

Formats
-------

Local numbers count within a partition and global numbers within the core.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Definition
   * - Channel
     - local c = 12 x local strip + segment (0 to 95). Global strip = 8p +
       local strip, global channel C = 12 x global strip + segment (0 to 383).
   * - Discriminator bit
     - ``disc_hit[4c+k]`` of a partition is threshold k of channel c. At the
       top, ``disc_hit[4C+k]``, and partition p takes bits 384p+383:384p.
   * - Code
     - 0 when ``run`` is 0, the channel is masked or no threshold bit is set,
       else 1 + the index of the highest set bit (1 to 4). Level = code - 1.
   * - Edge code bus
     - 12 codes of one strip, segment g in bits 3g+2:3g
   * - Event (``evt_data``)
     - {local strip[2:0], segment[3:0], bin[2:0]} in bits 9:7, 6:3, 2:0
   * - Bin
     - bin[2:1] selects the word and bin[0] the half (1 = merged)
   * - Lane l
     - global strip mod 4 = local strip[1:0]
   * - Bank word address
     - ((global strip div 4) x 12 + segment) x 4 + bin[2:1] (0 to 383)
   * - Counter word
     - {merged[15:0], clean[15:0]}, each half saturating at 65535
   * - Readout index
     - i = 4C + bin[2:1] (0 to 1535), in the bank of lane (global strip mod 4)

Partition pipeline
------------------

All 96 channels are processed in parallel, and every stage is a register
stage on ``clk``. A sample taken at edge n passes these stages.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Edge
     - Register
     - Content
   * - n
     - capture
     - each channel's code. ``edge_w_out`` and ``edge_e_out`` are the capture
       registers of strips 0 and 7.
   * - n+1
     - window 0
     - per channel h (code not 0), nbhit (a neighbour code not 0), the larger
       of the channel's code and nbmax (largest neighbour code) as a 3-bit
       thermometer, the level and beaten (a neighbour has a larger code, or
       an equal code on a preceding channel). The adjacent partition's strip
       comes from ``edge_*_in`` of the same sample.
   * - n+1+k
     - window k
     - h, nbhit and the thermometer for positions 0 to 2W-2, the level and
       beaten for positions 0 to W-1
   * - n+W+1
     - decision
     - survival, merged, Compton and level of position W-1 (sample n)
   * - n+W+2
     - pending slot
     - keep bit looked up in the bin map per channel. A kept event sets its
       slot. A discarded or lost event is counted, and its counter shows it
       from edge n+W+4.
   * - n+W+3
     - strip FIFO
     - per strip, the lowest-segment pending event moves in if there is room,
       and its bin is looked up in the bin map at this write
   * - n+W+4
     - event port
     - round robin over the 8 FIFO heads, loaded when ``evt_valid`` is 0 or
       ``evt_ready`` is 1

An isolated hit sampled at edge n gives ``evt_valid`` from edge n+W+4, which is
n+7 at W = 3, when the queue is empty and ``evt_ready`` is 1.

The neighbours of channel (strip s, segment g) are (s, g-1), (s, g+1) and
(s-1, g'), (s+1, g') for g' = g-1, g, g+1. Segments outside 0 to 11 and strips
-1 and 32 do not exist, and the top ties the outer edge inputs to 0. Channels
are ordered by global index, so (s, g-1) and strip s-1 precede (s, g).

The window holds 8 bits per channel at each position up to W-1 and 5 bits at
each later one, 13W-5 bits per channel. That is 3,264 flops at W = 3, with
position 0 (the compare register) included, and 7,008 at W = 6. It is the
part of the partition that grows with W.

Merging rule
------------

The window length L is a register (1 to W, and 0 or a value above W is taken
as W). Two hits interact when their samples satisfy \|t - t'\| < L. A hit of
channel c at sample t with code x survives unless one of these holds:

* an earlier sample t' (t-L < t' < t) has code(c, t') >= x or nbmax(c, t') >= x,
* a later sample t' (t < t' < t+L) has code(c, t') > x or nbmax(c, t') > x,
* beaten(c, t) is set.

The rules order all hits strictly by larger code, then earlier sample, then
lower channel index. A hit survives when it comes first among the hits of its
channel and its 8 neighbours within the window. The largest hit of a cluster
always survives, so a cluster or a pulse over two samples with one largest
hit gives exactly one event. Codes 2 at t and 4 at t+1 on one channel give one
event at t+1, and code 4 held for two samples gives one event at t (DR-1).

A survivor is merged when a spatial neighbour has a hit in a sample with
\|t - t'\| < L (t' = t included). Its own channel's samples never set merged.
It is Compton when a segment g' of the same strip with \|g' - g\| >= 2 has a
hit in such a sample. Its level is x - 1.

The bin map index is i = {compton, merged, level[1:0]}, and entry i is {keep,
bin[2:0]}. The keep bit decides at the pending stage, and the bin is read when
the event enters its strip FIFO (see Event queue). A kept event goes to its
pending slot. A discarded one is counted in the discarded-event counter (16
bits, saturating). Entry i resets to keep = 1 and bin = {level, merged}, so
the map's 64 bits reset to 0xFDB9ECA8FDB9ECA8 (entry 0 in the low bits) and
ignore the Compton flag.

Event queue
-----------

A partition's queue has one pending slot per channel, a FIFO of 8 entries per
strip and the event port register, 161 events in all. A slot holds {valid,
compton, merged, level} and a FIFO entry {segment, bin}.

The bin map is read in two places. At the pending stage each channel looks up
the keep bit of its survivor. A kept survivor that finds its slot empty, or
being moved out at the same edge, is accepted. Otherwise it is dropped and the
lost-event counter (16 bits, saturating) counts it. A survivor with keep 0 is
counted as discarded and takes no slot. When a strip moves an event into its
FIFO, it looks up that one event's bin, so an event that waits in its slot
across a bin map update is kept by the old map and binned by the new one.
Splitting the lookup took the queues from 8,988 to 6,399 cells in synthesis
(``make synth-strip_group``, commit 87262b2). A counter adds the number of events at an edge when there
are several.

Each strip moves its lowest-segment pending event into its FIFO when the FIFO
holds fewer than 8 entries before the edge, and the slot frees at that edge. A
head that leaves at the same edge makes no room, which keeps the event port's
grant out of the slot path. The event port takes the head of the next
non-empty FIFO after the strip served last (strip 0 first after reset). The
FIFOs and the event port never drop an event.

Loss at the rated load
~~~~~~~~~~~~~~~~~~~~~~

The rated full load is 0.75 events per partition per cycle on random
channels. In each sample each partition receives, with probability 0.75, an
isolated hit on a random channel, so each lane receives 0.75 events per cycle
on average.

A channel's survivors are at least L samples apart, because closer hits of one
channel compare and only one survives. An event is therefore lost only when
the previous event of its channel has waited L cycles or more in its slot.
While ``evt_ready`` stays 1 the event port takes one event per cycle, more
than the load, and every event leaves its slot at the next edge. A slot waits
only while its strip's FIFO is full, which needs a crossbar stall (see
Crossbar) during a burst of events in one strip.

The FIFO depth was chosen with the queue model (``scripts/queue_model.py``), a
cycle model of the slots, FIFOs, event ports and crossbar queues, run at the
rated load over workloads of 20 views of 1,600 cycles. The table gives its
losses. These are results of the model, not measurements of the RTL.

.. list-table:: Lost events in the queue model
   :header-rows: 1
   :widths: 18 14 14 18 36

   * - FIFO entries
     - Window
     - Load
     - Workloads
     - Lost events
   * - 2
     - 4
     - 0.75
     - 60
     - 87 of 5,761,429
   * - 4
     - 4
     - 0.75
     - 60
     - 2 of 5,761,429
   * - 8
     - 4
     - 0.75
     - 60
     - none
   * - 8
     - 4
     - 0.80
     - 40
     - none
   * - 2
     - 3
     - 0.75
     - 20
     - 52 of 1,920,217
   * - 8
     - 3
     - 0.75
     - 60
     - none
   * - 8
     - 3
     - 0.80
     - 40
     - none

The testbench's workload run measures the lost counts of the RTL over 20
full-load views, and the lost-event counter reports every loss.

Overload (above one event per cycle for a partition or a lane) fills the
FIFOs, slots wait longer than L, and repeated survivors of waiting channels
are dropped and counted. The lowest segments of a strip go first, so the high
segments of a busy strip lose most, and the round robin keeps strips fair.

Crossbar
--------

Each partition p has a virtual output queue VOQ[p][l] for each lane l, 16
queues of 4 entries {offset[6:0], half, view}. The offset is the word address
within p's 96 words, ((local strip div 4) x 12 + segment) x 4 + bin[2:1], and
the lane adds p's base of 96p after arbitration, so no queue bit is constant.
At an edge where ``evt_valid`` and ``evt_ready`` of p are both 1, the event is
written into VOQ[p][lane] with the current view tag.

``evt_ready`` of p is a register. It loads 1 at an edge where ``run`` also
loads 1 and every VOQ[p][l] holds at most two entries before that edge's push
and pop, and 0 otherwise. The registered ready lags a cycle, so two more
events can arrive after the last edge that saw room. A queue can therefore
reach four entries, and input p stalls while any of its queues holds three or
more.

Each lane moves one event per cycle from the heads of its four queues, in
round robin from the input after the one served last (input 0 first after
reset), into the bank request register of A_l or B_l as the view tag says.
With spread addresses all four lanes work in each cycle, which gives four
increments per cycle.

A lane stall stops the whole partition (DR-8). Partition p stops for every
lane while one of its queues holds three or more entries, so a busy lane can
hold up p's events for a free lane. Other partitions go on. The lane serves a
non-empty queue at least once in four cycles, so a queue of four falls to two
within eight cycles, and ``evt_ready`` of p returns at the next edge.

Increment pipeline
------------------

Each bank has its own pipeline. An event loaded into the event port at edge e0
with no contention passes these registers. Contention delays the VOQ edge and
every later edge with it.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Register
   * - e0
     - partition event port, at the partition's north edge centre
   * - e0+1
     - VOQ write in the crossbar
   * - e0+2
     - bank request {address, half, view}
   * - e0+3
     - SRAM port 1 captures the read address
   * - e0+4
     - read data register
   * - e0+5
     - SRAM port 0 captures address, word and mask 1111

The count is written 5 cycles after the event port in every bank, which meets
the requirements, section 3, with no spare stage. The crossbar and the bank
registers are placed by timing-driven placement, and the floorplan note gives
each bank's wire lengths along this loop. The increment adds one to the
half chosen by bin[0], saturating at 65535, and writes the whole word.

A read captured at edge r sees the writes captured at r-1 and earlier, so the
writes of the two events just ahead can be missing. Two forwarding registers
per bank, fwd0 for the write captured at the last edge and fwd1 for the one
before, hold {valid, address, word}. They shift every cycle, and a cycle
without a write shifts in valid = 0. The increment takes fwd0's word if fwd0
is valid with the same address, else fwd1's if it matches, else the read
data. An entry thus matches only in the two cycles after its write. The valid
bits reset with the core, are not clock gated, and take 0 for the zero writes
of the clear and the readout (DR-2).

The read is the critical path, and its figures are estimates on a
typical-only model (DR-7). The read data follows the falling edge, leaving
half a period (6.67 ns at 75 MHz, 6.06 ns at 82.5 MHz). Setup uncertainty
(0.4 ns), the 1.0 ns macro margin of the requirements, section 4, clock skew
(0.7 ns) and setup leave about 4.4 ns at 75 MHz and 3.8 ns at 82.5 MHz for
the read and the wire. The macro's only Liberty view, typical at 25 C, gives
0.4 to 0.5 ns, and a sibling macro characterised at 100 C gives 5.9 to
7.8 ns, which would fit at neither grade. No kit view allows a better check.

View swap
---------

``view_trig`` is registered at every edge into q1, and q1 into q2, both reset
to 0. A trigger is q1 = 1 with q2 = 0, so a level already high at the first
sample after reset also counts. A level sampled before ``rst_n`` falls is
cleared with q1 and counts after the release only if it is still high at that
first sample. Let the trigger be sampled at edge t.

When the other set's readout has finished and the clear is not running, the
view tag flips at t+1. VOQ writes up to edge t+1 carry the old tag and from
B = t+2 the new one, so the crossbar's acceptance sets an event's view, and
without contention samples from edge t-W-3 (t-6 at W = 3) on count in the new
view. The view counter (16 bits, wrapping) counts flips.

Each view tag has an in-flight count, incremented at each VOQ write and
decremented at each SRAM write. The old set is released at the first edge
d >= B at which its count is zero, d = max(B, w+1) for the last old-tag write
at w.

The number of VOQ writes in a cycle comes from the event ports late in the
cycle. The count less that cycle's SRAM writes is therefore formed first,
with each sum that 0 to 7 writes can make, and the number of VOQ writes only
selects one of them (SG-1). No register stage lies in this path, so d is the
same at both speed grades.

A trigger sampled during a drain, a readout or the clear is held. It takes
effect as if sampled at the edge of the readout's last zero write, or of the
clear's last write. A further trigger while one is held is dropped and counted
in the dropped-trigger counter (16 bits, saturating).

Readout
~~~~~~~

From edge d the sequencer reads the 1,536 words of the released set in
readout index order, one per cycle while it holds a credit of the 8-entry
output FIFO, and writes zero to each word through port 0 two cycles after its
read. The readout finishes at the zero write of word 1535. Word k passes these
edges:

* d+k, read address loaded,
* d+1+k, port 1 captures it,
* d+2+k, read data register beside the bank,
* d+3+k, crossbar read register, and port 0 captures the zero write,
* d+4+k, output FIFO, so ``rd_valid`` is 1 with word k from this edge,
* d+5+k, transfer with ``rd_ready`` high.

A credit returns at d+5+k and serves the load at d+6+k, so the loop needs 6
of the 8 credits. With ``rd_ready`` held at 1 the words leave on 1,536
consecutive cycles, and ``rd_last`` marks word 1535. An event loaded at e0 and
last of its view is written at w = e0+5, and ``rd_valid`` follows at w+5.

Saturated increments
~~~~~~~~~~~~~~~~~~~~

A half that has reached 65535 holds, so the counts of a view cannot show how
many increments it lost. From release 1.2 the core counts these losses for
each view.

Each bank registers a flag, ``saturated_increment``, at the edge w at which
port 0 captures an increment whose chosen half was already 65535 after
forwarding, so that the word is written unchanged. The flag is
``update_increment`` with neither ``add_clean`` nor ``add_merged`` set. The
zero writes of the readout and the clear never set it.

Each set has a 16-bit count, saturating at 65535. The flags come from banks
across the whole block, so each set's number of flags (0 to 4) is registered
beside the count at w+1. The count adds it to its low three bits at w+2, and
the carry of that sum to its high bits at w+3. Once the high bits are all ones
and a carry is pending or arrives, the count holds 65535.

The field takes a set's count two edges after the set's release edge d (see
View swap). At d+2 the saturated-increment field loads the count, with a
pending carry, and the count clears to 0. The last write of a view is captured
at d-1 or earlier, so its flag is registered at d and reaches the low bits at
d+1, and the field holds it. Flags of the new set stay in the new set's count.
The field therefore holds the increments lost in the last view released to
readout, and a view without saturation loads 0. It changes 2 ``clk`` cycles
after the release, far inside the lag of any status read. The interface
description, section 'Register ring', gives its place in the top node.

The count restarts at every release (EC-3). A count kept since reset would
stay at 65535 after one saturated view, which a single hot word reaches by
losing 134,465 increments in a view of 200,000 cycles, and every later loss
would then be hidden.

Lane l feeds both A_l and B_l, and their update stages never hold an
increment in the same cycle, so at most four flags are set at one edge
(EC-4). They belong to one set, because the words of the new set hold at most
16 counts while the old set drains (d <= t+21) and cannot saturate then. Each
count therefore adds 0 to 4 at an edge.

``rst_n`` clears the flags, both counts and the field. ``ring_rst_n`` alone
leaves them, and clears the field's status copy and shift register bits as it
does for the other status fields. The field keeps a view's loss from its
release until the next release, which follows the next trigger. An update
that comes at least 16 ``ring_clk`` cycles after the view's first readout
word, and before the next trigger, therefore reads that view's loss.

Minimum trigger period
~~~~~~~~~~~~~~~~~~~~~~

A trigger is not held when it is sampled at or after the previous readout's
last zero write, d+1538 (DR-6). The release d depends on the drain. A lane
holds at most 16 entries (four queues of four) and serves each non-empty queue
at least once in four cycles, so its last old entry leaves by t+17, is written
by t+20, and d <= t+21 at any load.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Case
     - t to d
     - d to last zero write
     - Period
   * - nothing in flight
     - 2
     - 1,538
     - 1,540
   * - old events in flight, no contention
     - 6
     - 1,538
     - 1,544
   * - every lane full, the bound
     - 21
     - 1,538
     - 1,559

The minimum trigger period is therefore 1,559 cycles (20.79 us at 75 MHz,
18.90 us at 82.5 MHz) with ``rd_ready`` high, and the workload triggers no
faster. The last word leaves at d+1540, before the next view's first word
(d+1544 at the earliest).

Clear after reset
~~~~~~~~~~~~~~~~~

Let r be the first edge at which the core logic acts after ``rst_n`` (the third
``clk`` edge after it rises). The clear uses the readout's path in every bank
at once. The address of word k is loaded at edge r+k, and port 0 captures its
zero write at r+3+k, so the clear finishes at r+386 after 384 writes.
``evt_ready``, ``rd_valid`` and ``run`` are 0 until then. ``run`` rises at
r+386, so samples from edge r+387 on are counted. Set A (view tag 0) counts
the first view. A trigger during the clear is held until r+386, and the first
view is then empty.

Register ring
-------------

The ring runs on ``ring_clk`` from ``ring_sdi`` through the top node and
``u_sg0`` to ``u_sg3`` to ``ring_sdo``. In release 1.2 the top node has 48 bits
and the ring 48 + 4 x 195 = 828 bits. Releases 1.0 and 1.1 have a top node of
32 bits and a ring of 812 bits. The top node carries status only, and in
release 1.2 its status copy and the core's status held word are 48 bits wide
as well. The partition nodes keep their positions, and the top node's new
bits lie at the ``ring_sdi`` end.

Each node has a shift register sr[N-1:0]. At each edge the node updates when
``ring_upd`` is 1, or else shifts when ``ring_shift`` is 1
(sr <= {sdi, sr[N-1:1]}), and its output is sr[0]. The shift registers reset
to 0. The interface description, section 'Register ring', lists the fields
and the ring positions.

An update loads each node's status fields from its status copy and sends a
partition node's configuration bits (162:0) to its core. Every update sends
them, so after a ring reset you shift a full configuration in before the next
update.

The configuration crosses into the core of each partition by a four-phase
level request and acknowledge with a held word.

* Ring side. The held word (163 bits, no reset) and the request are idle when
  the request and the synchronised acknowledge are 0. An update while idle
  loads the held word from sr[162:0] and sets the request. An update while
  busy is deferred, and it loads sr as it is when the handshake becomes idle.
  The request clears when the synchronised acknowledge is 1.
* Core side. A two-flop synchroniser passes the request. On its rising edge
  the core configuration registers (clock gated) load the held word. The
  acknowledge follows the synchronised request.

A partition applies the new configuration at the third or fourth ``clk`` edge
after the ``ring_clk`` edge of the update, as its synchroniser resolves, so the
four partitions can apply it one cycle apart.

Status crosses back to each node in the same way, with a held word in the core
(no reset). Whenever idle, the core loads the current counters and raises the
request, and the ring side loads its status copy on the rising synchronised
request. The core side takes idle from a flop that marks the request low and
that the core reset clears, so the reset closes the held word's gate: the
word keeps its counts while ``rst_n`` is low, and the first transfer after the
reset starts at the second ``clk`` edge after the core side's reset releases. A round trip takes at most 8 ``ring_clk`` cycles (two ring-side
synchronisers of up to three edges, two core responses within one period), so
the copy is refreshed about every 8 cycles and lags the counters by at most 16
``ring_clk`` cycles (800 ns). Every status value you read is that old.

Updates must be at least 12 ``ring_clk`` cycles apart, the round trip with 4
cycles of margin. A sooner update is deferred, not lost, and takes sr as it is
when it starts, so do not shift until it has started.

A held word is stable from before its request rises until the acknowledge
returns, so the crossing paths are constrained to a maximum delay of one
``clk`` period of the speed grade without a hold check.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, both
active low. Each is asserted asynchronously and released by a two-flop
synchroniser in the top, whose flops reset to 0 and whose first flop takes 1.
The partitions receive the synchronised resets. In scan mode the synchronisers
pass the reset port through. The core reset is also synchronised into each
partition node's ring side (asynchronous assertion, release on ``ring_clk``).

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Alone
     - Resets
     - Keeps
   * - ``rst_n``
     - crossbar, pipelines, queues, counters, view tag (0), core configuration
       (reset values), core side of both crossings, and restarts the clear.
       While asserted, the partition nodes' ring side clears its request and
       updates start or defer no transfer. In release 1.2 it also clears the
       saturation flags, both set counts and the saturated-increment field.
     - ring shift registers, held words, status copies, SRAM contents. The
       configuration stays at reset values until the next update.
   * - ``ring_rst_n``
     - shift registers, ring side of both crossings, status copies
     - core configuration, held words, all core state and traffic, with
       the saturation flags, set counts and saturated-increment field of
       release 1.2

No port accepts a transfer while the logic behind it is in reset.
``evt_valid``, ``evt_ready``, ``run`` and ``rd_valid`` are 0 from the assertion
of ``rst_n`` until the clear has finished.

Each reset's minimum length is 4 ``ring_clk`` periods (200 ns), with both
clocks running. The flops reset without a clock, so the length is set by the
handshakes that must see a level fall.

* ``rst_n`` clears the core's status request, and the ring side needs three
  ``ring_clk`` edges (150 ns) to synchronise the low and drop its
  acknowledge. It needs two to see the core's configuration acknowledge low.
* ``ring_rst_n`` clears the configuration request, and the core needs three
  ``clk`` edges (40 ns) to synchronise the low and drop its acknowledge.

The 200 ns leave one ``ring_clk`` period of margin over 150 ns.

A synchroniser releases at the second edge of its clock after the reset rises,
and the logic behind it acts from the third. The inputs of its domain are
ignored before that, and you wait that long (DR-10).

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - Reset rises
     - Input
     - Ignored at
     - Acts from
   * - ``rst_n``
     - ``view_trig``
     - ``clk`` edges 1, 2
     - ``clk`` edge 3 (r)
   * - ``rst_n``
     - ``disc_hit``
     - until the clear ends
     - edge r+387
   * - ``rst_n``
     - ``ring_upd``, transfer part
     - ``ring_clk`` edges 1, 2, and 3 if the top's core reset releases
       after edge 1
     - ``ring_clk`` edge 3 or 4
   * - ``ring_rst_n``
     - ``ring_sdi``, ``ring_shift``, ``ring_upd``
     - ``ring_clk`` edges 1, 2
     - ``ring_clk`` edge 3

For ``ring_upd``, the top's core reset releases within 26.7 ns, before the
second ``ring_clk`` edge, and the ring side's copy releases two ``ring_clk``
edges later. You give the first update at the fourth ``ring_clk`` edge or
later. An earlier update still loads the status copies into sr.

The configuration crossing behaves as follows under resets (DR-3).

* A ring reset alone never changes the core configuration. A core reset alone
  sets it to reset values until the next update.
* A core reset during a configuration transfer leaves every partition at reset
  values until the next update (DR-13). The ring side clears the request while
  the core reset is asserted and keeps it clear until its copy releases, after
  the core side. The core sees no rising request from the cut transfer. This
  time lies within the minimum length and the ignored edges above.
* A ring reset during a configuration transfer leaves the core with the old
  or the new word (DR-14). The core's second synchroniser flop can pass the
  request for two ``clk`` edges after the reset clears it, and the core then
  loads the held word. Held words have no reset and change only when a new
  transfer starts, which the ring logic can do only two ``ring_clk`` edges
  after a release at least 200 ns after the assertion. The core has seen the
  request low within 40 ns.
* A core reset during a status transfer leaves the status copies with the
  counts from before the reset. It clears the core's request, and the ring
  side still copies a word whose request it has synchronised, but the held
  word does not change until the next transfer starts. A ring reset during a
  status transfer leaves an old or new copy, refreshed within 16 ``ring_clk``
  cycles.

Window-length change
--------------------

A partition applies a new window length at the edge given in Register ring,
and the partitions can differ by one cycle. Decisions near that edge mix the
old and the new length (DR-9). A cluster that each length would count as one
event can therefore give one or two events when one of its samples lies
within W samples of the change in any partition, and its merged and Compton
flags can follow either length. The testbench allows exactly this. Masks act
at capture, the keep bit at the pending stage and the bin at the FIFO write,
so a sample taken within W+2 cycles before a change can see the old mask and
the new map.

Clocks and modes
----------------

The core has two speed grades, set by the period of ``clk`` in ``func``.

.. list-table:: Speed grades
   :header-rows: 1
   :widths: 30 35 35

   * - Grade
     - ``clk`` in ``func``
     - Sign-off configurations
   * - 75 MHz, the first grade
     - 13.333 ns
     - ``signoff/strip_group.toml``, ``signoff/count_core.toml``
   * - 82.5 MHz
     - 12.121 ns
     - ``signoff/strip_group_82mhz.toml``, ``signoff/count_core_82mhz.toml``

``clk`` runs at 25 MHz (40 ns) in ``shift`` at both grades. ``ring_clk`` runs
at 20 MHz (50 ns) in both modes. The two are asynchronous and meet only in the
ring crossings and the reset synchronisers. ``scan_mode`` is static, 1 in
``shift`` and 0 in ``func``. Setup uncertainty is 0.4 ns and hold uncertainty
50 ps. Timing is closed at ss, 1.60 V, 100 C, and hold also at ff.

One layout serves both grades. It is built with the 82.5 MHz constraints, and
``make signoff`` judges each level under both configurations. Both grades read the same
constraint files, which take the functional period from the variable
``func_period`` that sign-off sets, or else from the environment variable
``FUNC_PERIOD``, and default to 12.121 ns. Any other period stops them with an
error. The grade also sets the partition budgets that Timing budgets lists.
The clock caps, the IR drop shares and the port budgets of the top are the
same at both grades.

Floorplan
---------

The die is a wide rectangle. The four partitions sit in strip order along the
south edge, which abuts the discriminator array, all in orientation N. Above
them lie the south channel, the set A row, the middle band, the set B row and
the north strip.

::

    north  [ B0 FS ][ B1 FS ]  spine  [ B2 FS ][ B3 FS ]   write ports face north
    west   bank pipelines, readout bus   crossbar   output FIFO   east
           [ A0 N  ][ A1 N  ]  spine  [ A2 N  ][ A3 N  ]   write ports face south
           channel: event wires, ring, resets, clock to the partitions
           [ u_sg0 ][ u_sg1 ][ u_sg2 ][ u_sg3 ]  orientation N
    south  disc_hit[1535:0], 384 pins under each partition

The SRAM row sets the width. Four 683.1 um macros, two 60 um channels and a
spine of about 250 um give 3,102 um, which four partitions and three 20 um
channels fill. A partition is therefore 760.38 um wide and grows only in
height, and the die height is the sum of the stack (DR-4).

A partition's height follows from its synthesized area. Every flop becomes its
scan twin, which adds 19% of the area at W = 3, and taps, the clock tree and
repair added 4.5 points of utilisation to the routed partition at W = 3. The
floorplan therefore starts the scan netlist at 45.5%, so that the routed
partition reaches the 50% of the requirements, section 5. In the layout run of
commit 5fae690 (``make layout-strip_group``) this gave 760.38 x 674.56 um,
routed at 50%. The top's layout run of commit e27af61 (``make
layout-count_core``) stacks a die of 3,142.72 x 1,895.84 um on it. The
floorplan note gives the stack, the placements and the pins as built.

The macro's read port lies on three edges (DR-12): ``dout1``, ``clk1`` and
``addr1[1:0]`` on the top, ``addr1[6:2]`` and ``csb1`` on the east and
``addr1[8:7]`` on the bottom. Orientations N and FS turn both rows' read data
to the middle band, so the half-cycle read stays local. The write pins are
reached around the macro through the 60 um channels, which hold soft
blockages. Each channel carries about 55 wires (one macro's 48 write wires and
its neighbour's 7 read address wires) against about 130 met2 and 65 met4
tracks.

Each bank's update stage is held in a placement region beside its write port,
under set A in the south channel and over set B in the north strip (SG-4).
The stage is the bank's update and forwarding registers and the logic that
feeds the write port. The request and read data registers stay free, so they
stay by ``addr1`` and ``dout1`` on the middle band's side. The floorplan note
gives the regions.

A partition has its ``disc_hit`` pins on its south edge above the top's, and
``edge_e_out[i]`` level with ``edge_w_in[i]`` (and ``edge_e_in[i]`` with
``edge_w_out[i]``), so boundary wires cross straight. Its other pins are on its
north edge near the centre. The top has ``clk``, the resets, ``view_trig``,
the ring and the test ports on the west edge and the readout port on the east.
Up to release 1.3 both levels keep the outlines and pins of release 1.0. From
release 1.4 the partition is taller (see "The gated partition at 50%
utilisation"), and the top's pins move with the band they serve: the ring,
scan and ring reset pins keep their height above the partitions' north edge,
``rst_n``, ``view_trig`` and the readout pins their height above set A, and
``clk`` the middle of the middle band. The south edge stays release 1.0's, and
every edge keeps its order.

Clocking
--------

``clk`` enters on the west edge at the middle band. A trunk runs along the
middle band and down the spine to the die centre, where the tree of the top's
flops and the 16 SRAM clock pins starts. The partition clock pins hang on one
branch in the south channel, so adjacent partitions share most of their clock
path (DR-5), and the top's tree is balanced to each partition's insertion delay
as its timing view gives it. The front-end latches share the root, so port
budgets count from the mean clock arrival at the registers. ``ring_clk`` has
its own trees.

Every flop and SRAM clock pin must see at most 6.0 ns of insertion delay at
ss, within 0.7 ns of skew. The top's tree builder works to a skew bound of
0.35 ns, which leaves room in the 0.7 ns for the partitions' own spread and
for routing. The layout runs give these figures.

.. list-table:: Clock insertion delay, release 1.6
   :header-rows: 1
   :widths: 40 20 20 20

   * - Measured
     - ss
     - ff
     - Run
   * - partition ``clk`` flops, after the tree
     - 2.100 to 2.500 ns
     - 0.833 to 1.008 ns
     - ``make clock_tree-strip_group``
   * - partition ``clk`` flops, routed and extracted, 5% derates
     - 2.115 to 2.553 ns
     - 0.785 to 0.949 ns
     - ``make report-strip_group``
   * - every ``clk`` flop and SRAM clock pin of both levels, rising edge,
       routed and extracted, without derates
     - 4.978 to 5.611 ns (spread 0.633 ns)
     - 1.848 to 2.034 ns (0.186 ns)
     - ``make flat-timing``
   * - the SRAM clock pins, falling edge, after the falling edge of ``clk``
     - 4.907 to 5.160 ns (0.253 ns)
     - 1.828 to 1.931 ns (0.103 ns)
     - ``make flat-timing``
   * - every ``ring_clk`` flop of both levels, rising edge
     - 3.698 to 3.846 ns (0.148 ns)
     - 1.343 to 1.434 ns (0.091 ns)
     - ``make flat-timing``
   * - the ``clk`` reference register of the hand-off constraints
       (``u_readout.sweep_address[3]``), midway between early and late
     - 5.307 ns
     - 1.939 ns
     - ``make handoff``

The routed window lies within both caps at both grades; the layout is built
at 82.5 MHz and the tree does not depend on the period. The latest ``clk``
arrival is a leaf of ``u_bank_a0``'s request address registers, whose
parent net also drives three of the ECO's leaf buffers. The integration
notes, section 'Clock', give the arrivals for lining up the front-end
latches.

Power
-----

A partition has met1 rails and met4 straps, and its supply pins on met4. The
top adds met4 straps outside the partitions and met5 straps over the whole die,
which join the partitions' met4 pins and the SRAMs' met4 rings, and its supply
pins are the met5 straps. The static IR drop may be 3% per rail. The two
levels' drops add, so the top grid gets 2% and a partition's grid 1%. Each
SRAM is taken at 4 mW over its Liberty power. Sign-off analyses the static
drop with the workload's activity, with the chip's feed at the west and east
ends of the met5 straps and, in a partition, at the top's vias onto its met4
pins. The floorplan note gives the straps' widths and pitches, and the
integration notes the feed. Sign-off runs the workload at the grade's ``clk``
period and holds the drop to the same shares at both grades.

Timing budgets
--------------

Each path across a partition edge is split between the sending side, the top
wire and the receiving side, leaving 0.4 ns of setup uncertainty in the
``clk`` period. A partition input gets the sending side plus the wire as
input delay, and an output gets the wire plus the receiving side as output
delay. The control inputs (``evt_ready`` and ``run``) leave top flops, and
their wire gets 0.4 ns more for the repeaters that the top inserts on it. The
core reset release leaves the top's synchroniser over a buffered net that also
reaches every top flop across the die. The top's own port budgets are those of
the requirements, section 4, listed in the interface description. The note
'Partition budgets' gives the reason for each partition budget and the check
that holds the assembled top to them.

.. list-table:: Partition budgets on clk in func at 75 MHz (ns)
   :header-rows: 1
   :widths: 34 9 9 10 22 16

   * - Path
     - Send
     - Wire
     - Receive
     - Partition delay
     - Minimum delay
   * - boundary compare, ``edge_*_out`` to ``edge_*_in``
     - 2.0
     - 0.5
     - 10.4
     - in 2.5, out 10.9
     - in -0.1 at ff
   * - event port, ``evt_valid``, ``evt_data``
     - 2.0
     - 4.0
     - 6.9
     - out 10.9
     - 0
   * - ``evt_ready``, ``run``
     - 2.0
     - 4.4
     - 6.5
     - in 6.4
     - 0
   * - ``rst_n`` release
     - 2.0
     - 6.4
     - 4.5
     - in 8.4
     - in 1.0
   * - ``disc_hit``
     - 4.7
     - 2.0
     - 6.2
     - in 6.7
     - 0

At 82.5 MHz the partition still keeps 2.0 ns to send on its outputs, so their
output delays shrink with the period. The top's net for the reset release
gets 6.0 ns instead of 6.4 ns, which leaves the partition's clock gate enable
enough time (SG-2). The other delays keep their values, so the receiving side
of each path has 1.212 ns less, and that of the reset 0.8 ns less.

.. list-table:: Partition budgets on clk in func at 82.5 MHz (ns)
   :header-rows: 1
   :widths: 34 9 9 10 22 16

   * - Path
     - Send
     - Wire
     - Receive
     - Partition delay
     - Minimum delay
   * - boundary compare, ``edge_*_out`` to ``edge_*_in``
     - 2.0
     - 0.5
     - 9.2
     - in 2.5, out 9.7
     - in -0.1 at ff
   * - event port, ``evt_valid``, ``evt_data``
     - 2.0
     - 4.0
     - 5.7
     - out 9.7
     - 0
   * - ``evt_ready``, ``run``
     - 2.0
     - 4.4
     - 5.3
     - in 6.4
     - 0
   * - ``rst_n`` release
     - 2.0
     - 6.0
     - 3.7
     - in 8.0
     - in 1.0
   * - ``disc_hit``
     - 4.7
     - 2.0
     - 5.0
     - in 6.7
     - 0

The ring and scan ports run on slow clocks. The ring ports take the top's
20 ns on ``ring_clk`` in both modes, and 10 ns more for the top's wire. In
``shift`` the scan ports, and every other port, take a quarter of the 40 ns
shift period outside the core, as at the top, and 15 ns more for the top's
wire. The partition keeps the rest of the period, less the uncertainty. The
``rst_n`` release keeps its minimum delay of 1.0 ns in ``shift``.

.. list-table:: Partition budgets on the slow clocks (ns)
   :header-rows: 1
   :widths: 36 20 11 11 10 12

   * - Ports
     - Clock
     - Outside
     - Wire
     - Inside
     - Delay
   * - ``ring_sdi``, ``ring_shift``, ``ring_upd``, ``ring_rst_n`` release,
       ``ring_sdo``
     - ``ring_clk``, 50
     - 20
     - 10
     - 19.6
     - in 30, out 30
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``, 40 in ``shift``
     - 10
     - 15
     - 14.6
     - in 25, out 25
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``ring_clk``, 50
     - 10
     - 15
     - 24.6
     - in 25, out 25
   * - every other port, ``shift`` only
     - ``clk``, 40
     - 10
     - 15
     - 14.6
     - in 25, out 25

The scan ports keep 10 ns in ``func``. At the top they get 4.0 ns in
``func``, where the tester holds them still. That bound only keeps the paths
constrained, since the partitions' timing views carry their scan input arcs
with ``scan_en`` free.

The boundary compare is the one-cycle path of the requirements, section 3.
``disc_hit`` gives the top 2.0 ns (DR-11) for an input buffer or, where the
partition's hold needs it, a delay cell of up to 1.2 ns at ss, and for up to
0.3 ns by which the top's reference register can follow the partition's.

Hold is tight on the boundary compare (DR-5). Its shortest path at ff (clock
to output and two port buffers) is about 0.4 ns, and two partitions on the
shared branch can differ by up to 0.3 ns. The receiving partition times
``edge_*_in`` with a minimum input delay of -0.1 ns at ff, which assumes
0.2 ns outside it and allows the 0.3 ns, and repairs hold on those inputs.
Flat timing across both levels then checks the real offset. Paths at SRAM pins
keep 1.0 ns of setup slack at ss beyond the uncertainty and the 10% derate.
The half-period bound on the read from ``dout1`` names the read data registers
as its ends. An antenna diode on a ``dout1`` wire otherwise ends a path with no
capture clock, which reported -0.576 ns in the first layout with the
update-stage regions.
The 0.04 ns slew limit of the SRAM address and mask pins is met by no kit
cell, and the top's sign-off configuration lists it with that reason.

Test structure
--------------

Every flop is a scan flop, in chains by clock domain, stitched by placement
within each level after the first global placement. The RTL ties the scan
outputs to 0. ``scan_en`` is buffered as a tree, and the SRAMs are not
scanned. The chains of releases 1.0 and 1.1 are those stitched in the layout
runs of commit 5fae690 (partition, ``make place-strip_group``) and e27af61
(top, ``make scan-count_core``), and the release 1.1 layout stitches the same
lengths.

Release 1.2 adds 114 flops to the top, and the ECO puts each on a chain of its
own clock, next to the nearest flop of that clock. The 32 ``ring_clk`` flops
of the top node's status copy and shift register join chain 7. The 82 ``clk``
flops join chains 4 to 6: the 8 flags, each set's 3-bit flag number, its
16-bit count and pending carry, the 2 bits of the delayed release, the 16-bit
field and 16 bits of the status held word. Chains 4 to 6 then hold 2,381 top
flops together.

Release 1.6 adds the core side's ``request_low`` flop to the status crossing
of each level, so each partition's ``clk`` chain and the top's chain 5 hold one
flop more than in releases 1.2 to 1.5 (5,357 and 792 flops). Releases 1.0 and
1.1 have 5,357 flops in each partition's ``clk`` chain, 766 in each of chains
4 to 6 and 1,665 in chain 7.

.. list-table:: Scan chains of release 1.6
   :header-rows: 1
   :widths: 16 10 12 31 31

   * - Level
     - Chain
     - Clock
     - Top before the ECO
     - Top after the ECO
   * - ``strip_group``
     - 0
     - ``clk``
     - 5,358 flops
     - 5,358 flops
   * - ``strip_group``
     - 1
     - ``ring_clk``
     - 399 flops
     - 399 flops
   * - ``count_core``
     - 0 to 3
     - ``clk``
     - chain 0 of ``u_sg0`` to ``u_sg3``
     - chain 0 of ``u_sg0`` to ``u_sg3``
   * - ``count_core``
     - 4
     - ``clk``
     - 766 top flops
     - 818 top flops
   * - ``count_core``
     - 5
     - ``clk``
     - 767 top flops
     - 793 top flops
   * - ``count_core``
     - 6
     - ``clk``
     - 766 top flops
     - 770 top flops
   * - ``count_core``
     - 7
     - ``ring_clk``
     - 69 top flops, then chain 1 of ``u_sg0`` to ``u_sg3``, 1,665 in all
     - 101 top flops, then chain 1 of ``u_sg0`` to ``u_sg3``, 1,697 in all

The clock gate is the kit cell ``sky130_fd_sc_hd__sdlclkp_1`` behind a wrapper,
with its test enable on ``scan_en``, so gated registers shift. Gates serve
registers that load rarely: the core configuration, the ring's held words and
status copies, the core's status held words, and the data stages of an idle
bank pipeline. ``make scan_shift-strip_group`` and ``make
scan_shift-count_core`` shift a walking marker through every chain of the
routed netlists and check each length against the chains traced in the
stitched database.

Verification
------------

The testbench drives the top's ports as the interface description gives them,
and a cycle model of this specification predicts every readout word, the
status fields and the configuration in force. Each run is one line of
``tb/runs.txt``. Sign-off's bench check runs them all in the simulator, at the
top and with the partition as ``u_sg0`` to ``u_sg3``, and its mutant check
repeats them on each mutant. The bench runs at the ``clk`` period of the grade
that the configuration names. Release 1.2's bench is the bench of ``tb/``
with the ECO's patch applied, and the ECO's sign-off configurations run it on
the patched copy. It adds the twelfth run below. The eleven runs of ``tb/``
also run, unchanged by the patch apart from the ring length and the top node,
on the RTL of release 1.1.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Checks
   * - ``workload``
     - 20 full-load views compared word by word, lost counts, status read
   * - ``throughput``
     - four increments per cycle, ``rd_ready`` stalls
   * - ``latency``
     - event port to counter write in every bank, single-pulse cases
   * - ``merge``
     - masks, bin map, Compton flag, partition edges, window lengths, a
       window-length change in traffic
   * - ``queue``
     - stalled lane, lost events and their counters
   * - ``trigger``
     - triggers during the clear, a drain and a readout, the view boundary
   * - ``saturation``
     - counter saturation, ring resets across a configuration transfer; in
       release 1.2's bench also the saturated-increment field at its own
       limit, two words 32,769 cycles past saturation (65,538 increments
       lost) reading 65,535, then a view without loss reading 0
   * - ``reset_core``
     - core reset in traffic, inputs after its release, a ``view_trig`` level
       sampled before ``rst_n`` falls and held through the reset, core resets
       across a transfer
   * - ``reset_both``
     - both resets from a random start, each reset in activity, both across a
       transfer, status reads near counter changes and resets, and ``rst_n``
       alone at eight phases of a status round trip
   * - ``channels``
     - every channel masked, discarded at an odd and an even level, and
       counted
   * - ``shift_mode``
     - ``shift`` clocks with the synchronisers bypassed, a ring shift from the
       edge after each update, and ring updates and shifts while ``scan_en``
       is 1, with both resets and a new configuration after them
   * - ``ring_length+four_lanes+drain+forwarding+views+field_resets``
     - release 1.2 only: the ring length found as the integration notes say, a
       configuration at 828 bits, four lanes saturating at one edge in the
       drain of a view in set B and in set A (8 increments lost in each), a
       word counted past 65535 with forwarding from fwd0 and fwd1, two
       saturated views in a row and a view without loss, and the
       saturated-increment field after each reset alone and both together

The status reads of ``reset_both`` run under a stream of discarded events and
check the rules of the interface description, section 'Status reads'. Two
reads fall while the counters change. One read follows each reset: an update at
edge 8 after ``ring_rst_n`` alone, at edge 8 after ``rst_n`` asserted inside
``ring_rst_n``, and at edge 7 after ``rst_n`` alone. With every field
non-zero, ``rst_n`` alone is also asserted at eight phases of a status round
trip, among them a fall between the ``ring_clk`` edge at which the ring side
has synchronised the request and its copy edge, and each read while ``rst_n``
is low or at edges 1 to 3 after it must give the counts from before the fall.
Zero-delay simulation cannot show a copy that takes a changing word, so
``make status_hold`` drives both levels' status crossings alone behind the
top's reset synchroniser and asserts ``rst_n`` at 400 offsets 1.3 ns apart:
the held word must not change between the edge at which the ring side's
synchronised request rises and its copy edge. It runs on the RTL, on the
ECO's copy and on a copy with release 1.5's hold enable, which it must fail.

The held configuration word must stay stable until the acknowledge returns. In
``func`` the core loads it at the third or fourth ``clk`` edge after the
update. The simulator resolves every synchroniser at once, so it loads the word
at the third edge, within 40 ns and before the next ``ring_clk`` edge, and a
held word that followed the shift register would show at no port. The
``shift_mode`` run gives ``clk`` its 40 ns period, where the core loads the
word 80 to 120 ns after the update, and shifts the next image in from the
``ring_clk`` edge after each update. While ``scan_en`` is 1
the gates are open and the held word follows the shift register, so the ring
node's assertion on the held word is disabled then, and nothing is checked
until ``scan_en`` is 0 and both resets have acted.

The status reads of ``reset_both`` also reset the ring at each of the eight
phases of a status round trip and read at edge 8, and once more at edge 5 with
the counters held. Each read must fall in the window that the interface's
reset table gives.

Release 1.5 adds the field's limit and set A's four lanes to the ECO's bench
through the ports alone. ``make eco_fault`` runs each case on a faulty copy of
the ECO's RTL that it must catch: a field that wraps past 65,535 (the
``saturation`` run reads 2 against 65,535) and bank A2's flag left out of the
count (the twelfth run reads 6 against 8). Release 1.4's bench passed both
faulty copies. The twelve runs take about 122 s together in sign-off's bench
check (101 s before), over the 40 s that sign-off's help asks of a bench: the
twelfth run takes about 63 s and the ``saturation`` run 17 s, because each
saturating word needs 65,535 increments.

``reset_core`` samples ``view_trig`` high at the edge before ``rst_n`` falls,
holds it high through the reset and lets it fall so that it is low from
``clk`` edge 1 or edge 3 after the release, where no readout may follow, or
from edge 4, where the level sampled at edge 3 is one trigger. A first
trigger sample that keeps its value under the reset turns that level into a
rising edge after the release, and the core then reads out a view that no
trigger asked for, which the bench reports as ``rd_valid`` with no readout
due. Every run of release 1.6's bench on the ECO's copy passes that fault.
``make eco_fault`` runs ``reset_core`` on a copy of the ECO's RTL with it,
which must fail with that report.

With these runs the mutant check (``signoff run signoff/NAME.toml --only
lock,design,bench,mutants``) catches 30 of 30 mutants and 20 of 20 in control
logic at the partition. On the RTL of release 1.1 the top's draws catch 30 of
30 and 18 of 20 in control logic at both grades. The phased ring resets of
``reset_both`` catch two survivors of release 1.1: the lost reset of
``u_sg0``'s ring-side status acknowledge, and the test enable of ``u_sg1``'s
status copy clock gate held at 1 (82.5 MHz draw only).

Two survivors remain, both partition registers that lose their reset. The
capture code of ``u_sg3`` loads 0 at the first ``clk`` edge of the reset,
because ``run`` is 0 then, and the reset lasts at least 5 ``clk`` edges, so no
stale code reaches an event. Telling it apart needs ``rst_n`` with ``clk``
stopped, which this specification excludes. The configuration acknowledge of
``u_sg1`` is high for less than one ``clk`` period after the reset falls,
while the ring side's request and deferral are held at 0, and the first update
after the reset reloads the held word before the core uses it. No run tells
either apart at a port. The draws of the ECO's configurations are recorded
with the ECO's sign-off.

Power recovery in the partition (release 1.3)
----------------------------------------------

The power record of release 1.2 (run record 17, sign-off's power report of the
release run of release 1.2) puts 24.59 mW at 75 MHz and 26.99 mW at
82.5 MHz in each partition, 68% of it in its 5,756 flops and 29% in its clock
tree, while the window, compare, decision, capture and queue registers hold
zeros or their old value in nearly every cycle. Release 1.3 stops the clock
of each of these register groups in the cycles where it would load the value
it holds. The target is a partition of at most 14.7 mW at 75 MHz and
16.2 mW at 82.5 MHz on the same workload, and a core of at most 141.9 mW and
152.9 mW; the partition's pins, outline, port budgets, scan chains and every
cycle at the core's ports stay as in release 1.2.

Each gate is an ``sdlclkp`` cell behind a clock gate wrapper, with its test
enable on ``scan_en``, so that shift clocks every flop. In release 1.3 every new gate
takes the partition's own wrapper ``sg_clock_gate``, which holds the
four-times cell ``sdlclkp_4`` (release 1.4 gives each size a wrapper of its
own); the shared ``clock_gate`` wrapper of the configuration, status
and ring registers stays as it is. An enable is an OR of registered signals
only: the group's own stored bits, the stage before it, the discriminator
inputs, or the queue's decision inputs and ``pop``.

.. list-table:: Gated groups of the partition
   :header-rows: 1
   :widths: 15 12 9 34 10 10

   * - Group
     - Flops
     - Gates
     - Enable (the clock runs when it is 1)
     - Estimate saved, 75 MHz
     - Area estimate
   * - channel: window (26), compare (8) and decision valid, merged and
       level (4) of one channel
     - 3,648 (96 x 38)
     - 96
     - ``~run``, or a code in the channel's neighbourhood (the compare
       register's next hit or neighbour hit), or any stored bit of the
       channel's compare, window or decision registers
     - 7.7 mW
     - 11,800 um2
   * - Compton flags of one strip
     - 96 (8 x 12)
     - 8
     - ``~run``, or any stored hit or level bit of the compare and window
       registers of the strip's 12 channels, or any stored Compton flag of
       the strip
     - 0.2 mW
     - 700 um2
   * - capture codes of one strip
     - 288 (8 x 36)
     - 8
     - any of the strip's 48 discriminator inputs, or any stored code bit
       of the strip
     - 0.75 mW
     - 1,400 um2
   * - queue slot index
     - 384 (96 x 4)
     - 96
     - the slot's accept
     - 1.2 mW
     - 2,200 um2
   * - queue FIFO entry
     - 448 (64 x 7)
     - 64
     - a push to this entry
     - 1.3 mW
     - 1,800 um2
   * - queue state of one strip: slot valid bits, loss and discard counts,
       FIFO pointers
     - 232 (8 x 29)
     - 8
     - a valid decision of the strip, a pending slot, ``pop``, or a
       non-zero count
     - 0.6 mW
     - 400 um2
   * - queue feedback muxes, removed
     -
     -
     -
     -
     - -9,400 um2
   * - clock tree below the gates, less the gates' own clock pins
     -
     -
     -
     - 1.5 mW
     -

The estimates take the share of cycles in which each enable is 1 from the
workload's activity in run record 17: a channel's window and compare fields
are non-zero in about a third to a half of the cycles, a strip's
discriminators fire in about a fifth, a strip's queue holds a decision or a
pending slot in about a sixth, and a queue slot or entry loads in under 1% of
them. The flops' internal power is taken as falling with their clock, and the
tree below the gates (release 1.2's 450 leaf inverters drew 4.3 mW) as running
only when its gate is open. In all, about 13 mW of 24.6 mW is saved at
75 MHz, leaving about 11.5 to 12 mW against the 14.7 mW target. The area
estimate, about 9,000 um2 in all, was counted from the cells' Liberty areas
before the RTL; synthesis gave 199,813 um2 against release 1.2's 189,500 um2.

Two other groupings were built and laid out and are not used. Gating each
channel's own fields (hit and level, the decision's valid bit and level) apart
from its neighbourhood's fields, with two or three gates a channel, saved
another 0.8 to 1.1 mW, but its 900 to 1,100 gate copies put the latest leaf
at 2.30 and 2.20 ns at ss after the clock tree. One gate a channel without the
queue state gate left 15.09 mW.

Rules:

- The window, compare and decision registers have no reset. Their gates are
  forced open while ``run`` is 0, when the capture register loads zeros, so
  that the reset's minimum length still flushes every position; the force is
  not taken from ``rst_n``, whose budget leaves no room for a gate's enable.
  The valid bit keeps its reset. The capture and queue gates take no force:
  their registers hold through a reset in release 1.2 as well.
- The decision register is gated by the rule above, not by its valid bit, so
  no exception is needed: its flags equal release 1.2's in every cycle.
- No port changes in any cycle: each register holds in every cycle the value
  it held in release 1.2. The formal check (``make gate_proof-strip_group``)
  proves the synthesized partition, each clock gate taken as the enable of its
  flops, equal to the ungated partition of release 1.2 register by register,
  so that for every register, in every state, a closed gate implies that the
  ungated next value equals the stored one. ``make gate_fault-strip_group``
  shows the check failing on an enable that leaves out one input: the
  channel's stored window bits, and the strip's stored capture codes.
- Scan keeps its chains and their lengths, since no flop is added or removed.
- In release 1.3 the clock tree builder copies a gate where its flops lie
  too far apart or are too many for one gate to drive within the slew it aims
  at, and each copy drives its flops directly, in the place of the leaf
  inverter pair of a free branch. Release 1.4 replaces the copies by leaf
  buffers (see the next section). The clock tree stage reports the insertion and spread of gated
  and free leaves at ss and ff against their limits, and the flow stops on a
  miss.

The gated partition at 50% utilisation (release 1.4)
----------------------------------------------------

Release 1.3 fitted its gates into release 1.0's outline of 244 rows and came
to 54.3% after repair against the 50% of the requirements, section 5. The
area table of run record 21 puts the growth over release 1.2 in two places:
the gates and their enables in synthesis (10,312 um2) and the clock tree
builder's 528 gate copies (11,679 um2). The builder copied a gate for its
load. A channel's 38 clock pins carry 71 fF before wire, and one ``sdlclkp_4``
drives about 13 of them within the 150 ps slew limit. Release 1.4 takes the
copies out by a structure that needs none, then gives the partition the height
that 50% gives. Every gate, group and flop stays.

Each gate that drives more than 20 flops is a small gate driving clkbuf_16
leaf buffers, which the clock tree stage inserts among its flops, at most 20
flops a buffer. The tree builder counts the time behind the design's own gates
and buffers when it balances, so it takes these gates in one stage higher
than a free branch's leaves and the leaf buffer replaces that stage. One
buffer for all 38 flops of a channel was tried first: it drove 110 to 150 fF
and gave 163 ps at the clock pins at tt, so two are used. The small gates drive
their flops directly, with a cluster buffer where the builder needs one to
even out the leaves. Each gate's cell comes from a wrapper of the partition's
own per size, chosen from its flops. The shared ``clock_gate`` wrapper stays
as it is.

.. list-table:: Gate structure per group
   :header-rows: 1
   :widths: 18 10 10 18 18 26

   * - Group
     - Gates
     - Flops a gate
     - Wrapper (cell)
     - Leaf buffers a gate
     - Gate cells a gate in release 1.3 (copies)
   * - channel
     - 96
     - 38
     - ``sg_clock_gate_1`` (``sdlclkp_1``)
     - 2 ``clkbuf_16``
     - 5.1 (390 copies)
   * - capture codes of one strip
     - 8
     - 36
     - ``sg_clock_gate_1``
     - 2 ``clkbuf_16``
     - 5.4 (35)
   * - queue state of one strip
     - 8
     - 29
     - ``sg_clock_gate_1``
     - 2 ``clkbuf_16``
     - 5.4 (35)
   * - Compton flags of one strip
     - 8
     - 12
     - ``sg_clock_gate_4`` (``sdlclkp_4``)
     - none
     - 2.4 (11)
   * - queue FIFO entry
     - 64
     - 7
     - ``sg_clock_gate_2`` (``sdlclkp_2``)
     - none
     - 1.8 (50)
   * - queue slot index
     - 96
     - 4
     - ``sg_clock_gate_1``
     - none
     - 1.1 (7)

Counted from the cells' Liberty areas, the gate cells of release 1.3 take
17,675 um2 after repair (284 gates and 528 copies). The new structure takes
the 284 gates, 5,440 um2 at the wrappers' sizes, and 224 leaf buffers,
5,605 um2, about 6,600 um2 less, before the builder's own sizing and cluster
buffers. The copies' clock pins were clocked in every cycle whatever their
enable, while a leaf buffer toggles only while its gate is open, so the clock
power falls as well. The builder sizes the gates by their load, as it did in
release 1.3.

The rows are sized from the netlist again, as up to release 1.2. Taps, the
leaf buffers, the tree and repair add 12.4% of the scan netlist's area, and
the floorplan takes the rows that put the partition at 49.85% after repair,
the middle of the 49.5% to 50.2% that the utilisation check holds. A row
moves the utilisation by about 0.2 points. With the netlist of release 1.4
this gives 260 rows, a partition of 760.38 x 718.08 um. The top stacks its die
on it, and its SRAM rows sit 0.5 to 1.5 um above a routing-cell edge, so the
die grows in steps: 245 to 258 partition rows give 3,142.72 x 1,936.64 um and
259 to 268 give 3,142.72 x 1,972.00 um. At 260 rows the die is 3,142.72 x
1,972.00 um. Height costs power, about 0.03 mW a row (run record 18), and the
partition's goal left 0.12 mW of room at 75 MHz and the core's 0.39 mW. The
clock power saved by the copies is larger than the 16 rows' 0.5 mW. The
layout runs of run record 22 give the figures.

The clock tree stage holds the tree to limits derived from the flat room of
the last signed-off release. Release 1.5's flat timing gave an insertion of
5.349 ns against the 6.0 ns cap and a spread of 0.483 ns against 0.7 ns. The
partition's latest leaf may take that insertion room less 0.1 ns for routing,
and its spread the spread room less 0.03 ns, over release 1.5's tree (1.976
to 2.348 ns at ss, 0.779 to 0.945 ns at ff). The flat timing holds the caps
themselves.

.. list-table:: Clock tree stage limits, clk leaves
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - Latest leaf
     - Spread
   * - ss
     - 2.899 ns
     - 0.560 ns
   * - ff
     - 1.496 ns
     - 0.353 ns

The stage reports each gate group's cells, register pins, loads, delays,
leaf buffers and arrivals at ss and ff, and the flow stops on a miss.

Rules:

- The partition's RTL changes only in its gate wrappers' cell sizes. The gate
  proof's ungated reference and its faulty enables are written again with the
  wrappers, and each faulty enable fails the proof again. No enable is made
  narrower: a channel enable without its stored region bits needs an inductive
  proof of an invariant from the flushed state, and a stale region bit held by
  a wrong enable drops a real event (AR-4).
- The width stays 760.38 um. The ``disc_hit`` pins keep release 1.0's shapes
  and positions, ``edge_e_out[i]`` stays level with ``edge_w_in[i]`` and
  ``edge_e_in[i]`` with ``edge_w_out[i]``, and the north pins stay on the north
  edge. The top's south edge is release 1.0's, its other pins move with the
  band they serve, and every edge keeps its order (see Floorplan).
- The utilisation after repair is held between 49.5% and 50.2% by
  ``make check_utilisation-strip_group`` on the repaired database.

Spare cells (release 1.5)
-------------------------

Release 1.5 adds spare cells to both levels, so that a fix after first silicon
can be made in the metal and via layers alone and the base layers are reused.
Nothing of the function, the RTL or the ports changes, and the top's abstract
stays release 1.4's. The spares are not in the RTL or the synthesised
netlist, and no cell estimate counts them.

A spare group is a set of cells placed together, every input tied to a tie
cell of the group and every output left open. A fix cuts the short tie wire
of the inputs it needs and joins the group's cells to its nets in metal. The
mix is taken from the cells that both levels' logic uses most, and it serves a
fix of about 20 gates and 2 flops within one unit of either level. Each level
uses one flop type most (``dfxtp_1``, 4,673 in the partition and 1,972 at the
top) and the reset flop next (``dfrtp_1``, 953 and 323), so a group has one
scan twin of each.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 30 15 20 35

   * - Cell
     - Count
     - Area (um2)
     - Inputs held by
   * - ``sdfxtp_1``
     - 1
     - 26.28
     - LO (D, SCD, SCE, CLK)
   * - ``sdfrtp_1``
     - 1
     - 31.28
     - LO (D, SCD, SCE, CLK), HI (RESET_B)
   * - ``nand2_1``, ``nor2_1``, ``inv_2``
     - 2 each
     - 22.52
     - LO
   * - ``and2_1``, ``or2_1``, ``mux2_1``, ``xor2_1``, ``a21oi_1``,
       ``o21ai_0``, ``buf_4``
     - 1 each
     - 50.05
     - LO
   * - ``conb_1`` (tie)
     - 1
     - 3.75
     - none
   * - Group
     - 16 cells
     - 133.88
     -

Every spare's name starts with ``spare_``. A group's cells are named
``spare_GROUP_KIND_N`` (``spare_g21_nand2_1``), its tie cell
``spare_GROUP_tie`` and its tie nets ``spare_GROUP_low`` and
``spare_GROUP_high``. The stage that makes the groups writes the level's spare
list (name, cell, point and group), and every later stage that takes cells by
type reads it and skips the listed spares: both scan stitchers, the
partition's placement check (scan enables on ``scan_en`` and chain
membership), the partition's clock leaves report, which counts the spare flops
apart, and the ECO's placement of new flops by the nearest start flop of their
clock (SP-1 to SP-3). A cell that carries the prefix without being listed
stops these stages. ``make spare_check-LEVEL`` writes the hand-off spare list
from the final database (``doc/spares_strip_group.tsv`` and
``doc/spares_count_core.tsv``).

The flops take their clock from the tie, so neither clock tree sees them and
both trees stay as release 1.4 builds them. The other spares and the tie nets
are ``dont_touch``, so that repair neither removes, resizes nor buffers them.
The flops are left free for the tree builder.

Partition groups
~~~~~~~~~~~~~~~~

The partition has 16 groups on a 4 x 4 grid over its core, made after the
scan stitch and the global placement and legalised with the logic. Each group
sits at the centroid of the logic in its grid cell. In the grid's north row,
which holds the strip queues, it sits at the centroid of the queue cells
there, and in the grid cell of the event port at the port's centroid. Every
logic cell must lie within 150 um of a group's centroid.

The floorplan adds the groups' 2,142 um2 to the area that it sizes the rows
from, beside the 12.4% that taps, the leaf buffers, the tree and repair add to
the scan netlist. This gives 262 rows, a partition of 760.38 x 723.52 um, and
49.90% after repair, within the 49.5% to 50.2% that the utilisation check
holds (SP-4). The width, the pins relative to the outline and the outline
goal of at most 268 rows stay.

The partition grows south. The stack rules take the rows that a partition has
beyond release 1.4's 264 out of the south strip, so the partition's north
edge, the south channel, both SRAM rows, the middle band, the north strip, the
die and every top pin stay where release 1.4 has them. The strip holds the
1,536 ``disc_hit`` input buffers and 87 other cells of release 1.4 in its rows
0 to 6, at 29% of a row at most (``scripts/strip_cells.tcl`` on release 1.4's
routed top), so it keeps 6 of its 8 rows and the stack rules stop below that.
The first met5 strap stays in the middle of the strip's eight rows, so the
straps, which are the top's supply pins, do not move. The pin stage derives
release 1.0's bands with release 1.0's 8-row strip.

Top groups
~~~~~~~~~~

The top's groups are made in a stage of their own after the scan stitch and
legalised with the logic: one at the centre of each bank's update region (8),
one per lane at the centroid of its two banks' request and read data
registers in the middle band (4), one by each half of the crossbar (2), one by
the view control and output FIFO and one by the ring node. Groups are then
added, each where it covers the most, until every place of a 25 um grid over
the rows above the south strip, outside the blocks, lies within 380 um of
one, so that every cell that can stand there, the buffers that later stages
add among them, lies within 400 um. A group's point is kept 40 um clear of
each partition channel's sides or 30 um above the partitions, so the
channels' mouths stay free, and the channels' own places are reached from
the south strip below each channel and from 30 um above its mouth. The
rebuilt top has 27 groups (432 spares, 3,615 um2), 11 of them added for the
reach, against about 13,300 cells of the top's own after repair.

Metal-only ECOs
~~~~~~~~~~~~~~~

A metal-only ECO changes the metal and via layers only. In the partition that
is met1 to met4 with mcon to via3, at the top met1 to met5 with mcon to via4,
the power straps on met4 and met5 excepted. li1 and the layers below it stay.
A fix takes a group near its logic, cuts the tie of each input it uses and
routes the new connections. A spare flop's clock pin is joined to the nearest
leaf of its clock (a ``clkbuf_16`` leaf buffer behind a gate, or the tree's
leaf), and the ECO checks that leaf's load against the 150 ps clock-pin slew
limit at tt and the spread against the clock tree stage's limit (0.560 ns at
ss in the partition) and the flat 0.7 ns. Its scan pins stay tied, so the
chains keep their lengths. The spare check (``make spare_check-LEVEL``) holds
each level's final database to this section: every group complete with its
cells, inputs on the group's tie nets, outputs open, no spare in a chain or
loaded by logic, and the largest distance from a logic cell to its nearest
group at most 150 um in the partition and 400 um at the top, the south
strip's cells aside.

The project's two equivalence proofs of the partition pair registers one to
one, and the spare flops, which nothing reads, stay unpaired. The proof then
holds the netlist's unpaired registers to the spare flops of the list. The
checker's own declaration of unread spares asks for a reset on every
register, which 4,707 of the partition's 6,072 storage cells do not have, so
it is not used.

RTL freeze
----------

The RTL is frozen at commit 719cb30, which set W to 3. After it, an RTL
change needs a reason from a report, a review or a failing test, written in
its commit and in its run record. The one change since release 1.0 is the
in-flight count by selection (SG-1, commit 18b3519), whose reason is the
event-port budget that ``make budgets-82mhz`` failed by 0.065 ns. Release 1.2
keeps this RTL unchanged. Its saturated-increment field is one patch in
``eco/``, which the build applies to a copy of the RTL and testbench.
Release 1.3 changes the partition's RTL alone, for the clock gating of the
section "Power recovery in the partition (release 1.3)"; its reason is the
power record of release 1.2 (run record 17). The top's RTL, the ECO patch and
the testbench stay as released. Release 1.4 changes only the cell sizes of the
partition's gate wrappers; its reason is the area table of run record 21.

Functional ECO
--------------

Release 1.2 is built as an ECO on the routed top of release 1.1, so that the
partitions, both outlines, every pin and the release's placement stay as
signed off. ``make layout-count_core`` rebuilds the release 1.1 top from
``rtl/``, and ``make layout-count_core_eco`` then runs these stages, each
saving its result in ``build/count_core_eco``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Work
   * - patch and synthesis
     - applies ``eco/saturation_count.patch`` to a copy of ``rtl/`` and
       ``tb/`` and synthesizes the copy with the release's script
   * - plan
     - compares the patched netlist with the routed one by simulation of
       both, register by register. It lists the new registers and the one
       changed register (``u_ring_node.shift_register[31]``, which now takes
       bit 32), and copies their fan-in cones down to nets that the routed
       top already holds. Each bank's flag is formed from
       ``update_increment``, ``update_half`` and each half's increment
       enable, found in the bank's write data cone and proved equal to the
       patched netlist's flag by the equivalence checker before it is tapped
   * - netlist
     - makes the new cells and nets, rewires the changed register and
       removes the gates that then drive nothing
   * - placement
     - places only the new cells, each at the mean of its connections and
       the flags in their banks' update regions, with every start cell
       locked. A new flop stays within 80 um of the flops on the clock leaf
       nearest to it. Each new flop takes the scan enable of the nearest
       start flop of its clock and joins that flop's chain just behind it.
       The new flops of one leaf get a leaf buffer of their own
       (``clkbuf_8``, or ``clkbuf_16`` above eight flops) beside the leaf's
       driver and on the same parent net, so that they have as many buffers
       above them as their neighbours and the start leaf keeps its load. A
       single new flop within 60 um of the driver joins the leaf itself. A
       start net that gains a load far from a weak driver gets a buffer
       beside the driver
   * - routes
     - repairs the new nets, routes only the nets whose pins changed, mends
       antennas, and repeats on extracted wires until no limit is missed.
       A start driver that a new load makes too slow takes a larger drive in
       place, or hands the new loads to a buffer of its own
   * - fill, extraction, reports and GDS
     - the top's own scripts, on the ECO's database

The plan's estimate was about 300 cells of logic and flops. The top's own
layout holds 2.2 times the cells that synthesis gave it, in buffers for wires
and hold, and the ECO's wires cross the block from the banks to the count and
the status word, so the ECO's estimate is about 600 cells. Its sign-off
configurations, ``signoff/count_core_eco.toml`` and
``signoff/count_core_eco_82mhz.toml``, hold the cells added to twice that.
