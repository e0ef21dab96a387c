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

After repair the worst setup paths end on the clock gates' enables (run
``fp6-cts``: WNS -3.21 ns; ``d55``: -2.06 ns). The gates stand at the
first level, so their clock pins see about 2.4 ns, while the registers
that compute their enables are clocked at 4 to 6 ns. The skew report of
``fp6-cts`` reads::

    6.21 source latency u_emission_merge/launch_stage2[0]$_DFF_PN0_/CLK ^
   -2.38 target latency g_lane[0].u_lane/u_clock_gate/u_cell/CLK ^
    4.19 setup skew

4 Open
======

Neither the 3.5 ns insertion delay nor the gate enables are met. The next
step is an own trunk to the gates and the SRAM pins with the balancing
chains removed, or enables computed a cycle ahead in the RTL. The trials
were scripts in the build folder and are not in the repository; only
setting E and the pin buffer are.
