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

``flow/scripts/eco_route.tcl`` runs in sessions of its own, one for each
phase, at a thread count of its own (``ECO_THREADS`` in ``mk/eco.mk``,
eight). ``make eco`` runs them on the routed database of the variant and
writes the variant ``VARIANT_eco``; ``make stepping-b`` runs the same
phases with the stepping B edit and writes ``b``. The runs of section 6
drove the first three phases by hand, before the guides phase existed.

1. *timing*: read_db, cut resistances from the kit's nominal LEF,
   extract_parasitics with the kit's maximum rules for ss and minimum rules
   for ff, read_spef -corner each, the SDC with the tree built, slack table.
2. *repair*: read_db, remove_fillers, the optional edit, the placement
   estimate with the SPEF over it, the SDC, repair_design, repair_timing
   -setup (margin 0.05 ns) and -hold (margin 0.05 ns), unchanged cells
   LOCKED around detailed_placement, odb::dbWire_destroy on each net whose
   pins changed or moved, global_route (the flow's settings), write_db.
3. *guides*: a global route of the whole design from no wires, whose
   guides the changed nets and the clock trunk's nets take (*Run record:
   closure of the routed base*, section 6).
4. *route*: read_db, the listed nets' wires off, detailed_route with no
   round cap, the antenna rounds (repair_antennas and detailed_route, at
   most five), filler_placement, global_connect, write_db. Status 3 asks for
   another session (DRT-1231).
5. *final*: the flow's own ``do-6_report`` and ``do-gds`` on the result.
6. *after*: the timing phase again, on the final database.

Restart. Each phase leaves a marker ``phase.NAME.done`` in the variant's
results folder when it ends, and the route phase writes its database after
the first detailed route (``5_eco_route.0.odb``) and after each antenna
round's detailed route (``5_eco_route.N.odb``), through a temporary name so
that a write cut short leaves nothing. A later ``make`` with the same stage
hash (the file ``eco_stage.key`` holds the variant built from and the hash)
skips the phases that have their marker, and the route phase goes on from
its newest database with ``ECO_RESUME_ROUND`` set: the wires of the nets
listed for that database (DRT-1231, ``reroute_nets.N.txt``) are taken off
and routed first, and the antenna rounds go on from there. A phase that
runs drops the markers of the phases after it, and the repair phase drops
the route phase's databases. With another key the folder is emptied and
the stage starts from the timing phase. A session that ends in the stage
so loses only the phase or the detailed route that it was in; the first
detailed route of base7b's ECO stage took more than three and a half
hours (*Run record: closure of the routed base*, section 16).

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

7 Stepping B
============

7.1 Trials on ``base-r53``
--------------------------

The stepping B edit (``eco/sample_bus.tcl``) ran first as the repair
phase's edit on the routed ``base-r53``, with the stepping B constraints.
Sent up the gap over its register, most of the bus was taken round the
template by the global route (run ``b3``, 32 of 49 gap legs). Sent up the
west gap instead (``b4`` to ``b6``), 45 to 49 of 196 legs left the band,
the gaps and the corridor, and in ``b6`` a detour of 0.74 pF on
``sample_i[9]`` missed the sample budget by 2.477 ns. The gap over the
register then carried 205 to 237 nets in its 352 vertical tracks, nearly
all of lane 1.

7.2 Cause
---------

The repair phase's global route takes every routed net as it stands and
counts its wires as used capacity, and only routes the nets without wires.
The gap between ``u_sincos_a`` and ``u_template_a`` is full of routed wires
(4,095 cells stand in it on the closure base, and 208 of lane 1's nets cross
it), so the route found two or three free tracks in each routing cell there
and sent the bus over the macros. The global route of the placed database
shows nothing of this: with the same edit on the closure base's
``5_1_grt.odb``, which holds no wires, no leg left the gap. The trials below
are the edit followed by the repair phase's global route alone, on the
routed ``base-r53`` (one thread, 30 congestion iterations).

+----------------------------------------------+------------+------------+-----------------+
| Trial                                        | Congested  | Bus legs   | Other nets with |
|                                              | cells      | outside    | guides over     |
|                                              |            |            | 150 um longer   |
+==============================================+============+============+=================+
| edit as in ``b3``, wires kept                | 783        | 77 of 245  | not counted     |
+----------------------------------------------+------------+------------+-----------------+
| every wire taken off                         | 1          | 0          | not counted     |
+----------------------------------------------+------------+------------+-----------------+
| met1 and met2 reserve set to 0               | 507        | 73         | not counted     |
+----------------------------------------------+------------+------------+-----------------+
| wires off nets with a vertical run of 20 um  | 440        | 4          | not counted     |
| or more in the gap (527 nets)                |            |            |                 |
+----------------------------------------------+------------+------------+-----------------+
| wires off nets with any vertical wire in     | 2          | 0          | 21 (up to       |
| the gap (2,862 nets)                         |            |            | +1,175 um)      |
+----------------------------------------------+------------+------------+-----------------+
| as above, with no lift buffers               | no report  | 13 of 147  | not counted     |
+----------------------------------------------+------------+------------+-----------------+
| as above with lifts, met2 reserve set to 0   | none       | 0          | 2 (up to        |
|                                              |            |            | +210 um)        |
+----------------------------------------------+------------+------------+-----------------+

"Congested cells" is the length of the route's congestion report, and a
leg counts as outside when the centre of one of its guides lies outside
the band, the gap and the corridor. The gap's nets are therefore taken off
and planned again with the bus, and the bus legs are kept short. The
detours of the other nets came from the reserve of met1 and met2 for pin
access that ``pre_global_route.tcl`` sets for the flow: counted on top of
the routed wires, which already hold that access, it left the gap at the
route's capacity. A full rehearsal on ``base-r53`` with the rip-up but the
reserve kept (capped at ten rounds, as in section 5) ended with 72 markers
(the turned table's 63 among them) and passed ``eco/check_places.py``, but
eight of lane 1's nets were routed 2.1 to 2.7 mm long round the template,
and setup stood at -3.816 ns (func, ss).

7.3 The edit and the stage
--------------------------

``eco/sample_bus.tcl`` now does the following, in the repair phase ahead of
the repair:

- lays out ``flow/pins/echo_synth_b.pins`` with ``pins.tcl`` and stops if
  any port other than the sample bus lands elsewhere than before (that
  file's core reset group differed from the base's by an empty slot, which
  moved every pulse port, and was corrected);
- removes the cells of the old path to the east pins, antenna diodes
  included (356 on the closure base);
- takes the wires off every signal net with a wire on a vertical layer
  between the two macros (3,001 nets on the closure base), clock nets aside;
- gives each bit a launch buffer by its register, two lift buffers in the
  register's column a third of the gap's height apart, a head buffer over
  the gap and an output buffer under its pin (245 ``buf_4``);
- makes every sequential cell dont_use, so that no flop or clock gate is
  resized.

``eco/check_places.py`` now also requires the bus to climb the gap over its
register, and it takes the macros by their obstructions: the router ran a
gap leg in the 0.62 um strip that the SRAMs' obstructions leave inside
their outlines. The stage's global route keeps no met1 and met2 reserve
(section 7.2). A net whose wire the edit takes off is listed with the
changed nets, so that it takes a fresh guide from the guides phase like
them, and ``changes.rpt`` counts such nets apart.

``make stepping-b`` starts from the signed database of the base stepping,
the post-route ECO stage's variant ``base_eco``, after ``make eco``. Started
from the base's final database, the repair also mends what ``make eco``
mends, and stepping B then changes more cells than its own edit needs.

7.4 Result on the closure base's detailed route
-----------------------------------------------

The stage ran by hand (the phases of ``make stepping-b`` before the guides
phase existed, four threads) on a copy of the closure base's detailed route
before its antenna repair (``5_2_route_drt.odb``, no marker), as run
``b2``. Detailed routing took one session with no DRT-1231 stop and ended
with no marker after 17 rounds (26,800, 9,607, 7,988, 3,581, 1,653, 1,089,
707, 489, 446, 254, 99, 14, 9, 9, 3, 3, 0), 94 minutes.

+-------------------------------+--------------------------+------------------------+
| Figure (func, ss unless set)  | Base (``5_2_route_drt``) | ``b2``                 |
+===============================+==========================+========================+
| Pulse inputs, 5.4 ns          | +3.919 ns                | +3.887 ns              |
+-------------------------------+--------------------------+------------------------+
| Sample outputs, 6.6 ns        | +1.468 ns (east pins)    | +0.567 ns (north pins) |
+-------------------------------+--------------------------+------------------------+
| Setup WNS / TNS               | -1.085 / -13.608 ns,     | -7.083 / -129.264 ns,  |
|                               | 46 endpoints             | 98 endpoints           |
+-------------------------------+--------------------------+------------------------+
| Hold WNS, ss / ff             | +0.344 / +0.051 ns       | +0.267 / +0.030 ns     |
+-------------------------------+--------------------------+------------------------+
| Shift mode, setup / hold ss   | not run                  | +14.297 / +0.267 ns    |
+-------------------------------+--------------------------+------------------------+
| Router markers                | 0                        | 0                      |
+-------------------------------+--------------------------+------------------------+
| Antenna nets (check_antennas) | 175 before its repair    | 207                    |
+-------------------------------+--------------------------+------------------------+

The bus routes as planned: ``eco/check_places.py`` passes (6,690 flops,
669 clock cells and macros and 108 other ports in their base places, every
bus wire in the band, the gap over the register or the corridor). Both
tightened budgets are met. ``signoff run signoff/echo_synth_b.toml --only
lock,frozen,placement,sdc,goals`` passed lock, placement, frozen (7 of 7)
and sdc (21 of 21), and gave ``changed_instances_pct`` 2.18 against 3
(455 added, 667 resized, 394 moved, 91 removed, by its own count; the
stage's own report counts 300, 214, 124 and 360). The goals of the bench
were not measured in that run. ``--only faults`` caught the planted fault
(constraints left at 4.2 and 4.8 ns) in ``sdc:input_delay/func``.

Setup is not met. The stage's repair resized 65 cells and moved 41 in the
target state, in the band over ``u_sincos_b`` whose routing the base had
filled, and the repair session's global route had no room left there for
the nets that these cells changed: 99 of them got guides more than 150 um
longer than their pins' span, and after routing 214 nets were over 100 um
longer than in the base (``u_target_updater/_0301_`` 610 to 4,013 um,
target state nets of 260 to 880 um grown to 2.0 to 3.3 mm). The worst path
runs through them, from ``u_target_updater/walking`` to
``u_ring_cdc/read_data[9]``. The stage's guides phase, which gives changed
nets guides from a global route with every wire off (*Run record: closure
of the routed base*), answers this. Two other changes were tried on the
repair session's global route alone and dropped: no congestion iterations
left one such detour but put 580 guides over ``u_sincos_a``, and taking the
wires off every net within one routing cell of a changed cell left 30
detours of at most 319 um but took 25,063 nets off, most of the design.

7.5 With the guides phase
-------------------------

Run ``c1`` is the stage with the guides phase, run by hand on a copy of the
base's final database (with its antenna repair, before ``make eco``). The
repair changed far more than in ``b2`` (469 added, 662 resized, 410 moved,
363 removed, 2,259 nets rerouted, 420 new, 2,869 taken off by the edit),
since that database still has the misses that ``make eco`` repairs. The
guides phase ended with no overflow. Its guides keep 245 of the 246 bus
legs in the band, the gap and the corridor, but still give 58 changed nets
guides more than 150 um longer than their pins' span, up to 962 um. 21 of
them are lane 1's (``g_lane[1].u_lane/net7704``: 253 um routed in the
base, 238 um between its pins, guides spanning 962 um more). Planned from
scratch, the gap seems to take the bus only by pushing some of lane 1's
nets elsewhere: it carries 224 to 247 nets in 352 tracks on the closure
base, where the plan left it free for the bus.

Detailed routing of ``c1`` went from 33,827 markers to 15,077 in its first
two rounds (42 minutes) and then stopped on DRT-1231 at
``u_target_state/target[30].freq_value[12]`` (``RESET_B``, net
``net9118``); the second session, with that net listed, was stopped before
its first round ended, so ``c1`` has no routed result and no timing.

Run ``b3``: the make stage's sequence on base-2's final database
-----------------------------------------------------------------

Run ``b3`` ran the recipe of ``make stepping-b`` (the ECO stage with
``eco/sample_bus.tcl`` and the stepping B constraints, then
``eco/check_places.py``) through a driver in the build folder, not
committed, at six threads (commit ``70cf043``), on base-2's final database,
since no ``base_eco`` exists yet. It therefore repairs base-2's own misses
too.

* Timing phase, stepping B constraints on base-2 before the edit: setup
  -1.050 ns at ss (the base's own misses); the pulse inputs +3.946 ns and
  the sample outputs +1.455 ns at ss; hold +0.049 ns at ff.
* Edit and repair: 358 cells removed from the north gap and 245 buffers
  added along the bus; then 370 buffers in 473 nets for slew and
  capacitance, 650 cells resized, 19 buffers and 80 resizes for setup,
  5 hold buffers. In all 641 cells added, 717 resized, 450 moved and 363
  removed; 5,891 nets took fresh guides. Setup after the repair, changed
  nets estimated: -0.279 ns; hold +0.051 ns.
* Detailed routing: the first session stopped on DRT-1231 at the same pin
  as ``c1`` and base-2's ``make eco`` (``net9118``); the second went
  34,825, 15,498, 13,651, 6,662, 3,502, 2,033 markers and stood at 5 after
  45 rounds (about 3 h 20 min) when this was written.

The stage had not reached its antenna rounds, final report or place check
when this record was written, so ``b3`` has no stepping B figure yet. The
same pin stopping the first route in all three runs on base-2 suggests
listing its net before the first session, which the stage does not do.

Run ``b4``: ``make stepping-b`` on base5_eco
--------------------------------------------

``make stepping-b VARIANT=base5`` (eight threads, commit ``e682cb3``) on
the ECO stage's output of base5 (*Run record: closure of the routed
base*, section 13), the first run of the make target.

* Timing phase, stepping B constraints: setup -1.191 ns at ss (the base's
  own misses); the pulse inputs +3.758 ns and the sample outputs
  +1.384 ns at ss; hold +0.044 ns at ff.
* Edit and repair: 277 cells added, 29 resized, 27 moved and 339 removed;
  69 sequential cells kept from the repair; 3,083 nets unrouted by the
  edit and 3,523 given fresh guides. Setup after the repair, changed nets
  estimated: +0.103 ns; hold +0.053 ns.
* Detailed routing: the first session stopped on DRT-1231 at
  ``u_echo_queue/head_slot[31]`` (``RESET_B``, ``net12437``), an untouched
  pin as in every earlier run; the second stopped in the router's own
  post-processing with DRT-0206 (connectivity) on ``core_clk_root_1_net``,
  the trunk net that base5_eco had already cut.

``b4`` has no routed result: it cannot pass until the base it starts from
is whole.

Run ``b5t``: the stage's sequence on base5_eco with the trunk routed anew
------------------------------------------------------------------------------

A driver in the build folder (not committed) ran the stage's sequence of
commit ``f35b9b3``, whose route phase takes the wires off the trunk's six
nets and routes them anew from the guides phase's guides, on base5_eco's
final database (the one with the cut trunk nets), at six threads into the
flow variant ``b5t``.

* Edit and repair as ``b4``: 277 cells added, 29 resized, 27 moved and
  339 removed; 3,529 nets given fresh guides, the trunk's six among them.
* Detailed routing: the first session stopped on DRT-1231 at the same
  ``RESET_B`` pin (``net12437``); the second routed to no marker in
  1 h 21 min, with no DRT-0206, so the root net that base5_eco had cut was
  routed whole by the router's own check.
* The first antenna round then crashed in ``repair_antennas`` (SIGSEGV in
  ``grt::RepairAntennas::setDiodeLoc``, 44 nets over the rules).

Cause of the crash. The edit removes the buffers and antenna diodes that
drove the east pins: 220 diodes, ``ANTENNA_667`` upwards, while the base
holds diodes up to ``ANTENNA_7143``. ``repair_antennas`` starts its
names at the first free number and counts up without looking again, so
the first name past the gap already exists, the database refuses the new
instance, and the repair dereferences it. The route phase was run again
by hand from the repair's database with a copy of ``eco_route.tcl`` that
writes the database after the detailed route (six threads, same listed
net): it ended at the same point with the same crash. On that database,
``repair_antennas -ratio_margin 10`` in a fresh session crashed again;
with the 220 highest-numbered diodes renamed into the gap first, it
inserted 151 diodes on the 44 nets and returned.

``eco/sample_bus.tcl`` (commit ``a0539bb``) therefore gives the removed
diodes' numbers to the highest-numbered ones at the end of the edit. The
renamed diodes keep their places and nets, but the repair phase compares
cells by name, so its counts grow: on base5_eco's database the edit and
repair gave 274 cells added, 29 resized, 247 moved (27 + 220 renamed) and
339 removed, and 219 rerouted nets against 212, and the repair ended at
the same slack (+0.103 ns setup, +0.053 ns hold on estimates), with no
gap left in the numbering.

A hand continuation of ``b5t`` from the written database (the diodes
renumbered, then the stage's antenna loop, in a fresh session) met
DRT-1231 at the same ``RESET_B`` pin in its first round's detailed route,
and, with that net's wire taken off first, DRT-0206 on the same net
(``net12437``), which the fresh session routed from the repair phase's
guides. It was not pursued; ``b5t`` has no final database.

Run ``b7t``: the stage's sequence on base7b before its ECO
------------------------------------------------------------

A driver in the build folder (not committed) ran ``make stepping-b``'s
commands of commit ``ac80669`` (before the restart of section 4) into the
flow variant ``b7t``, at seven threads, on base7b's final database, since
base7b's own ECO stage had no output yet. The base was not ECO'd, so the
repair also met base7b's electrical misses.

* Timing phase in the stepping B constraints: pulse +3.664 ns and sample
  +1.205 ns of setup at ss.
* Edit and repair: repair_design found 290 slew, 16 capacitance and 4
  fanout violations (202 resized, 102 buffers), one hold buffer; 348
  cells added, 202 resized, 448 moved and 436 removed.
* Route, first session: DRT-1231 at two ``RESET_B`` pins (``net12624``,
  ``net12630``). Second session: the first detailed route ended with no
  marker, and the antenna rounds found 168, 18, 7 and 2 nets (588, 116, 55
  and 21 diodes), each round's detailed route ending with no marker. With
  the diodes renumbered by ``eco/sample_bus.tcl``, ``repair_antennas``
  did not crash in any of the four rounds.
* The fifth antenna round left one net over the rules; fill, the flow's
  final report and GDS followed (3 h 25 min for the second route
  session).
* Timing phase on the final database, in the flow constraints (scan_en
  and test_mode free): setup -0.628 ns at ss on 149 endpoints (-48.695 ns
  in all), hold +0.051 ns at ff. The worst paths start at ``scan_en``
  into lane 1 (-0.628 ns), a case-held input in sign-off's func mode, but
  lane 1's own ``rotate_q_rows[77]`` to ``rotated_q[16]`` misses by
  0.573 ns too. The stepping B ports: pulse +3.945 ns and sample
  +0.175 ns of setup at ss.
* ``eco/check_places.py``: 6,690 flops and 620 clock cells and macros in
  their places and the other 108 ports unchanged (pass), but the sample
  bus fails: the net ``north_gap_1_sample_i_10`` of ``sample_i[10]``
  leaves the corridor at (1241.77, 756.50) um, west of the gap at x
  1257.5 to 1366.8 um.

So the stepping B sequence runs through on base7b, and on this trial the
route of one sample net and lane 1's setup miss its targets.

*Sign-off trial on b7t.* ``signoff run signoff/echo_synth_b.toml -D
base=base7b -D signed=base7b -D variant=b7t -j 6`` (not recorded): SIGNOFF
FAIL with 29 checks passed, among them frozen (the clock tree kept; 49
pin changes allowed), equiv, rtl, lvs, drc, antenna, routing, gatesim and
the ``[[fault]]`` (the stepping B SDC at the base budgets fails), and the
changed instances at 0.958% of the base's. Failed: slack (setup -0.573 ns
at ss, lane 1's ``rotate_q_rows[77]`` to ``rotated_q[16]``, 10 of 16,241
endpoints), electrical (441 slew pins at ss, worst 4.276 ns at
``g_lane[1].u_lane/_13186_/A2``, and 31 capacitance pins, worst 533 fF at
``g_lane[1].u_lane/place11260/X``) and record (``runs/signoff.csv`` has no
stepping B row yet).

*Cause.* The misses are lane 1's, and lane 1's far-port nets climb the
same north gap as the bus. At y 1090 um, 239 routed wires cross the gap
vertically on base7b (204 of them lane 1's), and 271 on b7t. The edit
takes all of their wires off, and the guides phase plans them anew with
the bus. In b7t's guides the 239 nets summed 218 mm, several of them
3.5 mm long (``g_lane[1].u_lane/net12050``: 3,554 um), and
``north_gap_1_sample_i_10`` went round by the west gap. With met2's 20%
reserve and met4's straps, the gap offers the global router about 280
vertical tracks, a few short of the demand.

*Guides trials* on b7t's repair database, the guides phase alone (one
thread each, build folder only):

+-------------------------------------+-------------+---------------+-------------------+
| Guides phase setting                | Congestion  | Bus nets out  | 239 gap nets'     |
|                                     | entries     | of corridor,  | guides, summed    |
|                                     |             | gaps and band |                   |
+=====================================+=============+===============+===================+
| b7t (met2 reserve 20%)              | 30          | 1 of 245      | 218 mm            |
+-------------------------------------+-------------+---------------+-------------------+
| met2 region adjustment 0 over gap   | 492,        | not read      | not read          |
|                                     | GRT-0116    |               |                   |
+-------------------------------------+-------------+---------------+-------------------+
| met2 reserve 10%                    | 30          | 0 of 245      | 149 mm            |
+-------------------------------------+-------------+---------------+-------------------+
| met2 reserve 0                      | 30          | 0 of 245      | 95 mm             |
+-------------------------------------+-------------+---------------+-------------------+

A region adjustment only lowers the router's capacity (it scales each
edge's capacity that is already reduced by the layer's reserve), and it
lowers the region's first row and column of tiles by the part of a tile
that the region covers, so it walled the gap's foot. Stepping B's guides
phase therefore plans met2 at its whole capacity (``eco/sample_bus_guides.tcl``,
sourced by the guides phase as ``ECO_GUIDES_TCL``, which make passes for
stepping B only). b7t's detailed router had laid 180 met2 wires across
the gap at y 1060 um without a marker. The bus nets here are the 49
ports' nets and the four legs of each bit; the check of a guide allows a
tile (6.9 um) beyond the corridor's floor, the band and the gap's sides.
A trial of the whole sequence with this setting, ``b7u`` below, follows.

Run ``b7u``: the sequence again, with met2 planned at its whole capacity
------------------------------------------------------------------------

The driver of ``b7t`` ran again into the flow variant ``b7u`` (build
folder only, six threads) at commit ``924d892``'s route phase, with
``ECO_GUIDES_TCL`` set to ``eco/sample_bus_guides.tcl`` and b7t's timing
phase reused (same database and constraints). The edit and repair gave the
same counts as b7t (348 added, 202 resized, 448 moved, 436 removed; 3,140
nets with a vertical wire in the gap lost it). The first detailed route,
after the usual DRT-1231 restart, converged far more slowly than b7t's:

+--------------+---------+---------+---------+---------+---------+----------+
| Markers      | round 1 | round 4 | round 8 | round 12| round 15| end      |
+==============+=========+=========+=========+=========+=========+==========+
| b7t          | 20,232  | 4,063   | 852     | 147     | 68      | 0 (22    |
|              |         |         |         |         |         | rounds,  |
|              |         |         |         |         |         | 58 min)  |
+--------------+---------+---------+---------+---------+---------+----------+
| b7u          | 20,342  | 6,148   | 2,477   | 577     | 315     | not seen |
|              |         |         |         |         |         | (2.5 h   |
|              |         |         |         |         |         | to round |
|              |         |         |         |         |         | 15)      |
+--------------+---------+---------+---------+---------+---------+----------+

Counting guide boxes that cross the gap upright: at y 1060 um b7t's
guides put 221 on met2 and 96 on met4, b7u's 277 and 106, and the 10%
trial's 238 and 107, against 235 met2 tracks between the macros. With its
whole capacity planned, met2 in the gap is asked for more than the router
can lay among the cells there. The gap is short of room for the bus and
lane 1's far port together; the setting that the stepping B stage is to
keep is open until ``b7u`` ends.

8 Restart of the stage
======================

Two tests were run on the restart of section 4 (commit of this record).

*Make logic.* ``make eco`` for a scratch variant, in a scratch build
folder, with ``ECO_ROUTE`` and ``ORFS`` replaced by stubs that write each
phase's outputs and log each call (no OpenROAD):

* first call, the route stub writing ``5_eco_route.0.odb`` and then ending
  with status 9 (a session cut short): timing, repair and guides ran, the
  route phase failed, and make failed;
* second call, the route stub ending once with status 3 (one net listed)
  and then routing: timing, repair and guides were skipped, the route
  phase read ``5_eco_route.0.odb`` with ``ECO_RESUME_ROUND`` 0 and
  ``reroute_nets.0.txt`` twice (logs ``eco_route.2.log`` and ``.3.log``),
  then the final and after phases ran and the stamp was written;
* third call: nothing to be done;
* with ``eco_stage.key`` changed by hand and the stamp removed, the folder
  was emptied and all six phases ran again from the timing phase.

*Route phase from a database.* Base7b's ``6_final.odb`` with its fillers
removed, written as ``5_eco_route.0.odb`` in a scratch folder, and the route
phase run on it with ``ECO_RESUME_ROUND`` 0 at four threads, by a driver
that repeats the make target's loop (not committed). The first session
stopped on DRT-1231 at two ``RESET_B`` pins (``net12624``, ``net12630``)
after about 15 minutes and ended with status 3; the second took the two
nets' wires off, routed them to no marker, wrote ``5_eco_route.0.odb``
again and started the first antenna round on the base's 138 nets (544
diodes). That round's detailed route was running when this record was
written, so a checkpoint after an antenna round, and the output of a
resumed route phase, are not yet seen.

9 Not checked
=============

``make stepping-b`` ran as a make target once (``b4``) and stopped in
detailed routing on the cut trunk net of its base, and the driver run
``b5t`` stopped in its first antenna round, so no stepping B layout exists
that the make target derived from an ECO'd base. ``b2`` ran on the detailed route before the base's
antenna repair and before the guides phase; ``c1`` ran on the base's final
database before ``make eco``. Equivalence, the bench on the netlists, DRC,
LVS, IR drop and sign-off's own timing were not run on any ECO result; the
slack above is from the stage's timing phase. The trials on ``base-r53``
in section 6 ran before the changes to the stage's global route.
