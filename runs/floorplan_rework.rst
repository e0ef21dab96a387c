.. ===========================================================================
.. floorplan_rework.rst : floorplan reworked until global routing converged
.. ===========================================================================

===============================================
Run record: floorplan rework for global routing
===============================================

1 Cause
=======

The rows arrangement of ``scan-place-3`` was routed globally once more
(``fp1-grt``, layer adjustments 0.45, 0.35, 0.10 and 0.10), and the
congestion report was read net by net::

    [INFO GRT-0096] Final congestion report:
    met1            197885        161922           81.83%            7 /  2 / 12888
    met2            219809        172600           78.52%            1 /  7 / 19712
    met3            238426        125021           52.44%            8 /  2 / 2138
    met4            149603         47948           32.05%            1 /  4 / 1398
    Total           805723        507491           62.99%           17 / 15 / 36136

Of the 36,136 overflow, 18,778 lay more than 15 um inside a macro and only
2,940 in free area: the band itself routed. The deep overflow came from 495
nets, and their cells told the cause. The placement density of 0.45 was
below the utilization (the placer raised it to 0.47), so the placer had to
fill every free site, and spread each unit over the thin strips along the
edges and the channels. Lane 2 stood from x = 15 um to 2071 um, partly in
the strip under the south row, and the merge partly in the corridor, so
their own nets crossed the macros. The target table in the band between the
two queues left the merge and the queue control to wrap around it, and the
200 um west strip reached the band only through two gaps beside the table.
Unused port 1 of the table and queues still took the clock and an inverted
select on faces without a channel.

2 Changes
=========

The runs below changed one cause at a time where they could. Each was
placed (scan flops and stitched chains from ``fp2`` on) and routed globally
with the flow's layer adjustments.

+-----------+-------------------------------------------------------------+-----------+-----------+----------+
| Run       | Floorplan and placement                                     | Overflow  | Deep in   | Setup    |
|           |                                                             |           | macros    | WNS (ns) |
+===========+=============================================================+===========+===========+==========+
| fp1-grt   | ``scan-place-3`` as it was, density 0.45                    | 36,136    | 18,778    | 0.00     |
+-----------+-------------------------------------------------------------+-----------+-----------+----------+
| fp1b-grt  | Edge strips blocked, density 0.55, no timing-driven         | 55,008    | 40,721    |          |
|           | placement                                                   |           |           |          |
+-----------+-------------------------------------------------------------+-----------+-----------+----------+
| fp2-grt   | Table turned between the queues, port 0 east; corridor      | 14,451    | 10,665    | -0.37    |
|           | blocked; west strip 60 um; density 0.55; unused ports tied  |           |           |          |
+-----------+-------------------------------------------------------------+-----------+-----------+----------+
| fp3-grt   | West strip 30 um; channels over and under the table blocked | 4,600     | 3,248     | -0.09    |
+-----------+-------------------------------------------------------------+-----------+-----------+----------+
| fp4-grt   | West strip 60 um, blocked in front of the table             | 11,925    | 9,217     | 0.00     |
+-----------+-------------------------------------------------------------+-----------+-----------+----------+
| fp6-grt   | West strip 30 um, west pins split to the two channel mouths | 2,376     | 1,732     | 0.00     |
+-----------+-------------------------------------------------------------+-----------+-----------+----------+
| d55-grt   | fp6 with the strip blocked in front of the table            | 117       |           | 0.00     |
+-----------+-------------------------------------------------------------+-----------+-----------+----------+
| fp7-grt   | As d55, density 0.50                                        | 8,321     | 5,822     | 0.00     |
+-----------+-------------------------------------------------------------+-----------+-----------+----------+
| d45-grt   | As d55, density 0.45                                        | 11,937    |           | -0.19    |
+-----------+-------------------------------------------------------------+-----------+-----------+----------+

Blocking the strips alone made things worse (``fp1b``): with the band
denser, the merge and the queue control moved into the west strip, and
their nets to the queue faces crossed the queues and the table. The table
had to leave the path between the queue faces, and the only place in the
rows that holds it is between the queues at the west end, turned so that
its port 0 faces the band (``fp2``). The overflow then fell to the west end
alone: cells in the west strip and in the channels around the table sent
their nets across the table. Blocking those channels and narrowing the
strip (``fp3``) left 96 crossing nets, nearly all west pin nets in front of
the table, since a 30 um strip holds about 70 upright tracks for some 110
pin nets. Widening the strip to 60 um (``fp4``) brought cells back into it
beside the queues, where they crossed the queues. Blocking the whole strip
(``fp5``) left 58 port buffers and tie cells that the legalizer could not
reach. The pins were then split into two groups at the channel mouths, over
and under the table (``fp6``), and the stretch of the strip in front of the
table, where the remaining crossing cells stood, was blocked (``d55``). That
floorplan leaves 117 overflow at a placement density of 0.55.

3 Density against routability
=============================

The placement density decides where the overflow goes. Below 0.55 the
placer again spreads the units into the channels that open onto the band at
one end only, and their nets cross the macros (``fp7`` at 0.50: 8,321;
``d45`` at 0.45: 11,937). At 0.55 the units stay in the band, but the
narrow part of the band between the two oscillator tables reaches 62.8%
placed, and four 100 um regions project above 65% once the tree and repair
are added (66.9%). The tree and repair of ``fp6-cts`` added 35,700 um2
(8.2% of the synthesized area, as projected) and raised its densest region
from 64.4% to 75.7%. Soft blockages holding those channels to 20%
(``fp9``, 0.45) pushed the band to 75.9% placed and were dropped.

The committed setting is 0.45, which keeps every region under the rule.
``d55`` was built with ``make ... VARIANT=d55 PLACE_DENSITY=0.55`` while the
blockages were still hard (section 5), so it is not rebuilt by today's
files exactly.
Neither satisfies both the density rule and a converged global route. The
next floorplan change has to give the band more width where the oscillator
tables narrow it, or move logic out of it, rather than trade one for the
other.

4 Global route after the tree
=============================

``d55`` was taken through the clock tree (setup WNS -2.06 ns after repair)
into the flow's global-route stage. The router did not converge: the
congestion reports of its first round read 1,925, 718 and 1,107 overflow
at iterations 5, 10 and 15, and it then began removing the clock nets'
non-default rules one net at a time and routing again, so the run was
stopped. At iteration 10, 607 of the 718 overflow lay in free area, most of
it in the band between the two oscillator tables (x 700 to 900 um, y 500 to
900 um), and only four nets crossed a macro. The turned oscillator tables
are 480 um tall against the templates' 417 um, so the band is narrowest
exactly where the merge, the queue control and the lanes' launch buses
meet. Standing the tables upright (398 um tall, 82 um wider, taken from the
190 um channel by the templates) would widen that part of the band by
about 160 um, and is the next change to try. Detailed routing was not
started.

5 Taps under the blockages
==========================

The blockages were first hard, and the well taps under them were removed,
because the legalizer counts a row under a hard blockage as missing. The
early sign-off of that placement failed::

    fail tapped_rows: 12.922 % (at most 2), of the rows lie over 15 um from a tap
    fail taps: 4 cells lie over 15 um from a tap

Cells in the row under the corridor had lost the taps of the row above. The
blockages are now soft with a density of 1%, which global placement keeps
as closely as the hard ones, and every tap stays (``fp10``: 2.5% of the
corridor's rows filled, densest region 64.2% projected, setup WNS -0.48 ns,
early sign-off placement, constraints and SDC passing, 10,877 global-route
overflow, as ``d45``).

Standing the oscillator tables upright (``up45``) widens the band to 520 um
but did not help at 0.45: 9,832 overflow, again from cells spread into the
channels. It was not kept.

6 Not checked
=============

Detailed routing was not run on ``fp1`` to ``fp9`` or ``d45``. The soft
blockages of ``fp9`` were tried from a working copy of ``floorplan.tcl``
and are not in the repository, so that run cannot be rebuilt. The global
routes of this record are probes with the flow's layer adjustments on a
copy of the placed database, not the flow's global-route stage.
