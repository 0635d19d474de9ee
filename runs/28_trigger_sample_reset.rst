==========================================
The first view_trig sample under the reset
==========================================

Release 1.7 adds a bench case for one fault of ``cc_view_control`` that
release 1.6's bench did not catch, and changes no RTL. This record gives the
fault, the runs of the old and the new bench on it, and the check that now
shows it. The runs were made on this machine in the work tree, with the
simulator of ``tools/README.rst`` (poppy, zero delay, the kit's cell models
for the clock gates and the SRAM's model), at the commit that adds the case.

The fault
---------

``cc_view_control`` registers ``view_trig`` into ``trigger_sample`` (q1 of
the specification's view swap section) and that into ``trigger_previous``
(q2); a trigger is q1 = 1 with q2 = 0, and the core reset clears both. The
fault leaves the reset branch of q1 empty (``trigger_sample <= 1'b0;``
becomes ``;``), so q1 keeps its value while ``rst_n`` is low and q2 is 0.
A level that q1 sampled before ``rst_n`` fell is then a trigger at the
first edge at which the core acts after the release (edge 3, r), whatever
``view_trig`` is by then. The trigger falls in the clear, is held, and at
the clear's end the core flips the view and reads out set A, which no
trigger asked for: ``rd_valid`` rises with 1,536 words of an empty view and
the view counter counts one flip more. Where the level is still high at
edge 3 the fault and the RTL agree: both count one trigger.

The fault is ``tests/cases/eco_fault_trigger_sample_reset.patch``.

Release 1.6's bench on the fault
--------------------------------

Release 1.6's ``rtl/`` and ``tb/`` with the ECO patch applied and then the
fault, each of the twelve runs of ``tb/runs.txt`` once, two threads each::

    workload 26 s, throughput 8 s, latency 5 s, merge 6 s, queue 5 s,
    trigger 6 s, saturation 15 s, reset_core 14 s, reset_both 28 s,
    channels 5 s, shift_mode 5 s, twelfth run 52 s: BENCH PASS in all twelve

Release 1.6's ``reset_core`` run also passes on ``rtl/`` with the fault. Its
trigger cases at the release either pulse ``view_trig`` after the release or
raise the level in the falling edge of ``clk`` at which ``rst_n`` falls, so
q1 is 0 when the reset comes, with or without its reset.

The new case
------------

``reset_core`` gains ``trigger_across_reset``: ``view_trig`` rises so that
the ``clk`` edge before the fall of ``rst_n`` samples it, stays high through
16 edges of reset, and falls so that it is low from edge 1, 3 or 4 after the
release. The specification gives no trigger for 1 and 3 (the level is gone
by the first sample, edge 3) and one for 4. The three cases share the
readout count and its check with the existing ``trigger_at_release`` cases
(``readouts_after_reset``). The ECO patch's two bench hunks after the new
lines move by 41 lines and apply with no offset.

On the RTL of this commit (``rtl/``, no ECO patch), seed 8::

    [edge 6755]  view_trig pulsed at edge 1 after the release of rst_n: 0 readouts
    [edge 7224]  view_trig pulsed at edge 2 after the release of rst_n: 0 readouts
    [edge 9177]  view_trig pulsed at edge 3 after the release of rst_n: 1 readouts
    [edge 11130] view_trig held high at edge 3 after the release of rst_n: 1 readouts
    [edge 11600] view_trig high before rst_n falls and low from edge 1 after its release: 0 readouts
    [edge 12070] view_trig high before rst_n falls and low from edge 3 after its release: 0 readouts
    [edge 14024] view_trig high before rst_n falls and low from edge 4 after its release: 1 readouts
    BENCH PASS

On the same RTL with the fault::

    [153994000 ns, edge 11549] FAIL bench: rd_valid at edge 11549 with no readout due; its words are not compared
    [160261000 ns, edge 12019] FAIL bench: rd_valid at edge 12019 with no readout due; its words are not compared
    [edge 14024] view_trig high before rst_n falls and low from edge 4 after its release: 1 readouts
    BENCH FAIL 2 failures, first: bench: rd_valid at edge 11549 with no readout due; its words are not compared

The readout that the fault starts is not counted as a readout by the case's
own check, which counts compared readouts; the monitor fails it because the
model has no readout due. The ECO's copy below runs the same cases 60 edges
later.

``make eco_fault``
------------------

``make eco_fault`` takes a third fault, ``trigger_sample_reset``: the bench
run ``reset_core`` on the ECO's copy must pass, and on the copy with the
fault must fail with a line ``FAIL bench: rd_valid at edge N with no readout
due``. Each fault now names its own failure line (the two saturated-field
faults keep ``saturated field:``). At this commit::

    eco_fault: trigger_sample_reset: .../unfaulted: simulator exit 0 after 7 s, last line: BENCH PASS
    eco_fault: trigger_sample_reset: .../faulty: simulator exit 0 after 8 s, last line: BENCH FAIL 2 failures,
        first: bench: rd_valid at edge 11609 with no readout due; its words are not compared
    eco_fault: trigger_sample_reset: the bench fails on the faulty copy, as it must
    eco_fault: PASS (141 s)

The check itself fails where it must: with the fault's failure line set to
``saturated field:`` on the command line it stops with "the bench failed on
the faulty copy, but with no line 'FAIL saturated field:'", and with no line
named it stops with "no failure line named for this fault".

``make bench_period-82mhz`` (``trigger``, ``reset_core``, ``reset_both`` and
the twelfth run at 12.121 ns) passed at this commit.

The layout
----------

The RTL, constraints and flow are release 1.6's. On this machine, which
started with an empty build folder, ``make layout-strip_group``, ``make
layout-count_core``, ``make layout-count_core_eco``, ``make handoff`` and
``make flat-timing`` rebuilt both levels and the ECO; flat timing gave the
SRAM clock pins' falling edge 4.907 to 5.160 ns (ss) and 1.828 to 1.931 ns
(ff) after the edge in ``shift``, as in release 1.6. Record 29 gives CI and
the release run.
