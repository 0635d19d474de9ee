==============================================
Power recovery in the partition (release 1.3)
==============================================

Release 1.3 stops the clocks of the partition's registers in the cycles where
they would load the value they hold (the specification, section "Power
recovery in the partition (release 1.3)"). The reason for this RTL change
after the freeze is the power record of release 1.2 (record 17). The top's
RTL, the ECO patch and the locked testbench of release 1.2 are unchanged.
Figures below come from the work tree's runs at commit e6dd839 unless a
row names another run; the sign-off runs are the four runs with ``--record``
of that commit (runs/release_1.3_work_signoff.txt keeps their verdicts).

Attempts
--------

Every attempt was built through the partition's sign-off power check (the
full-load workload on the routed partition, typical corner, 75 MHz).

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 12 34

   * - RTL
     - Gates (copies)
     - Power at 75 MHz
     - Latest clk leaf at ss after the tree
     - Outcome
   * - release 1.2 (record 17)
     - 4
     - 24.59 mW
     - 1.941 ns
     -
   * - one gate a channel for its compare, window and decision registers,
       Compton and capture by strip, queue slots and entries; on a die that
       the floorplan sized from the netlist
     - 276 (470)
     - 15.40 mW
     - 2.137 ns
     - over the power target; the floorplan had grown the outline to
       531,540 um2, so the die goal failed and the LEF changed. The
       floorplan now keeps release 1.0's outline
   * - the same in release 1.0's outline
     - 276 (478)
     - 15.09 mW
     - 2.029 ns
     - over the power target (work-tree power run)
   * - a channel's own fields (hit, level, valid) apart from its
       neighbourhood's, two gates a channel
     - 372 (505)
     - 14.02 mW
     - 2.304 ns
     - the tree's latest leaf 0.36 ns over release 1.2 (work-tree runs)
   * - the same with the region fields on a third gate
     - 468 (642)
     - 14.25 mW
     - 2.197 ns
     - utilisation 55%, 1,110 gate cells (work-tree runs)
   * - one gate a channel, the queue's state on a gate per strip, the
       Compton gate on stored hits and levels (release 1.3)
     - 284 (528)
     - 14.58 mW
     - 2.197 ns
     - the power target met at both grades

The tree builder copies a gate wherever its flops lie too far apart for one
gate, so the number of gate cells follows the number of logical gates: each
added group raised the tree's latest leaf, which no setting of the builder
brought back under 2.141 ns (release 1.2 plus 0.2 ns). About thirty builds of
the tree on the placements of these versions were compared at the clock tree
stage (work-tree runs, not kept): a skew bound
of 0.15 ns or less (2.34 to 2.42 ns, the builder then balanced ring_clk and
the ring gates' early leaves into one window), a larger slew aim (2.16 to
2.25 ns, but 250 ps at ss at the registers), larger or smaller clusters,
repeater distances, non-default rules, gates kept from copying, and
``repair_clock_tree`` after the tree (no change). Without ``clkinv_4`` in the
tree (2.197 against 2.260 ns) is the one kept.

The partition
-------------

.. list-table:: The partition before and after, e6dd839 against release 1.2 (record 16)
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - release 1.2
     - release 1.3
   * - clk flops, gates (gate cells after the tree)
     - 5,756, 4 (4)
     - 5,756, 284 (812)
   * - synthesis
     - 16,713 cells, 189,500 um2
     - 17,771 cells, 199,813 um2
   * - cell area after repair, utilisation in the 497,322 um2 core
     - 249,472 um2, 50.2%
     - 270,258 um2, 54.3%
   * - sign-off cell area (``cell_area_um2``)
     - 241,161 um2
     - 262,516 um2
   * - outline, LEF against release 1.0 (``make lef_check``)
     - 760.38 x 674.56 um, equal
     - 760.38 x 674.56 um, equal
   * - clk leaves after the tree, ss (spread)
     - 1.737 to 1.941 ns (0.204 ns)
     - 1.859 to 2.197 ns (0.338 ns)
   * - clk leaves after the tree, ff (spread)
     - 0.673 to 0.818 ns (0.145 ns)
     - 0.739 to 0.902 ns (0.162 ns)
   * - clk flops routed and extracted, ss, 5% derates (final report)
     - 1.713 to 1.972 ns
     - 1.871 to 2.239 ns
   * - clock-pin slew at tt
     - (not in record 16)
     - 99.8 ps
   * - power at 75 / 82.5 MHz
     - 24.59 / 26.99 mW
     - 14.58 / 15.90 mW (-40.7% / -41.1%)
   * - worst setup at 75 / 82.5 MHz, hold
     - +0.861 / +0.190 ns, +0.125 ns
     - +0.570 / +0.065 ns, +0.117 ns
   * - static IR drop at 75 / 82.5 MHz
     - 0.015% / 0.016%
     - 0.013% / 0.014%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20 (survivor 31, below)

The clock tree stage's report (``reports/clock_leaves_ss.rpt`` and
``clock_leaves_ff.rpt``, written by flow/strip_group/clock_leaves.tcl)::

    clk leaves at ss, rising edge, ns (earliest early arrival, latest late arrival)
    class      pins  earliest    latest      mean   spread
    free         66     1.895     2.097     2.096    0.202
    gated      5291     1.859     2.197     2.106    0.338
    all        5357     1.859     2.197         -    0.338
    rise of the latest leaf over release 1.2 (1.941 ns): 0.256 ns against the target of 0.200 ns, MISSED
    limits: latest 2.221 ns, spread 0.354 ns
    PASS
    clk leaves at ff, rising edge, ns (earliest early arrival, latest late arrival)
    class      pins  earliest    latest      mean   spread
    free         66     0.814     0.902     0.901    0.088
    gated      5291     0.739     0.889     0.854    0.149
    all        5357     0.739     0.902         -    0.162
    rise of the latest leaf over release 1.2 (0.818 ns): 0.084 ns against the target of 0.200 ns, met
    limits: latest 1.018 ns, spread 0.295 ns
    PASS

The flow stops where the tree would break the flat caps: the partition's
latest leaf may rise by 0.28 ns at ss (release 1.2's flat insertion of
5.623 ns leaves 0.377 ns under the 6.0 ns cap, less 0.1 ns for routing) and
its spread by 0.15 ns. The specification's target of a 0.2 ns rise is missed
by 0.056 ns at ss; the report says so in every run. The stage failed the flow
on the two-gate design (2.304 ns at ss, limit 2.221 ns) and on every tree
above the limits in the attempts above.

The picture marks the 812 gate cells (red) and the flops that they clock
directly (blue); the black area holds the free-running queue, counter, event
port and ring flops and the logic:

.. image:: strip_group_gates.png
   :width: 640

Power by unit and clock tree
----------------------------

Generated by scripts/power_table.py from the sign-off folders of the runs
above (``python3 scripts/power_table.py build/signoff/strip_group
build/signoff/strip_group_82mhz build/signoff/count_core_eco
build/signoff/count_core_eco_82mhz``), against record 17's tables of release
1.2. The clock tree rows include the gates, which drive clocks.

The activity tables equal record 17's, bit for bit in every group that
both name: the gated partition loads the same values in the same cycles.

.. table:: Power of strip_group at 75.0 MHz by unit

   ==================  =====  ===========  =============  ==============  ==========  =========
   Unit                Flops  Other cells  Internal (mW)  Switching (mW)  Total (mW)  Share (%)
   ==================  =====  ===========  =============  ==============  ==========  =========
   Coincidence window  2,496                        3.41            0.24        3.64       25.0
   Strip queues        1,064                        0.24            0.01        0.26        1.8
   Compare register      768                        1.04            0.09        1.14        7.8
   Decision register     480                        0.69            0.09        0.78        5.3
   Capture register      288                        0.24            0.01        0.25        1.7
   Other registers       660                        0.44            0.01        0.45        3.1
   Clock tree                       1,012           3.15            3.87        7.02       48.1
   Logic                           13,618           0.37            0.67        1.04        7.1
   Total               5,756       14,630           9.60            4.98       14.58      100.0
   ==================  =====  ===========  =============  ==============  ==========  =========

.. table:: Clock tree cells of strip_group at 75.0 MHz

   =========  =====  ==========
   Cell       Cells  Total (mW)
   =========  =====  ==========
   sdlclkp_4    578       3.183
   clkinv_16     84       2.296
   clkinv_8     108       0.900
   sdlclkp_2    212       0.549
   clkbuf_16      8       0.050
   sdlclkp_1     22       0.043
   Total      1,012       7.021
   =========  =====  ==========

.. table:: Sums of strip_group at 75.0 MHz against its report

   ==========================  ===========  ================
   Figure                      Tables (mW)  report.json (mW)
   ==========================  ===========  ================
   ``power_mw``                     14.581            14.581
   ``sequential_power_mw``           6.520             6.520
   ``clock_power_mw``                7.021             7.021
   ``combinational_power_mw``        1.041             1.041
   ==========================  ===========  ================

.. table:: Register activity of strip_group at 75.0 MHz over the workload

   ========  =============================  ====  ========  =================
   Unit      Register                       Bits  At 1 (%)  Toggles per cycle
   ========  =============================  ====  ========  =================
   Window    hit, position 1                  96      1.21             0.0205
   Window    hit, position 2                  96      1.21             0.0205
   Window    hit, position 3                  96      1.21             0.0205
   Window    hit, position 4                  96      1.21             0.0205
   Window    neighbour hit, position 1        96      7.94             0.1232
   Window    neighbour hit, position 2        96      7.94             0.1232
   Window    neighbour hit, position 3        96      7.94             0.1232
   Window    neighbour hit, position 4        96      7.94             0.1232
   Window    region above, position 1        288      3.94             0.0680
   Window    region above, position 2        288      3.94             0.0680
   Window    region above, position 3        288      3.94             0.0680
   Window    region above, position 4        288      3.94             0.0680
   Window    beaten, position 1               96      7.75             0.1203
   Window    beaten, position 2               96      7.75             0.1203
   Window    level, position 1               192      0.52             0.0095
   Window    level, position 2               192      0.52             0.0095
   Compare   hit                              96      1.21             0.0205
   Compare   neighbour hit                    96      7.94             0.1232
   Compare   region above                    288      3.94             0.0680
   Compare   beaten                           96      7.75             0.1203
   Compare   level                           192      0.52             0.0095
   Decision  valid                            96      0.72             0.0143
   Decision  Compton                          96     37.04             0.1014
   Decision  merged                           96     29.74             0.0880
   Decision  level                           192      0.52             0.0095
   Capture   code                            288      0.49             0.0089
   Queue     slot valid                       96      0.74             0.0143
   Queue     slot index                      384     45.15             0.0034
   Queue     FIFO entries                    448     44.07             0.0051
   Queue     write and read pointers          64     49.92             0.0402
   Queue     occupied and discard counters    64      0.00             0.0000
   ========  =============================  ====  ========  =================

.. table:: Power of strip_group_82mhz at 82.5 MHz by unit

   ==================  =====  ===========  =============  ==============  ==========  =========
   Unit                Flops  Other cells  Internal (mW)  Switching (mW)  Total (mW)  Share (%)
   ==================  =====  ===========  =============  ==============  ==========  =========
   Coincidence window  2,496                        3.72            0.26        3.97       25.0
   Strip queues        1,064                        0.27            0.02        0.28        1.8
   Compare register      768                        1.14            0.10        1.24        7.8
   Decision register     480                        0.75            0.10        0.85        5.3
   Capture register      288                        0.26            0.01        0.27        1.7
   Other registers       660                        0.47            0.01        0.48        3.0
   Clock tree                       1,012           3.46            4.22        7.68       48.3
   Logic                           13,618           0.40            0.73        1.13        7.1
   Total               5,756       14,630          10.46            5.44       15.90      100.0
   ==================  =====  ===========  =============  ==============  ==========  =========

.. table:: Clock tree cells of strip_group_82mhz at 82.5 MHz

   =========  =====  ==========
   Cell       Cells  Total (mW)
   =========  =====  ==========
   sdlclkp_4    578       3.481
   clkinv_16     84       2.512
   clkinv_8     108       0.982
   sdlclkp_2    212       0.602
   clkbuf_16      8       0.054
   sdlclkp_1     22       0.047
   Total      1,012       7.679
   =========  =====  ==========

.. table:: Sums of strip_group_82mhz at 82.5 MHz against its report

   ==========================  ===========  ================
   Figure                      Tables (mW)  report.json (mW)
   ==========================  ===========  ================
   ``power_mw``                     15.903            15.903
   ``sequential_power_mw``           7.090             7.090
   ``clock_power_mw``                7.679             7.679
   ``combinational_power_mw``        1.135             1.135
   ==========================  ===========  ================

.. table:: Register activity of strip_group_82mhz at 82.5 MHz over the workload

   ========  =============================  ====  ========  =================
   Unit      Register                       Bits  At 1 (%)  Toggles per cycle
   ========  =============================  ====  ========  =================
   Window    hit, position 1                  96      1.20             0.0203
   Window    hit, position 2                  96      1.20             0.0203
   Window    hit, position 3                  96      1.20             0.0203
   Window    hit, position 4                  96      1.20             0.0203
   Window    neighbour hit, position 1        96      7.86             0.1221
   Window    neighbour hit, position 2        96      7.86             0.1221
   Window    neighbour hit, position 3        96      7.86             0.1221
   Window    neighbour hit, position 4        96      7.86             0.1221
   Window    region above, position 1        288      3.90             0.0674
   Window    region above, position 2        288      3.90             0.0674
   Window    region above, position 3        288      3.90             0.0674
   Window    region above, position 4        288      3.90             0.0674
   Window    beaten, position 1               96      7.67             0.1192
   Window    beaten, position 2               96      7.67             0.1192
   Window    level, position 1               192      0.51             0.0094
   Window    level, position 2               192      0.51             0.0094
   Compare   hit                              96      1.20             0.0203
   Compare   neighbour hit                    96      7.86             0.1221
   Compare   region above                    288      3.90             0.0674
   Compare   beaten                           96      7.67             0.1192
   Compare   level                           192      0.51             0.0094
   Decision  valid                            96      0.71             0.0142
   Decision  Compton                          96     36.70             0.1004
   Decision  merged                           96     29.47             0.0872
   Decision  level                           192      0.51             0.0094
   Capture   code                            288      0.48             0.0088
   Queue     slot valid                       96      0.73             0.0142
   Queue     slot index                      384     45.14             0.0034
   Queue     FIFO entries                    448     44.11             0.0051
   Queue     write and read pointers          64     49.94             0.0399
   Queue     occupied and discard counters    64      0.00             0.0000
   ========  =============================  ====  ========  =================

.. table:: Power of count_core_eco at 75.0 MHz by part

   =====================================  ======  ===================  ===========================  ==========  =========
   Part                                    Cells  Instance table (mW)                   Added (mW)  Total (mW)  Share (%)
   =====================================  ======  ===================  ===========================  ==========  =========
   Own registers                           2,481                 7.26                                     7.26        5.1
   Own clock tree                            429                 6.20                                     6.20        4.4
   Own logic                              12,691                 4.35                                     4.35        3.1
   ``strip_group``                             4                 0.00  4 x 14.58 (run strip_group)       58.33       41.2
   ``sky130_sram_2kbyte_1rw1r_32x512_8``       8                33.37    8 x 4.00 (power.macro_mw)       65.37       46.2
   Total                                                        51.19                                   141.51      100.0
   =====================================  ======  ===================  ===========================  ==========  =========

.. table:: Sums of count_core_eco at 75.0 MHz against its report

   ==========================  ===========  ================
   Figure                      Tables (mW)  report.json (mW)
   ==========================  ===========  ================
   ``power_mw``                    141.513           141.513
   ``sequential_power_mw``           7.264             7.264
   ``clock_power_mw``                6.203             6.203
   ``combinational_power_mw``        4.351             4.351
   ``macro_power_mw``              123.695           123.695
   ==========================  ===========  ================

.. table:: Power of count_core_eco_82mhz at 82.5 MHz by part

   =====================================  ======  ===================  =================================  ==========  =========
   Part                                    Cells  Instance table (mW)                         Added (mW)  Total (mW)  Share (%)
   =====================================  ======  ===================  =================================  ==========  =========
   Own registers                           2,481                 7.97                                           7.97        5.2
   Own clock tree                            429                 6.80                                           6.80        4.5
   Own logic                              12,691                 4.74                                           4.74        3.1
   ``strip_group``                             4                 0.00  4 x 15.90 (run strip_group_82mhz)       63.61       41.9
   ``sky130_sram_2kbyte_1rw1r_32x512_8``       8                36.69          8 x 4.00 (power.macro_mw)       68.69       45.2
   Total                                                        56.20                                         151.81      100.0
   =====================================  ======  ===================  =================================  ==========  =========

.. table:: Sums of count_core_eco_82mhz at 82.5 MHz against its report

   ==========================  ===========  ================
   Figure                      Tables (mW)  report.json (mW)
   ==========================  ===========  ================
   ``power_mw``                    151.815           151.815
   ``sequential_power_mw``           7.970             7.970
   ``clock_power_mw``                6.799             6.799
   ``combinational_power_mw``        4.742             4.742
   ``macro_power_mw``              132.304           132.304
   ==========================  ===========  ================


The top and the core
--------------------

.. list-table:: The ECO's top and flat timing, e6dd839 against release 1.2 (record 16)
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - release 1.2
     - release 1.3
   * - core power at 75 / 82.5 MHz
     - 181.44 / 196.06 mW
     - 141.51 / 151.81 mW (goals 141.9 / 152.9 mW)
   * - four partitions at 75 / 82.5 MHz
     - 98.34 / 107.96 mW
     - 58.33 / 63.61 mW
   * - top worst setup at 75 / 82.5 MHz, hold
     - +1.807 / +0.595 ns, +0.095 ns
     - +2.004 / +0.792 ns, +0.104 ns
   * - top clock-pin slew at tt
     - 135.7 ps
     - 124.7 ps
   * - top's static IR drop at 75 / 82.5 MHz (VDD)
     - 0.551% / 0.604%
     - 0.338% / 0.368%
   * - ECO: cells added, removed, resized in place, moved
     - 654, 2, 4, 0
     - 887, 4, 2, 0
   * - flat setup at 75 / 82.5 MHz (func), hold
     - +1.634 / +0.422 ns, +0.093 ns
     - +1.681 / +0.469 ns, +0.086 ns
   * - flat clk insertion at ss, rising edge (spread)
     - 5.623 ns (0.487 ns)
     - 5.422 ns, from 4.810 ns (0.612 ns)
   * - flat clk falling edge at the 16 SRAM clock pins, ss (spread)
     - (judged at every pin: 0.487 ns)
     - 0.423 ns
   * - partition budgets, least margin
     - +0.060 ns (hold, ``disc_hit``)
     - +0.057 ns (hold, ``disc_hit``)
   * - the reset at the partitions, 82.5 MHz (hold, setup margin)
     - +0.127, +0.049 ns
     - +0.555, +2.242 ns

Rebuilding the release 1.1 top against the new partition views moved three
things that its flow had met by chance, each now held by the flow:

- The core reset reached ``u_sg0`` 0.860 ns after its mean clock against its
  1.0 ns budget, and a bound on that alone pushed ``u_sg3`` to 8.194 ns
  against 8.0 ns at 82.5 MHz. The top's flow constraints bound the release
  path to every partition on both sides.
- The ECO's detailed route stopped a round at 163 violations; it now goes on
  from its own wires up to four calls. An SRAM address net of the rebuilt
  top switched in 0.511 ns against the 0.5 ns limit, which the ECO could not
  mend on a start net; its repair may now buffer such a net.
- Flat timing's 0.7 ns cap was held on the falling edge at every clock pin,
  where the partition's gates give 4.571 to 5.298 ns (0.727 ns). Every
  register of both levels takes the rising edge; the cap now holds the rising
  edge at every register and SRAM clock pin and the falling edge at the SRAM
  clock pins, which use both.

The top's synthesis of the unchanged RTL names the cells that the ECO
removes differently against the new views (``_10354_``, ``_10355_`` and two
rebuffer cells that fed only them), which the ECO's ``frozen.except`` lists.

Checks
------

- ``make gate_proof-strip_group``: EQUIVALENT, 5,756 registers paired, 284
  gates taken as enables; by group: channel 96 gates and 3,648 registers,
  Compton 8 and 96, capture 8 and 288, queue slots 96 and 384, FIFO entries
  64 and 448, queue state 8 and 232, and the four gates of release 1.0.
- ``make gate_fault-strip_group``: the proof fails on each faulty enable, the
  channel's without its stored window bits (2,880 points differ, registers of
  the channel group listed), the strip capture gate's without its stored codes
  (709 points, outputs behind the group listed) and the queue state gate's
  without ``pop`` (32 points, the read pointers listed). The report script was
  seen to fail on a fault attributed to the wrong group and on the passing
  proof taken as a fault.
- ``make valid_reset-strip_group``: the bench passes on the RTL (288 samples
  under reset, valid decisions seen) and fails on the copy without channel
  48's valid reset and on the copy with channel 23's gate on the inverted
  clock.
- The clock leaves report failed the flow at the clock tree stage on the
  two-gate design (2.304 ns at ss against the 2.221 ns limit).
- Sign-off's mutant draws: the partition's left survivor 31
  (``u_decide.g_register[48].stored_valid`` never reset) and the ECO top's
  survivor 6 (the clock inverted at the CLK pin of ``u_sg1``'s channel 23
  gate) and, in control logic, survivor 98 of release 1.2 (``u_sg1``'s
  configuration acknowledge never reset). The first two are the faults that
  ``make valid_reset-strip_group`` catches; sign-off's draw runs only the
  locked bench, so it still lists them. The bars pass (29 of 30 at both
  levels, 20 of 20 and 19 of 20 in control logic).
- Both levels' own checks of ``make signoff`` passed in the work tree:
  ``lef_check``, the floorplan and feed checks, scan shift of every chain at
  both levels, ``xcheck`` (the four-state check of the gated RTL from unknown
  state), ``equiv_routed-strip_group`` (with the gate copies allowed),
  budgets, port model and flat timing at both grades.

Not met and not checked
-----------------------

- The specification's target of a 0.2 ns rise of the partition's insertion
  is missed: 0.256 ns at ss at the clock tree stage (0.267 ns routed). The
  flat insertion fell (5.422 against 5.623 ns) and the flat spread rose to
  0.612 ns, both within the caps.
- The partition's utilisation after repair is 54.3% against the 50% that the
  design review (PR-5) aimed at: the gate copies take about 11,000 um2 and
  the enables most of the rest. The outline is unchanged and the partition
  routes clean. The placement check of CI (``make check-strip_group``)
  holds the placed utilisation to 50% and fails at 50.3%; it stays as it is.
- CI in a clean clone of 4b86743 on 8 cores, beside the release run on the
  other 7, took 1,293 s (over 20 minutes) and failed only that check; the
  function checks of the two levels took 815 s and 1,104 s side by side.
- The power goals pass with little room at 75 MHz: 14.58 against 14.7 mW in
  the partition, 141.51 against 141.9 mW in the core.
- The partition's setup margin at 82.5 MHz fell from +0.190 to +0.065 ns.
- Glitch power is left out (the workload's activity comes from a run without
  cell delays), and the drop is static, as in record 17.
- The per-gate share of open cycles was not measured; the power tables give
  the result by unit only.
