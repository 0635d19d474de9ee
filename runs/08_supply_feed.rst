==============================
Supply feed at the block edge
==============================

The top's supply pins are its horizontal met5 straps, 1.6 um wide, which run
across the whole die. Met5 is the kit's top metal, so the chip cannot feed the
core from above. Its supply ring meets the straps at the west and east die
edges. The earlier sign-off runs fed each net over the whole length of its
met5 pins, as the sign-off tool does by default, which treats met5 as ideal
and gave 0.041% of drop at the top. The partition's own analysis likewise fed
its met4 pins over their whole length, although the top reaches them only
through the met4 to met5 vias where its straps cross them.

Both configurations now include a generated list of feed points.
``make power-sources`` reads the routed top and writes
signoff/count_core.sources.toml and signoff/strip_group.sources.toml, and
``make check-power-sources`` writes them again in the build folder and fails
when they differ from the committed ones. Neither target rebuilds the top.

Feed points
-----------

At the top, each met5 strap that reaches the die edge is fed at both ends,
0.8 um inside the edge (x = 0.8 and 3,141.92 um). These are 69 VDD straps
from y = 34.56 to 1,884.16 um and 69 VSS straps from y = 20.96 to 1,870.56
um, each net every 27.2 um and the two nets 13.6 um apart, which gives 138
points per net. The VDD strap at y = 15.30 um in the south strip stops at the
core's edges (x = 20.24 and 3,122.48 um) and is not fed. It joins the rest of
VDD through met4. No met4 strap of the top reaches the north edge (they end
at y = 1,885.20 um, 10.64 um short of it), so none is fed there.

In the partition, the points are the top's vias on the partition's met4 pins,
in the partition's own coordinates. All four partitions are placed N at y =
32.64 um (``u_sg0`` at x = 20.24 um, then every 780.62 um), and the generator
checks that every via lands on a pin of its net and that the four have the
same vias. The 13 VDD pins are fed where 24 VDD straps cross them and the 14
VSS pins where 25 VSS straps do, which gives 312 and 350 points. The lowest
VDD strap (y = 1.92 um in the partition) passes below the pins and has no via.

The generator was seen to fail on a database with ``u_sg1`` moved 10 um east,
whose vias then miss its pins, and on a master name that no instance has. The
check target was seen to fail on a feed list with one point altered and on a
missing database.

Results
-------

Each figure is the worst drop of the rail at the typical corner (1.80 V), with
each SRAM at 4 mW over its Liberty power. The partition's figures come from::

    signoff run signoff/strip_group.toml --only power,ir --out build/so_ir_sg -j 2

For the top, the run of ``--only power,ir`` counts a partition at the power of
its own sign-off run only when that run lies under build/signoff, as it does
in a whole sign-off. No such run was there, so the committed configuration
counted the partitions at their Liberty power, which is nil, and gave 82.27 mW
instead of 179.95 mW. The top was therefore also run from a copy of its
configuration that adds ``power.macro_mw.strip_group = 24.42``, the
partition's own figure, and gave the 179.95 mW of the whole sign-off. Those
are the figures that count against the share.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 30 10 20 20 12

   * - Level and load
     - Rail
     - Fed over the pins
     - Fed at the edge points
     - Share
   * - top, partitions at 24.42 mW (179.95 mW)
     - VDD
     - 0.041%, 0.733 mV
     - 0.547%, 9.85 mV
     - 2%
   * - top, partitions at 24.42 mW (179.95 mW)
     - VSS
     - 0.040%, 0.726 mV
     - 0.472%, 8.49 mV
     - 2%
   * - top, committed configuration (82.27 mW)
     - VDD
     - 0.041%, 0.733 mV
     - 0.278%, 5.01 mV
     - 2%
   * - top, committed configuration (82.27 mW)
     - VSS
     - 0.040%, 0.726 mV
     - 0.258%, 4.65 mV
     - 2%
   * - partition (24.42 mW)
     - VDD
     - 0.0144%, 0.259 mV
     - 0.0150%, 0.270 mV
     - 1%
   * - partition (24.42 mW)
     - VSS
     - 0.0132%, 0.238 mV
     - 0.0136%, 0.245 mV
     - 1%

Both levels together lose at most 0.562% (VDD) of the 3% that the
requirements allow, so the grid was left as it is. The loaded top run
printed::

    PASS  ir           2 of 2 items passed, 210 s
            note: static, with ideal supplies: VDD at the 138 points of power.sources; VSS at the 138 points of power.sources
    figures: power_mw=179.95

and its report.json gives the worst item as::

    drop/VDD 0.54739 % (at most 2), 9.85 mV at u_sg2 (1959.6, 369.92)

Drop map
--------

The top's drop grows towards the die's middle column, which lies 1,571 um
from either edge, and is largest in the partition band, whose four partitions
draw 97.7 mW of the 180 mW through the 24 VDD and 25 VSS straps that feed
them.
Each net takes 100.0 mA, half from each edge. The largest current at one feed
point is 3.0 mA (VDD, y = 360.96 um) and 4.2 mA (VSS, y = 374.56 um), on the
straps over the partitions' middle.

.. list-table:: Worst places of the top, fed at the edge points, partitions loaded
   :header-rows: 1
   :widths: 22 40 19 19

   * - Band
     - Place
     - VDD (mV)
     - VSS (mV)
   * - partitions
     - ``u_sg2`` and ``u_sg1``, the two inner partitions
     - 9.85, 9.79
     - 8.49, 8.46
   * - partitions
     - fill and tap cells in the channel between ``u_sg1`` and ``u_sg2``
       (x = 1,565 to 1,579 um)
     - 9.61
     - 8.34
   * - south strip
     - fill cells at the die's middle (1,564, 30) um
     - 7.77
     - 6.54
   * - south channel
     - fill cells at the die's middle (1,565, 707) um
     - 6.26
     - 7.03
   * - set A row
     - ``u_bank_a1`` and ``u_bank_a2``, the inner SRAMs
     - 5.78
     - 5.11
   * - middle band
     - fill cells at (1,585, 1,210) um
     - 4.79
     - 4.52
   * - set B row
     - ``u_bank_b2``
     - 4.46
     - 4.71
   * - north strip
     - fill cells at (1,565, 1,825) um
     - 3.45
     - 3.65

Fed over its pins, the top's worst places were the inner SRAMs (``u_bank_a1``
for VDD, ``u_bank_b1`` for VSS). In the partition the worst places are the
same clock buffers in both runs, ``clkbuf_5_21__f_clk`` at (690, 340) um for
VDD and ``clkbuf_5_20__f_clk`` at (648.6, 320.96) um for VSS. The crossings
lie every 27.2 um along each pin, so feeding at them instead of over the whole
pin adds only 0.011 mV.

Not checked
-----------

- The whole sign-off was not run. In it the top takes the partitions' power
  from the partition's own run, which the loaded rows above stand in for.
- Only the static drop at the typical corner was analysed, with activity from
  a simulation without cell delays. Dynamic drop and the slow corner were not.
- Current density is not judged. The feed currents above are given for the
  chip's ring.
- The drop in the chip's own ring is outside the core's 3% and is not part of
  these figures.
- The feed lists follow the routed top. After a change to the partition's pins
  or to either grid, you must reroute the top and run ``make power-sources``.
  ``make check-power-sources`` compares the lists with the top's database as
  it stands.
