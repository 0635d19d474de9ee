=============
Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each fault
below was shown with a failing case, and the specification holds its fix.
DR-13 and DR-14 come from a second review of the plan's ring crossings, and
DR-15 from the review of the queue change that followed the first synthesis. No
requirement was eased. Every test named passes at commit 75d3fe6.

.. list-table::
   :header-rows: 1
   :widths: 7 8 31 27 27

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - One photon over two samples of a channel (code 2, then 4) is counted
       twice, because a hit was compared only with its neighbours.
     - A hit also loses to a larger code of its own channel in the window,
       ties to the earlier sample. Own samples never set merged.
     - bench run test=latency: pulse over two samples, code held for two samples
   * - DR-2
     - medium
     - Forwarding entries never expire, so a word counted again two views
       later, or after a core reset, adds to a stale count.
     - Valid bits reset with the core, entries match only for two cycles,
       and zero writes clear them.
     - bench run test=latency: first increment of a set after its readout; test=reset_core:
       increments after a core reset. The two forwarding entries shift every
       cycle, so no entry outlives two cycles; no assertion states it.
   * - DR-3
     - high
     - A toggle handshake moves when one side is reset, so a ring reset can
       load reset values into the core's configuration in traffic.
     - Four-phase level handshake with held words, loaded on the rising
       request. A ring reset keeps the core configuration, a core reset
       restores reset values.
     - bench runs test=reset_core, test=reset_both and test=saturation: each reset in traffic and at offsets across a
       transfer. Sign-off crossing check.
   * - DR-4
     - high
     - The partition outline held only the synthesized cells at 50%, and
       scan, taps, tree and repair bring it to 63 to 67%.
     - Partition sized with those allowances, die height summed from the
       stack.
     - utilisation after placement and routing, CI floorplan check
   * - DR-5
     - medium
     - The boundary compare (0.4 ns at ff) against 0.7 ns of skew fails
       hold by up to 0.47 ns.
     - Partition clock pins on one branch, -0.1 ns minimum input delay on
       ``edge_*_in``, hold repaired by the receiver.
     - partition sign-off, flat timing at ff
   * - DR-6
     - medium
     - A set turns around in 1,540 cycles or more, so triggers every 1,536
       cycles are eventually dropped.
     - Minimum trigger period derived (1,559 cycles with four-entry lane
       queues), and the workload triggers no faster.
     - bench run test=workload: full-load views. test=trigger: triggers
       below the minimum period.
   * - DR-7
     - low
     - The macro has only a typical view, and a sibling reads 5.9 to 7.8 ns
       after the falling edge at 100 C against about 4.4 ns available.
     - None possible with the kit. Read-path figures are estimates.
     - timing reports with the 1.0 ns macro margin
   * - DR-8
     - low
     - One full queue stalls every lane of its partition, which the plan
       denied.
     - The stall is specified.
     - bench run test=queue: stalled lane
   * - DR-9
     - low
     - A window-length change can count a cluster twice, and partitions
       apply it a cycle apart.
     - One or two events allowed near a change.
     - bench run test=merge: window-length change
   * - DR-10
     - low
     - A trigger or ring pulse before a reset synchroniser releases is lost
       silently.
     - Ignored edges after each reset are specified.
     - bench runs test=reset_core and test=reset_both: access in and after the ignored edges;
       test=reset_core also samples ``view_trig`` high before ``rst_n`` falls and holds it
       through the reset, and ``make eco_fault`` fails it on a first trigger sample without
       its reset
   * - DR-11
     - low
     - The top's 0.2 ns on ``disc_hit`` is less than one buffer at ss.
     - Top 0.4 ns, partition 7.8 ns. The assembled top later needed up to
       1.2 ns for a hold delay on the pin, so the top now has 2.0 ns and the
       partition 6.2 ns (run record 9).
     - port budgets at sign-off, flat timing, ``make budgets``
   * - DR-12
     - low
     - The read port's pins lie on three macro edges, not one, which
       lengthens the address and write wires.
     - Bank request register east of the macro, 55 wires per channel.
     - top congestion after global route, timing of edges 2 to 3 and 4 to 5
   * - DR-13
     - medium
     - A core reset during a configuration transfer leaves some partitions
       loaded and others at reset values.
     - The core reset, synchronised into the ring side, clears the request
       and blocks transfers.
     - bench run test=reset_core: core reset at 12 offsets across a configuration
       transfer
   * - DR-14
     - high
     - A ring reset during a transfer lets the core's second synchroniser
       flop load a cleared or changing word.
     - Held words have no reset and change only at a new transfer, after the
       core has seen the request low.
     - bench run test=saturation: ring reset at 20 offsets across a configuration
       transfer
   * - DR-15
     - high
     - At the rated load a crossbar stall can hold a strip's 2-entry FIFO
       full long enough for a waiting channel to fire again, which drops an
       event (queue model at window 4: 87 lost in 60 workloads of 20 views).
     - Strip FIFOs of 8 entries (queue model: none lost in 60 workloads at
       0.75 load, none in 40 at 0.80).
     - queue model, bench run test=workload (lost counts over 20 views)

Review of the 82.5 MHz plan
---------------------------

The plan for the 82.5 MHz speed grade (12.121 ns) was reviewed in the same
way before the work began. Each fault below was shown with a failing case at
12.121 ns, and the specification holds its fix. No register stage was added,
so the five-cycle latency and the port cycles stay those of release 1.0, and
no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 7 8 31 27 27

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SG-1
     - high
     - The path from ``evt_valid`` of ``u_sg0`` to
       ``u_view_control.in_flight`` would keep about -0.09 ns. It runs through
       the transfer count and a ripple of five full adders (4.9 ns at ss). The
       top already used 10.316 ns of the 10.9 ns event budget, so a 9.7 ns
       budget could not be met. A plain register stage would move the view
       boundary.
     - The in-flight count is formed by selection. The registered count less
       the bank writes is summed first with each transfer count from 0 to 7,
       and the transfer count only selects one sum. No stage was added.
     - ``make budgets-82mhz``, top sign-off at 82.5 MHz, the locked bench at
       12.121 ns
   * - SG-2
     - medium
     - The ``rst_n`` budget of 8.4 ns leaves the enable of the configuration
       clock gate at about -0.002 ns.
     - Input delay of 8.0 ns at 82.5 MHz, which leaves the top 6.0 ns for the
       reset net.
     - partition sign-off at 82.5 MHz (clock gating check), ``make
       budgets-82mhz``
   * - SG-3
     - medium
     - Moving the edge pins to shorten the boundary compare breaks the fixed
       pins and would shorten the tightest hold path (DR-5).
     - Budget only, with no RTL or pin change. Outputs 9.7 ns at 82.5 MHz,
       inputs 2.5 ns at both grades.
     - partition sign-off, ``make lef_check``, flat timing at ss and ff
   * - SG-4
     - high
     - A placement region for a bank's whole pipeline would pull the read data
       register away from ``dout1``, where the half-cycle read leaves no room
       for a longer wire.
     - Regions for the update stage only, beside the write port, on all eight
       banks. The request and read data registers stay free.
     - top placement check (``make check-count_core``), top sign-off at
       82.5 MHz, the bank table, the locked bench's forwarding runs
   * - SG-5
     - medium
     - A register stage on ``view_trig`` moves the view boundary by one cycle.
     - None. ``view_trig`` keeps its path of release 1.0.
     - the locked bench's trigger and reset runs

The review left one point open, whether the crossings that one ``clk`` period
bounds still hold at the shorter period. The worst-path excerpts (``make
worst-paths``) now count the endpoints of these crossings at each grade, and
all of them keep positive slack. The table gives the counts at 12.121 ns.

.. list-table:: Crossings bounded by one ``clk`` period, setup at ss, 12.121 ns
   :header-rows: 1
   :widths: 22 26 22 30

   * - Level
     - Direction
     - Endpoints
     - Worst slack (ns)
   * - ``strip_group``
     - ``clk`` to ``ring_clk``
     - 36
     - +2.276
   * - ``strip_group``
     - ``ring_clk`` to ``clk``
     - 165
     - +10.522
   * - ``count_core``
     - ``clk`` to ``ring_clk``
     - 37
     - +6.358
   * - ``count_core``
     - ``ring_clk`` to ``clk``
     - 1
     - +10.551

On the 82.5 MHz layout of commit 18b3519 the sign-off of both levels passed
under both grades, and so did ``make budgets-75mhz`` and ``make
budgets-82mhz``, ``make lef_check``, ``make check-count_core``, flat timing at
both grades and the locked bench at 12.121 ns (all eleven runs). ``make
budgets-82mhz`` failed on the event port before the SG-1 fix, with 9.765 ns
used of 9.7 ns. The bank tables of both grades (``make bank-table``) give a
latency of 5 cycles at every bank.

Review of the saturated-increment ECO
-------------------------------------

The plan for the saturated-increment field of release 1.2 was reviewed before
the work began, against the requirements, the interface, specification and
RTL of release 1.1 and the worst-path and bank records at 82.5 MHz. Each fault
below was shown with a failing case, and the specification, the interface
description and the integration notes hold its fix. No requirement was eased.
The tests and checks named belong to the ECO, and its run record gives their
results.

.. list-table::
   :header-rows: 1
   :widths: 7 8 31 27 27

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - EC-1
     - high
     - The ring grows from 812 to 828 bits, but the interface and the
       integration notes of release 1.1 tell a host to shift 812. Such a host
       leaves each bit 16 positions too high, so every partition node takes
       the wrong bits. Bin map entries 0 to 3 take mask bits and the window
       length, keep is 0 and clean events are discarded, with no error shown.
       Scan chain 7 and the top's ``clk`` chains grow too.
     - Declared an interface change. The interface, the integration notes
       and the specification give the new ring and chain lengths, and the
       integration notes tell how a host finds the ring length.
     - the bench's configuration runs at 828 bits, the ``ring_length`` case
       of the ECO's bench run, the scan shift check on the ECO layout
   * - EC-2
     - medium
     - Copying the flag's whole fan-in cone duplicates each bank's address
       compares and select (about 70 cells a bank, 560 in all) and loads
       ``update_address`` and the forwarding and read data registers, where
       the ``din0`` path starts.
     - The flag is formed from ``update_increment``, ``update_half`` and
       each half's increment enable. No enable kept its name through
       synthesis, so the ECO finds the net, or the AND of two nets, of the
       bank's write data cone that gives each half's enable, and proves it
       equal to the patched netlist before it taps it. The estimate is about
       300 cells of logic and flops.
     - the frozen and equivalence checks of the ECO sign-off, the goal on
       cells added, the ``din0`` paths in the worst-path report before and
       after the ECO
   * - EC-3
     - medium
     - A count since reset sticks at 65535 after one saturated view (one hot
       word can lose 134,465 increments in a view of 200,000 cycles), and
       every later view then hides its losses.
     - One count per set, cleared at its release and loaded into the field
       two edges after the release edge, so the field gives the last released
       view's loss, saturating within the view.
     - the ``views`` case of the ECO's bench run: two saturated views in a
       row, then a view without saturation
   * - EC-4
     - low
     - The planned count took 0 to 8 flags, from both sets during a drain.
       Lane l feeds A_l and B_l, which never hold increments in the same
       cycle, and the new set cannot saturate while the old one drains, so
       at most four flags are set at one edge, all of one set. The planned
       swap test could not be driven through the ports.
     - Each set's count adds 0 to 4 flags.
     - the ``four_lanes`` and ``drain`` cases of the ECO's bench run, and an
       assertion in the count that the two banks of one lane never flag at
       one edge

Review of the power recovery
----------------------------

The plan for the clock gating of release 1.3 was reviewed before the RTL
change, against the power record of release 1.2 (run record 17), the
partition's budgets and its clock tree. Each fault below was shown by working
the case through the plan, and the specification's section "Power recovery in
the partition (release 1.3)" holds its fix. The release 1.3 run record names
the runs that cover each item and their results.

.. list-table::
   :header-rows: 1
   :widths: 7 8 31 27 27

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - PR-1
     - high
     - Forcing every gate open from ``rst_n`` puts each gate's enable on the
       reset path: with its 8.0 ns input delay, a gate's check stricter than
       a reset flop's recovery and its clock earlier than its flops, the
       enables come out about -0.2 to -0.9 ns at 12.121 ns. Forcing the
       queue gates also loads 832 queue bits during every reset, which the
       ungated design holds.
     - Only the gates of the unreset window, compare and decision registers
       are forced open, from ``run`` (a top flop cleared by the core reset,
       6.4 ns budget), while which the capture register loads zeros. The
       queue and capture gates take no force.
     - partition sign-off at both grades (the gating checks on ``run``),
       ``make xcheck`` (the four-state check of the gated RTL from unknown
       state), the locked bench's reset runs (test=reset_core,
       test=reset_both), and the formal check ``make gate_proof-strip_group``
   * - PR-2
     - medium
     - A gate at the root of its cluster adds a stage: ``sdlclkp_1`` drives
       about five clock pins within the 150 ps slew limit, so each gated flop
       sees one stage more (0.4 to 0.5 ns at ss), which lifts the flat
       insertion towards the 6.0 ns cap or spreads the clock. The shared
       wrapper is in the top's frozen RTL.
     - Every new gate takes the partition's own wrapper ``sg_clock_gate``
       (``sdlclkp_4``); the tree builder copies a gate where its flops need
       it, so that each copy drives its flops in the place of a leaf inverter
       pair. The clock tree stage reports gated and free leaves' insertion and
       spread at ss and ff against their limits, and the flow stops on a
       miss. The gated tree's latest leaf still rose by 0.256 ns at ss
       against the 0.2 ns aimed at (release 1.3 run record).
     - the partition's clock leaves report (``make clock_tree-strip_group``
       writes reports/clock_leaves_ss.rpt and clock_leaves_ff.rpt), flat
       timing at both grades (insertion and spread caps), the clock slew in
       both levels' sign-off
   * - PR-3
     - medium
     - The proof that a stopped group would have loaded the value it holds
       cannot sit in the locked testbench, and an ungated copy in the RTL
       would be synthesized.
     - A formal check of the project's own: the synthesized partition, each
       gate taken as the enable of its flops, proved equal register by
       register to the ungated RTL of release 1.2, so that for each group
       not enable implies next value equals stored value. It is seen to fail
       on an enable that leaves out one input. Sign-off's own proof replaces
       power-saving mutants; a survivor gets a test of the project's own.
     - ``make gate_proof-strip_group`` and ``make gate_fault-strip_group``
       (both in CI and in ``make signoff``), sign-off's mutant check of the
       partition
   * - PR-4
     - low
     - The decision register's Compton and merged flags are 1 in about a
       third of the cycles, so a gate held to the equality rule saves about
       0.5 mW, not 1.4 mW. Gating by the candidate's valid bit makes the
       flags differ whenever valid is 0.
     - Estimate corrected. The decision register is gated by the equality
       rule: valid, merged and level behind their channel's gate, and the
       Compton flags by strip, so its flags equal release 1.2's in every
       cycle and no exception is needed.
     - ``make gate_proof-strip_group`` (groups channel and compton), the
       locked bench's merge and Compton runs, and the project's bench
       ``tests/sg_valid_reset_tb.sv`` (valid bits under the core reset)
   * - PR-5
     - low
     - The gates (about 6,900 um2 for 352) and their enables (4,000 to
       5,500 um2) take more than the 9,400 um2 of the removed queue
       feedback muxes, about 0.3 to 1.6 points on a partition at 50.2% in a
       fixed outline.
     - Each group's area counted before the RTL (the specification's table)
       and the utilisation after repair measured; nothing of the function is
       removed.
     - the partition's utilisation after repair (reports/repair_summary.rpt)
       and placement check, given in the release 1.3 run record

Review of the gated partition at 50% utilisation
-------------------------------------------------

The plan for release 1.4 was reviewed against the area table of run record
21, release 1.3's clock tree and the top's floorplan. Each fault below was
shown by working the case through the plan, and the specification's section
"The gated partition at 50% utilisation (release 1.4)" holds its fix. Run
record 22 names the runs that cover each item and their results.

.. list-table::
   :header-rows: 1
   :widths: 7 8 31 27 27

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - AR-1
     - high
     - An area table that compares release 1.3's placement with its own
       final database counts tree and repair cells that release 1.2 has as
       well. Against release 1.2 the growth is in synthesis and in the 528
       gate copies, and with every copy and all enables removed the
       partition in release 1.0's outline is still over 51%.
     - The table counts against release 1.2's partition at each stage, and
       the partition gets the outline that 50% gives once the copies are
       taken back; nothing of the gating is removed.
     - run record 21 (area by class, ``scripts/area_classes.tcl``), the
       placement check and ``make check_utilisation-strip_group``
   * - AR-2
     - high
     - A copy is made for load, not distance: 38 clock pins on one
       ``sdlclkp_4`` give about 210 ps at tt against the 150 ps limit, so
       one gate cell per channel cannot stand, clustered or not.
     - A small gate per group drives ``clkbuf_16`` leaf buffers, at most 20
       flops each, inserted by the clock tree stage; one buffer for 38 flops
       gave 163 ps at tt and was not kept.
     - the clock tree stage's gate table (load and delay of each gate and
       leaf buffer, slew at the registers) and the clock-pin slew check in
       both grades' sign-off of the partition
   * - AR-3
     - medium
     - More load per gate delays every gated leaf, about 9 ps per flop at
       ss: one gate per channel would add about 0.25 ns and move the
       partition's spread, the flat spread and the mean clock on which the
       port budgets count.
     - The leaf buffer takes the place of a stage, which the tree builder
       finds by counting the time behind the design's gates and buffers;
       the clock tree stage holds latest leaf and spread at ss and ff to
       limits before the flow goes on.
     - the clock tree stage's reports at ss and ff, flat timing at both
       grades, the partition budgets at both grades
   * - AR-4
     - medium
     - A narrower channel enable fails the register-paired proof: with a
       region bit set and no hit or neighbour hit, the gate closes while the
       ungated design shifts the bit on. The invariant is false before the
       flush, and a stale region bit can drop a real event.
     - The enables stay as in release 1.3.
     - ``make gate_proof-strip_group`` and ``make gate_fault-strip_group``
       on the new wrappers, with the ungated reference and the faulty
       enables written again
   * - AR-5
     - medium
     - Only an RTL change acts at placement, since copies, tree and hold
       cells do not exist there, so the placement check's 1,500 um2 over
       50% could come only from the enables.
     - The rows are sized from the netlist at the floorplan, so the
       placement check passes by the outline; the gate wrappers per size are
       changed with the area table as the reason.
     - ``make check-strip_group`` with its pending row removed
   * - OL-1
     - high
     - The top's die grows in steps, since each SRAM row sits 0.5 to 1.5 um
       above a 6.9 um routing-cell edge: 245 to 258 partition rows give a
       1,936.64 um die, 259 to 268 a 1,972.00 um die (6,197,444 um2). A top
       goal of 6,180,000 um2 fails the 266-row case.
     - The locked goals allow the top at most 6,200,000 um2 and the
       partition 507,800 to 563,000 um2 (up to 268 rows).
     - ``die_area_um2`` in the sign-off of both levels at both grades
   * - OL-2
     - high
     - A LEF check against release 1.0's tables fails on any new outline,
       and a pin script that places the ring, scan, reset, trigger and
       readout pins at release 1.0's heights puts them beside a partition
       or a bank of a taller stack.
     - The top's pins move with their bands and every edge keeps its
       order; the LEF check holds release 1.0's south edge, the pin order of
       every edge and a generated table of release 1.4; the interface change
       is stated in the integration notes.
     - ``make lef_check``, ``make lef_check_fault``, the top's floorplan
       check (``make check-count_core_eco``), the integration notes
   * - OL-3
     - medium
     - The clock tree stage's limits (latest 2.221 ns, spread 0.354 ns) came
       from release 1.2's flat room, and 9 more rows moved the latest leaf by
       0.108 ns in run record 18, so a taller partition stops there.
     - The limits are derived from release 1.3's flat room (0.578 ns of
       insertion, 0.088 ns of spread), and they replace release 1.3's 0.2 ns
       rise target.
     - the clock tree stage's reports, flat timing at both grades
   * - OL-4
     - medium
     - Height costs about 0.03 mW a row against 0.12 mW of room in the
       partition's goal at 75 MHz and 0.39 mW in the core's; at 266 rows
       without recovery the goals fail.
     - The structure's power at its height is judged against that room
       before the release; removing the copies removes their clock pins,
       which are clocked in every cycle.
     - the power goals of both levels at both grades
   * - OL-5
     - medium
     - The gate proof's ungated reference and faulty-enable patches hold the
       wrapper's text, and the ECO's ``frozen.except`` names come from the
       rebuilt top's synthesis and repair, so a wrapper change or a new
       floorplan breaks them.
     - The patches are written again with the wrappers and the faulty
       enables shown failing again; the except list and the top's reset
       bounds are derived again from the rebuilt top.
     - ``make gate_proof-strip_group``, ``make gate_fault-strip_group``,
       ``frozen`` in the ECO top's sign-off at both grades

Review of the spare cells and the ECO bench's open cases
---------------------------------------------------------

The plan's section on spare cells and the ECO bench's open cases (after
release 1.4) was read by one reviewer against the requirements and the
release 1.4 project: the stack rules, the pin stage, the partition's
floorplan, clock tree stage and placement check, both scan stitchers, the
equivalence jobs, the ECO's placement stage and ``frozen`` configuration, and
the valid-reset bench. Each finding was checked against those files, and the
plan was changed as the fix says. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 28 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - SP-1
     - high
     - The ECO hangs each of its 114 new flops on the clock leaf and chain
       of the nearest start flop of its clock, and top groups lie in the
       update regions and by the view control and ring node, where those
       flops land. Taking a spare as the nearest gives the new flop a tied
       scan input and enable, and chains 4 to 7 come out short.
     - Every spare carries one prefix and stands in a spare list; the ECO's
       placement skips listed spares; the chains' lengths are checked after
       the ECO.
     - ``make scan_shift-count_core`` on the ECO's top, ``make
       spare_check-count_core_eco``
   * - SP-2
     - high
     - Both stitchers take every scan flop by type, so a spare joins a
       chain or stops the stitch with a clock that has no chain. Made after
       the stitch, spares fail the placement check on tied scan enables and
       chain membership, and the equivalence jobs meet unread registers.
     - Spares are made after the stitch; the stitchers and the placement
       check skip listed spares; the partition's equivalence proofs hold
       their unpaired registers to the listed spare flops.
     - ``make check-strip_group``, ``make scan_shift-strip_group``, ``make
       equiv-strip_group``, ``make equiv_routed-strip_group``, sign-off's
       ``equiv`` and ``rtl``
   * - SP-3
     - high
     - The partition's clock leaves report sorts every ``clk`` register into
       free or gated leaves and stops on any other, so tied spare clocks
       stop the flow. Hung on free leaves instead, 32 spare pins at 16 points
       join a free tree of 66 pins with 0.015 ns of spread room.
     - Spare flops take their clock from their tie; the report skips and
       counts listed spares; a metal-only ECO joins a spare clock to the
       nearest leaf and checks its load and the spread.
     - the clock leaves reports at ss and ff, flat timing at both grades
   * - SP-4
     - medium
     - The floorplan sizes rows from the synthesised netlist, before the
       spares exist (260 rows, 50.31% after repair). The stack keeps the
       partition at row 12 whatever its height, so two more rows move the
       south channel's pins by 5.44 um. The LEF check names one release for
       both levels, and the south strip holds the input buffers' hold repair
       too.
     - The floorplan adds the spare area before it sizes the rows; the
       partition's row moves down by the rows it adds, so no top pin moves;
       the pin stage derives release 1.0's bands with its 8-row strip; each
       level has its own release table; the strip's cells are counted from
       release 1.4's routed top first.
     - ``make check_utilisation-strip_group``, ``make lef_check``,
       ``make budgets-75mhz`` and ``make budgets-82mhz``
   * - SP-5
     - medium
     - The bench and patch stood in the lock, which fails on the first
       changed line. The plan named survivor 6 wrongly and asked a port bench
       to catch two faults that show at no port; an SRAM preload reaches
       inside the design, which sign-off's bench does not allow, and the
       clear after reset zeroes the words anyway.
     - The bench and patch leave the lock for this job; the field's limit
       is reached through the ports, at least 16,384 cycles past saturation,
       within the bench's budget; survivors 31 and 6 stay with the
       valid-reset bench, named correctly; the ``frozen.except`` list is
       derived again.
     - the ECO bench's new cases and ``make eco_fault``, ``lock`` and
       ``frozen`` in sign-off

The reviewer found sound: 261 to 264 rows stay in the die step of 259 to
268; the ECO's sweep of dead gates skips ``dont_touch`` cells and flops, and
``frozen`` keeps the spares as start cells; sign-off needs no entry for
spares; one ``conb_1`` drives about 35 tied pins well within its limit; the
power room after release 1.4 is 1.81 and 2.16 mW in the partition.

The review's finding that the south strip holds the hold repair of the inputs
as well did not hold on release 1.4's routed top, whose strip held the 1,536
input buffers and 87 other cells and no hold buffer. It holds on release
1.5's: with the strip two rows lower, the top's hold repair put 995 buffers
on the ``disc_hit`` nets there, and the six rows hold 3,439 cells, taps
included, at 22.6% (44% in the fullest row), with the ``disc_hit`` budgets
met (least margin +0.052 ns, hold).
