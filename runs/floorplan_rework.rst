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
| fp4-grt   | West strip 60 um, blocked in front of the table             | FP4_OVER  | FP4_DEEP  | FP4_WNS  |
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
pin nets. ``fp4`` widens the strip to 60 um and keeps cells out of it in
front of the table, so that the pin nets have about 130 tracks to the two
channels.

3 Not checked
=============

Detailed routing was not run on ``fp1`` to ``fp3``. The placement density
of 0.55 raises the densest regions toward the 65% rule, which
``check_floorplan.py`` holds at each placement.
