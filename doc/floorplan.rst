==============
Floorplan note
==============

The counting core is a wide rectangle of 3,142.72 x 1,895.84 um. The four
``strip_group`` partitions sit in strip order along the south edge, which abuts
the discriminator array and takes all 1,536 ``disc_hit`` inputs. Above them lie
a channel for the event wires and the clock branch, the set A SRAM row, the
middle band with the crossbar and the bank pipelines, and the set B row. The
readout leaves on the east edge, and the clock, trigger, ring and test ports
enter on the west.

Release 1.0's figures come from the layout run of commit 5d29a74 (``make
layout-strip_group layout-count_core``), whose partition budgets give the
top's wires their share. The outlines, the stack, the macro placement and the
grid are those of the earlier signed-off runs (commit b605ca0). The
specification, section 'Floorplan', derives the sizes.

The 82.5 MHz layout of commit 18b3519 serves both speed grades. It is built
with the 82.5 MHz constraints and keeps release 1.0's outlines, stack, macro
placement, grid and pins. It adds the update-stage regions below. Figures
that this note does not mark as the 82.5 MHz layout's are release 1.0's.

Outlines and stack
------------------

A partition is 760.38 x 674.56 um, with its core from (5.52, 5.44) to (754.86,
669.12) um in 244 rows. Its synthesized netlist (``make synth-strip_group``)
has 16,556 cells (189,399 um2) and 5,756 flops, and the scan twins add
36,066 um2 (19.0%).

The top's core runs from (20.24, 10.88) to (3,122.48, 1,884.96) um. The stack
below gives each band's lower edge and height.

.. list-table:: Stack, south to north
   :header-rows: 1
   :widths: 18 14 12 56

   * - Band
     - From y (um)
     - Height (um)
     - Intended for
   * - edge margin
     - 0
     - 10.88
     -
   * - south strip
     - 10.88
     - 21.76
     - the top's input buffers for ``disc_hit``
   * - partitions
     - 32.64
     - 674.56
     - ``u_sg0`` to ``u_sg3``
   * - south channel
     - 707.20
     - 84.32
     - event wires, set A write ports, ring, resets, the partition clock
       branch
   * - set A row
     - 791.52
     - 416.54
     - A0 to A3
   * - middle band
     - 1,208.06
     - 198.18
     - crossbar, bank pipelines, read registers, readout bus, output FIFO
   * - set B row
     - 1,406.24
     - 416.54
     - B0 to B3
   * - north strip
     - 1,822.78
     - 62.18
     - set B write ports
   * - edge margin
     - 1,884.96
     - 10.88
     -

Each SRAM row stands on the row nearest its nominal place at which the
macro's top edge lies 0.5 to 1.5 um above a global routing cell edge. As the
floorplan script records, edges 0.8 and 1.5 um above a cell edge routed, and
edges 2.5 and 3.6 um above one overflowed in global routing. This moved set A
six rows (16.32 um) south, which leaves the south channel at 84.32 um instead
of the planned 100 um.

.. list-table:: Results of the layout runs
   :header-rows: 1
   :widths: 18 26 18 19 19

   * - Level
     - Layout, ``clk`` period
     - Utilisation
     - Setup slack at ss, ``func``
     - Hold slack at ff, ``func``
   * - ``strip_group``
     - release 1.0, 13.333 ns
     - 50%
     - +0.772 ns
     - +0.127 ns
   * - ``strip_group``
     - 82.5 MHz, 12.121 ns
     - 50%
     - +0.171 ns
     - +0.131 ns
   * - ``count_core``
     - release 1.0, 13.333 ns
     - 78%, macros included
     - +0.267 ns
     - +0.087 ns
   * - ``count_core``
     - 82.5 MHz, 12.121 ns
     - 77%, macros included
     - +0.568 ns
     - +0.099 ns

The slacks are from the extracted final reports (``make report-strip_group``
and ``make final_report-count_core``). The 82.5 MHz partition's setup slack is
under the flow constraints. Its repair at 12.121 ns brought it to 249,472 um2
of cells in its 497,322 um2 core. In release 1.0 the router reported no
violations and no antenna violations at either level, and the top's worst
setup path ended at ``din0`` of A1 and kept its 0.267 ns beyond the 1.0 ns
macro margin. The 82.5 MHz top's worst setup path runs from ``rd_ready`` into
the output FIFO and is set by the port's budget, and the section
'Update-stage regions' gives its worst ``din0`` path. Every SRAM path figure
rests on the macro's typical-only Liberty view, derated by 10%, and is an
estimate (DR-7).

Flat timing over both levels of the 82.5 MHz layout (``make flat-timing-82mhz``
and ``make flat-timing-75mhz``) gives these worst slacks.

.. list-table:: Flat timing of the 82.5 MHz layout
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mode
     - Setup at 82.5 MHz
     - Setup at 75 MHz
     - Hold at ff
   * - ``func``
     - +0.422 ns
     - +1.634 ns
     - +0.103 ns
   * - ``shift``, 40 ns at both grades
     - +12.904 ns
     - +12.904 ns
     - +0.103 ns

The taller partition of release 1.4
-----------------------------------

Release 1.4 sizes the partition's rows from its netlist again (specification,
section "The gated partition at 50% utilisation"). The partition is 760.38 x
718.08 um, with its core from (5.52, 5.44) to (754.86, 712.64) um in 260 rows,
and its repaired cells take 49.89% of the core (``make
check_utilisation-strip_group``). The top stacks the same bands on it, and
the die is 3,142.72 x 1,972.00 um with its core from (20.24, 10.88) to
(3,122.48, 1,961.12) um. The channels between the partitions stay 20.24 um.

.. list-table:: Stack of release 1.4, south to north
   :header-rows: 1
   :widths: 18 14 12 14 14

   * - Band
     - From y (um)
     - Height (um)
     - Release 1.0 from y (um)
     - Release 1.0 height (um)
   * - edge margin
     - 0
     - 10.88
     - 0
     - 10.88
   * - south strip
     - 10.88
     - 21.76
     - 10.88
     - 21.76
   * - partitions
     - 32.64
     - 718.08
     - 32.64
     - 674.56
   * - south channel
     - 750.72
     - 103.36
     - 707.20
     - 84.32
   * - set A row
     - 854.08
     - 416.54
     - 791.52
     - 416.54
   * - middle band
     - 1,270.62
     - 211.78
     - 1,208.06
     - 198.18
   * - set B row
     - 1,482.40
     - 416.54
     - 1,406.24
     - 416.54
   * - north strip
     - 1,898.94
     - 62.18
     - 1,822.78
     - 62.18
   * - edge margin
     - 1,961.12
     - 10.88
     - 1,884.96
     - 10.88

Both SRAM rows again stand on the row nearest their nominal place whose top
edge lies 0.5 to 1.5 um above a routing cell edge: set A's top edge lies
1.02 um above one and set B's 1.44 um. For release 1.4's partition this gives
a south channel of 103.36 um and a middle band of 211.78 um, both wider than
release 1.0's. The stack rules live in ``flow/count_core/stack.tcl``, which
the floorplan builds the die with and the pin stage reads.

The top's pins move with their bands. The ring and scan ports keep their
height above the partitions' north edge, since they feed the partitions'
north pins, so they move up by 43.52 um. ``rst_n``, ``view_trig`` and the
readout port keep their height above set A and move up by 62.56 um, and
``clk`` stays in the middle of the middle band, at y 1,376.51 um. Every edge
keeps its order, and the south edge is release 1.0's. The core reset
``rst_n`` enters beside ``view_trig`` in the middle band, where release 1.0
had it, and the ring reset ``ring_rst_n`` with the ring in the south channel;
moving ``rst_n`` into the channel would keep the west edge's order, but not
its place in its band. The synchronised core reset reaches the partitions'
``rst_n`` pins through a ``buf_8`` of their own beside the top's synchroniser
(``partition_reset_buffer``, driving the net ``partition_reset``), made after
global placement and kept from repair, so that the buffering of the net to
the top's 2,300 flops does not lie on their path. The pin stage derives
release 1.0's bands from its partition height with the same stack rules and
stops if the result differs from release 1.0's table or from this floorplan.

Spare groups and the stack of release 1.5
-----------------------------------------

Release 1.5 adds spare groups to both levels (specification, section "Spare
cells (release 1.5)"). The partition's floorplan adds its 16 groups'
2,142 um2 before it sizes the rows, which gives 262 rows: the partition is
760.38 x 723.52 um, with its core from (5.52, 5.44) to (754.86, 718.08) um,
and its repaired cells, spares included, take 49.90% of the core.

The partition grows south. The stack rules take its two rows beyond release
1.4's 264 out of the south strip, which keeps six of its eight rows, so the
partitions now stand at y 27.20 um and their north edge stays at 750.72 um.
Every band above, the die and every pin of the top stay as release 1.4 has
them. Release 1.4's routed top held 2,631 cells in its strip, counted by row
with ``scripts/strip_cells.tcl``: the 1,536 ``disc_hit`` input buffers and
87 other cells in rows 0 to 6, 1,120 taps, no delay cell, and row 7, under
the partitions' old south edge, empty. Rows 4 to 6 held the input buffers at
20 to 29% of a row each. In release 1.5's routed top the six rows hold 3,439
cells, taps included, at 22.6%: the input buffers, 995 hold buffers that the
top's hold repair put on the ``disc_hit`` nets, three spare groups and the
other cells, with the fullest row at 44% and the row under the partitions
empty. The ``disc_hit`` budgets are met at both grades, with a least margin
of +0.052 ns (hold). The first met5 strap stays in the middle of the
strip's eight rows, so the straps, which are the top's supply pins, keep
their tracks, and the partition's feed points are written again from the
rebuilt top.

.. list-table:: Stack of release 1.5 where it differs from release 1.4
   :header-rows: 1
   :widths: 18 14 12 14 14

   * - Band
     - From y (um)
     - Height (um)
     - Release 1.4 from y (um)
     - Release 1.4 height (um)
   * - south strip
     - 10.88
     - 16.32
     - 10.88
     - 21.76
   * - partitions
     - 27.20
     - 723.52
     - 32.64
     - 718.08

The partition's 16 groups stand on a 4 x 4 grid at the logic's centroid in
each grid cell, with the north row's groups by the strip queues and one at
the event port. The top's groups stand in each bank's update region, by each
lane's request and read data registers, by both halves of the crossbar, by
the view control and output FIFO and by the ring node. Eleven more stand
where each covers the most places of the rows that were still farther than
380 um from every group: five in the bands, three in the south strip below
the channels between the partitions, which hold repair buffers of the
boundary nets, and three 30 um above the channels' mouths. No group stands
in a channel or within 40 um of a channel's sides below that height.

Macro placement
---------------

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16

   * - Instance
     - x (um)
     - y (um)
     - Orientation
   * - ``u_sg0``
     - 20.24
     - 32.64
     - N
   * - ``u_sg1``
     - 800.86
     - 32.64
     - N
   * - ``u_sg2``
     - 1,581.48
     - 32.64
     - N
   * - ``u_sg3``
     - 2,362.10
     - 32.64
     - N
   * - A0 to A3 (``u_bank_a0`` to ``u_bank_a3``)
     - 20.24, 763.60, 1,696.02, 2,439.38
     - 791.52
     - N
   * - B0 to B3 (``u_bank_b0`` to ``u_bank_b3``)
     - 20.24, 763.60, 1,696.02, 2,439.38
     - 1,406.24
     - FS

The bank of lane l sits in column l. The macro's ``dout1``, ``clk1`` and
``addr1[1:0]`` lie on its top edge, so orientation N for set A and FS for set B
turn both rows' read data to the middle band. ``addr1[6:2]`` and ``csb1`` lie
on the east edge and ``addr1[8:7]`` on the bottom. The write port's ``din0``,
``wmask0`` and ``addr0[1:0]`` face away from the middle band, and ``addr0[8:2]``,
``csb0`` and ``web0`` lie on the west edge.

Channels
--------

The partitions stand 20.24 um apart, within the 25 um of the requirements,
section 5. The SRAM columns leave two channels of 60.26 um, between columns 0
and 1 and between 2 and 3, and a spine of 249.32 um between columns 1 and 2
for the crossbar. A soft blockage covers each of the four SRAM channels, so
the placer keeps logic out of them and leaves their tracks to the write and
read address wires. Tap cells stand every 14 um in both levels.

Update-stage regions
--------------------

In the 82.5 MHz layout each bank's update stage lies in a placement region
beside its write port (SG-4). The floorplan script finds the members from the
macro's pins. They are the bank's ``update_*`` and ``forward_*`` registers and
every logic cell in the fan-in cone of ``din0``, ``wmask0``, ``addr0``,
``csb0`` and ``web0`` back to registers. The request and read data registers
stay free, so that they stay by ``addr1`` and ``dout1`` on the middle band's
side, because the half-cycle read has no room for a longer wire.

A region runs from the macro's west edge to 20 um past its last ``din0`` pin,
316.18 um in all. It is 10 rows (27.2 um) high and stands 2 rows (5.44 um)
from the macro edge, under set A in the south channel and over set B in the
north strip. Its height comes from the members' area at 40% fill, so that
repair buffers and clock tree leaves find room beside them. The script stops
if a region would take more than half its band, measured from the region's
edge nearer the macro. In the north strip that limit is 28.37 um, so a set B
region one row taller would stop the floorplan.

.. list-table:: Update-stage regions of the 82.5 MHz layout, members at the floorplan
   :header-rows: 1
   :widths: 10 24 24 14 14 14

   * - Bank
     - x (um)
     - y (um)
     - Band
     - Cells
     - Area (um2)
   * - A0
     - 20.24 to 336.42
     - 758.88 to 786.08
     - south channel
     - 306
     - 3,239
   * - A1
     - 763.60 to 1,079.78
     - 758.88 to 786.08
     - south channel
     - 314
     - 3,274
   * - A2
     - 1,696.02 to 2,012.20
     - 758.88 to 786.08
     - south channel
     - 296
     - 3,261
   * - A3
     - 2,439.38 to 2,755.56
     - 758.88 to 786.08
     - south channel
     - 301
     - 3,288
   * - B0
     - 20.24 to 336.42
     - 1,828.22 to 1,855.42
     - north strip
     - 293
     - 3,222
   * - B1
     - 763.60 to 1,079.78
     - 1,828.22 to 1,855.42
     - north strip
     - 302
     - 3,311
   * - B2
     - 1,696.02 to 2,012.20
     - 1,828.22 to 1,855.42
     - north strip
     - 298
     - 3,298
   * - B3
     - 2,439.38 to 2,755.56
     - 1,828.22 to 1,855.42
     - north strip
     - 292
     - 3,268

The top's floorplan check (``make check-count_core``) holds each region to
the write side of its macro and each member inside it. In the routed top it
finds 220 to 256 members per region and none outside. At 12.121 ns the worst
``din0`` path (B0) keeps +0.761 ns with the regions, where it kept +0.218 ns
without them (``make final_report-count_core``, estimates on the typical-only
SRAM model).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - Level
     - Edge
     - Layer
     - Pins
   * - ``strip_group``
     - south
     - met2
     - 384 ``disc_hit`` pins in bit order, bit 0 at the west end, every
       1.84 um
   * - ``strip_group``
     - east, west
     - met3
     - 72 boundary pins per side every 2.72 um, ``edge_e_out[i]`` level with
       ``edge_w_in[i]`` and ``edge_e_in[i]`` with ``edge_w_out[i]``, starting
       low on the side
   * - ``strip_group``
     - north
     - met2
     - 27 pins at the centre every 1.84 um: the event port, ``run``, clocks,
       resets, ring and scan
   * - ``count_core``
     - south
     - met2
     - 1,536 ``disc_hit`` pins, each straight below its partition pin
   * - ``count_core``
     - west
     - met3
     - ``clk`` in the middle of the middle band (y 1,376.51 um in release
       1.4), ``rst_n`` and ``view_trig`` within the middle band, the ring and
       scan ports within the south channel
   * - ``count_core``
     - east
     - met3
     - ``rd_data``, ``rd_valid``, ``rd_last`` and ``rd_ready`` within the
       middle band

Release 1.0 left the top's ``rst_n``, ``view_trig``, ``rd_*``, ``ring_*`` and
``scan_*`` ports to the pin placer within these bands. Once the netlist
changed, the placer moved 54 of them, so up to release 1.3 the pin stage puts
each of these ports at its release 1.0 position, read from a table written
from that release's LEF. From release 1.4 it keeps each port's height within
its band instead (see "The taller partition of release 1.4"). ``make
lef_check`` holds both levels' LEFs to release 1.0's south edge and pin order
and compares them in full with release 1.4's tables.

Power grid
----------

Both levels connect ``VPWR`` and ``VPB`` to ``VDD`` and ``VGND`` and ``VNB``
to ``VSS``, and the SRAMs' ``vccd1`` and ``vssd1`` likewise.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Level
     - Layer
     - Shapes
   * - ``strip_group``
     - met1
     - rails of 0.48 um along the rows
   * - ``strip_group``
     - met4
     - VDD and VSS straps of 1.6 um every 55.2 um, the partition's supply
       pins
   * - ``count_core``
     - met1
     - rails of 0.48 um along the rows
   * - ``count_core``
     - met4
     - straps of 1.6 um every 27.6 um outside the partitions and SRAMs
   * - ``count_core``
     - met5
     - horizontal straps of 1.6 um every 27.2 um over the whole die,
       extended to the west and east edges, the first along the middle of
       the south strip. They are the top's supply pins, with vias to the
       partitions' met4 pins and the SRAMs' met4 rings.

The power stage's grid check found every shape of ``VDD`` and ``VSS``
connected (``make floorplan-count_core`` at commit e27af61). It reports 16
strap crossings along the SRAM rows' edges without a met4 to met5 via. Fed at
the ends of its met5 straps, the top's grid drops 0.547% and a partition's
0.015% (run record 8).

Clock structure
---------------

``clk`` enters on the west edge at the middle band. A trunk of four
``clkbuf_16`` cells runs 1,910 um along the middle band and down the spine to
the die centre (1,571.36, 947.92) um. The partition clock pins hang on one
branch of eight ``clkbuf_16`` cells in the south channel at y 749.36 um: one
under the die centre for each half of the row, one between each pair of
neighbours and one above each pin. Neighbours therefore share all but their
last two or three cells (DR-5). The trunk and the branch are placed by the
layout script, kept from the tree builder and routed at double width and
spacing on met3 to met5.

Below the centre the tree builder balances the top's 2,299 ``clk`` flops and
the 16 SRAM clock pins against the branch, counting each partition's internal
delay from its timing view, with a skew bound of 0.35 ns. In release 1.6 it
built 373 buffers over both clocks (``clkbuf_4``, ``clkbuf_8`` and
``clkbuf_16``). ``ring_clk`` has its own tree in each level.

Inside a partition an inverter tree (``clkinv_4``, ``clkinv_8`` and
``clkinv_16``) drives the 5,358 ``clk`` flops and the 399 ``ring_clk`` flops
through 192 cells on met3 and met4, with 224 ``clkbuf_16`` leaf buffers behind
the larger clock gates. The specification, section 'Clocking', gives the
insertion delays that these trees reach.

Increment loop
--------------

Every bank has the same pipeline, so the latency from the event port to the
counter write is 5 cycles for each bank without contention (the
specification, section 'Increment pipeline'). The wire lengths change only the
timing of each stage.

Release 1.4's stack moved the SRAM rows up with the taller partitions, and
release 1.5 keeps that stack, so its loops differ from release 1.0's below.
Release 1.5's layout (run record 24) gives these lengths and setup slacks at
ss at 12.121 ns (runs/bank_table_82mhz.txt, ``make bank-table``); every bank
writes 5 cycles after the event port in the latency run of sign-off's bench
check at both grades.

.. list-table:: Routed wire into each stage of the loop, release 1.5 (um), and the stage's setup slack at 82.5 MHz (ns)
   :header-rows: 1
   :widths: 8 12 12 12 12 12 12 20

   * - Bank
     - Event
     - Queue
     - Request
     - Read
     - Write
     - Loop
     - Least slack (stage)
   * - A0
     - 1,668
     - 2,215
     - 1,088
     - 81
     - 1,646
     - 6,698
     - 1.522 (queue)
   * - A1
     - 2,029
     - 890
     - 509
     - 173
     - 1,710
     - 5,312
     - 1.956 (write)
   * - A2
     - 1,728
     - 991
     - 1,372
     - 121
     - 1,552
     - 5,765
     - 2.148 (write)
   * - A3
     - 1,861
     - 926
     - 1,940
     - 112
     - 1,593
     - 6,433
     - 2.139 (queue)
   * - B0
     - 1,668
     - 1,962
     - 1,829
     - 60
     - 2,006
     - 7,524
     - 2.168 (queue)
   * - B1
     - 2,029
     - 794
     - 824
     - 83
     - 1,530
     - 5,261
     - 2.740 (queue)
   * - B2
     - 1,728
     - 838
     - 1,560
     - 164
     - 1,133
     - 5,425
     - 2.929 (write)
   * - B3
     - 1,861
     - 2,065
     - 2,493
     - 121
     - 1,203
     - 7,743
     - 2.336 (queue)

The longest loops are B3's (7.7 mm) and B0's (7.5 mm). They differ from
release 1.4's (B0 7,261 um, B3 6,576 um there) because the top was placed
and routed again on the partition of release 1.5. The release 1.0 tables
below keep their figures.

.. list-table:: Routed wire into each stage of the loop (um)
   :header-rows: 1
   :widths: 8 12 12 12 12 12 10 11 11

   * - Bank
     - Event port to VOQ
     - VOQ head to request
     - Request to read address
     - ``dout1`` to read register
     - Read register to ``din0``
     - Loop
     - Latency (cycles)
     - Event from
   * - A0
     - 1,517
     - 796
     - 1,634
     - 89
     - 1,741
     - 5,776
     - 5
     - ``u_sg0``
   * - A1
     - 1,539
     - 1,190
     - 256
     - 84
     - 1,213
     - 4,282
     - 5
     - ``u_sg3``
   * - A2
     - 1,959
     - 952
     - 1,166
     - 137
     - 1,470
     - 5,684
     - 5
     - ``u_sg2``
   * - A3
     - 1,695
     - 503
     - 2,199
     - 184
     - 1,528
     - 6,109
     - 5
     - ``u_sg1``
   * - B0
     - 1,517
     - 1,139
     - 1,265
     - 162
     - 1,415
     - 5,498
     - 5
     - ``u_sg1``
   * - B1
     - 1,539
     - 1,152
     - 982
     - 109
     - 1,423
     - 5,204
     - 5
     - ``u_sg0``
   * - B2
     - 1,959
     - 576
     - 1,388
     - 201
     - 1,337
     - 5,460
     - 5
     - ``u_sg3``
   * - B3
     - 1,695
     - 742
     - 2,134
     - 208
     - 1,328
     - 6,107
     - 5
     - ``u_sg2``

Each length sums the routed lengths of the nets on the worst setup path at ss
into that stage, every branch of those nets included, and the loop sums all
five stages. The first column is shared by the two banks of a lane, which take
their events from the same VOQs. Inside the partitions the event port has a
wire of its own, which this table leaves out. The figures come from the routed
top of commit 5d29a74, release 1.0 at 13.333 ns (``make bank-table``, which
runs scripts/bank_table.tcl). The latency is the one that the testbench's
latency run measured in sign-off's bench check on the working tree after
commit 8c84961 (``signoff run signoff/count_core.toml --only
lock,design,bench``). That run sends the event of each bank from the partition
in the last column. The longest loops are those of A3 and B3 (6.1 mm each) and
A0 (5.8 mm), and every bank writes 5 cycles after the event port.

.. list-table:: Setup slack of each stage at ss, functional mode, release 1.0 at 13.333 ns (ns)
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Bank
     - Event port to VOQ
     - VOQ head to request
     - Request to read address
     - ``dout1`` to read register
     - Read register to ``din0``
   * - A0
     - 5.455
     - 4.744
     - 8.501
     - 4.053
     - 3.606
   * - A1
     - 4.890
     - 4.236
     - 10.265
     - 3.897
     - 3.565
   * - A2
     - 5.665
     - 5.470
     - 9.112
     - 3.889
     - 3.574
   * - A3
     - 5.595
     - 6.423
     - 6.763
     - 4.128
     - 3.632
   * - B0
     - 5.455
     - 4.637
     - 8.602
     - 4.113
     - 3.676
   * - B1
     - 4.890
     - 4.605
     - 9.776
     - 4.043
     - 4.115
   * - B2
     - 5.665
     - 5.438
     - 8.817
     - 4.051
     - 4.737
   * - B3
     - 5.595
     - 5.781
     - 8.300
     - 4.111
     - 3.848

The stages that start or end at the SRAM keep their slack beyond the 1.0 ns
macro margin, and these figures are estimates on the typical-only SRAM
model. The request wires run up to 2.20 mm (A3), because the placer keeps the
request registers near the crossbar, and keep at least 6.76 ns. The
half-cycle read keeps at least 3.89 ns (A2), and the path from the read data
register to ``din0`` at least 3.57 ns (A1). The tightest path of the loop is
not in these columns. It runs from ``update_address`` through the forwarding
compare and the increment to ``din0`` of A1 and keeps 0.267 ns, the top's
worst setup path (run record 'Worst paths of the routed layout'). Note that
the sums are longer than the distances between the registers, because they
follow the routes and count every branch.

``make bank-table`` now writes one table per grade from the routed top, with
that grade's ``clk`` period, into runs/bank_table_75mhz.txt and
runs/bank_table_82mhz.txt. It takes the latency from the latency run of that
grade's sign-off bench check and refuses a bench log of the other grade.
``make worst-paths`` likewise writes runs/worst_paths_LEVEL_GRADE.txt for
each level and grade. Only the excerpt at the layout's grade, 82.5 MHz, is
compared with the final report.

The testbench's latency run measures the latency at the ports. It sends one
isolated hit for each of the eight banks in turn and triggers a view swap just
after it, so that the event is the last of its view. The readout then starts
at a fixed distance from the counter write (``rd_valid`` of the first word
follows the write by 5 cycles), so the first word's edge gives the write edge.
The run prints ``FIGURE incr_latency_max``, which sign-off holds to at most 5.
It printed 5 in the bench run named above, and 5 cycles for every bank. The
in-flight count change of the 82.5 MHz grade adds no register stage, and the
locked bench passes at 12.121 ns with the same limit.
