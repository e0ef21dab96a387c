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

6 Smaller flops and room for the tree
=====================================

OpenROAD's ``scan_replace`` took the scan flops with both outputs (sdfrbp,
sedfxbp) for flops that use only Q, and it ignores ``set_dont_use``.
``scan_replace.tcl`` now rebuilds those 5,156 flops as their Q-only twins
(sdfrtp, 11% smaller; sedfxtp, 6% smaller), which took 16,000 um2 off the
placed area and the placer's minimum feasible density from 0.55 to 0.53.
``PLACE_DENSITY`` follows it. The leaf buffers of the small gated groups
still landed among their flops, so ``tree_reserve.tcl`` places those 1,310
flops at the widest drive strength of their kind (sdfrtp_4, 3.75 um2 more
each) and gives them back their own before the tree, which leaves room
where the buffers go.

+----------+--------------------------------+---------+---------+---------+---------+
| Run      | Change                         | Densest | Densest | Regions | Placed  |
|          |                                | placed  | after   | > 65%   | WNS     |
|          |                                |         | tree    |         | (ns)    |
+==========+================================+=========+=========+=========+=========+
| ``orq``  | Sample register only           | 64.7%   | 72.7%   | 9       | +0.49   |
+----------+--------------------------------+---------+---------+---------+---------+
| ``fs``   | Q-only scan flops              | 63.4%   | 72.4%   | 5       | +0.32   |
+----------+--------------------------------+---------+---------+---------+---------+
| ``r53``  | fs, density 0.53, room for the | 63.4%   | 68.6%   | 4       | +0.49   |
|          | tree                           |         |         |         |         |
+----------+--------------------------------+---------+---------+---------+---------+

In ``r53`` the four regions over 65% are 68.6% and 66.2% in the south
channel's west and east halves (target state, its gates and 16 leaf
buffers), 66.2% by the pulse capture and the queue control (x 506, y 405)
and 65.5% beside the info queue's port-0 face. ``r53`` is the committed
flow up to the tree. The first attempt at density 0.53 (``fs53``) stopped
in detailed placement, where a sample register flop sized to sdfrtp_4
overlapped its neighbour.

7 Routed base
=============

The committed flow took ``r53``'s placement and tree (built on six
threads) through global routing, the repair of section 5 and ten rounds of
detailed routing on eight threads. Global routing kept 282 overflow
before the repair and 302 after it (202 hold buffers, 265 repair buffers).
The full ``signoff run`` of the routed layout read, against the first
route:

+---------------------------------------+---------------------+---------------------+
| Check                                 | First route         | ``base``            |
+=======================================+=====================+=====================+
| Setup, ss, func                       | -11.41 ns, 429      | -2.09 ns, 32        |
|                                       | endpoints           | endpoints           |
+---------------------------------------+---------------------+---------------------+
| Hold, ss / ff                         | -0.41 / -0.23 ns    | -1.77 / -0.61 ns    |
+---------------------------------------+---------------------+---------------------+
| Slew over 1 ns at ss                  | 1,162 pins          | 488 pins            |
+---------------------------------------+---------------------+---------------------+
| Capacitance over the limit at ss      | 157 pins            | 29 pins             |
+---------------------------------------+---------------------+---------------------+
| Antenna                               | 590 nets            | 651 nets            |
+---------------------------------------+---------------------+---------------------+
| Router markers / DRC markers          | 64 / 127            | 63 / 121            |
+---------------------------------------+---------------------+---------------------+
| Port registers from their mean, ss    | 2.29 ns             | 1.04 ns             |
+---------------------------------------+---------------------+---------------------+
| Clock pins over 150 ps at tt          | 514 (1,295 ps)      | 177 (643 ps)        |
+---------------------------------------+---------------------+---------------------+
| Insertion delay at ss (own check)     | 3.67 to 7.78 ns     | 3.65 to 7.27 ns     |
+---------------------------------------+---------------------+---------------------+
| Densest region / regions over 65%     | 80.7% / 11          | 68.6% / 4           |
+---------------------------------------+---------------------+---------------------+

The worst hold path shows a weakness of taking off the root buffer. The
phase gate of target 21 drives its two leaf buffers over a net that
detailed routing detoured to 0.62 pF, so its flops' clock arrives at
7.6 ns with 2.8 ns of slew, and the scan data from the neighbouring group
misses hold by 1.77 ns::

    clkbuf_leaf_14_core_clk/X                      0.41    4.06
    u_target_state/target[21].u_phase_gate/GCLK    2.28    6.35   (0.62 pF, 2.78 ns slew)
    clkbuf_1_1__f_.../target[21].phase_clock/X     1.28    7.62

On the routed layout 37 of the 75 gates that drive at most three loads
see those loads spread over more than 100 um (half-perimeter of the gate
and its loads). The root buffer should stay where the leaf
buffers lie that far apart, which needs the tree step and everything after
it again.

8 Repair on the routed wires
============================

A scripted step outside the flow read the routed ``base`` at both corners,
extracted it with OpenRCX, repaired design and timing on those
parasitics, legalized only new and resized cells, and routed again. The
repair itself closed most of the gap (one session holding both corners):

+----------------------------------+-------------------+-------------------+
| Figure                           | Before            | After repair      |
+==================================+===================+===================+
| Setup WNS                        | -1.67 ns          | -0.12 ns          |
+----------------------------------+-------------------+-------------------+
| Hold WNS                         | -1.75 ns          | +0.05 ns (73 hold |
|                                  |                   | buffers)          |
+----------------------------------+-------------------+-------------------+
| Slew and capacitance misses      | 147 and 28        | 0 (102 resized, 9 |
|                                  |                   | buffers)          |
+----------------------------------+-------------------+-------------------+

Routing only the changed nets failed: the detailed router stopped with
DRT-1010 (non-orthogonal wire) on paths that it had written itself, on a
trial of the first route's database as well. With every signal wire taken
off and a new global route, detailed routing came down from 42,322 to 80
markers in eight rounds, the ninth held one worker for 17 minutes, and the
tenth ended at 67. The new route's extracted timing was far worse than the
old one's (setup -7.17 ns, TNS -455.7 ns; hold -1.59 ns, same session),
because a route from the start detours other nets around the congested
channel mouths than the repaired ones. The step is not in the flow, and
the sign-off figures above are those of the route without it.

9 Not checked
=============

The densities after the tree are from the tree stage's database. The
routed figures of the committed flow are in the run table. The slews of
section 2 are from estimated parasitics and do not replace sign-off's
clock check.
