.. ===========================================================================
.. density_after_tree.rst : region density after the tree, sample register
.. ===========================================================================

=======================================
Run record: density after the tree
=======================================

1 Starting point
================

On the routed ``base`` of the first route, eleven 100 um regions were
denser than 65%, the densest 80.7% in the channel between the south
oscillator table and copy B of the template (x 1306, y 305). At placement
the same region held 58% (``density.py`` on ``3_place.odb``). The tree
added the rest:

+------------------------------------+----------------+----------------+
| Region x 1306, y 305 (5,560 um2 of | Placed (um2)   | After the tree |
| rows)                              |                | (um2)          |
+====================================+================+================+
| Target state registers and logic   | 3,122          | 3,379          |
+------------------------------------+----------------+----------------+
| Tree buffers of the per-target     | 0              | 775            |
| gates (clkbuf_16)                  |                |                |
+------------------------------------+----------------+----------------+
| Other clock buffers                | 0              | 176            |
+------------------------------------+----------------+----------------+
| Total                              | 3,222 (58.0%)  | 4,478 (80.5%)  |
+------------------------------------+----------------+----------------+

The target state holds 32 frequencies of 24 bits and 32 phases of 16 bits,
each behind its own clock gate. Placement arranges those flops by the bit
slices of the read multiplexers, so each gate's 16 or 24 flops spread over
about 150 x 450 um, and the builder gave every such gate a root buffer and
two leaf buffers, all clkbuf_16 (192 buffers). It also hung 313 dummy
loads on its leaves (5,111 um2) and balanced them with 68 delay buffers.

2 Tree trials
=============

Each trial built the tree on one placed database with the flow's tree
stage and ``post_cts.tcl`` (repair included). Latencies are from
``clock_report.tcl`` at ss with parasitics estimated from placement, slews
at tt on register clock pins likewise, densities from ``density.py``.
Trials ``cE`` to ``cR`` used the old ``base`` placement, ``cT`` the
placement with the channel limit of section 3 and ``cU`` the committed one.

+-------+----------------------------------+---------+-------+-------+---------+---------+-----------+
| Trial | Settings                         | Max     | Hold  | Tree  | Densest | Regions | Clock pins|
|       |                                  | latency | bufs  | (um2) | region  | > 65%   | > 150 ps  |
|       |                                  | (ns)    |       |       |         |         | at tt     |
+=======+==================================+=========+=======+=======+=========+=========+===========+
| cE    | Committed tree (setting E)       | 5.91    | 943   | 14,164| 80.7%   | 11      | 443       |
+-------+----------------------------------+---------+-------+-------+---------+---------+-----------+
| cD    | cE without dummy loads           | 5.79    | 715   | 14,164| 79.8%   | 8       |           |
+-------+----------------------------------+---------+-------+-------+---------+---------+-----------+
| cB    | cD with clkbuf_4 and clkbuf_8    | 6.57    | 1,443 | 10,605| 80.9%   | 11      |           |
|       | only, clkbuf_16 root             |         |       |       |         |         |           |
+-------+----------------------------------+---------+-------+-------+---------+---------+-----------+
| cF    | cD without insertion-delay       | 5.05    | 960   | 14,589| 77.6%   | 10      |           |
|       | balancing                        |         |       |       |         |         |           |
+-------+----------------------------------+---------+-------+-------+---------+---------+-----------+
| cR    | cD, one clkbuf_16 at the centre  | 5.79    | 727   | 9,234 | 71.3%   | 4       | 901       |
|       | of each small gated group        |         |       |       |         |         |           |
+-------+----------------------------------+---------+-------+-------+---------+---------+-----------+
| cT    | cD, small groups without the     | 6.25    | 1,064 | 12,987| 74.5%   | 18      | 57        |
|       | root buffer (channel limit)      |         |       |       |         |         |           |
+-------+----------------------------------+---------+-------+-------+---------+---------+-----------+
| cU    | As cT on the committed placement | 6.21    | 885   | 13,063| 72.7%   | 9       | 53        |
+-------+----------------------------------+---------+-------+-------+---------+---------+-----------+

One buffer for each small group (``cR``) was the leanest, but its nets
reached 254 ps at tt against the 150 ps that sign-off allows, because the
flops are spread. Leaf buffers of clkbuf_8 under the gate gave 217 ps, and
clkbuf_16 leaves 140 ps. The flow now builds the tree without dummy loads
and, in ``post_cts.tcl``, connects each gate of at most 32 registers to its
leaf buffers directly (65 gates).

3 Channel limit
===============

A soft blockage of 45% over each 108 um channel between an oscillator table
and a template (run ``orp``) moved the target state out of the south
channel and into the band beside it, where the band's regions rose instead:

+--------------------+-----------------+-----------------+-----------------+
| Run                | Densest placed  | Densest after   | Regions > 65%   |
|                    |                 | the tree        | after the tree  |
+====================+=================+=================+=================+
| ``orp`` (45%)      | 68.0%           | 74.5% (``cT``)  | 18              |
+--------------------+-----------------+-----------------+-----------------+
| ``orq`` (none)     | 64.7%           | 72.7% (``cU``)  | 9               |
+--------------------+-----------------+-----------------+-----------------+

The limit was taken out again. A weight of 8 on the 65 small gated nets
before global placement (run ``nw``) left every cell where it was in
``orq``: the placer does not read net weights from the database.

4 Sample register
=================

Stepping B moves the sample bus to the north edge's west half, so the
register that drives it now stands in the band under the gap between the
north oscillator table and template, whose channel leads to the corridor.
``output_register.tcl`` places the 49 flops there in seven rows of seven,
one free site beside each for a wider drive strength, and fixes them
before global placement (x 1264 to 1360 um, top row at y 954.7 um). A first
attempt marked them dont_touch as well, and the placer's timing-driven
repair then stopped on the reset net (RSZ-3006). The placement of ``orq``
kept a worst slack of +0.49 ns at ss with the register there.

5 Repair after global routing
=============================

``post_global_route.tcl`` repairs design and timing on the global route's
parasitics, legalizes, and routes the whole design again, in place of the
stage's incremental repair. On the old ``base`` tree database (run
``grx``):

+----------------------------------------+-----------------+
| Step                                   | Result          |
+========================================+=================+
| First global route                     | 474 overflow,   |
|                                        | setup -9.41 ns  |
+----------------------------------------+-----------------+
| repair_design                          | 341 buffers,    |
|                                        | 226 resized     |
+----------------------------------------+-----------------+
| repair_timing (setup, then hold)       | 87 buffers, 163 |
|                                        | resized, 141    |
|                                        | hold buffers    |
+----------------------------------------+-----------------+
| Second global route                    | 355 overflow    |
+----------------------------------------+-----------------+

The whole step took ten minutes. Setup repair stopped at about -0.57 ns
(``RSZ-0062``), read on the first route's parasitics.

6 Not checked
=============

The densities after the tree are from the tree stage's database. The
routed figures of the committed flow are in the run table. The slews of
section 2 are from estimated parasitics and do not replace sign-off's
clock check.
