=================
Integration notes
=================

The counting core is handed over as one hard block, ``count_core``, of
3,142.72 x 1,972.00 um (3,142.72 x 1,895.84 um up to release 1.3). It holds the four ``strip_group`` partitions, the
eight SRAMs and the top's own logic, and it routes on met1 to met5. You place
it with its south edge against the discriminator array, whose front-end
latches drive the 1,536 ``disc_hit`` pins on that edge. The readout port on
the east edge goes to the chip's serializer, and the clock, trigger, ring and
test ports enter on the west edge. The interface description gives every
port's function, and the floorplan note the layout inside the block.

Release 1.0 was signed off at 75 MHz on the layout run of commit 5d29a74
(``make layout-strip_group layout-count_core handoff``). That run was made on
the working tree before the commit, so ``MANIFEST.tsv`` marks its files
``167a9f9-dirty``, and the README names the commit of the release. The block
now comes in two speed grades from one layout, which commit 18b3519 builds
with the 82.5 MHz constraints. Figures in these notes are release 1.0's unless
they are marked as the 82.5 MHz layout's.

Release 1.2 is an ECO of the routed top that adds a status field for the
increments lost to saturation in each view. It keeps the outline, the pins
and the partitions of release 1.1, and it changes the length of the register
ring and of the top's scan chains. These notes give those lengths
for each release.

Release 1.3 gates the clocks of the partitions' registers and cuts the
core's power by about a fifth. It keeps the outline, the pins, the register
ring, the scan chains' lengths and every port's behaviour of release 1.2, and
both LEFs equal release 1.0's; its power, drop and clock arrivals follow.

Release 1.4 gives the gated partition the height that 50% utilisation gives,
so both outlines change: the partition is 760.38 x 718.08 um and the core
3,142.72 x 1,972.00 um. This is an interface change against release 1.3. The
1,536 ``disc_hit`` pins keep release 1.0's shapes and places on the south
edge. Every other pin keeps its edge, layer, shape and its order along the
edge, and moves up with the band it serves: the ring and scan pins by
43.52 um, ``rst_n``, ``view_trig`` and the readout pins by 62.56 um, and
``clk`` to the middle of the taller middle band. The ports, budgets, register
ring and scan chains are those of release 1.3. A chip floorplan must take the
new abstract.

Release 1.5 adds spare cells to both levels for a fix in metal only. It
changes no interface: the core's outline, every pin, the port budgets, the
register ring, the scan chains' lengths and every port's behaviour are
release 1.4's, and ``count_core.lef`` equals release 1.4's abstract. Inside
the block the partition grows 5.44 um south into the strip below it (760.38 x
723.52 um), which changes ``strip_group.lef`` only. The spare lists are new
hand-off views (see Spare cells).

Release 1.6 keeps the outline, every pin and the port budgets of release
1.5, and both LEFs equal release 1.5's. It changes two things that a host or
a tester sees. A core reset keeps the status that the ring reads: while
``rst_n`` is low and at the first three ``ring_clk`` edges after it, an
update reads the counts from before the reset, and from the seventh edge the
cleared counts (the interface description, section 'Status reads'). Each
partition's ``clk`` scan chain and the top's chain 5 hold one flop more (see
Scan).

Release 1.7 changes only the bench and its checks. The RTL, the constraints
and the flow are release 1.6's, and so are the ports and their behaviour.

Speed grades
------------

The grades differ in the period of ``clk`` in ``func`` and in the constraints
that follow from it. ``make signoff`` judges each level under the
configurations of both grades.

.. list-table::
   :header-rows: 1
   :widths: 16 18 36 30

   * - Grade
     - ``clk`` in ``func``
     - Sign-off configurations
     - Hand-off constraints in ``func``
   * - 75 MHz
     - 13.333 ns
     - ``signoff/strip_group.toml``, ``signoff/count_core.toml``
     - ``count_core_func_75mhz.sdc``
   * - 82.5 MHz
     - 12.121 ns
     - ``signoff/strip_group_82mhz.toml``, ``signoff/count_core_82mhz.toml``
     - ``count_core_func_82mhz.sdc``

Both grades share ``count_core_shift.sdc`` and all the other views of the
hand-off. Time the block with the functional constraints of the grade you
run. The top's port budgets are the same at both grades.

Hand-off views
--------------

``make handoff`` builds every view from the routed databases that the
sign-off judged, into ``build/handoff``, which is not committed.
``MANIFEST.tsv`` in that folder gives each file's size, SHA-256, the commit
that built it (marked ``-dirty`` when the work tree differed from it) and its
make target.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``count_core.gds``
     - the block, with the partitions, the SRAMs and the cells merged in
   * - ``strip_group.gds``
     - one partition
   * - ``count_core.lef``, ``strip_group.lef``
     - abstracts, with the pins and an obstruction over the whole outline on
       every layer
   * - ``count_core_CORNER.lib``, ``strip_group_CORNER.lib``
     - timing models at ``ss_100C_1v60``, ``tt_025C_1v80`` and
       ``ff_n40C_1v95``, each written in a session of its own
   * - ``count_core.v``, ``strip_group.v``
     - routed netlists, in which the top instantiates ``strip_group`` four
       times
   * - ``count_core_ss_100C_1v60.spef``, ``count_core_ff_n40C_1v95.spef``,
       and the same pair for ``strip_group``
     - the parasitics of the final reports, extracted with the largest and
       the smallest RC rules. Read the partition's file with ``-path`` once for
       each of ``u_sg0`` to ``u_sg3``.
   * - ``count_core_func_75mhz.sdc``, ``count_core_func_82mhz.sdc``
     - functional constraints of each speed grade that need no other file
   * - ``count_core_shift.sdc``
     - shift-mode constraints for both grades, which need no other file

You can time the core in two ways. Flat timing reads both netlists and all
five parasitics files with the constraints, which is what ``make flat-timing``
does. Timing by model reads ``count_core.lef`` and the ``count_core`` Liberty.
The model was written from the functional constraints, so it holds no
shift-mode arcs, and it leaves out exceptions given with ``-through`` or
``-to``. ``make port_model`` compares its arcs with flat timing for every port
group at ss and ff. In release 1.0 the largest difference was 8 ps (run
record 9). On the 82.5 MHz layout the one model passes the check at both
grades (``make port_model-75mhz`` and ``make port_model-82mhz``). The model's
setup and hold arcs carry the 5% derates, and its clock-to-output arcs carry
none. Time the chip with the same 5% cell and net derates, so that your timer
derates the output arcs as the flat run does.

Spare cells
-----------

Each level holds spare groups for a metal-only fix: the partition 16 and the
core's top 27. A group holds one ``sdfxtp_1``, one ``sdfrtp_1``, two
each of ``nand2_1``, ``nor2_1`` and ``inv_2``, one each of ``and2_1``,
``or2_1``, ``mux2_1``, ``xor2_1``, ``a21oi_1``, ``o21ai_0`` and ``buf_4``,
and the ``conb_1`` that ties their inputs. Every spare's name starts with
``spare_``. ``spares_strip_group.tsv`` and ``spares_count_core.tsv`` in the
hand-off give each spare's name, cell, placed origin, orientation and group,
and ``doc/`` keeps copies of both. The spares draw no switching power, and
their clocks are tied, so no clock tree or timing view sees them.

A fix leaves li1 and the layers below it as they are. It cuts the tie wire
of each spare input that it uses, joins the spare to its nets on met1 to met4
inside a partition and on met1 to met5 at the top, and joins a spare flop's
clock pin to the nearest leaf of its clock, whose load and spread it then
checks. The specification, section "Spare cells (release 1.5)", gives the
rules.

Placement and pins
------------------

Place the block in orientation N, with its south edge on the discriminator
array. Every ``disc_hit`` pin lies on met2 on the south edge, in bit order from
the west, every 1.84 um within a partition. The 384 pins of partition p start
at x = 48.07 + 780.62 p um, so bit 0 is at 48.07 um and bit 1,535 at
3,094.65 um. Bit 4c + k is threshold k of channel c = 12 x strip + segment,
and each partition serves 8 strips.

.. list-table::
   :header-rows: 1
   :widths: 12 10 44 34

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - south
     - met2
     - ``disc_hit[1535:0]``
     - x 48.07 to 3,094.65
   * - west
     - met3
     - ``clk``
     - y 1,376.66 (1,307.30 up to release 1.3)
   * - west
     - met3
     - ``rst_n``, ``view_trig``
     - y 1,272 to 1,273 (1,209 to 1,211)
   * - west
     - met3
     - ``ring_clk``, ``ring_rst_n``, ``ring_sdi``, ``ring_shift``,
       ``ring_upd``, ``ring_sdo``
     - y 751 to 789 (707 to 746)
   * - west
     - met3
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - y 763 to 834 (719 to 791)
   * - east
     - met3
     - ``rd_data[31:0]``, ``rd_valid``, ``rd_last``, ``rd_ready``
     - y 1,304 to 1,420 (1,241 to 1,358)

The LEF gives each pin's exact shape. Up to release 1.3 both grades keep the
pins of release 1.0. ``make lef_check`` holds both levels' LEFs to what
release 1.0 fixes, its south edge shapes and the order of the pins along every
edge (and in the partition its width, the level boundary pairs and the north
pins), and compares each with the committed table of release 1.4 in size,
pins, directions, layers, shapes and obstructions.

Keep-outs and routing layers
----------------------------

The block uses every routing layer up to met5 over its whole outline, and
met5 is the kit's top metal. Route nothing of the chip over the block. The
LEF blocks the outline on every layer from the wells to met5. Bring
``disc_hit`` to the south edge on met2, and the other signals to the west and
east edges on met3.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the top's horizontal met5 straps,
1.6 um wide, which run across the die from the west edge to the east edge.
Connect the chip's core ring to both ends of every strap, on met5 at the
west (x = 0) and east (x = 3,142.72 um) edges. The ``VDD`` straps are
centred at y = 34.56 + 27.2 k um and the ``VSS`` straps at y = 20.96 +
27.2 k um, so the nets alternate every 13.6 um. In release 1.4, k runs from 0
to 70 for ``VDD`` and from 0 to 71 for ``VSS`` (71 and 72 straps). Up to
release 1.3 it runs from 0 to 68 for both (69 straps each). The ``VDD`` strap at y = 15.30 um stops at the core
edges and needs no feed. No met4 strap reaches a die edge.

The requirements allow a static IR drop of 3% per rail with each SRAM taken at
4 mW. The two levels' drops add, so the top's grid may lose 2% and each
partition's grid 1%. Fed at the strap ends on the sign-off's workload
(179.95 mW at the typical corner), the top's grid of release 1.0 lost 0.547%
(9.85 mV on ``VDD``) and a partition's 0.015%, or 0.562% of the 3% in all
(run record 8). Each net carries about 100 mA at 75 MHz, half through each
edge, and one strap end carries at most 4.2 mA.

Sign-off runs the workload at the grade's ``clk`` period, so the power rises
with the grade. The drop is judged against the same shares at both grades.

.. list-table:: Power and static drop at the sign-off workload, typical corner, release 1.4 (run record 22)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 75 MHz
     - 82.5 MHz
   * - core (release 1.3)
     - 135.04 mW (141.51 mW)
     - 144.68 mW (151.81 mW)
   * - a partition (release 1.3)
     - 12.89 mW (14.58 mW)
     - 14.04 mW (15.90 mW)
   * - the eight SRAMs, each at 4 mW over its Liberty power
     - 65.37 mW
     - 68.70 mW
   * - the top's grid, worst drop on ``VDD``, ``VSS``
     - 0.289% (5.20 mV), 0.286%
     - 0.309% (5.56 mV), 0.304%
   * - a partition's grid, worst drop on ``VDD``, ``VSS``
     - 0.011%, 0.009%
     - 0.012%, 0.010%

In release 1.4 each net carries about 75 mA at 75 MHz and 80 mA at
82.5 MHz.

.. list-table:: Power and static drop at the sign-off workload, typical corner, release 1.3 (run record 18)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 75 MHz
     - 82.5 MHz
   * - core (release 1.2)
     - 141.51 mW (181.44 mW)
     - 151.81 mW (196.06 mW)
   * - a partition (release 1.2)
     - 14.58 mW (24.59 mW)
     - 15.90 mW (26.99 mW)
   * - the eight SRAMs, each at 4 mW over its Liberty power
     - 65.37 mW
     - 68.69 mW
   * - the top's grid, worst drop on ``VDD``, ``VSS``
     - 0.338% (6.08 mV), 0.288%
     - 0.368% (6.62 mV), 0.314%
   * - a partition's grid, worst drop on ``VDD``, ``VSS``
     - 0.013%, 0.013%
     - 0.014%, 0.014%

Each net now carries about 79 mA at 75 MHz and 84 mA at 82.5 MHz. These
notes give no strap current for release 1.3. The chip's ring must hold the supply at the strap ends
within its own budget, which lies outside the core's 3%.

Clock
-----

``clk`` runs at 75 MHz or 82.5 MHz in ``func``, by speed grade, and 25 MHz in
``shift``, and ``ring_clk`` at 20 MHz in both, asynchronous to ``clk``.
``clk`` enters at the west pin and reaches every flop and SRAM clock pin of
both levels through the block's own tree.

.. list-table:: Clock arrival after the clock pin, flat timing without derates, release 1.6
   :header-rows: 1
   :widths: 40 30 30

   * - Clock pins
     - ss
     - ff
   * - every ``clk`` flop and SRAM clock pin, rising edge
     - 4.978 to 5.611 ns
     - 1.848 to 2.034 ns
   * - the SRAM clock pins, falling edge, after the falling edge of ``clk``
     - 4.907 to 5.160 ns
     - 1.828 to 1.931 ns
   * - every ``ring_clk`` flop, rising edge
     - 3.698 to 3.846 ns
     - 1.343 to 1.434 ns

The figures are those of the layout that is handed over (``make
flat-timing``). Behind the partitions' clock gates the falling edge arrives
earlier than the rising one, which no register uses. The requirements cap the
insertion delay at 6.0 ns and the skew at 0.7 ns.
The front-end latches and the serializer hang on the same root as the core,
and the port budgets count from the mean clock arrival at the core's
registers, not from the clock pin. The hand-off constraints name the
register whose arrival lies nearest that mean as the reference pin of every
port delay, and ``make handoff`` prints it with its arrival, midway between
the early and late arrivals with the 5% derates.

.. list-table:: Reference registers of the hand-off constraints, release 1.6
   :header-rows: 1
   :widths: 20 44 18 18

   * - Clock
     - Register clock pin
     - ss
     - ff
   * - ``clk``
     - ``u_readout.sweep_address[3]$_DFFE_PP0P_/CLK``
     - 5.307 ns
     - 1.939 ns
   * - ``ring_clk``
     - ``u_ring_node.shift_register[47]$_DFFE_PP0P_/CLK``
     - 3.803 ns
     - 1.380 ns

Balance the branch of the front-end latches and of the serializer to these
arrivals, because any offset between them and the core adds to or takes from
the port budgets.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Ports
     - Clock
     - Delay outside
     - Drive or load
   * - ``disc_hit``
     - ``clk``
     - 0 to 4.7 ns
     - ``sky130_fd_sc_hd__buf_2``
   * - ``view_trig``
     - ``clk``
     - 0 to 7.3 ns
     - ``sky130_fd_sc_hd__buf_4``
   * - ``rd_data``, ``rd_valid``, ``rd_last`` out, ``rd_ready`` in
     - ``clk``
     - 0 to 6.0 ns
     - 20 fF, ``sky130_fd_sc_hd__buf_4``
   * - ``ring_sdi``, ``ring_shift``, ``ring_upd`` in, ``ring_sdo`` out
     - ``ring_clk``
     - 0 to 20 ns
     - ``sky130_fd_sc_hd__buf_4``, 10 fF
   * - every other port in ``shift``
     - ``clk`` or ``ring_clk``
     - 0 to 10 ns
     - as in ``func``
   * - scan ports in ``func``
     - ``clk``
     - 0 to 4.0 ns
     - held still by the tester

The resets are asynchronous inputs in ``func``. The constraints bound their
assertion to one ``clk`` period (``rst_n``) and 20 ns (``ring_rst_n``), and the
block's synchronisers time the release. In ``shift`` the synchronisers are
bypassed, and the resets are timed as ordinary inputs.

``make sdc_check-count_core`` times the routed block with each of the three
hand-off files and with the working constraints at that file's period, and
fails when any endpoint's slack differs by more than 1 ps. A timer that
chooses its reference register anew for each corner alone can read port-path
slack far from these constraints. Timed at ss alone, the working constraints
gave slack up to 308 ps away from the hand-off file (``scan_out[5]``, and
168 ps on the hold of the readout port), in a session of
flow/common/handoff_sdc.tcl with ``SDC_CORNERS=ss`` for each file, compared by
scripts/compare_slack.py. Keep the reference pin that the files name.

Reset sequence
--------------

Follow these steps after power-up:

1. Run both clocks, and hold ``rst_n`` and ``ring_rst_n`` low for at least
   200 ns (4 ``ring_clk`` periods).
2. Release both resets, in either order.
3. From the fourth ``ring_clk`` edge after the later release, program the
   ring as the next section describes. This leaves out every edge at which
   the ring inputs can still be ignored.
4. Leave ``view_trig`` low until the clear has finished. The core clears
   both SRAM sets after ``rst_n`` rises and counts ``disc_hit`` into set A
   from the 390th ``clk`` edge after it, until the first trigger. A trigger
   during the clear is held and acts as the clear ends, so that first view is
   empty.

The specification, sections 'Resets' and 'Clear after reset', gives the exact
edges at which each input is ignored or acts.

A core reset alone returns the core configuration to its reset values (no
mask, window length W, the default bin map) and keeps the ring. After it, one
``ring_upd`` sends the configuration that the ring still holds. A ring reset
alone keeps the core configuration but clears every shift register. Shift a
full configuration in before the next update, because an update of cleared
shift registers sends a bin map whose every entry has keep 0, and every event
is then discarded.

Register ring programming
-------------------------

The ring runs from ``ring_sdi`` through the top node and ``u_sg0`` to
``u_sg3`` to ``ring_sdo``. It has 828 bits in release 1.2 and 812 bits in
releases 1.0 and 1.1, where the top node is 16 bits shorter. The partition
nodes have the same positions in every release. The interface description,
section 'Register ring', gives each field's ring position. Program the ring
of release 1.2 as follows:

1. Hold ``ring_shift`` at 1 and ``ring_upd`` at 0 for 828 ``ring_clk``
   cycles, and present the bit for ring position k at the k-th cycle (k from
   0), so that position 0, bit 0 of ``u_sg3``, goes first. During the same
   shifts ``ring_sdo`` gives the status that the last update loaded, one
   position per cycle from position 0.
2. Set ``ring_shift`` to 0 and ``ring_upd`` to 1 for one ``ring_clk`` cycle.
   Each partition applies its configuration a few ``clk`` cycles later, and
   the four partitions can differ by one cycle.
3. Wait at least the minimum spacing of updates before the next update. You
   may shift again right after an update.

The specification, section 'Register ring', gives the minimum spacing, the
timing of the crossings and the age of the status values. Every update sends
the configuration bits that the shift registers hold, and loads the status
fields into them. Shift the wanted configuration in with every status read,
so that the shift registers always hold it at the next update.

For releases 1.0 and 1.1 the steps are the same with 812 cycles. Never shift
812 bits into release 1.2. Every partition node then takes the bits meant for
positions 16 lower, which discards clean events and shows no error, as the
interface description, section 'Register ring', explains.

Finding the ring length
~~~~~~~~~~~~~~~~~~~~~~~

If your host can meet more than one release, find the ring length before you
program the ring. Hold ``ring_upd`` at 0 and give no update during the whole
search.

1. Clear the ring, either with a ring reset as in Reset sequence, starting
   from the fourth ``ring_clk`` edge after its release, or by shifting at
   least 1,024 zeros in.
2. Shift a single 1 in, followed by zeros, and count the shifts from the one
   that takes in the 1.
3. Stop when ``ring_sdo`` shows the 1. It appears after 828 shifts (before
   the 829th) in release 1.2 and after 812 in releases 1.0 and 1.1.
4. Shift a full configuration in before the next update, because the shift
   registers now hold zeros.

Scan
----

Every flop of both levels is a scan flop, and the block has eight chains.
Hold ``scan_mode`` at 1 for scan test, which bypasses the reset
synchronisers, and at 0 in operation. ``scan_en`` selects shift. Shift
``clk`` at 25 MHz and ``ring_clk`` at 20 MHz. The SRAMs are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - Ports
     - Clock
     - Releases 1.0 and 1.1
     - Release 1.6
   * - ``scan_in[p]``, ``scan_out[p]``, p = 0 to 3
     - ``clk``
     - the ``clk`` chain of partition ``u_sgp``, 5,357 flops
     - the ``clk`` chain of partition ``u_sgp``, 5,358 flops
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 766 top flops
     - 818 top flops
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 766 top flops
     - 793 top flops
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 766 top flops
     - 770 top flops
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 69 top flops, then the ``ring_clk`` chains of ``u_sg0`` to ``u_sg3``
       (399 flops each), 1,665 in all
     - 101 top flops, then the ``ring_clk`` chains of ``u_sg0`` to ``u_sg3``
       (399 flops each), 1,697 in all

Chains 4 to 6 hold 2,381 top flops together in release 1.6. Releases 1.2 to
1.5 have 5,357 flops in each partition's ``clk`` chain and 792 in chain 5, and
the other chains as release 1.6. Release 1.6 adds one flop to the status
crossing of each level.

The chains are stitched by placement, so their order of flops follows the
layout. ``make scan_shift-count_core`` shifts a marker through every chain
of the routed netlists and checks each length.
