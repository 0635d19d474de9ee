=====================================================================
Status crossing under the core reset, the ring assertion and ring_clk
=====================================================================

Release 1.6 mends two faults of release 1.5's RTL, in both levels, and one
check that was weaker than the requirements: the held status word changed
under a core reset while the ring side could copy it, the ring node's
assertion on the held configuration word stopped a simulation in scan shift,
and flat timing held ``ring_clk`` to the insertion cap only. Both levels were
then laid out again by the flow, the ECO applied again to the rebuilt top.
This record gives the faults, their tests before and after, the work runs
that decided the layout with their failing figures, and the before-and-after
table against release 1.5. The figures come from the work tree at the
commits named and from the sign-off runs with ``--record`` (the runs that
wrote runs/signoff.csv); record 27 gives the release run from a clean clone.

The held status word
--------------------

The core side's held word took its gate enable from ``idle = ~status_request
& ~acknowledge_sync``, two flops that ``rst_n`` clears asynchronously. A core
reset that falls after the ring side has synchronised the request and before
its copy edge opens the gate, so the held word loads the reset counters while
the ring side copies it. The clocks are asynchronous, so on silicon the copy
can take a mix of the old counts and 0, and it stays in the copy for the
whole reset. The same structure was in ``sg_status_sync`` and in
``cc_status_hold`` (and the ECO's 48-bit top word).

Idle now takes the request from ``request_low``, a flop that holds
``~request_next`` and that the core reset clears. In normal operation the
enable is the same function as before of two flop outputs, so the round trip
keeps its length. Under the reset the gate closes instead of opening, the
held word keeps its counts, and the first transfer after the release starts
one ``clk`` edge later. No path from ``rst_n`` reaches a gate enable; the
partition's ``rst_n`` budget leaves no room for one (SG-2). Each level gains
one scan flop.

``make status_hold`` (``tests/status_hold_tb.sv``) drives both crossings
behind the top's reset synchroniser and asserts ``rst_n`` at 400 offsets
1.3 ns apart, over more than a round trip::

    rtl/:        status_hold_tb: PASS, 400 trials in each pair
    ECO copy:    status_hold_tb: PASS, 400 trials in each pair
    fault copy:  status_hold_tb: FAIL, partition: held word check failed 74 times,
                 partition: copy check failed 145 times, top: held word check failed 74 times,
                 top: copy check failed 145 times

On the faulty copy (release 1.5's enable, ``tests/cases/status_hold_fault.patch``)
every one of the 67 trials in the critical phase changes the held word between
the synchronised request and the copy edge, for example 0x0009000a to 0 at
30,866.9 ns, 13.2 ns after ``request_sync`` rose and 36.8 ns before the copy.
The same bench passes at 12.121 ns. Through the ports, the functional bench's
``reset_both`` run now asserts ``rst_n`` alone at eight phases of a status
round trip with every field non-zero and reads while ``rst_n`` is low and at
edges 1 to 3; on release 1.5's RTL two of the eight phases read 0 in every
field (``BENCH FAIL 2 failures``), on the mended RTL all eight keep the
counts. Its read that expects 0 moved from edge 6 to edge 7, where the
one-edge later first transfer puts the interface's bound at 75 MHz.

Zero-delay simulation cannot show a copy that takes a changing word, and the
mend leaves two narrow races that only timing could show: a reset that falls
within the reset tree's skew of a ``clk`` edge while the gate is about to open
(the idle phase) or while ``acknowledge_sync`` and ``request_low`` both fall,
can pass a runt clock pulse to the held word. In each of these phases no copy
is pending, and the next transfer loads the word again before it raises the
request.

The ring node's assertion in scan shift
---------------------------------------

``sg_ring_node``'s assertion that ``config_hold`` holds while
``config_request`` is up was disabled only by the reset. With ``scan_en`` 1
the hold gate is open and the held word follows the shift register, so an
update in shift stopped the simulation. It is now disabled by ``scan_en`` as
well. The other design assertions watch ungated control state, or registers
whose gates load what they already hold, so ``scan_en`` cannot make them
fire. The ``shift_mode`` run now gives, with ``scan_en`` 1, four ring updates
each followed by ten shifts of a changing ``ring_sdi``, then both resets, a
new configuration and a short view. On release 1.5's RTL it fails on the
assertion three ring cycles after the first update (from 229,403 ns, in
``u_sg0`` to ``u_sg3``); on the mended RTL it passes.

ring_clk and the skew cap
-------------------------

Flat timing held only ``clk`` to the 0.7 ns skew cap. It now holds the rising
edge of ``ring_clk`` at every register of both levels too, at ss and ff in
both modes, and fails when a latency line of either clock cannot be read.
``make flat_fault`` sets the clock wire of one top ``ring_clk`` register
1 ns late and must see it fail::

    flat timing fault: u_ring_node.shift_register[0]$_DFFE_PP0P_/CLK clock wire from clkbuf_leaf_8_ring_clk/X 1 ns late
    flat timing: func FAIL: hold -0.754 ns, ring_clk spread 1.171 ns over 0.7 at ss, ring_clk spread 1.042 ns over 0.7 at ff
    flat timing: fails on the late ring_clk register, as it must

Release 1.5's layout, rebuilt from commit f78a9c9 on this machine, gives
``ring_clk`` 3.561 to 3.792 ns at ss (0.231 ns) and 1.314 to 1.400 ns at ff
(0.086 ns); release 1.6's gives 3.698 to 3.846 ns (0.148 ns) and 1.343 to
1.434 ns (0.091 ns).

Partition
---------

With one more flop the partition places differently. On that placement the
tree builder stopped (CTS-0900, the clk tree does not reach its root) with
its list of ``clkinv_8`` and ``clkinv_16``. Trees built on the placed
database of commit 567bb5b, each judged by the clock leaves report at ss:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tree builder's cells and options
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
   * - ``clkinv_8``, ``clkinv_16`` (release 1.5's)
     - CTS-0900
     -
     -
   * - with ``clkinv_4``, ``clkbuf_8`` clusters (kept)
     - 2.100
     - 2.500
     - 0.401
   * - with ``clkinv_4``, ``clkbuf_16`` clusters
     - 1.894
     - 2.294
     - 0.400
   * - with ``clkinv_4`` and ``-max_skew`` 0.2 or 0.3 ns
     - 2.100
     - 2.500
     - 0.401
   * - with ``clkinv_4`` and ``repair_clock_tree`` (no change made)
     - 2.100
     - 2.500
     - 0.401
   * - with ``clkinv_4`` on release 1.5's placed database
     - 1.818
     - 2.197
     - 0.380

The later tree comes from the placement, not from ``clkinv_4``. The
``clkbuf_16`` clusters take some 1,700 um2 more, against 0.4 points of room
in the utilisation window, so the list gains ``clkinv_4`` only. The stage's
limits came from release 1.3's flat room (2.675 and 0.396 ns at ss), which
this tree missed by 5 ps of spread; they now come from release 1.5's by the
same rule (2.899 and 0.560 ns at ss, 1.496 and 0.353 ns at ff), and flat
timing holds the caps themselves. The partition then routed at once: 262
rows, 49.75% after repair.

Top and ECO
-----------

.. list-table:: Work runs of the top and the ECO, each on the work tree
   :header-rows: 1
   :widths: 8 30 31 31

   * - Commit
     - Run
     - Failing figure
     - Cause and fix
   * - 567bb5b
     - the ECO on the rebuilt top
     - ``eco place: the chains have room for 113 new flops, the ECO has 114``
     - the top's new ``request_low`` flop joined chain 5 (767 flops); the
       ECO fills chain 5 to 793
   * - 567bb5b
     - the ECO's top, ``--only slack,electrical``
     - slew at ``u_bank_a3``'s ``addr1[5]`` 0.5119 ns (0.5 ns), both modes
     - a 721 um start net from a ``buf_16``, which the ECO's session read at
       0.499 ns; the session now holds 0.48 ns, releases that net and
       buffers it
   * - 567bb5b
     - ``make budgets-75mhz``, ``-82mhz``
     - ``rst_n`` setup -0.217 ns and -0.617 ns at ``u_sg0/rst_n`` (8.617 ns
       used of 8.4 and 8.0); the base top already broke the flow's 8.0 ns
       bound (8.356 ns, slack -0.420 ns)
     - repair buffered the reset to the top's 2,300 flops in a chain, with
       the partitions' pins on it, and ``u_sg0``'s came after 30 stages
       (release 1.5: 4.961 ns); the partitions' pins get a branch buffer of
       their own
   * - before f804db9
     - branch buffer made before global placement
     - the pin at 5.904 ns, but the ECO on that placement ended at
       -0.913 ns (``u_saturation_count.saturated_total``) with 700 routing
       violations after four calls, not converging; stopped
     - the branch is made after global placement by database edits, so the
       placement stays the netlist's: 5.066 ns, the ECO at +0.385 ns
       (82.5 MHz session) with no violation (f804db9; the buffer's name
       clashed with its net's in sign-off's readers, 63a3451)
   * - before f804db9
     - the ECO's routing stage also upsizing or isolating clock drivers
       loaded by its leaf buffers
     - flat insertion 6.006 ns (6.0 ns) and spread 1.029 ns, at
       ``u_saturation_count.release_delay[1]``
     - the clkbuf_4 parent could not grow in place, so three leaf buffers
       went behind a ``buf_2``; not kept

The ECO's leaf buffers load the ``clkbuf_4`` parent of one of
``u_bank_a0``'s request address leaves (0.052 to 0.095 pF, slew 0.257 to
0.444 ns), which makes that leaf the latest ``clk`` arrival (5.351 ns before
the ECO, 5.611 ns after) and takes the flat spread from 0.415 ns on the
rebuilt top to 0.633 ns. The ECO added 814 cells, removed 7 (the two of
release 1.5's list and ``ring_sdi``'s port buffer with the four repair
buffers behind it, which fed only the removed select) and resized 3 in
place.

Before and after
----------------

Release 1.5's figures are those of its release (records 24 and 25);
release 1.6's come from the record runs of record 27 (sign-off), from
``make flat-timing-GRADE``, ``make budgets-GRADE`` and the flow's reports on
the layouts of commit 63a3451.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Partition power, 75 / 82.5 MHz
     - 12.99 / 14.15 mW
     - 12.75 / 13.88 mW
   * - Core power, 75 / 82.5 MHz
     - 135.65 / 145.34 mW
     - 135.02 / 144.65 mW
   * - Partition setup, 75 / 82.5 MHz; hold
     - +0.491 / +0.064 ns; +0.102 ns
     - +0.560 / +0.124 ns; +0.106 ns
   * - Top setup, 75 / 82.5 MHz; hold
     - +1.606 / +0.394 ns; +0.125 ns
     - +1.670 / +0.458 ns; +0.102 ns
   * - Flat setup, 75 / 82.5 MHz; hold
     - +1.448 / +0.236 ns; +0.105 ns
     - +1.576 / +0.364 ns; +0.081 ns
   * - Flat ``clk`` insertion and spread at ss
     - 5.349 ns, 0.483 ns
     - 5.611 ns, 0.633 ns
   * - Flat ``ring_clk`` spread at ss and ff
     - 0.231 ns, 0.086 ns (not held)
     - 0.148 ns, 0.091 ns
   * - Partition clk leaves after the tree at ss
     - 1.976 to 2.348 ns (0.373 ns)
     - 2.100 to 2.500 ns (0.401 ns)
   * - Partition utilisation, placed and after repair
     - 47.3%, 49.90%
     - 47.2%, 49.75%
   * - Least partition budget margin
     - +0.053 ns (hold, ``disc_hit``)
     - +0.055 ns (hold, ``disc_hit``)
   * - Core reset at ``u_sg0/rst_n`` (flow bound 8.0 ns)
     - 4.961 ns
     - 5.066 ns
   * - ECO cells added, removed, resized, moved
     - 743, 2, 7, 0
     - 814, 7, 3, 0
   * - Scan chains: partition ``clk``; top 4 to 7
     - 5,357; 818, 792, 770, 101
     - 5,358; 818, 793, 770, 101

What was not run or checked
---------------------------

- The status hold bench and the bench cases run at zero delay; no timed
  gate-level simulation of a reset against a transfer was made.
- The two races named above under the mend were found by reasoning, not by
  a run.
- CI ran on commit 6b6dcff beside the record runs, not alone and not on the
  later commits (record 27).
