.. ===========================================================================
.. closure_rtl.rst : RTL changes after the routed base
.. ===========================================================================

========================================
Run record: RTL changes after the base
========================================

1 Reasons from the routed base
==============================

The full sign-off run of the routed base of run ``base-r53`` (``runs/signoff.csv``) and the
project's own reports on it gave the following, which the two RTL changes
below answer.

+--------------------------------------+----------------------------------+-------------------------------+
| Figure on ``base-r53``               | Report                           | Change                        |
+======================================+==================================+===============================+
| Slew up to 5.0 ns at ss on lane 1's  | ``signoff run``, electrical      | Far read port registers       |
| port-1 nets, which run from the      | check                            | (section 2)                   |
| north faces of template A and        |                                  |                               |
| oscillator table A around the macros |                                  |                               |
| into the band                        |                                  |                               |
+--------------------------------------+----------------------------------+-------------------------------+
| Idle standard-cell power 18.7% of    | ``make idle-power``              | Coarse gate ahead of the      |
| full load (at most 15%), 4.81 mW of  |                                  | per-target gates (section 3)  |
| it in the tree above the clock gates |                                  |                               |
+--------------------------------------+----------------------------------+-------------------------------+
| Insertion delay up to 7.27 ns at ss, | ``make clock-report``            | Coarse gate (section 3)       |
| the latest in the target state       |                                  |                               |
+--------------------------------------+----------------------------------+-------------------------------+

2 Far read port of the lane pair
================================

Lane 1 reads port 1 of template A and oscillator table A. Its read address
and select now leave registers that the layout places by those macros'
port-1 pins, on the ungated core clock, and its read data passes the
wrapper's capture flop and then a transport register on the lane's gated
clock. Lane 1 therefore addresses the macros two cycles ahead of the other
lanes (``FAR_PORT``, ``LEAD`` = 2 in ``emitter_lane``) and its stage chain
is two cycles longer, so that its output reaches the mixer in the same
cycle as the others' and the echo latency stays at one value.

A head granted at its last eligible cycle is launched in the cycle in
which lane 1 must start. Lane 1 therefore also starts straight from the
launch bus in the launch cycle, with the phase taken from the bus. The
other way, moving the merge's window and expiry two cycles earlier for
every lane, would change the window and expiry of the specification.
Lane 1 reports busy for two cycles after its last read, so that every lane
is free again in the same cycle after its echo.

Lane 1's start compare reads the low four bits of the due time: a launch
comes 3 to 13 samples ahead of the due time, inside the window of 16.

+--------------------------------------+-------------+-------------+
| Synthesis (Yosys, ss mapping, flat)  | Cells       | Area (um2)  |
+======================================+=============+=============+
| Before                               | 36,890      | 365,488     |
+--------------------------------------+-------------+-------------+
| After both changes                   | 36,994      | 365,851     |
+--------------------------------------+-------------+-------------+

Lane 1 adds 79 flops and drops 28 bits of its due-time compare. The flow's
own synthesis figures are in the run record *Closure of the routed base*.

3 Coarse gate in the target state
=================================

The 64 per-target frequency and phase gates take their clock from one
coarse gate (``u_coarse_gate``), enabled by a target-state write. Between
writes none of their clock pins toggles. The coarse gate's output rests
low while it is closed, so each per-target gate's latch stays open and
follows its enable, and the per-target clocks pulse in exactly the cycles
they did before, since every per-target enable contains the write.

4 Bench
=======

``signoff run signoff/echo_synth.toml --only lock,design,bench,coverage``
and ``--only mutants`` on the changed RTL: every bench run passes, echo
latency 10 in every run, largest walk 77 cycles, start spacing 0; line
coverage 99.7%, branch coverage 98.1%; mutants 28 of 30 and 20 of 20, the
survivors 4 and 22 as before. A directed run outside the bench granted
lane 1 a head at its last eligible cycle (due 1504, granted at 1498) and
played it at latency 10; the bench case for it is listed in the design
review table under C4.
