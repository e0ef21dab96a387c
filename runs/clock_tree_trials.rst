.. ===========================================================================
.. clock_tree_trials.rst : clock tree builder settings tried
.. ===========================================================================

==================================
Run record: clock tree trials
==================================

1 Purpose
=========

The stock tree of ``rtl-cts-1`` put the core clock's insertion delay at
5.31 ns at ss against 3.5 ns. The builder's settings were tried on one
placed database each, outside the flow, with the SDC read after the tree
and parasitics estimated from placement (OCV derates included). The
latencies are from the core_clk port to every register clock pin, SRAM
clock pins counted.

2 Results
=========

On ``fp2`` (table between the queues, density 0.55):

+----------+-----------------------------------------------+-----------+-----------+-----------+--------+
| Trial    | Settings                                      | Min (ns)  | Mean (ns) | Max (ns)  | Delay  |
|          |                                               |           |           |           | bufs   |
+==========+===============================================+===========+===========+===========+========+
| default  | Stock clustering                              | 4.28      | 5.01      | 5.64      | 78     |
+----------+-----------------------------------------------+-----------+-----------+-----------+--------+
| B        | Buffer by the clock pin before the tree       | 3.84      | 4.75      | 7.89      | 177    |
+----------+-----------------------------------------------+-----------+-----------+-----------+--------+
| D        | Buffer by the clock pin after the tree        | 3.76      | 4.51      | 5.43      | 78     |
+----------+-----------------------------------------------+-----------+-----------+-----------+--------+
| E        | D, leaves of 30 within 80 um, gates and SRAM  | 3.19      | 4.16      | 5.60      | 77     |
|          | pins by eights within 250 um                  |           |           |           |        |
+----------+-----------------------------------------------+-----------+-----------+-----------+--------+
| F        | E without insertion-delay balancing           | 2.17      | 4.27      | 5.14      |        |
+----------+-----------------------------------------------+-----------+-----------+-----------+--------+
| G        | E with level balancing                        | 3.19      | 4.16      | 5.60      | 77     |
+----------+-----------------------------------------------+-----------+-----------+-----------+--------+
| H        | E with the SRAM clock pins left out           | 3.48      | 4.31      | 4.87      | 35     |
+----------+-----------------------------------------------+-----------+-----------+-----------+--------+

A buffer at the pin before the tree makes the builder skip the port's net
(CTS-0105), so the top of the tree is built by net repair alone (B). The
port's own net was the largest single loss: 0.89 ns into 0.27 pF, followed
by 0.73 ns in the first buffer, which a buffer by the pin after the tree
halves (D). Every setting still balances each gated subtree and each SRAM
pin with chains of delay buffers, up to 20 in a row before an SRAM clock
pin, so that the ungated registers arrive at 4 to 6 ns.

Setting E went into the flow. On ``d55`` (``make clock-report``, func, ss,
estimated parasitics) it gave 3.63 to 5.98 ns, mean 4.50 ns; at ff 1.46 to
2.37 ns.

3 Clock-gate enables
====================

The tree step's own report reads its slack before ``post_cts.tcl`` has read
the SDC again and repaired, so the port budgets there still count from an
ideal clock. Its worst paths, on the clock gates' enables (run
``fp6-cts``: WNS -3.21 ns; ``d55``: -2.06 ns), were read from that report
and are not the design's. Timed again on the written ``d55`` database, one
corner (ss) per session, with the SDC read after the tree and the
platform's wire RC, the worst gate enable has -0.27 ns after repair. With
ideal clocks every gate enable has 1.91 ns or more (``u_control_regs``
from ``u_emission_merge/pop_target[0]``; the 64 target gates 3.29 to
3.40 ns; lanes and merge 4.3 to 5.9 ns), so the gates' early clock costs
about 2 ns of it.

4 Own trunk
===========

A trunk of clkbuf_16 buffers was built by a pre-tree hook on the ``d55``
placement (clusters of sinks, one buffer beside each clock gate, spines
from a root by the pin), with the builder run only on the leaf nets
(``-clk_nets``). No delay buffers are inserted. The latencies are measured
as in section 2.

+----------+-----------------------------------------------+-----------+-----------+-----------+--------+
| Trial    | Settings                                      | Min (ns)  | Mean (ns) | Max (ns)  | Skew   |
|          |                                               |           |           |           | (ns)   |
+==========+===============================================+===========+===========+===========+========+
| t1       | E with ``-delay_buffer_derate 0`` (still 64   | 3.63      | 4.50      | 5.98      | 2.35   |
|          | delay buffers)                                |           |           |           |        |
+----------+-----------------------------------------------+-----------+-----------+-----------+--------+
| t2       | Trunk by median bisection, leaves of 24       | 3.43      | 5.41      | 6.69      | 3.26   |
+----------+-----------------------------------------------+-----------+-----------+-----------+--------+
| t3       | t2 with fixed group sizes per level           | 3.08      | 5.04      | 6.25      | 3.17   |
+----------+-----------------------------------------------+-----------+-----------+-----------+--------+
| t4       | t3 with larger leaves and branches            | 3.01      | 5.02      | 6.29      | 3.28   |
+----------+-----------------------------------------------+-----------+-----------+-----------+--------+
| t5       | Compact clusters, buffer beside each gate,    | 2.96      | 4.47      | 5.37      | 2.42   |
|          | root by the pin with four spines, repair      |           |           |           |        |
+----------+-----------------------------------------------+-----------+-----------+-----------+--------+

In ``t5`` the slowest register (``g_lane[0].u_lane/rotate_q_rows[20]``)
collects its 5.37 ns as follows::

    port 0.07 | pin buffer 0.48 | root 0.93 (0.60 pF) | spine 0.94 (0.46 pF)
    | branch 0.53 | gate 0.33 | buffer at gate 0.71 (0.52 pF)
    | gated branch 0.66 | leaf 0.35

At ss a clkbuf_16 stage costs about 0.2 ns plus 1.4 ns per pF of load. The
lanes lie eight stages from the pin, so 3.5 ns needs every stage under about
0.15 pF, where the trunk's star wires carried 0.45 to 0.6 pF. ``t5`` met the
gate enables (+0.03 ns) but not setup elsewhere (-0.03 ns), doubled the
hold buffers (803 against 429) and the port-register skew (2.10 ns against
1.07 ns). The hook is not in the repository.

5 Open
======

The 3.5 ns insertion delay is not met by the builder's settings (sections 1
and 2) nor by an own trunk (section 4). The best maximum is 5.37 ns
(``t5``), against 5.98 ns for setting E. A trunk
clustered by load rather than by count, with two or three buffers beside
each lane gate, is the next attempt. The committed tree is setting E
without non-default rules.
