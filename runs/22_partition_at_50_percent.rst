=======================================
The gated partition at 50% utilisation
=======================================

Release 1.3 left the partition at 54.3% after repair in release 1.0's outline
of 244 rows. Run record 21 puts the growth over release 1.2 in the gates and
their enables (10,312 um2 in synthesis) and in the tree builder's 528 gate
copies (11,679 um2). This record covers release 1.4: the gates' leaf buffers
in place of the copies, the rows sized from the netlist, the top rebuilt on
the taller partition, and the ECO on that top. The figures come from the work
tree at commit 39dc717 and the sign-off runs of each configuration with
``--record`` on its layout (the runs that wrote runs/signoff.csv). Record 23
gives the release run from a clean clone.

Gate structure
--------------

The clock tree stage was run on one placement in several forms before the
flow went on, and each was judged by the stage's report (latest leaf and
spread at ss, the gate table) and by the cell area after repair. The first
rows are on a placement in 257 rows, the others as named.

.. list-table:: Attempts at the clock tree stage (work-tree runs, not kept unless marked)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Tree
     - After repair (um2)
     - Latest, spread at ss (ns)
     - Result
   * - one ``clkbuf_16`` per channel, capture and queue state gate
     - not measured
     - 2.259, 0.340
     - 110 to 150 fF a buffer, 163 ps at the clock pins at tt
   * - two ``clkbuf_16``, gates held at the wrappers' sizes
     - not measured
     - 2.657, 0.418
     - the builder padded the small gates with 175 ``clkbuf_16``
   * - two ``clkbuf_16``, gates sized by the builder
     - 264,800
     - 2.372, 0.366
     - 48 ``clkbuf_16`` padding the small gates' leaves
   * - the same, ``clkbuf_8`` as cluster buffers
     - 263,119
     - 2.256, 0.382
     - kept
   * - the same, ``clkbuf_4`` as cluster buffers
     - 263,294
     - 2.323, 0.430
     - spread over the limit
   * - three ``clkbuf_8`` leaves a gate
     - 263,602
     - 2.329, 0.399
     - spread over the limit
   * - kept form, 258 rows
     - 264,542
     - 2.284, 0.417
     - 50.31% after repair, and the stage stopped the flow on the spread
   * - kept form with each gate moved to the middle of its buffers, 258 rows
     - 264,203
     - 2.241, 0.389
     - 50.24%; in 260 rows the tree builder stopped (CTS-0900 on
       ``ring_clk``), and with the gates legalised first the latest leaf was
       2.530 ns
   * - kept form with a skew bound of 0.10 to 0.30 ns, 258 rows
     - 264,534 to 266,453
     - 2.284 to 2.578, 0.400 to 0.427
     - no better
   * - kept form, 260 rows
     - 264,359
     - 2.332, 0.381
     - 49.89%, released

The builder sizes the gates by load whatever the wrapper gives, as in
release 1.3: in the kept tree the channel, capture and queue state gates are
``sdlclkp_4`` driving two ``clkbuf_16`` (about 20 to 45 fF), the slot gates
``sdlclkp_2`` or ``_4``. Held at the wrappers' sizes, the small gates made it
pad every small gate's leaves and the tree came out 0.3 ns later. The
wrappers therefore give the area at placement (AR-5) and the tree its start.

The growth from the scan netlist to the repaired database was 11.9% in 257
rows and 12.4% in 258, so the floorplan takes 12.4% and aims at 49.85%. It
gives 260 rows. Repair moves the utilisation by about 0.3 points from one
placement to the next, which the 0.7-point window takes.

The clock tree stage's report in the kept layout (``reports/clock_leaves_ss.rpt``)::

    clk leaves at ss, rising edge, ns (earliest early arrival, latest late arrival)
    class      pins  earliest    latest      mean   spread
    free         66     1.951     2.177     2.169    0.226
    gated      5291     1.961     2.332     2.238    0.371
    all        5357     1.951     2.332         -    0.381
    against release 1.3: latest +0.135 ns, spread +0.043 ns
    limits: latest 2.675 ns, spread 0.396 ns
    group        gates gate       pins      load       delay leaf               load       delay     arrival   slew
    channel         96 sdlclkp_4    38 19.9-32.3 0.380-0.451 2xclkbuf_16   53.0-88.2 0.309-0.370 1.986-2.311   0.16
    capture          8 sdlclkp_4    36 26.1-45.7 0.406-0.447 2xclkbuf_16   61.9-72.7 0.333-0.370 2.005-2.266  0.138
    queue_state      8 sdlclkp_4    29 23.6-45.0 0.400-0.450 2xclkbuf_16   57.2-76.5 0.321-0.382 1.989-2.332  0.144
    compton          8 sdlclkp_1    12  9.8-11.8 0.347-0.405 1xclkbuf_16   32.5-37.2 0.300-0.314 1.966-2.217  0.091
    ...
    284 gates in the groups, 284 in the partition
    PASS

At ff the clk leaves run from 0.770 to 0.931 ns (spread 0.161 ns) against
1.380 and 0.220 ns. Loads are in fF, delays, arrivals and slews in ns at ss
with placement estimates; the routed slew at the clock pins at tt is 104.1 ps.

The top and the ECO
-------------------

The top was rebuilt from its unchanged RTL on the new partition views. Its
die stacks to 3,142.72 x 1,972.00 um, with the south channel at 103.36 um and
the middle band at 211.78 um (floorplan note, section "The taller partition
of release 1.4"). The ring and scan ports moved up by 43.52 um and
``rst_n``, ``view_trig`` and the readout port by 62.56 um; the south edge and
every edge's order are release 1.0's (``make lef_check``). The new views give
``rst_n`` a hold time of 0.860 to 0.867 ns at ff and a setup time of 0.428
to 0.704 ns at ss, and the flow's bounds on the reset path became 0.4 and
8.0 ns. At 82.5 MHz the reset reaches the partitions with +0.811 ns of hold
and +2.141 ns of setup margin against their budget.

The ECO needed three fixes of its own flow on this top:

- A start driver too weak for its new load (``a21oi_1`` on ``_02751_``,
  0.55 ns) had its new load isolated behind a buffer in every round, each
  buffer behind the last, and the run ended after six rounds with four slew
  misses. A buffer that still leaves the net slow now gives way to a copy of
  the start driver on its inputs.
- Sign-off's clock check failed at 160.6 ps at tt on 18 pins of one leaf: a
  single new flop within 60 um joined the start leaf ``clknet_leaf_57``, a
  ``clkbuf_8`` with 17 flops. Each leaf's new flops now get a buffer of their
  own.
- Sign-off's comparison with the RTL failed on ``shift_register[41]`` and
  ``[44]``, whose reset came from a copy of the ring reset ahead of its scan
  bypass mux. The plan's patterns held ``scan_mode`` at 0 and read both resets
  as one net; ``scan_mode`` now takes patterns.

The ECO then routed clean in four rounds. Its report lists 865 cells added, 4
removed, 3 resized and none moved (``reports/eco_changes.rpt``); sign-off's
``frozen`` check counts 863 added (``cells_added``), since the two antenna
diodes of the ECO's routes are not among the cells it counts. The removals
are ``_10308_``, the select of ``u_ring_node.shift_register[31]``, and
``_09210_``, ``rebuffer1721`` and ``rebuffer1722``, which fed only that select;
``frozen.except`` names them.

Before and after
----------------

Release 1.3 is the release run of dd1fe47 (records 18 to 20, and record 21
for the areas); release 1.4 is this record's layout. Power is sign-off's at
its workload, typical corner. The top's arrivals come from the ECO top's
final report (``reports/final_func_clock_arrivals.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - synthesis (cells, area)
     - 17,771, 199,813 um2
     - 17,778, 198,981 um2
   * - gate cells in synthesis
     - 280 ``sdlclkp_4`` and 4 ``sdlclkp_1``, 6,381 um2
     - 212 ``sdlclkp_1``, 64 ``_2``, 8 ``_4``, 5,440 um2
   * - placed: flops, gates, other repair, logic, taps (um2)
     - 156,974, 6,381, 5,738, 72,779, 8,311
     - 157,066, 5,440, 6,515, 73,313, 8,851
   * - after repair: flops, gates, copies (um2)
     - 157,032, 5,996, 11,679
     - 157,057, 6,011, 0
   * - after repair: tree cells (leaf buffers among them)
     - 200 cells, 4,479 um2
     - 436 cells, 9,900 um2 (224 leaf ``clkbuf_16``, 5,605 um2)
   * - after repair: port, hold and other repair buffers, logic, taps (um2)
     - 2,172, 862, 6,610, 73,118, 8,311
     - 2,156, 602, 6,699, 73,084, 8,851
   * - gate cells after the tree
     - 812 (284 gates, 528 copies)
     - 284
   * - rows, partition outline
     - 244, 760.38 x 674.56 um
     - 260, 760.38 x 718.08 um
   * - top outline
     - 3,142.72 x 1,895.84 um
     - 3,142.72 x 1,972.00 um
   * - utilisation placed, after repair
     - 50.3%, 54.34% (270,258 um2 in 497,322 um2)
     - 47.40%, 49.89% (264,359 um2 in 529,933 um2)
   * - partition power at 75 / 82.5 MHz
     - 14.58 / 15.90 mW
     - 12.89 / 14.04 mW
   * - partition clock tree at 75 / 82.5 MHz (gates included)
     - 7.02 / 7.68 mW, 1,012 cells
     - 5.40 / 5.89 mW, 720 cells
   * - window, compare, decision, capture, queues at 75 MHz
     - 3.64, 1.14, 0.78, 0.25, 0.26 mW
     - 3.64, 1.13, 0.78, 0.25, 0.26 mW
   * - core power at 75 / 82.5 MHz
     - 141.51 / 151.81 mW
     - 135.04 / 144.68 mW
   * - partition clk leaves after the tree, ss (spread)
     - 1.859 to 2.197 ns (0.338 ns)
     - 1.951 to 2.332 ns (0.381 ns)
   * - partition clk leaves after the tree, ff (spread)
     - 0.739 to 0.902 ns (0.162 ns)
     - 0.770 to 0.931 ns (0.161 ns)
   * - partition clk flops routed, ss, 5% derates (final report)
     - 1.871 to 2.239 ns
     - 1.970 to 2.378 ns
   * - top's own clk flops at ss, midway between early and late (spread)
     - 4.896 to 5.422 ns (0.526 ns)
     - 4.928 to 5.305 ns (0.377 ns)
   * - partitions' clk pins at the top, ss
     - 2.955 to 3.023 ns
     - 2.849 to 2.876 ns
   * - flat clk insertion at ss, rising edge (spread)
     - 5.422 ns (0.612 ns)
     - 5.305 ns, from 4.755 ns (0.550 ns)
   * - flat clk falling edge at the 16 SRAM clock pins, ss (spread)
     - 0.423 ns
     - 0.346 ns
   * - partition setup at 75 / 82.5 MHz, hold
     - +0.570 / +0.065 ns, +0.117 ns
     - +0.840 / +0.049 ns, +0.117 ns
   * - top setup at 75 / 82.5 MHz, hold
     - +2.004 / +0.792 ns, +0.104 ns
     - +1.964 / +0.752 ns, +0.035 ns
   * - flat func setup at 75 / 82.5 MHz, hold
     - +1.681 / +0.469 ns, +0.086 ns
     - +1.698 / +0.486 ns, +0.064 ns
   * - clock-pin slew at tt (top, partition)
     - 124.7, 99.8 ps
     - 127.4, 104.1 ps
   * - static IR drop, top at 75 / 82.5 MHz
     - 0.338% / 0.368%
     - 0.289% / 0.309%
   * - static IR drop, partition at 75 / 82.5 MHz
     - 0.013% / 0.014%
     - 0.011% / 0.012%
   * - partition budgets, least margin
     - +0.057 ns (hold, ``disc_hit``)
     - +0.067 ns (hold, ``disc_hit``)
   * - ECO cells added (ECO report, sign-off)
     - 887, 880
     - 865, 863
   * - mutants caught (partition, top; all and control)
     - 29 of 30, 20 of 20; 30 of 30, 19 of 20
     - 30 of 30, 20 of 20; 30 of 30, 19 of 20

The partition's worst setup at 82.5 MHz, +0.049 ns against release 1.3's
+0.065 ns, is the path from ``scan_in[0]`` to the scan input of
``u_event_port.evt_valid``, which sign-off times in ``func`` against the
port's external delay (runs/worst_paths_strip_group_82mhz.txt). The next
are the scan output (+0.393 ns) and the capture gates' enables from
``disc_hit`` (+0.436 ns). The top's hold margin fell from +0.104 to
+0.035 ns; its worst hold paths are in runs/worst_paths_count_core_75mhz.txt.

.. list-table:: Routed wire of each bank's increment loop at 82.5 MHz, release 1.3 against release 1.4 (um)
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Bank
     - event
     - queue
     - request
     - write
     - loop, 1.3
     - loop, 1.4
   * - A0
     - 1,781
     - 2,093
     - 1,200
     - 1,729
     - 6,775
     - 6,879
   * - A1
     - 1,634
     - 909
     - 254
     - 1,481
     - 4,774
     - 4,363
   * - A2
     - 1,782
     - 1,207
     - 1,179
     - 1,409
     - 5,608
     - 5,813
   * - A3
     - 1,184
     - 1,680
     - 2,128
     - 1,310
     - 6,591
     - 6,533
   * - B0
     - 1,781
     - 2,028
     - 1,707
     - 1,655
     - 6,726
     - 7,261
   * - B1
     - 1,634
     - 745
     - 829
     - 1,306
     - 4,647
     - 4,557
   * - B2
     - 1,782
     - 1,022
     - 1,457
     - 1,297
     - 5,692
     - 5,778
   * - B3
     - 1,184
     - 1,680
     - 2,310
     - 1,178
     - 6,580
     - 6,576

The stage columns are release 1.4's (runs/bank_table_82mhz.txt, ``make
bank-table``); release 1.3's loops come from scripts/bank_table.tcl run on
the release run's top of dd1fe47. Every bank still writes 5 cycles after the
event port. The loops change by -411 um (A1) to +535 um (B0), and the read
stage is at most 303 um in release 1.3 and 235 um in release 1.4.

Checks
------

On this layout every check of ``make signoff``'s list passed: the LEF check
and its failing case, the placement and utilisation checks (47.40% placed,
49.89% after repair), both floorplan checks of the top, the feed points, scan
shift of every chain at both levels, the four-state check, equivalence of the
routed partition, the gate proof (5,756 registers, 284 gates as enables) and
its three failing enables, the valid-reset bench and its two faulty copies,
flat timing, budgets and the port model at both grades. The utilisation check
fails on release 1.3's repaired database (54.34%) and on a missing one.

Not checked: the power at the chosen height was not estimated by a layout of
its own before this one; the gate table gives placement estimates, not
extracted loads; glitch power is left out of sign-off's power, as before.
