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

6 Strips behind the macros
==========================

The congestion reports of ``fp10`` and ``up45`` were read again net by
net. Nearly all of their overflow (7,717 of 10,877 and 7,941 of 9,832)
lay deep inside macros, on nets whose cells stood on both sides of one::

    u_target_state/net7956: (1058,16) (2054,19)
    u_target_state/net9965: (1278,101) (760,95) (1264,109) (759,117) ...
    net12183: (6,1028) (724,1170)

Global placement counts half-perimeter wire length, which does not see
that the SRAMs block met1 to met4. It spread the target state over the
strip under the south row and both channels beside an oscillator table,
and the west pins' logic over the edge strip beside the queues. Every
strip between a macro and the core edge or the corridor, and every gap
between two macros narrower than 80 um, is now a soft blockage at 1%
(``floorplan.tcl``). This takes in the channels around the target table
and the strip in front of it, which were blocked one by one before. Cells
then stand only in the band and in the two channels between the
oscillator tables and the templates, which open onto it.

With the strips blocked, the placer raised the density of 0.45 to the
uniform 0.55 that the remaining area needs:

    [WARNING GPL-0302] Target density 0.4500 is too low for the available free area.
    Automatically adjusting to uniform density 0.5500.

The table compares the three arrangements (global-route probes as in
section 2, densest region by ``density.py`` as placed).

+-----------+-----------------------------------------------+-----------+-----------+-------------+-----------+
| Run       | Floorplan                                     | Overflow  | Deep in   | Wire length | Densest   |
|           |                                               |           | macros    | (m)         | region    |
+===========+===============================================+===========+===========+=============+===========+
| fp10-grt  | Turned oscillator tables, strips open         | 10,877    | 7,717     | 4.65        | 60.4%     |
+-----------+-----------------------------------------------+-----------+-----------+-------------+-----------+
| fb45-grt  | Turned oscillator tables, strips blocked      | 100       | 0         | 3.90        | 64.0%     |
+-----------+-----------------------------------------------+-----------+-----------+-------------+-----------+
| ub45-grt  | Upright oscillator tables, strips blocked     | 97        | 2         | 3.64        | 65.1%     |
+-----------+-----------------------------------------------+-----------+-----------+-------------+-----------+
| ubf-grt   | As ub45, south row flush with the core edge   | 10        | 0         | 3.65        | 62.6%     |
+-----------+-----------------------------------------------+-----------+-----------+-------------+-----------+

Upright tables shorten the wiring by 7%, since the band is 160 um taller
where the merge meets the lanes. Moving the south row onto the core edge
gives the band another 20 um, and the strips it leaves behind were blocked
anyway, so the unused port-1 faces of copy B now reach their ties along
the die margin, as the info queue's always did. ``ubf`` is the committed
floorplan.

``ub45`` was taken on through the clock tree into the flow's global route
(``ub45-route``). At iteration 25 the congestion report read 1,440
overflow, of which 973 lay in five cells crossed by the roots of the
per-target gated clocks, each with double spacing, in the channel beside
copy B of the template::

    Vertical congestion   (1366.2, 441.6) - (1373.1, 448.5) capacity:0 usage:200 overflow:200
         clknet_0_u_target_state\/target\[0\].freq_clock

The router then began stripping the non-default rules net by net, and the
run was stopped. The tree is now built without them (``-apply_ndr none``).

``ubf`` was then built by the flow through the tree and into global routing
(``base-route-1``). The router came within 316 overflow and stopped::

    met3            236172        111747           47.32%             2 /  1 / 111
    met4            147043         46930           31.92%             1 /  5 / 109
    Total           795231        399770           50.27%             4 /  8 / 316
    [ERROR GRT-0116] Global routing finished with congestion.

Lower layer adjustments (0.45, 0.35, 0 and 0, or 0.35, 0.25, 0.05 and 0.05)
left 260 and 263 on the same database. The remaining cells lie one or two
tracks over, along the SRAMs' port-0 faces, and the worst ones straddle the
top edges of the south row, whose routing cell has no capacity::

    (621.0, 420.9) capacity:0 usage:1 overflow:1   u_queue_info/macro_dout0[24]

Flush with the core edge, those top edges stood 1.08 um (queue and
template) and 2.74 um (oscillator table) above the 6.9 um routing grid,
against the 0.8 um that the other macros keep. The south row was raised to
that rule, by 5 to 7 um, which lies inside the macros' halo, so that no row
is left under them (``base-route-2``). The routing cells along the top
edges still had no vertical capacity, and the route came out at 474::

    (621.0, 427.8) capacity:0 usage:2 overflow:2   u_echo_queue/_0572_ u_queue_info/net7900

Of the 293 overflow in its last two-dimensional report, 114 lay in such
cells along macro faces and 179 in the band's west part (x 600 to 800 um,
y 500 to 900 um), where the merge and the queue control stand at 69% after
the tree, one or two tracks over in cells of 13 to 16. The gaps between each queue
and its oscillator table were also tried 30 um narrower (``ubn``), giving the channels
beside the templates 30 um more, and the densest region stayed at 63.1%
placed, so they were kept.

7 Overflow after the tree
========================

The congestion map of ``base-route-2`` (the router's own heat map, cells
over their capacity) put 80 of 194 full cells along the SRAMs' port-0 faces
and 114 in the band, most of them at x 600 to 800 um, y 600 to 900 um, where
the merge and the queue control stand. The trials below were probes on that
tree database, or placements of the same floorplan taken to a probe.

+----------------+----------------------------------------------------+-----------+
| Trial          | Change                                             | Overflow  |
+================+====================================================+===========+
| base-route-2   | Flow settings (0.45, 0.35, 0.10, 0.10; 30 rounds)  | 474       |
+----------------+----------------------------------------------------+-----------+
| probe a        | Layer shares 0.45, 0.35, 0, 0                      | 260       |
+----------------+----------------------------------------------------+-----------+
| probe b        | Layer shares 0.35, 0.25, 0.05, 0.05                | 263       |
+----------------+----------------------------------------------------+-----------+
| probe c        | Clock nets allowed on met2                         | 446       |
+----------------+----------------------------------------------------+-----------+
| probe it100    | 100 rounds (stopped improving at 71)               | 461       |
+----------------+----------------------------------------------------+-----------+
| probe origin   | Routing grid moved by half a cell                  | 647       |
+----------------+----------------------------------------------------+-----------+
| probe cugr     | The other global router (``-use_cugr``)            | 46,916    |
+----------------+----------------------------------------------------+-----------+
| pad            | Padding on the merge's and the queue control's     | 82 (as    |
|                | cells before global placement                      | base)     |
+----------------+----------------------------------------------------+-----------+
| rd             | Routability-driven global placement                | 215 at    |
|                |                                                    | placement |
+----------------+----------------------------------------------------+-----------+
| ntd            | Global placement without timing                    | setup WNS |
|                |                                                    | -8.10 ns  |
+----------------+----------------------------------------------------+-----------+

The global placer ignores instance padding (``pad`` placed exactly as
``base``). Routability-driven placement inflated cells by 24% and packed
the rest to 72.9% (``rd``), and without timing the merge's loop spread out
of reach (``ntd``). Moving the grid made the faces worse, which confirms
that the face overflow depends on where the macro edge falls in its routing
cell. The route is therefore kept with its overflow (``-allow_congestion``)
and detailed routing takes the rest (``base-route-3``). A wider halo above
and below the SRAMs (12 um in place of 5, and 10 um beside them) did not
clear the faces either: ``halo`` came to 424 after the tree, 248 of it on
met4, which carries the SRAM pins and the grid's straps.

8 Not checked
=============

Detailed routing was not run on ``fp1`` to ``fp9`` or ``d45``. The soft
blockages of ``fp9`` were tried from a working copy of ``floorplan.tcl``
and are not in the repository, so that run cannot be rebuilt. The global
routes of this record are probes with the flow's layer adjustments on a
copy of the placed database, not the flow's global-route stage.
The runs ``fb45``, ``ub45``, ``ubf``, ``ubn``, ``pad``, ``rd``, ``ntd`` and
``halo`` were built from working copies of the floorplan scripts or with
settings on the command line, and only ``ubf`` (as ``base``) is in the
repository. The probes of section 7 were run outside the flow and wrote no
database that the flow uses.
