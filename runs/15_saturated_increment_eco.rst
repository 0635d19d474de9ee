==================================
Saturated-increment ECO on the top
==================================

Release 1.2 adds the saturated-increment field (the specification, section
'Saturated increments') as an ECO on the routed top of release 1.1. ``make
layout-count_core`` rebuilt the release 1.1 top, and ``make
layout-count_core_eco`` applied ``eco/saturation_count.patch`` to a copy of
the sources, synthesized it with the release's script and ran the ECO stages
of the specification, section 'Functional ECO', on the routed database.
Figures below are from the work tree's runs at commit 22ab8f5 and later, on
the same start database, at ss for setup and ff for hold. The layout that
they describe is that of commit c81f5d2.

Mutant survivors before the ECO
-------------------------------

The top's draws on the release 1.1 RTL left the survivors 94, 95 and 103 at
both grades and 14 at 82.5 MHz. Two new checks in ``reset_both`` (commit
22ab8f5) reset the ring at each phase of the status round trip. On the
mutants they fail, and without them the run passes::

    103 (u_sg0 ring-side status acknowledge never reset):
      FAIL status read after ring_rst_n at each phase: phase 3, update at
      ring_clk edge 8 ...: discarded 13471 13455 13455 13455, allowed ... to ... 13469
    14 (test enable of u_sg1's status copy gate stuck at 1, 82.5 MHz draw):
      FAIL status read early after ring_rst_n: update at ring_clk edge 5
      after the release: ... discarded 0 2616 0 0

The draws then catch 30 of 30 and 18 of 20 in control logic at both grades,
and the partition's 30 of 30 and 20 of 20, with coverage unchanged (99.5% of
lines, 99.4% of branches). Survivors 94 (``u_sg3``'s capture code) and 95
(``u_sg1``'s configuration acknowledge) remain, for the reasons that the
specification, section 'Verification', gives.

The bench of the patch
----------------------

The patch adds one run, ``ring_length+four_lanes+drain+forwarding+views+
field_resets``, about 371,000 cycles and 12 s of the bench's 24 s. Its field
reads were checked against faults planted in a scratch copy of the RTL (flag
never set, flag from the read data instead of the forwarded word, fwd1 left
out, one flag per edge, flags counted by the current view, count not cleared
at the release, field loaded early, field kept through ``rst_n``, status copy
bits kept through ``ring_rst_n``, and the release 1.1 ring of 812 bits). Each
failed the run and the unmodified copy passed. It prints ``FIGURE
saturated_increments 8``, which the ECO's configurations hold as a goal.

One of its checks failed on the unmodified RTL: an update at ``ring_clk`` edge
2 after ``rst_n`` read 0 where the interface's reset table promised the counts
from before the reset. While ``rst_n`` is low the core's held status word
loads the reset counters, and a transfer that the reset cuts brings that 0
across, as the specification already said of a cut status transfer. Release
1.1 behaves the same (7 of 24 reset phases on release 1.2, 9 of 24 on 1.1 in a
sweep). The interface's table now allows 0 at those edges, and the check
follows it.

The phased ring resets of ``reset_both`` spaced the resets by 860 edges,
which a status read of the 828-bit ring leaves 19 edges short of. The bench
run at 82.5 MHz of ``make bench_period-82mhz`` failed on it first, and the
gap is now the ring length plus 48 edges.

Attempts on the layout
----------------------

The first complete ECO missed setup by 4.50 ns at 12.121 ns, from the flags
through a 16-bit saturating adder to the field, with the flags' wires
crossing the block. The count now registers each set's number of flags where
they arrive and adds the carry of the low three bits one edge later, and the
field loads two edges after the release (the patch's RTL), so that no path
holds both a cross-block wire and the adder. The worst count path then met
with margin.

Repair's own legalization moved 24 start cells in the crossbar. Start cells
are now locked around every repair, legalization and antenna repair, and the
stage fails if any start cell moved.

Tapping a start net added a load and a new route. On weak drivers of the
write data cone this broke the 0.5 ns slew limit (0.54 ns on a ``nor3_1``),
and a buffer that repair put on a tapped enable lay in the ``din0`` path
(+0.28 ns). Start nets are now held against repair. A far tap of a weak
driver gets a buffer beside the driver, a driver that is still too slow takes
a larger drive in place where it overlaps no start cell, and otherwise its
new loads move behind a buffer of their own.

The enables were first chosen by simulation alone. Sign-off's equivalence
check then failed on six flags: the chosen nets tested only part of a word
for all ones. The plan now adds patterns with all ones but one bit, and
proves each candidate equal to the patched netlist's flag, half by half,
before it taps it. A deliberately wrong candidate (one term of a0's pair)
fails that proof (exit 1). Each bank's enables are now the AND of two nets
of its write data cone, or one net (a1 merged, a2 clean, b3 merged).

The first scan hookup put a new flop behind its nearest flop through any
buffer that led to a scan input, and took a functional buffer of ``run``,
which the equivalence check reported at every partition's ``run`` pin. Only a
buffer whose loads are all on the scan path is now taken.

Putting the top node's new status bits beside their buses in the south
channel, and the counts beside the status word, cut the cells added from 702
to 641 but crowded the channel: 6,201 and 9,224 routing violations after the
first detailed route. Both were dropped, and the new cells start at the mean
of their connections.

Result
------

The stage lists 657 cells added (114 flops, 253 cells of logic, 18 clock leaf
buffers, 47 tap buffers, 3 isolation buffers, 219 repair buffers and 3
antenna diodes), 2 removed, 4 start cells resized in place and none moved,
with 865 nets routed again. Sign-off's ``frozen`` check counts 654 added, 2
removed, 4 resized and 0 moved, and 1,476 nets whose wires differ from the
start (the incremental route also moved some neighbours' routes). The ECO's
picture marks the new cells (``runs/count_core_eco.png``): the count beside
the crossbar spine, the top node's bits at the east end of the ring node in
the south channel, and a flag in each bank's update region.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 top
     - ECO top
   * - Worst setup, flat, func, 12.121 ns (82.5 MHz)
     - +0.422 ns
     - +0.422 ns
   * - Worst setup, flat, func, 13.333 ns (75 MHz)
     - +1.634 ns
     - +1.634 ns
   * - Worst hold, flat, ff
     - +0.103 ns
     - +0.093 ns
   * - Worst ``din0`` path at 12.121 ns
     - +0.761 ns (``u_bank_b0`` din0[30])
     - +0.642 ns (``u_bank_a2`` din0[30])
   * - Worst ``din0`` path at 13.333 ns
     - +1.973 ns (``u_bank_b0`` din0[30])
     - +1.854 ns (``u_bank_a2`` din0[30])
   * - Clock insertion at ss, clk, both levels
     - 5.493 ns
     - 5.623 ns (``u_status_hold.status_hold[26]``)
   * - Clock spread at ss, clk, both levels
     - 0.370 ns
     - 0.487 ns
   * - Clock-pin slew at tt, top
     - under 150 ps
     - 135.7 ps
   * - Flat scan shift setup
     - +12.904 ns
     - +12.286 ns
   * - Partition budgets, least margin
     - 0.058 ns (hold, ``disc_hit``)
     - 0.060 ns (hold, ``disc_hit``)
   * - Scan chains 4, 5, 6, 7
     - 766, 766, 766, 1,665
     - 818, 792, 770, 1,697

The worst flat setup is the partition's own path, which the ECO does not
touch. The latest clock edge is now at the start bits of the status word,
whose clock gate drives a second ``clkbuf_16`` for the 16 new bits. The
``din0`` paths of a2 lost 0.12 ns to the loads on its tapped enables. The own
checks passed on this layout at both grades (work tree, commit c81f5d2): flat
timing with the clock caps, budgets, the port model, the LEF comparison with
release 1.0, the floorplan check with every flag in its bank's update region,
the supply feed points, the scan shift through all eight chains and the
four-state check of the patched RTL. The port model compares the hand-off
Liberty, so ``make handoff`` must write it from the same layout first; run
against the previous layout's model it reported 7 ``ring_sdi``,
``ring_shift`` and ``ring_upd`` arcs up to 0.165 ns apart.

The ECO's estimate (the specification, section 'Functional ECO') counts the
plan's 300 cells of logic and flops and about as many buffers. The plan's
figure alone was low: the logic and flops came to 367 cells.

Clock-pin slew
--------------

The first layout that met every other check failed ``clocks`` at both
grades::

    FAIL  clocks       14 of 16 items passed, 690 s
            fail slew/func/tt_025C_1v80: 296.3 ps (at most 150),
              u_status_hold.status_hold[37]$_DFF_P_/CLK; 202 of 2481 pins over

It hung each new flop on the leaf of the nearest start flop of its clock. The
new status bits sat between the count and the south channel, up to 330 um
from the flops of the status word's gated clock net, and that net (one
``clkbuf_16`` for 49 flops, 0.348 ns at its far pins), the status copy's leaf,
a ``ring_clk`` leaf and eight ``clk`` leaves by the count reached out to them
or took 3 to 10 more flops each.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Attempt
     - Result
   * - the new bits of the status word, status copy and shift register
       beside their buses in the south channel
     - 6,201 routing violations after the first detailed route
   * - only the gated clocks' new bits beside their buses, and at most four
       new flops a leaf before a farther leaf is taken
     - 5,680 routing violations, and 43 new flops on one leaf
   * - a ``clkbuf_4`` beside each group of three or more new flops far from
       their leaf's driver
     - 0.61 ns of slew at the buffers' outputs, which the stage's repair
       does not size on clock nets; 33 slew violations after six rounds
   * - each new flop within 80 um of the flops on its nearest leaf, and a
       leaf buffer of its own for each leaf's new flops, on the leaf
       driver's parent net
     - 135.7 ps at worst, 0 pins over; routes clean in four rounds

A trial in a scratch session with placement estimates showed why the fourth
attempt takes the leaf's parent: a ``clkbuf_16`` for the 16 new status bits
driven from the clock gate's output, left where the bits were, slowed the
gate's output to 0.78 ns at ss and moved their clock edge to 6.51 ns, past
the 6.0 ns cap, while the same buffer beside the gate with the bits held
within 80 um of the word gave 0.10 ns at tt at the new bits and 0.13 ns at
the old ones. The stage now places 18 such buffers (``clkbuf_8``, or
``clkbuf_16`` above eight flops) and leaves 12 single near flops on their
start leaves. The bits held near their leaves landed in the empty stretch of
the south channel east of the ring node and routed without violations.

Sign-off of the ECO
-------------------

``signoff run signoff/count_core_eco_82mhz.toml --record -j 7`` and then
``signoff/count_core_eco.toml`` on this layout (work tree, commit c81f5d2)
gave SIGNOFF PASS with 31 checks each, among them ``frozen`` (the 2 removed
cells listed), ``equiv`` and ``rtl``, ``levels``, ``goals`` (cells added and
``bench_saturated_increments`` 8), ``bench``, ``coverage``, ``mutants`` (30
of 30, 18 of 20 in control logic), ``gatesim``, ``clocks``, ``slack``,
``electrical``, ``ir``, ``drc`` and ``lvs``::

    PASS  clocks       16 of 16 items passed
            slew/func/tt_025C_1v80: 135.73 ps (at most 150),
              u_bank_a0.forward_word[1][28]$_DFF_P_/CLK; 0 of 2481 pins over
    figures: period_ns=12.121 setup_slack_ns=0.59484 hold_slack_ns=0.095458
    SIGNOFF PASS count_core_eco_82mhz: 31 passed; not applicable: rebuilt, faults, record
    figures: period_ns=13.333 setup_slack_ns=1.8068 hold_slack_ns=0.095458
    SIGNOFF PASS count_core_eco: 31 passed; not applicable: rebuilt, faults, record

The worst clock pin is now a start flop, as in release 1.1, and the
``signoff/pending`` row of the miss is removed. IR drop is 0.551% at 75 MHz
and 0.604% at 82.5 MHz.

Not run or weak
---------------

- The field at its own limit of 65,535 lost increments is not reached by the
  bench, and four flags at one edge are driven in set B only.
- The enables' proof covers the tapped nets; the rest of the copied cones
  rests on the simulation of the plan and on sign-off's equivalence check of
  the whole netlist.
- Each new flop joins its chain beside the nearest flop of its clock, so
  chain 6 gained 4 flops and chain 4 gained 52.
