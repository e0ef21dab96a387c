.. ===========================================================================
.. eco_route.rst : repair and reroute of changed nets on the routed base
.. ===========================================================================

=====================================
Run record: post-route ECO stage
=====================================

1 The stop to explain
=====================

The repair on the routed wires (*Run record: density after the tree*,
section 8) extracted the routed ``base-r53`` with OpenRCX, repaired it and routed
only the changed nets again. Detailed routing stopped at the start of its
first round::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(35.42, 287.65) end=(34.5, 287.98), layer met3 on net u_queue_info/net6746
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.46, 910.86) end=(1.38, 912.22), layer met3 on net ring_out_data[12]

The stop was reproduced on copies of the routed ``base-r53`` (6_final.odb, 63
residual router markers at the turned target table), each trial with four
threads and one round of detailed routing, which is enough to reach the
point where the earlier run stopped.

+------+-----------------------------------------------+----------------------------------+
| Run  | Session                                       | Outcome                          |
+======+===============================================+==================================+
| E1   | read_db, detailed_route                       | no DRT-1010; the round found the |
|      | (fillers in, no global route, guides as kept) | 63 markers, then stopped on      |
|      |                                               | DRT-1231 (below)                 |
+------+-----------------------------------------------+----------------------------------+
| E1b  | as E1 after remove_fillers                    | as E1                            |
+------+-----------------------------------------------+----------------------------------+
| E2   | read_db, extract_parasitics, detailed_route   | 87 DRT-1010 in the first workers |
|      |                                               | (37 met1, 10 met2, 15 met3, 25   |
|      |                                               | met4), 4 of them at the table    |
+------+-----------------------------------------------+----------------------------------+

So the stop needs neither the markers nor a changed net: E1 had no
incremental global route, no rewritten guide and the fillers in place, and
did not stop on DRT-1010. Extraction in the routing session is enough.

2 Cause of DRT-1010
===================

The router writes each wire of the routed ``base-r53`` as short paths of two
points (1,041,338 paths, all PATH opcodes, none with three or more points).
``extract_parasitics`` orders every net's wire from its driver and encodes
it again, in the session's database: after extraction the same nets hold
63,499 paths, 82,645 junctions and 4,090 shorts, 94,714 runs of three or more
points, and 637 turns on one layer whose point after the turn carries a wire
extension (POINT_EXT). Written to a file (``write_db``), the new encoding
stays.

The router reads a database wire point by point and ends a segment at a
turn only when the next point is a plain POINT. At a turn into an extended
point it keeps going, and the point after the turn overwrites the segment's
end, so the segment runs from the point before the turn to the point after
it, diagonally. ``FlexDRWorker::initNetObjs_pathSeg`` then stops with
DRT-1010. The reader was rerun in Python on the extracted database: it
yields 632 diagonal segments on 451 nets, and every one of the 87 segments
that the router reported in E2 is among them. One of them is a pin stub at
the west face of the queue macro (net ``u_queue_info/net12399``, met3,
coordinates in um):

+------------------+-------------------------------------------------------------+
| Database         | Encoding of the stub                                        |
+==================+=============================================================+
| routed ``base``  | three paths: (34.27, 287.30)-(34.50, 287.30),               |
|                  | (34.50, 287.30)-(34.50, 287.65),                            |
|                  | (34.50, 287.65)-(35.42, 287.65) with extension 0            |
+------------------+-------------------------------------------------------------+
| after extraction | one run: (34.27, 287.30), (34.50, 287.30), (34.50, 287.65), |
|                  | (35.42, 287.65) with extension 0                            |
+------------------+-------------------------------------------------------------+
| as read (E2)     | (34.50, 287.30) to (35.42, 287.65): DRT-1010                |
+------------------+-------------------------------------------------------------+

The earlier trials extracted in the session that then routed, on this
database and on the first route's, which is why both stopped. The stage now
extracts in a session of its own and only reads the SPEF in the session that
routes.

3 Other stops on the way
========================

- **DRT-1231.** On the unchanged ``base-r53`` the first round stops on a pin
  whose net nobody touched (``u_target_state/target[6].freq_value[2]``,
  RESET_B, net ``net9114``): its access points lie outside the router
  worker that takes it. With that net's wire taken off before routing (D2
  below), the round passed and the router kept its markers.
- **A second detailed_route in the same session.** Catching DRT-1231,
  taking the net's wire off and calling detailed_route again in the same
  session leaves shapes of the stopped call behind. On the ``base-r53`` the
  markers then held at 125 instead of 61; after a repair they held at 2,787
  for seven rounds (2,317 shorts), against 69 from a new session.

  +------+---------------------------------------------+-------------------------------+
  | Run  | Session                                     | Markers by round (0 to 3)     |
  +======+=============================================+===============================+
  | D1   | DRT-1231 caught, wire taken off, second     | 134, 126, 126, 125            |
  |      | detailed_route in the same session          |                               |
  +------+---------------------------------------------+-------------------------------+
  | D2   | wire of net9114 taken off before the first  | 71, 63, 63, 61                |
  |      | detailed_route                              |                               |
  +------+---------------------------------------------+-------------------------------+

  The stage's route phase therefore lists the pin's net and ends with status
  3, and the next session takes that net's wire off before routing.
- **RSZ-0074 and GRT-0703.** With the global route's estimate, repair_design
  stopped on ``g_lane[1].u_lane/_08073_`` ("found route to 1 pins, expected
  2"), both with the route that the database's guides give and after a new
  global route; with the placement estimate and an incremental global route
  started, repair_timing stopped with GRT-0703. The stage repairs on the
  placement estimate for changed nets, with no global route in the session,
  and routes the design globally again afterwards. Nets that keep their
  wires are not routed again.
- **EST-0104.** Cells and nets edited through the database after the SPEF
  was read left the estimator inconsistent. Edits now come first, and the
  nets they changed take the estimate in place of their stale extraction.

4 The stage
===========

``flow/scripts/eco_route.tcl`` runs in three sessions, at a thread count of
its own (four). ``make eco`` runs them on the routed database of the
variant and writes the variant ``VARIANT_eco``; the runs of section 6
drove the same three phases by hand, and the make target itself has not
been run yet.

1. *timing*: read_db, cut resistances from the kit's nominal LEF,
   extract_parasitics with the kit's maximum rules for ss and minimum rules
   for ff, read_spef -corner each, the SDC with the tree built, slack table.
2. *repair*: read_db, remove_fillers, the optional edit, the placement
   estimate with the SPEF over it, the SDC, repair_design, repair_timing
   -setup (margin 0.05 ns) and -hold (margin 0.05 ns), unchanged cells
   LOCKED around detailed_placement, odb::dbWire_destroy on each net whose
   pins changed or moved, global_route (the flow's settings), write_db.
3. *route*: read_db, the listed nets' wires off, detailed_route with no
   round cap, filler_placement, global_connect, write_db. Status 3 asks for
   another session (DRT-1231).

The fillers are named by row and site, so the gaps that the repair left
alone get the same fillers back: with one cell resized, 118,753 of 118,755
fillers came back unchanged.

The repair phase gave the same cells, connections and wires in two runs,
but the global route on four threads gave different guides in two runs (one
of them detoured ``u_target_state/_0044_`` over 74 guides down to the south
edge, which the router then followed for 2,564 um against 229 um in the
``base-r53``, and which left setup at -4.23 ns). On one thread two runs gave
the same guides, so the stage routes globally on one thread.

5 Round cap
===========

With no cap the router took the changed nets down to 41 markers in ten
rounds and then went on with the turned table's markers, one round of
stubborn tiles taking 11 to 13 minutes on four threads. The trial was
stopped in its twelfth round. The run of section 6 used a copy of the
script whose detailed_route ends after round 10, as the flow's own
detailed routing does; capped and uncapped, the router gave the same
markers round by round on the same input, on both repairs tried.

6 Repair of the routed ``base-r53``
===================================

The repair phase (one-thread global route) and the capped route phase ran
on a copy of the routed ``base-r53``, four threads. The first route session
stopped on DRT-1231 at ``net9114`` after 8 minutes, as on the unchanged
``base-r53``; the second, with that net listed, ran to the end. Markers by
round:

+---------+------+------+------+-----+----+----+----+----+----+----+----+
| Round   | 0    | 1    | 2    | 3   | 4  | 5  | 6  | 7  | 8  | 9  | 10 |
+=========+======+======+======+=====+====+====+====+====+====+====+====+
| Markers | 5464 | 1212 | 1133 | 144 | 67 | 64 | 64 | 45 | 43 | 42 | 42 |
+---------+------+------+------+-----+----+----+----+----+----+----+----+

The 42 that remain (41 met4 minimum-area, 1 met4 short) all lie at the
turned target table; the ``base-r53`` had 63 there. The repair changed the
cells and nets below.

+---------------------------+--------+
| Change                    | Count  |
+===========================+========+
| Cells added               | 124    |
+---------------------------+--------+
| Cells resized             | 165    |
+---------------------------+--------+
| Cells moved               | 79     |
+---------------------------+--------+
| Cells removed             | 6      |
+---------------------------+--------+
| Nets routed again         | 588    |
+---------------------------+--------+
| New nets                  | 124    |
+---------------------------+--------+

Slack was taken from the stage's own timing phase before and after, one
session for each mode, with both corners extracted as described in
section 4 (its figures on the ``base-r53`` equal the full sign-off run's to the
picosecond):

+------------------------------+------------------------+------------------------+
| Figure (func unless shift)   | ``base``               | After the ECO          |
+==============================+========================+========================+
| Setup WNS / TNS, ss          | -2.091 / -17.697 ns,   | -0.397 / -0.801 ns,    |
|                              | 32 endpoints           | 5 endpoints            |
+------------------------------+------------------------+------------------------+
| Hold WNS / TNS, ss           | -1.771 / -32.785 ns,   | +0.151 ns              |
|                              | 39 endpoints           |                        |
+------------------------------+------------------------+------------------------+
| Setup WNS, ff                | +3.334 ns              | +3.307 ns              |
+------------------------------+------------------------+------------------------+
| Hold WNS / TNS, ff           | -0.606 / -10.814 ns,   | +0.052 ns              |
|                              | 41 endpoints           |                        |
+------------------------------+------------------------+------------------------+
| Hold WNS, ss / ff, shift     | -1.771 / -0.606 ns     | +0.151 / +0.052 ns     |
+------------------------------+------------------------+------------------------+
| Slew / capacitance misses    | 488 / 29 pins          | 130 / 19 pins          |
+------------------------------+------------------------+------------------------+

The five setup misses left are the ring mailbox's read data
(``u_ring_cdc/read_data``, -0.15 ns), the reset synchronizer's first stage
from ``core_rst_n`` (-0.11 ns), the control registers' clock-gate enable
(-0.40 ns) and one lane input (-0.02 ns). The repair saw them with the
placement estimate on the nets it had changed, which is optimistic against
the routed wires, so a second round on the new extraction is the next step.
Most of the slew misses left are on clock nets, which the repair does not
touch.

Run times on four threads: timing phase 2.5 minutes, repair phase 5
minutes, route phase 8 minutes to the DRT-1231 stop and 37 minutes to the
end, the flow's final report and GDS 3 minutes.

The stage repeats: two repair phases gave the same cells, connections,
wires and guides, and the router gave the same markers round by round in
two runs on the same input.
