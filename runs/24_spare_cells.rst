=============================================
Spare cells in both levels and the ECO bench
=============================================

Release 1.5 adds spare groups to the partition and to the top for metal-only
fixes, and closes the ECO bench's two open cases (the specification, section
"Spare cells (release 1.5)"). This record gives the work runs that decided
the flow, each with its failing figure, cause and fix, and the
before-and-after table against release 1.4. The figures come from the work
tree at the commits named, from the flow's own reports, the project's checks
and the sign-off runs of each configuration with ``--record`` (the runs that
wrote runs/signoff.csv). Record 25 gives the release run from a clean clone.

The south strip first
---------------------

``scripts/strip_cells.tcl`` counted the cells under the partitions in release
1.4's routed top (build/count_core/final.odb, the ECO's start, and the ECO's
top, which gave the same table)::

    strip cells: build/count_core/final.odb, 8 rows from 10.88 to 32.64 um
     row   inputs   delays     hold   taps  other   area um2    use
       0       16        0        0    224      1        344   4.1%
       1        4        0        0    112      7        180   2.1%
       2       63        0        0    112     10        413   4.9%
       3       30        0        0    112     14        303   3.6%
       4      604        0        0    112     16       2464  29.2%
       5      476        0        0    112     17       1988  23.6%
       6      343        0        0    224     22       1643  19.5%
       7        0        0        0      0      0          0   0.0%
    strip cells: 2631 cells, 7335 um2 in 8 rows of 8438 um2, 10.9%

Six rows hold these cells, so the partition grows south by its two new rows
and the strip keeps six (the stack rules stop below that). On the rebuilt
top the top's hold repair put 995 buffers on the ``disc_hit`` nets into the
strip, which release 1.4's top did not need::

    strip cells: build/count_core/final.odb, 6 rows from 10.88 to 27.20 um
     row   inputs   delays     hold   taps  other   area um2    use
       0       96        0       10    224     14        744   8.8%
       1      212        1       27    112     28       1279  15.2%
       2      531        5       19    112     41       2552  30.2%
       3      683        8       52    112     24       3198  37.9%
       4        0        0      887    224     17       3689  43.7%
       5        0        0        0      0      0          0   0.0%
    strip cells: 3439 cells, 11462 um2 in 6 rows of 8438 um2, 22.6%

The ``disc_hit`` budgets hold at both grades with a least margin of
+0.052 ns (hold, ``u_sg0/disc_hit[47]``), against +0.067 ns in release 1.4.

ECO bench
---------

The bench's new cases live in the ECO patch's bench hunks, written again on
the new bench; its RTL hunks are those of release 1.4, as this comparison of
the two patches shows (it printed ``RTL hunks identical``, 420 lines)::

    cmp <(git show be1269c:eco/saturation_count.patch | awk '/^diff /{rtl = ($3 ~ /^a\/rtl\//)} rtl') \
        <(awk '/^diff /{rtl = ($3 ~ /^a\/rtl\//)} rtl' eco/saturation_count.patch) && echo "RTL hunks identical"

The ``saturation`` run gives its two hot words 98,304 samples each, 32,769
past saturation, so a view loses 65,538 increments; the field must read
65,535 and the next view, without loss, 0. The twelfth run calls its
four-lane drain case for set B and for set A, each saturating four words at
one edge, and the field must read 8. ``make eco_fault`` passed in 74 s: the
copy whose count wraps read 2 against 65,535, and the copy that leaves
bank A2's flag out of the count read 6 against 8. The released bench
passed both copies. Run times under sign-off's bench check, one run at a
time, on a loaded machine (about 30% apart between repeats):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Release 1.4 (s)
     - Release 1.5 (s)
   * - ``saturation``
     - 10.8
     - 17.2
   * - ``ring_length+four_lanes+drain+forwarding+views+field_resets``
     - 49.1
     - 62.9
   * - the other ten runs
     - 41.1
     - 41.6
   * - all twelve
     - 101.0
     - 121.7

Sign-off's own bench check reported 148 s for the twelve runs at 82.5 MHz
in the work tree's run; its help asks for under 40 s, which release 1.4's
bench missed as well.

Partition
---------

The first placement with 16 groups passed at once: 262 rows, 49.90% after
repair (266,477 um2 of cells in a 534,010 um2 core), the placement check at
47.3% with the 32 spare flops left out of the chains, every cell within
139.7 um of a group, the clock leaves at 1.976 to 2.348 ns at ss (spread
0.373 ns, limits 2.675 and 0.396 ns), and both equivalence proofs with 32
unpaired netlist registers, the listed spare flops. The checker's own
declaration of unread spares (``unread: spare``) was tried first and
refused the job: it asks for a reset on every register, and 4,707 of the
6,072 storage cells have none. The partition was not built again after
this.

Top and ECO
-----------

.. list-table:: Work runs of the top and the ECO, each on the work tree after the commit named
   :header-rows: 1
   :widths: 8 30 31 31

   * - Commit
     - Run
     - Failing figure
     - Cause and fix
   * - 443bb75
     - top rebuilt on the partition with spares, 20 groups aimed at 400 um
       from the cells of the spare stage
     - A1's ``din0`` at -0.002 ns after routing (82.5 MHz flow constraints),
       +0.495 ns at global route; -0.578 ns in a copy without spares
     - the extracted detailed routes read about 0.5 ns slower than the
       global routes on the write data path; global route repair now aims
       0.3 ns beyond the limit (+1.484 ns, 1e2e469)
   * - 1e2e469
     - the ECO's top, its views
     - ``make lef_check``: VDD and VSS shapes of the top's LEF changed
     - the first met5 strap took the middle of the strip as built, so every
       strap moved 2.72 um south; it now takes the middle of the stack's
       eight rows (f99fc82)
   * - f99fc82
     - ECO on the rebuilt top
     - ``make flat-timing-82mhz``: spread 0.783 ns at ss (cap 0.7 ns); the
       latest clk arrival 5.633 ns against 5.225 ns before the ECO
     - the ECO's incremental global routes routed start clock nets again
       round its congestion (a crossbar subtree net from 0.111 to 0.201 pF),
       and one leaf buffer per leaf put several on one parent; the start's
       clock nets now keep their global routes
   * - f99fc82
     - ``make spare_check-count_core``
     - reach 814 um (repair buffers in the channels), then 458 um (a late
       repair buffer at the north strip's east end)
     - the stage covered only its own cells; it now covers every place of
       a 25 um grid above the strip within 380 um (27 groups, 71976e3)
   * - f99fc82
     - ECO with the clock nets held
     - 9 slew violations of 0.55 ns after six rounds, on one ``clkbuf_4``
       whose four leaves had each gained a leaf buffer
     - the new flops of a parent's leaves now share buffers (71976e3)
   * - 71976e3
     - ECO
     - round 5: 14 nets to route left 259 routing violations
     - held through the detailed route, the clock wires could not move
       aside; they are held through the global routes only (525d62a)
   * - 525d62a
     - ECO
     - ``make scan_shift-count_core``: chains 4 and 5 of 816 and 794 top
       flops against the specification's 818 and 792
     - a new flop joined the chain of the nearest start flop; it now takes
       the nearest on a chain with room (00880d5)
   * - 00880d5
     - sign-off at 75 MHz
     - ``clocks``: 162.93 ps at tt (limit 150 ps) on 14 pins
     - the new flop's leaf came from its chain neighbour, up to 267 um away;
       leaf and chain place are now chosen apart, and shares hold up to 12
       flops
   * - the same, work tree
     - ``signoff run --only clocks``
     - 155.84 ps at tt on 7 pins
     - a ``clkbuf_8`` drove 7 flops of three leaves up to 114 um apart; a
       share of several leaves now takes a ``clkbuf_16``
   * - 09504fc
     - final
     - none
     -

Figures
-------

Release 1.4's figures come from run record 22; release 1.5's from the work
tree at commit 09504fc: the flow's reports, ``scripts/area_classes.tcl``,
``scripts/strip_cells.tcl``, ``scripts/power_table.py`` on the sign-off
folders, flat timing, the budgets, the spare checks and the sign-off runs.
Power is sign-off's at its workload, typical corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - after repair: flops, gates, tree cells (um2)
     - 157,057, 6,011, 9,900
     - 157,074, 6,061, 9,135
   * - after repair: port, hold and other repair buffers, logic, taps (um2)
     - 2,156, 602, 6,699, 73,084, 8,851
     - 2,180, 740, 6,422, 73,805, 8,919
   * - spare groups, cells, area: partition; top
     - none
     - 16, 256, 2,142 um2; 27, 432, 3,615 um2
   * - rows of the partition; of the south strip
     - 260; 8
     - 262; 6
   * - south strip: cells with taps, area, use
     - 2,631, 7,335 um2, 10.9%
     - 3,439, 11,462 um2, 22.6% (995 hold buffers on ``disc_hit``)
   * - partition outline; top outline
     - 760.38 x 718.08 um; 3,142.72 x 1,972.00 um
     - 760.38 x 723.52 um; 3,142.72 x 1,972.00 um
   * - partition utilisation placed, after repair
     - 47.40%, 49.89%
     - 47.3%, 49.90% (spares included)
   * - partition power at 75 / 82.5 MHz
     - 12.89 / 14.04 mW
     - 12.99 / 14.15 mW
   * - partition clock tree at 75 / 82.5 MHz
     - 5.40 / 5.89 mW, 720 cells
     - 5.48 / 5.98 mW, 691 cells
   * - partition units at 75 MHz: window, compare, decision, capture,
       queues, other registers, spare flops, logic
     - 3.64, 1.13, 0.78, 0.25, 0.26 mW (others not recorded)
     - 3.64, 1.13, 0.78, 0.25, 0.26, 0.45, 0.00, 0.99 mW
   * - core power at 75 / 82.5 MHz
     - 135.04 / 144.68 mW
     - 135.65 / 145.34 mW
   * - top's own registers, clock tree, logic at 75 / 82.5 MHz
     - not recorded
     - 7.22, 6.66, 4.47 / 7.92, 7.30, 4.87 mW
   * - partition clk leaves after the tree, ss; ff (spread)
     - 1.951 to 2.332 ns (0.381 ns); 0.770 to 0.931 ns (0.161 ns)
     - 1.976 to 2.348 ns (0.373 ns); 0.779 to 0.945 ns (0.166 ns)
   * - flat clk insertion at ss, rising edge (spread)
     - 5.305 ns (0.550 ns)
     - 5.349 ns, from 4.866 ns (0.483 ns)
   * - flat clk falling edge at the 16 SRAM clock pins, ss (spread)
     - 0.346 ns
     - 0.254 ns
   * - partition setup at 75 / 82.5 MHz, hold
     - +0.840 / +0.049 ns, +0.117 ns
     - +0.491 / +0.064 ns, +0.102 ns
   * - top setup at 75 / 82.5 MHz, hold
     - +1.964 / +0.752 ns, +0.035 ns
     - +1.606 / +0.394 ns, +0.125 ns
   * - flat func setup at 75 / 82.5 MHz, hold
     - +1.698 / +0.486 ns, +0.064 ns
     - +1.448 / +0.236 ns, +0.105 ns
   * - clock-pin slew at tt (top, partition)
     - 127.4, 104.1 ps
     - 110.0, 135.6 ps
   * - static IR drop, top at 75 / 82.5 MHz
     - 0.289% / 0.309%
     - 0.291% / 0.311%
   * - static IR drop, partition at 75 / 82.5 MHz
     - 0.011% / 0.012%
     - 0.010% / 0.011%
   * - partition budgets, least margin
     - +0.067 ns (hold, ``disc_hit``)
     - +0.053 ns (hold, ``disc_hit``)
   * - ECO cells added (ECO report, sign-off)
     - 865, 863
     - 743, 729
   * - mutants caught (partition, top; all and control)
     - 30 of 30, 20 of 20; 30 of 30, 19 of 20
     - 30 of 30, 20 of 20; 30 of 30, 19 of 20

The partition's setup at 75 MHz fell from +0.840 to +0.491 ns: its worst
path there is now the output budget of ``edge_w_out[26]`` from a capture
code flop behind its gate's leaf buffer (runs/worst_paths_strip_group_75mhz.txt).
The top's worst setup at 82.5 MHz is a ``din0`` path of bank A2, on the
typical-only SRAM view (runs/worst_paths_count_core_82mhz.txt). Every loop
length of the banks is in runs/bank_table_82mhz.txt and the floorplan note.

Not checked
-----------

Dynamic drop, glitch power and metal density were not checked, as in
release 1.4. No metal-only ECO was made on the spares, so their use is
specified but not exercised; the spare check holds their ties, openness and
reach only.
