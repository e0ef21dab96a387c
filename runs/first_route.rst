.. ===========================================================================
.. first_route.rst : first route of the block to GDS
.. ===========================================================================

==================================
Run record: first route to GDS
==================================

1 Global route
==============

The committed floorplan (``ubf`` as ``base``) was taken through the tree
into the flow's global-route stage. The route kept 474 overflow after 30
rounds (*Run record: floorplan rework for global routing*, section 7), and
the stage was set to keep it (``-allow_congestion``). Three further stops
of the stage followed, each from the same tree database:

+----------------+----------------------------------------------------------+
| Run            | What stopped it                                          |
+================+==========================================================+
| base-route-3   | The repair after global routing reroutes its changes     |
|                | incrementally; that route had not ended after 30 minutes |
+----------------+----------------------------------------------------------+
| base-route-4   | The incremental route after recover_power reads          |
|                | -allow_congestion anew and stopped on the kept overflow  |
|                | (GRT-0116)                                               |
+----------------+----------------------------------------------------------+
| base-route-5   | Antenna repair inserted 1,503 diodes and then rerouted   |
|                | them incrementally for over 15 minutes without an end    |
+----------------+----------------------------------------------------------+

The stage now skips its incremental repair and both antenna repairs, and a
wrapper in ``pre_global_route.tcl`` adds ``-allow_congestion`` to each of
its incremental routes. Every incremental route against the kept overflow
was slow, so any later repair of this database must first remove the
overflow or route its changes in detailed routing alone.

The stage's timing report, with parasitics from the global route, read a
worst setup slack of -9.41 ns (TNS -426.9 ns, 950 endpoints). The worst path
ends on a per-target clock gate's enable, whose net from
``u_target_state/_6493_`` (x 1234, y 495 um) to the gate (x 1335, y 267 um)
was routed around the congested mouth of the channel beside copy B of the
template, for 0.52 pF::

    1    0.52   14.60   11.13   22.21 ^ u_target_state/_6493_/Y (sky130_fd_sc_hd__nor2_1)

2 Detailed routing
==================

Detailed routing (``base-route-6``, 14 threads) started from that guide.
The violations fell by round as listed below and then held at 64, each round
taking about six minutes with two threads busy.

+-------+---------+---------+---------+---------+---------+------+------+------+------+------+------+
| Round | 0       | 1       | 2       | 3       | 4       | 5    | 6    | 7    | 8    | 9    | 10   |
+=======+=========+=========+=========+=========+=========+======+======+======+======+======+======+
| Viol. | 43,032  | 24,044  | 22,360  | 5,922   | 1,391   | 619  | 422  | 238  | 145  | 105  | 64   |
+-------+---------+---------+---------+---------+---------+------+------+------+------+------+------+

The 64 that remained are 63 minimum-area markers and one spacing marker, all
on met4 at the pin faces of the turned target table (x 432.71 um, its port
0, and x 35.42 um, its port 1)::

    Viol/Layer        met4
    Metal Spacing        1
    NS Metal            63

A turned SRAM's met4 pins run across the layer's preferred direction, and
the router's access stub beside each is below met4's minimum area. The run
was stopped in round 12, and the flow now ends detailed routing after ten
rounds (``DETAILED_ROUTE_END_ITERATION``). Routing the table's pins through
a via inside the pin (``VIA_IN_PIN_MIN_LAYER`` and ``VIA_IN_PIN_MAX_LAYER``)
or standing the table upright are the next changes to try.

3 Sign-off
==========

The full ``signoff run signoff/echo_synth.toml`` of the routed layout
(``make signoff-run``, 11 threads) gave the results below. Every failing
check stands in ``signoff/pending``.

+--------------+---------------------------------------------------------------+
| Check        | Result                                                        |
+==============+===============================================================+
| function     | Bench, coverage, mutants and gate simulation pass             |
+--------------+---------------------------------------------------------------+
| logic        | Equivalence, structure and crossings pass                     |
+--------------+---------------------------------------------------------------+
| placement,   | Pass                                                          |
| macros, grid |                                                               |
+--------------+---------------------------------------------------------------+
| routing      | 64 markers on met4 at the turned table's pins                 |
+--------------+---------------------------------------------------------------+
| antenna      | 590 nets over the rules, worst ratio 18,454                   |
+--------------+---------------------------------------------------------------+
| power, ir    | Pass; drop 0.40% on vccd1 and 0.41% on vssd1                  |
+--------------+---------------------------------------------------------------+
| slack        | Setup -11.41 ns at ss (429 endpoints), hold -0.41 ns at ss    |
|              | and -0.23 ns at ff on input ports                             |
+--------------+---------------------------------------------------------------+
| electrical   | 1,162 pins over the slew limit at ss, 157 over capacitance    |
+--------------+---------------------------------------------------------------+
| clocks       | Port-register skew 2.29 ns at ss, clock-pin slew 1,295 ps at  |
|              | tt                                                            |
+--------------+---------------------------------------------------------------+
| sdc,         | Pass                                                          |
| constrained, |                                                               |
| exceptions   |                                                               |
+--------------+---------------------------------------------------------------+
| lvs          | Pass, SRAMs as black boxes                                    |
+--------------+---------------------------------------------------------------+
| drc          | 126 m4.1 and 1 m4.2 markers at the turned table's met4 pins   |
+--------------+---------------------------------------------------------------+

A second full run with ``--record`` wrote ``runs/signoff.csv`` and ended
SIGNOFF FAIL: its pending list was read before the drc row was added, so
drc counted as a failure and routing, antenna, slack, clocks and
electrical as open. No full run has read the present list.

The project's own checks on the same layout (``make own-checks``): the
four-state simulation and the scan flush through all eight chains pass;
the clock report reads 3.67 to 7.78 ns at ss (mean 4.78 ns, the latest at
``u_queue_due/u_macro/clk1``); the idle-power ratio is 19.7% (7.75 of
39.43 mW, 5.08 mW of it clock); the routed utilization is 43.2% with 11
regions over 65%.

4 Not checked
=============

The final database was built as the flow variant ``drt`` from the same
tree database, with the committed settings (ten rounds), and copied into
``base``. No timing, slew or antenna repair was run after global routing,
so the sign-off figures of section 3 are those of the unrepaired route.
Routing the turned table's pins through vias inside them was not tried.
