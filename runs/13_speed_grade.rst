=======================================
Speed grade at 82.5 MHz, one layout
=======================================

The layout of release 1.0 was rebuilt with ``clk`` at 12.121 ns in ``func``
and the partition budgets of the faster grade (event port and boundary
outputs 9.7 ns, reset 8.0 ns). Every run below is of the full flow, ``make
layout-strip_group layout-count_core``, with the tools on four threads, and
each decided the next change. Setup is at ss and hold at ff, from the levels'
final reports unless stated. SRAM path figures rest on the typical-only
macro view and are estimates.

Partition
---------

The partition closed at 12.121 ns in its release 1.0 outline at the first run
(commit 14d2d72): setup +0.171 ns on the flow constraints, hold +0.131 ns,
utilisation 50.2% after the grade's repair (249,472 um2 of cells in the
497,322 um2 core, against the requirements' 50%), no router or antenna
violation. Its sign-off later gave +0.190 ns at 82.5 MHz and +0.861 ns at
75 MHz. Its LEF equals release 1.0's.

Top without regions (run 13)
----------------------------

With only the period changed, the top's final report kept +0.218 ns. The worst
paths were the bank write loop, ``update_address`` through the forwarding
compare, select and increment to ``din0``::

    0.218  SRAM pin   u_bank_a2.update_address[1]$_DFF_P_/Q -> u_bank_a2.u_sram.u_macro/din0[31]
    0.240  SRAM pin   u_bank_a0.update_address[3]$_DFF_P_/Q -> u_bank_a0.u_sram.u_macro/din0[9]

These cells were spread over the spine, the south channel and the middle band,
as release 1.0's worst-path record showed. The repair met the period, but
with little margin on a typical-only view.

Update-stage regions (run 14)
-----------------------------

The floorplan script now gives each bank a region for its update stage only,
found from the macro's write-port pins, as the plan's SG-4 fix says. The first
run with regions failed on a path that the constraints had not meant::

    -0.576  SRAM pin   u_bank_a3.u_sram.u_macro/dout1[6] -> ANTENNA_4/DIODE

An antenna diode on a ``dout1`` wire ended a path of the half-cycle bound,
which had no ``-to``, so the diode's pin was an endpoint with no capture
clock. The bound now ends at the register data pins (commit 14d2d72). The
rebuilt netlist then stopped the scan stage: the scan mode tree found no
waypoint from under A0 to a load just above it, since the column's west
corners lie outside the core. A waypoint may now be farther from the target
if it sees the target round the macros (commit 6de59c6).

At placement, before routing, the top's worst setup slack after repair was
+0.523 ns with the regions against +0.452 ns without them, so the run went on
to routing. The placed picture of run 16 (``make image-count_core``) shows
each update stage as a strip of cells under set A and over set B, below or
above the western part of its macro, where the write pins lie. With both fixes the worst ``din0`` path
rose from +0.218 to +0.827 ns. The
worst path of the top became ``update_increment`` into the view control's
in-flight count, +0.131 ns, because the update registers now stand beside
the write ports. Flat timing gave +0.218 ns setup and +0.139 ns hold.

Pins kept from release 1.0 (run 15)
-----------------------------------

The new LEF check (``make lef_check``) failed the top: 54 ports that release
1.0 had left to the pin placer (the readout port, ``view_trig``, ring and test
ports) had moved along their edges, because the placer follows the netlist.
The pin stage now puts those ports at their release 1.0 positions, from a
table written from that release's LEF (commit 6246b87). Both LEFs then equal
release 1.0's. The top kept +0.249 ns, hold +0.071 ns.

Event count (run 16)
--------------------

``make budgets-82mhz`` failed on this layout, though flat timing passed::

    evt_valid/evt_data   u_sg0/evt_valid   output clk   setup    9.700    9.765   -0.065

The top used 9.765 ns of the partition's 9.7 ns event-port budget. The flat
path runs from the port through the transfer popcount and a ripple of five
full adders (4.9 ns at ss) into ``u_view_control.in_flight``. This is the
case of SG-1, so the RTL was changed as the plan's first remedy says, without
a new stage: the registered count less the bank writes is formed first with
each sum the transfers can add, and the transfer count only selects one
(commit 18b3519). The locked testbench of release 1.0 passed on it at
12.121 ns, all eleven runs (``signoff run signoff/count_core_82mhz.toml
--only design,bench``).

.. list-table:: Before and after, 82.5 MHz
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 13
     - Run 15
     - Run 16
   * - Top setup, final report (ns)
     - +0.218
     - +0.249
     - +0.568
   * - Top hold, final report (ns)
     - +0.123
     - +0.071
     - +0.099
   * - Worst ``din0`` path (ns, estimate)
     - +0.218
     - not listed
     - +0.761
   * - Flat func setup, hold (ns)
     - not run
     - +0.249, +0.086
     - +0.422, +0.103
   * - Event port used of 9.7 ns at ``u_sg0`` (ns)
     - not run
     - 9.765
     - 6.155
   * - ``make lef_check``
     - not run
     - PASS
     - PASS

Sign-off of run 16
------------------

Each configuration ran whole with ``--record`` in the work tree, one at a
time, on the layout of commit 18b3519::

    SIGNOFF PASS strip_group_82mhz: 28 passed
    SIGNOFF PASS strip_group: 28 passed
    SIGNOFF PASS count_core_82mhz: 30 passed
    SIGNOFF PASS count_core: 30 passed

.. list-table:: Sign-off figures of the 82.5 MHz layout
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 75 MHz
     - 82.5 MHz
     - Release 1.0
   * - Partition setup, hold (ns)
     - +0.861, +0.125
     - +0.190, +0.125
     - +0.879, +0.107
   * - Top setup, hold (ns)
     - +1.860, +0.113
     - +0.648, +0.113
     - +0.441, +0.105
   * - Flat func setup, hold (ns)
     - +1.634, +0.103
     - +0.422, +0.103
     - +0.267, +0.117
   * - Clock insertion, spread at ss (ns)
     - 5.493, 0.370
     - 5.493, 0.370
     - 4.949, 0.316
   * - Static IR drop, top and partition
     - 0.551%, 0.015%
     - 0.604%, 0.016%
     - 0.550%, 0.030%
   * - Power, top with partitions and SRAMs, partition (mW)
     - 180.9, 24.6
     - 195.4, 27.0
     - not listed, 24.5
   * - Mutants caught, top (all, control)
     - 30 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 30 of 30, 17 of 20

The clock insertion grew by 0.5 ns against release 1.0, because the update
stages now hang in the south channel and the north strip, farther from the
trunk, and the tree balanced the whole top to them. It stays within the
6.0 ns cap. The one new mutant survivor at the top, at 82.5 MHz only, comes
from the changed draw, and the specification's verification section gives its
case.

The own checks passed on the same layout: ``make lef_check``,
``check-count_core`` (every update stage inside its region),
``check-power-sources``, scan shift of both levels, ``xcheck``, equivalence of
the routed partition, and flat timing, budgets and the port model at both
grades. The worst-path excerpts (runs/worst_paths_LEVEL_GRADE.txt) count the
crossings that one ``clk`` period bounds: at 12.121 ns, 36 ``ring_clk``
endpoints from ``clk`` in the partition (worst +2.276 ns) and 37 at the top
(worst +6.358 ns). Release 1.0's 47 top endpoints short of a 10% faster
clock are now none at 75 MHz.

``make signoff`` was seen to fail once: with ``SIGNOFF_FLAGS=--no-such-flag``
every sign-off step failed with no verdict line, every other step passed, and
it printed ``signoff: FAIL, 4 of 20 steps did not pass`` and exited non-zero.

Not checked
-----------

- Dynamic IR drop, current density and metal density.
- The ECO test configuration, which keeps the 75 MHz limits, was not run.
- The earlier compare of SG-4 (``access_address`` against the forwarding
  entries as they will be) was not needed and not built.
