=====================================
Area of the gated partition by class
=====================================

Release 1.3 fills 54.3% of the partition's 497,322 um2 core after repair,
against 50.1% for release 1.2 in the same outline. This record splits both
releases' cell area into classes at synthesis, at placement and after repair,
so that the growth can be assigned to synthesis, to the clock tree builder's
gate copies and to the rest of the flow.

The figures come from ``scripts/area_classes.tcl``, run with laypnr on the
partition's databases of two clean-clone release builds: release 1.2 at
commit 8bb83ac and release 1.3 at commit dd1fe47. The hashes in each build's
``*.inputs`` files match the RTL, flow scripts and constraints of the named
commit. The script was run as added with this record, on the work tree at
d0a3fdc.

Classes
-------

A cell's area is its LEF width times its height. Every instance of the
database falls into exactly one class, and the script stops with an error on
one that it cannot place. Names are compared with those of the build's own
``synth.v``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Class
     - Cells
   * - Flops
     - Sequential cells other than clock gates, every one from the netlist
       (scan flops from the floorplan on)
   * - Clock gates
     - ``sdlclkp`` cells named in the netlist, at their present size
   * - Gate copies
     - ``sdlclkp`` cells that the tree builder added as ``clone_N_`` and the
       gate's name, each traced back to its gate
   * - Tree inverters and buffers
     - Cells not in the netlist whose input is on a clock net, traced from
       ``clk`` and ``ring_clk`` through buffers, inverters and gates
   * - Port buffers
     - Cells named ``inputN`` or ``outputN`` whose input or output is on a
       port net
   * - Hold buffers
     - Cells named ``holdN`` by the hold repair
   * - Other repair
     - Every other cell not in the netlist (the placement's and the repair's
       buffers, resized and remapped cells)
   * - Logic from synthesis
     - Every other cell named in the netlist, at its present size
   * - Taps, fill and decap
     - ``tapvpwrvgnd_1``, and fill and decap cells (none before the final
       database)

"All instances" counts every class. "Cells" leaves out taps, fill and decap,
as sign-off's ``cell_area_um2`` does. The flow's ``report_design_area``
counts the taps and leaves out the fill.

Area by class
-------------

.. table:: Area by class after synthesis, release 1.2 (8bb83ac) and release 1.3 (dd1fe47)

   =============================  =========  =========  =========  =========  ===========  =========
   Class                          Cells 1.2    um2 1.2  Cells 1.3    um2 1.3  Cells diff.  um2 diff.
   =============================  =========  =========  =========  =========  ===========  =========
   Flops                              5,756  120,800.9      5,756  120,800.9            0        0.0
   Clock gates                            4       75.1        284    6,381.1         +280   +6,306.0
   Logic from synthesis              10,953   68,624.6     11,731   72,630.9         +778   +4,006.3
   All instances                     16,713  189,500.5     17,771  199,812.9       +1,058  +10,312.4
   Cells (without taps and fill)     16,713  189,500.5     17,771  199,812.9       +1,058  +10,312.4
   =============================  =========  =========  =========  =========  ===========  =========

.. table:: Area by class at placement, release 1.2 (8bb83ac) and release 1.3 (dd1fe47)

   =============================  =========  =========  =========  =========  ===========  =========
   Class                          Cells 1.2    um2 1.2  Cells 1.3    um2 1.3  Cells diff.  um2 diff.
   =============================  =========  =========  =========  =========  ===========  =========
   Flops                              5,756  157,044.4      5,756  156,974.3            0      -70.1
   Clock gates                            4       75.1        284    6,381.1         +280   +6,306.0
   Other repair                         964    5,570.3      1,101    5,738.0         +137     +167.7
   Logic from synthesis              10,804   68,446.9     11,672   72,778.6         +868   +4,331.7
   Taps                               6,642    8,310.5      6,642    8,310.5            0        0.0
   All instances                     24,170  239,447.1     25,455  250,182.4       +1,285  +10,735.3
   Cells (without taps and fill)     17,528  231,136.7     18,813  241,872.0       +1,285  +10,735.3
   =============================  =========  =========  =========  =========  ===========  =========

.. table:: Area by class after repair, release 1.2 (8bb83ac) and release 1.3 (dd1fe47)

   =============================  =========  =========  =========  =========  ===========  =========
   Class                          Cells 1.2    um2 1.2  Cells 1.3    um2 1.3  Cells diff.  um2 diff.
   =============================  =========  =========  =========  =========  ===========  =========
   Flops                              5,756  157,044.4      5,756  157,031.9            0      -12.5
   Clock gates                            4       87.6        284    5,995.8         +280   +5,908.2
   Gate copies                            0        0.0        528   11,678.7         +528  +11,678.7
   Tree inverters and buffers           555    6,625.1        200    4,479.3         -355   -2,145.8
   Port buffers                         552    2,242.2        552    2,172.1            0      -70.1
   Hold buffers                         187      730.7        213      862.1          +26     +131.4
   Other repair                         994    6,023.3      1,135    6,610.1         +141     +586.8
   Logic from synthesis              10,786   68,273.0     11,644   73,117.6         +858   +4,844.6
   Taps                               6,642    8,310.5      6,642    8,310.5            0        0.0
   All instances                     25,476  249,336.6     26,954  270,257.9       +1,478  +20,921.3
   Cells (without taps and fill)     18,834  241,026.2     20,312  261,947.5       +1,478  +20,921.3
   =============================  =========  =========  =========  =========  ===========  =========

Classes that are empty in both releases at a stage are left out. The flop
area grows by 36,243.5 um2 (release 1.2) and 36,173.4 um2 (release 1.3) from
synthesis to placement. The floorplan's swap of every flop for its scan twin
gives most of it (its log reports ``scan adds 36081 um2`` and ``scan adds
36068 um2``), and the placement's repair resizes some flops.

Where the growth is
-------------------

After repair, release 1.3 holds 20,921.3 um2 more cell area than release 1.2.
Synthesis gives 10,312.4 um2 of it: the 280 new gates (all ``sdlclkp_4``,
6,306.0 um2) and 4,006.3 um2 of logic. The logic figure is the net of the
enable logic that release 1.3 adds and the hold feedback of the enable flops
that the gates make unnecessary. The script does not separate the two. The
flops are the same 120,800.9 um2 in both netlists.

The other 10,608.9 um2 is added after synthesis. The tree builder's 528 gate
copies take 11,678.7 um2 of it, so all other cells added after synthesis
together come to 1,069.8 um2 less than in release 1.2. That total is not
spread evenly over the classes:

.. table:: Change after synthesis, release 1.3 against release 1.2 (repaired.odb less synth.v)

   ============================================  ==========
   Class                                         um2
   ============================================  ==========
   Gate copies                                   +11,678.7
   Tree inverters and buffers                     -2,145.8
   Clock gates, resized by the tree builder         -397.8
   Logic from synthesis, resized and removed        +838.3
   Other repair                                     +586.8
   Hold buffers                                     +131.4
   Port buffers                                      -70.1
   Flops, resized                                    -12.5
   All                                           +10,608.9
   ============================================  ==========

The copies drive their flops directly, in the place of the leaf inverters of
release 1.2's tree, so the tree's own cells shrink by 355 cells and
2,145.8 um2. Repair and sizing grow by 1,556.5 um2 (logic, other repair and
hold buffers). The clock network as a whole (gates, copies and tree) takes
22,153.8 um2 against 6,712.7 um2, which is 15,441.1 um2 of the growth. The
logic from synthesis gives 4,844.6 um2, the repair's own classes 648.1 um2
and the flops -12.5 um2.

Clock gates
-----------

The tree builder resized the original gates and made its copies in three
sizes (release 1.3 after repair)::

    gate cell                    original          um2   copies          um2
    sdlclkp_1                          14        262.8        8        150.1
    sdlclkp_2                         139       2782.7       73       1461.4
    sdlclkp_4                         131       2950.3      447      10067.2
    all                               284       5995.8      528      11678.7

The gate table of release 1.3 after repair is below. Flops are the flop clock
pins below a gate and all its copies, followed through any tree cells. Pins
and capacitance are the loads on the gate cells' own outputs, added over a
gate's cells and divided by its group's gates. Pin capacitance is Liberty's
at tt (tt_025C_1v80). Wire capacitance is ``estimate_parasitics -placement``
with the platform's layer values, less the pins. Max pins is the largest load
of one cell::

    group        gates copies  flops flops/gate pins/gate   pin fF/g  wire fF/g  max pins  others
    channel         96    390   3648      38.0      36.9       71.3       36.6        10       0
    queue entry     64     50    448       7.0       7.0       13.0       11.1         7       0
    queue slot      96      7    384       4.0       4.0        7.4        3.9         4       0
    queue state      8     35    232      29.0      29.0       74.1       35.9         7       0
    capture          8     35    288      36.0      36.0       91.9       36.1         8       0
    compton          8     11     96      12.0      12.0       22.3       10.3         7       0
    config           1      0    163     163.0       1.0        7.9        3.2         1       0
    status           1      0     32      32.0       1.0        7.9        0.6         1       0
    ring hold        1      0    163     163.0       1.0        7.9        1.2         1       0
    ring status      1      0     32      32.0       1.0        7.9        3.1         1       0
    all            284    528   5486      19.3      17.6       35.0       18.5        10       0

The flop counts of the six new groups equal those of ``make
gate_proof-strip_group`` in record 18. A few channel gate cells, gates and
copies alike, drive tree inverters of their own, so the channel's pins fall
below its flops. The four gates of release 1.0 keep their single cells and
each drives one tree cell (``clkbuf_16``, 7.9 fF). In release 1.2 the
configuration, status and ring status gates drive a ``clkinv_16`` (40.4 fF)
instead. At placement,
before the tree, every release 1.3 gate drives its flops directly, and the
channel gates carry 38.0 pins, 71.3 fF of pins and 52.3 fF of estimated wire
each. The wire estimate depends on the stage's placement, and the channel's
fell from 45.3 fF a gate in the clock tree database to 36.6 fF after repair.

Reconciliation with the reports
-------------------------------

Release 1.3's total after repair matches its repair report. Release 1.2's
249,472 um2, which record 18 gives as its cell area after repair, is the
final database's figure, after the repair at global routing. After repair
itself, release 1.2 holds 249,336.6 um2 (50.14% of the core), so the
after-repair growth is 20,921.3 um2, not the 20,786 um2 between the two
figures of record 18.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - release 1.2
     - release 1.3
   * - script, repaired.odb, all instances
     - 249,336.6 um2
     - 270,257.9 um2
   * - ``reports/repair_summary.rpt``
     - Design area 249337 um^2
     - Design area 270258 um^2
   * - script, final.odb, cells plus taps
     - 241,161.3 + 8,310.5 um2
     - 262,515.5 + 8,310.5 um2
   * - ``reports/final_func_summary.rpt``
     - Design area 249472 um^2
     - Design area 270826 um^2
   * - sign-off ``cell_area_um2`` (record 18)
     - 241,161 um2
     - 262,516 um2
   * - script, synthesis, all instances (record 18)
     - 189,500.5 um2 (189,500)
     - 199,812.9 um2 (199,813)

The class counts agree with the stage logs of both builds: 466 input and 86
output buffers (``RSZ-0027``, ``RSZ-0028``) and 187 and 213 hold buffers
(``RSZ-0032``). In both releases every tree cell carries the tree builder's
``clkbuf_`` name, and no logic cell from synthesis drives a clock net.

Commands
--------

``$SG`` is the partition's build folder (``build/strip_group``) of a clean
clone of the named commit. You run each from the top of the work tree, one
at a time::

    AREA_NETLIST=$SG/synth.v laypnr -no_init -no_splash -exit scripts/area_classes.tcl
    for stage in placed clock_tree repaired final; do
        AREA_DB=$SG/$stage.odb AREA_NETLIST=$SG/synth.v laypnr -no_init -no_splash -exit scripts/area_classes.tcl
    done

Each run takes a few seconds at most. Without ``AREA_NETLIST`` the script reads
``synth.v`` beside the database. It takes ``FLOW_HOME``, ``PDK_ROOT``,
``TECH_LEF``, ``CELL_LEF``, ``LIB_TYPICAL`` and ``SETRC`` where they are set.

The script was seen to fail (exit 1 with a FAIL line) on each of these
inputs: a missing database, a missing netlist, a gate cell renamed so that it
is neither in the netlist nor a copy, a copy renamed to a gate that does not
exist, a buffer renamed as a port buffer away from the ports, a buffer
renamed with the tree builder's prefix away from the clock nets, a netlist
with one instance line broken, a netlist with an added flop, and each
release's netlist against the other release's database.

Not checked
-----------

- The split of the synthesis logic into enable logic and the removed hold
  feedback was not measured.
- Wire capacitance is an estimate from the placement, not from extraction,
  and is given only where every cell is placed. The final database was
  measured with the same estimate.
- Pin capacitance is taken at tt only.
- Hold buffers are recognised by their name alone. Their count matches the
  repair log.
- The floorplan, global route and routed databases were not measured.
