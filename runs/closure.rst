.. ===========================================================================
.. closure.rst : closure of the routed base, run by run
.. ===========================================================================

=========================================
Run record: closure of the routed base
=========================================

1 Starting point
================

The routed base of the first closure pass (run ``base-r53``, ``runs/signoff.csv``) ended
SIGNOFF OPEN with setup -2.09 ns and hold -1.77 ns at ss, 488 slew pins,
651 antenna nets, 63 router and 121 DRC markers at the turned target
table, about 300 global-route overflow carried into detailed routing,
insertion delay up to 7.27 ns, port registers 1.04 ns from their mean and
an idle ratio of 18.7%. This record follows the changes of the closure
revision: the RTL changes (*Run record: RTL changes after the base*), the
frozen outline, the upright target table, the clock tree from the
floorplan, routing without overflow and the repair stages after routing.

2 Floorplan
===========

Every run below uses the frozen outline (2075.06 x 1482.40 um) and
placement density 0.53, on six threads.

+--------+-------------------------------------------+-----------+-----------+----------------+
| Run    | Floorplan                                 | Placed    | Densest   | Global route   |
|        |                                           | WNS (ns)  | region    | after the tree |
+========+===========================================+===========+===========+================+
| ``up1``| Target table upright (MY) between the     | +0.66     | 61.8%     | 5,200 to       |
|        | queues, channels over and under it open   |           |           | 16,000         |
|        | (85.5 and 87.2 um)                        |           |           | overflow       |
+--------+-------------------------------------------+-----------+-----------+----------------+
| ``c1`` | As ``up1``, both channels blocked as far  | 0.00      | 66.5%     | 770 overflow   |
|        | east as the table reaches; closure RTL,   |           | (3 over   | (layer shares  |
|        | core clock on the south edge, far-port    |           | 65%)      | 0.45, 0.35,    |
|        | registers fixed over the north faces      |           |           | 0.10, 0.10)    |
+--------+-------------------------------------------+-----------+-----------+----------------+

``up1`` placed 40,000 um2 of merge, updater, sample timer and pulse capture
cells in the two channels west of the band, and their nets crossed the
table: global routing after the tree kept 5,200 overflow at its best round
and 16,000 at its last, most of it over the table (x 200 to 600 um, y 400 to
1000 um). The channels beside the table therefore hold no cells (``c1``).
That takes 80,000 um2 of rows from the placer, and three 100 um regions
along the band's south edge (y 405 um, x 606, 1106 and 1206 um) then
exceed 65% at placement. ``up1`` was synthesized while the RTL was being
changed and its tree mixed two versions of the tree scripts, so only its
floorplan figures are used here.

3 Global routing without overflow
=================================

The flow's global route no longer keeps overflow: a route that ends with
any stops the stage. On the placement and tree of ``c1`` (the tree of the
committed scripts before the clock structure below), the first global
route was repeated alone with other layer shares. Each run is one
``global_route -congestion_iterations 30`` on ``4_cts.odb``, four threads.

+-----+----------------------------------+--------------------+--------------------------------------+
| Run | Layer shares met1 to met4        | Overflow           | Where                                |
+=====+==================================+====================+======================================+
| c1  | 0.45, 0.35, 0.10, 0.10 (flow)    | 1,051 (767 at      | Channel mouths between the oscillator|
|     |                                  | round 20)          | tables and templates, the band's     |
|     |                                  |                    | west end by the queues, the south    |
|     |                                  |                    | row's port-0 faces                   |
+-----+----------------------------------+--------------------+--------------------------------------+
| A   | As c1, clock nets on met1 to     | 816                | As c1                                |
|     | met4 instead of met3 and met4    |                    |                                      |
+-----+----------------------------------+--------------------+--------------------------------------+
| B   | 0.35, 0.25, 0.05, 0.05           | 75                 | Vertical, along the south row's      |
|     |                                  |                    | port-0 faces (y 400 to 450 um)       |
+-----+----------------------------------+--------------------+--------------------------------------+
| C   | 0.30, 0.20, 0, 0                 | 0                  |                                      |
+-----+----------------------------------+--------------------+--------------------------------------+

About a third of the overflow of c1 lay in routing cells with no capacity,
inside the macros' edges next to a full channel, so it was a symptom of the
channels rather than of the cells at the faces. Moving the clock nets to
every layer changed little. The remaining overflow of B was vertical, on
met2 and met4, so C takes the reserve off met3 and met4 and lowers met2.
The flow sets the shares of C in ``pre_global_route.tcl``. The cost falls
on detailed routing, which now has fewer spare tracks than the global
route assumes.

On the first build of the committed flow with the tree from the floorplan
(run ``base-grt-1``), the flow's route after the tree still kept 133
overflow, and 125 with the timing reserve for critical nets taken off
(``-critical_nets_percentage 0``, which stays, since timing is repaired
after the route). The same route run alone on that database gave none,
and 92 once the router's pin access ran first, as the flow runs it. Every
remaining overflow lay in the global-route cells that hold the south row's
port-0 faces (y 407.1 and 427.8 um), most along the south oscillator table
(x 883 to 1242 um): with the face 0.8 um above a cell boundary, that cell
has almost no vertical capacity, and the first row of cells over the
table, from 413.4 um with the 5 um halo, had its pins in it. The halo on
the north and south faces is therefore 7 um, so that the first row starts
in the next cell. A grid origin moved by 0.8 um (``-grid_origin``) left the
report unchanged, and moving the cells out of those rows after the tree
failed legalization, so the change is made where the rows are cut.

+----------------+--------------------------------------------+--------------+
| Run            | Route after the tree, database of          | Overflow     |
|                | ``base-grt-1``                             |              |
+================+============================================+==============+
| ``base-grt-1`` | Flow, timing reserve on                    | 133          |
+----------------+--------------------------------------------+--------------+
| ``base-grt-2`` | Flow, timing reserve off                   | 125          |
+----------------+--------------------------------------------+--------------+
| T0             | Alone, no pin access                       | 0            |
+----------------+--------------------------------------------+--------------+
| T4             | Alone, pin access first                    | 92           |
+----------------+--------------------------------------------+--------------+
| T5             | As T4, grid origin (0, 0.8 um)             | Same report  |
|                |                                            | as T4        |
+----------------+--------------------------------------------+--------------+

4 Clock tree from the floorplan
===============================

The core clock's tree is built by ``clock_trunk.tcl`` and the targets'
flops are clustered by ``target_groups.tcl`` (*echo_synth floorplan*,
section 1). The runs below were made on copies of the ``up1`` placement
(closure RTL with the coarse gate, upright table, core clock moved to the
south edge), at ss with parasitics estimated from placement, three threads.
``b2`` is the same placement with the tree scripts of the routed base.

+--------+---------------------------+--------------+-------------+--------------+-----------+-----------+
| Run    | Tree and placement        | Insertion at | Port        | Clock pins   | Setup WNS | Idle      |
|        |                           | ss (ns)      | registers   | over 150 ps  | after     | ratio     |
|        |                           |              | from mean   | at tt        | repair    | (estimate)|
|        |                           |              | (ns)        |              | (ns)      |           |
+========+===========================+==============+=============+==============+===========+===========+
| ``b2`` | Builder tree, root buffer | 3.33 to 7.67 | 1.00        | 120          | -1.354    | 17.5%     |
|        | trimmed on small gates    |              |             |              |           |           |
+--------+---------------------------+--------------+-------------+--------------+-----------+-----------+
| ``f4`` | Tree from the floorplan,  | 2.01 to 3.40 | 0.34        | 0            | +0.062    | 15.2%     |
|        | targets not grouped       |              |             |              |           |           |
+--------+---------------------------+--------------+-------------+--------------+-----------+-----------+
| ``f5`` | Tree from the floorplan,  | 1.99 to 3.22 | 0.33        | 0            | +0.013    | 14.9%     |
|        | each target's flops in one|              |             |              |           |           |
|        | cluster                   |              |             |              |           |           |
+--------+---------------------------+--------------+-------------+--------------+-----------+-----------+

Grouping brought each target's flops from a median half-perimeter of
331 um to 82 um (at most 102 um), so that its gate drives one leaf, and the
densest 100 um region after the tree stood at 63.6% with none over 65%
(``b2``: 67.4%, six over). The clock buffers took 11,664 um2 in ``f5``
against 15,965 um2 in ``b2``.

The insertion budget of the two deepest sinks of ``f5`` (ns), planned
against measured, from ``clock_report.tcl``:

+------------------------+-----------+---------------------+-----------+-------------------------------+
| Stage                  | Unit gate | ``append_due[23]``  | Per-target| ``target[2].phase_value[13]`` |
|                        | budget    |                     | budget    |                               |
+========================+===========+=====================+===========+===============================+
| Pin and root buffer    | 0.50      | 0.664               | 0.50      | 0.664                         |
+------------------------+-----------+---------------------+-----------+-------------------------------+
| Trunk                  | 1.20      | 0.596               | 1.20      | 0.627                         |
+------------------------+-----------+---------------------+-----------+-------------------------------+
| Unit or coarse gate    | 0.45      | 0.358               | 0.45      | 0.481                         |
+------------------------+-----------+---------------------+-----------+-------------------------------+
| Gated branch           | 0.80      | 1.163               | 0.41      | 0.592                         |
+------------------------+-----------+---------------------+-----------+-------------------------------+
| Per-target gate        |           |                     | 0.33      | 0.512                         |
+------------------------+-----------+---------------------+-----------+-------------------------------+
| Leaf                   | 0.35      | 0.397               | 0.35      | 0.347                         |
+------------------------+-----------+---------------------+-----------+-------------------------------+
| Total                  | 3.30      | 3.178               | 3.24      | 3.223                         |
+------------------------+-----------+---------------------+-----------+-------------------------------+

Two points differ from the plan. The tree does not keep every stage under
0.15 pF: the root drives 0.41 pF and the centre buffers up to 0.35 pF,
since each stage costs about 0.2 ns whatever it drives and one stage fewer
saved 0.35 ns. The buffer below a unit gate stands beside the gate, not at
the branch's centre, because the gate cell's output was too weak for the
long wire (lane 0's gate took 1.13 ns into 0.24 pF). Always-on registers
arrive at 2.47 to 3.00 ns, the SRAM clock pins, used and unused, at 1.99 to
2.28 ns as unbalanced sinks, and the gates' clock pins at 1.26 to 1.30 ns
(unit and coarse) and 2.26 to 2.39 ns (per-target). With one corner a
session, the worst gate enable had +0.92 ns at ss (the control registers'
gate) and the worst hold +0.05 ns at ff. These figures are estimates from
placement; the routed figures are in section 5.

5 The committed flow, run ``base``
==================================

``make final`` on eight threads from the committed files at commit
``3725a20`` (later commits change no stage input's content), with the
7 um halo on the north and south faces:

+-------------------------------------+------------------------------------------------+
| Stage                               | Result                                         |
+=====================================+================================================+
| Synthesis                           | 60,433 cells, 442,311 um2 (cell_count.py)      |
+-------------------------------------+------------------------------------------------+
| Placement                           | WNS -0.83 ns, TNS -201 ns at ss (flow report,  |
|                                     | before the tree); densest 100 um region 72.1%, |
|                                     | 18 regions over 65% with growth to come        |
|                                     | (floorplan check)                              |
+-------------------------------------+------------------------------------------------+
| Tree and its repair                 | setup met (one endpoint at -0.000 ns), 11 hold |
|                                     | buffers                                        |
+-------------------------------------+------------------------------------------------+
| Global route after the tree         | no overflow                                    |
+-------------------------------------+------------------------------------------------+
| Repair on the global route          | 163 buffers, 126 resized; setup WNS +0.001 ns  |
|                                     | on the global route's parasitics               |
+-------------------------------------+------------------------------------------------+
| Second global route                 | no overflow                                    |
+-------------------------------------+------------------------------------------------+
| Antenna repair                      | 6,130 diodes in five rounds, 9 nets left for   |
|                                     | the router's repair                            |
+-------------------------------------+------------------------------------------------+
| Timing on the routed guides'        | setup WNS +0.514 ns at ss, hold WNS +0.057 ns  |
| database, placement estimates, one  | at ff, func mode, no TNS (``5_1_grt.odb``)     |
| corner a session                    |                                                |
+-------------------------------------+------------------------------------------------+
| Detailed routing                    | 71,314 markers after the first round, then     |
|                                     | 52,704, 49,980, 19,200, 7,568, 3,805, 1,850,   |
|                                     | 1,307, 1,078 and 297; 34 after round 21 and    |
|                                     | none after round 29, in 2 h 03 min on eight    |
|                                     | threads                                        |
+-------------------------------------+------------------------------------------------+
| Antenna repair after detailed       | 143 nets over the rules; 476 diodes inserted,  |
| routing                             | and the router's next pass ended its first     |
|                                     | round with 12,481 markers and was stopped with |
|                                     | the session                                    |
+-------------------------------------+------------------------------------------------+

The global route leaves no overflow because met3 and met4 keep no reserve
and met1 and met2 only 0.30 and 0.20, so it counts more tracks than the
detailed router can use beside the pins and rails. The router's markers
fell slowly in its first three rounds and then steadily, and detailed
routing ended clean: the first clean route of this block. The antenna
repair that follows it inserted 476 diodes on 143 nets, which the router
must route again; that pass (12,481 markers after its first round), and
the final report, GDS and sign-off run after it, did not fit in the
session, and the stage writes no database before the antenna repair, so
the clean route was lost with it. The route stage should write the
detailed route before its antenna repair. The next build should start with the
session, since the route stage alone takes about two and a half hours on
eight threads.

The congestion picture of this global route is ``doc/images/congestion.png``;
the worst setup path at ss and hold path at ff on ``5_1_grt.odb`` are in
``runs/closure_paths.txt``. There is no routed layout of this configuration
yet, so there is no extracted timing, no ``signoff run`` of it, and no
routed picture.

6 Route to GDS and the post-route ECO, run ``base-2``
=====================================================

The route stage now writes the detailed route as ``5_2_route_drt.odb``
before the router's antenna repair (``post_detail_route.tcl``, which takes
the place of the flow's own loop), so that a stopped reroute no longer
loses it. ``make final`` on eight threads at commit ``cdf834d`` reused the
stages up to the tree of run ``base``, whose inputs kept their content.

+-------------------------------------+------------------------------------------------+
| Stage                               | Result                                         |
+=====================================+================================================+
| Global routes and antenna repair    | as in run ``base``: no overflow, 6,130 diodes, |
|                                     | 9 nets left                                    |
+-------------------------------------+------------------------------------------------+
| Detailed routing                    | the same markers round by round as run         |
|                                     | ``base`` (71,314 after the first round), none  |
|                                     | after round 29: the route repeats exactly at   |
|                                     | eight threads                                  |
+-------------------------------------+------------------------------------------------+
| Antenna repair after detailed       | round 1: 143 nets, 592 diodes, reroute from    |
| routing, margin 10                  | 14,668 markers to none in 21 rounds (54 min);  |
|                                     | round 2: 35 nets, 269 diodes; round 3: 15      |
|                                     | nets, 137 diodes; round 4: 8 nets, 63 diodes;  |
|                                     | round 5: 7 nets, 63 diodes; every reroute      |
|                                     | ended with no marker; 3 nets left, in 2 h 25   |
|                                     | min for the five rounds                        |
+-------------------------------------+------------------------------------------------+
| Fill, final report, GDS             | done (``6_final.odb``, ``6_final.gds``)        |
+-------------------------------------+------------------------------------------------+

Each round of antenna repair moves cells to make room for its diodes, and
the router then reroutes those cells' nets and finds new violations on a
few of them; the five rounds took longer than the detailed route itself,
and the route stage took four and a half hours. Most nets over the rules
run into SRAM inputs on met3 and met4, where the global route's repair
(ratio margin 30) had judged them clean.

``signoff run --only slack,electrical,clocks,antenna,routing,drc`` on the
routed base (run ``base-2``, four threads) gave the figures of the early
look below within a few picoseconds: setup -1.050 ns at ss in func (45
endpoints), hold met, 2,100 slew and 37 capacitance misses at ss, the
same port register 0.572 ns from the mean, no routing marker and 3
antenna nets. The kit's DRC deck found no marker (SRAMs as black boxes,
density not checked); LVS, IR drop and the other checks were not run on
it.

6.1 Early look: the detailed route before antenna repair
--------------------------------------------------------

To learn what the layout would show before the antenna rounds ended, the
flow's fill, final report and GDS steps were run on ``5_2_route_drt.odb``
in a variant of its own (``drt``, three threads), and ``signoff run`` was
run on it with ``--only slack,electrical,clocks,antenna,routing``:

+------------------+------------------------------------------------------------+
| Check            | Result (run ``drt``)                                       |
+==================+============================================================+
| routing          | no marker                                                  |
+------------------+------------------------------------------------------------+
| antenna          | 143 nets over the rules (the router's repair comes after)  |
+------------------+------------------------------------------------------------+
| slack            | setup -1.085 ns at ss in func (46 endpoints), from         |
|                  | ``u_target_updater/walking`` through the target select     |
|                  | buffers to ``u_ring_cdc/read_data``; hold met at every     |
|                  | corner (+0.051 ns at ff)                                   |
+------------------+------------------------------------------------------------+
| electrical       | slew over 1 ns on 1,927 pins at ss and 6 at tt; 37 pins    |
|                  | over their capacitance limit at ss, mostly SRAM outputs    |
|                  | (27.56 fF)                                                 |
+------------------+------------------------------------------------------------+
| clocks           | one port register of 115 over 0.5 ns from the mean at ss:  |
|                  | ``u_target_state/target[6].freq_value[0]`` at 3.47 ns      |
|                  | against 2.89 ns, behind the coarse and per-target gates;   |
|                  | it heads scan chain 4, so ``scan_in[4]`` makes it a port   |
|                  | register; clock-pin slew met                               |
+------------------+------------------------------------------------------------+

Cause of the slew misses: the flow repairs slew and capacitance on
estimated parasitics with no margin, while sign-off extracts the slow
corner with the kit's worst-case rules. Most misses are small (median
1.11 ns of the 1,847 standard-cell pins over) on long nets, which are also
the nets that carry antenna diodes (1,158 of the pins are diode pins). The
cure in the flow is a slew and capacitance margin on every repair; in this
session it was tried in the post-route ECO stage only.

6.2 Post-route ECO on the early look
------------------------------------

``eco_route.tcl`` (the ECO stage of ``make eco``) was run by hand on the
``drt`` variant, three threads:

* The repair phase first stopped in legalization (DPL-0033): repair had
  widened ``u_output_mixer/sample_i[16]``, a fixed output register, over a
  locked neighbour. Cells that a widened fixed cell overlaps are now left
  free to move.
* The global route of the changed nets keeps no met1 and met2 reserve:
  the kept wires already hold the pin access that the flow's reserve
  stands for, and counted twice it left dense regions full.
* With a 20% slew and capacitance margin the repair added 164 buffers,
  resized 753 cells and moved 443, and met setup on estimates
  (+0.054 ns); 2,417 nets lost their wires. The global route of the
  changed nets, counting the kept wires as usage, left 134 congested
  routing cells, and detailed routing went from 22,826 markers to none in
  12 rounds (42.5 min).
* ``signoff run --only slack,electrical,clocks,antenna,routing`` on the
  result (``drt_eco``): setup -7.44 ns at ss (114 endpoints), 838 slew
  and 35 capacitance misses at ss, 194 antenna nets. The changed nets had
  followed guides that detour round the kept wires: on the worst path
  ``u_target_state/_4691_`` (nand3_4, one load) drives 627 fF.

The ECO therefore now gives the changed nets guides from a global route of
the whole design with every wire taken off (a guides phase of its own,
with the flow's layer reserves and no overflow allowed), and the detailed
router makes room for them among the kept wires. The route phase also
repeats the router's antenna repair, since rerouted nets break the rules
as the flow's routes do.

On the early copy, detailed routing with the fresh guides started from
30,351 markers and stood at 11,237 after its third round (three threads,
beside other runs) when this record was written, more slowly than with
the old guides; whether it converges is still open.

``make eco`` on run ``base-2`` (four threads, commit ``ea6bf44``) first
stopped in legalization with DPL-0011: new buffers at the SRAM outputs
abutted locked tie cells, whose placement padding the legalizer keeps
only around cells that it may move, so tie cells are now left free. Its
repair then added 176 buffers, resized 751 cells and moved 461, removed
4, left 2,431 nets to reroute and met setup on estimates (+0.052 ns, hold
+0.051 ns); it was still routing when this record was written, so there
is no extracted figure of ``base_eco`` and no full ``signoff run`` yet.

Open causes for the next round: the flow's repairs need a slew and
capacitance margin, so that the ECO has little to do; the scan chain that
starts at ``target[6].freq_value[0]`` is to start on a register of a
unit-gate branch; and antenna repair after detailed routing costs a
reroute a round, so nets into SRAM inputs need their diodes before
detailed routing.

7. Estimates against the slow corner's extraction (run base-2)
--------------------------------------------------------------

The flow repairs on estimated parasitics; sign-off extracts each corner
from the routed layout. To size the gap, the placement estimate of the
routed base-2 layout (the platform's layer values, ``estimate_parasitics
-placement``) was written as SPEF by ``estimate_spef.tcl`` and each net's
total wire capacitance compared with sign-off's extraction of the same
layout by ``spef_ratio.py`` (both in ``flow/scripts``; the ratio script
stops on a file without nets, seen on an empty file):

+-----------------------+--------+------------------+------------------+
| Nets by estimate      | Nets   | ss / estimate,   | ff / estimate,   |
|                       |        | median (p90)     | median (p90)     |
+=======================+========+==================+==================+
| under 5 fF            | 47,712 | 1.16 (1.51)      | 0.92 (1.20)      |
+-----------------------+--------+------------------+------------------+
| 5 to 20 fF            | 9,953  | 1.27 (1.54)      | 1.00 (1.21)      |
+-----------------------+--------+------------------+------------------+
| 20 to 50 fF           | 4,130  | 1.35 (1.59)      | 1.08 (1.26)      |
+-----------------------+--------+------------------+------------------+
| 50 to 100 fF          | 1,879  | 1.35 (1.58)      | 1.08 (1.26)      |
+-----------------------+--------+------------------+------------------+
| 100 to 200 fF         | 315    | 1.32 (1.55)      | 1.07 (1.24)      |
+-----------------------+--------+------------------+------------------+
| all nets, total       | 64,010 | 1.33             | 1.06             |
+-----------------------+--------+------------------+------------------+

The slow corner's wires therefore extract a third above what every
repair of the flow saw, which is why 2,100 pins missed the 1 ns slew limit
after routing while the flow's last report had almost none. With the
slow corner's layer capacitances scaled by 1.3 (``layer_rc.tcl``) the
same comparison gives a total ratio of 1.03 (median 1.05 on nets over
20 fF, p90 1.21 to 1.25), and the estimate then shows 1,636 slew and 32
capacitance misses on the routed layout, against 2,100 and 37 extracted.

The worst setup path (``u_target_updater/walking`` to
``u_ring_cdc/read_data[11]``) keeps a larger gap: its data path takes
10.07 ns on the scaled estimate and 11.41 ns extracted. Most of it is the
select net of ``u_target_state/place8402`` (buf_12, 42 loads): 227 fF on
the scaled estimate and 601 fF extracted, since its route spreads over
the crowded target-state region. The path also loses 0.82 ns to clock
skew (launch behind the updater's gate at 3.04 ns, capture on a short
branch at 2.22 ns), which the flow's repair sees with propagated clocks.

What changed in the flow for the next full run (``base3``):

* ``LAYER_PARASITICS_FILE`` = ``layer_rc.tcl``: the slow corner's layer
  capacitances times 1.3, the fast corner's as the platform gives them.
  The post-route ECO estimates the nets that it changes the same way.
* ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20% for the spread that is left.
* ``SETUP_SLACK_MARGIN`` of 0.3 ns for the select nets, whose estimate
  stays below their extraction.
* ``scan_stitch.tcl``: the head and tail of each chain are port registers
  (through ``scan_in`` and ``scan_out``), so a head or tail behind two
  clock gates trades places with the nearest flop behind one at most. On
  the base placement that moves ``target[11].freq_value[0]`` off the
  head of chain 3 and ``target[6].freq_value[0]`` off the head of chain 4.

8. Run base3: repair at global routing, and the tree below the coarse gate
----------------------------------------------------------------------------

Run ``base3`` (``make final``, eight threads, the flow of section 7,
started from the synthesis and floorplan of ``base``) placed and built the
tree in 20 minutes; the first global route after the tree had no
overflow. The repair on the global route's parasitics then stopped the
stage: its incremental reroutes ended in GRT-0232 (routing congestion too
high) after about 230 iterations of ``repair_timing``, at a setup slack
of -0.20 ns against the 0.3 ns margin, while a whole global route of the
same design, run in the same session after the error, had no overflow.
The incremental route of a repair cannot move the nets that it does not
change, so the changes crowd the cells that they land in.

``post_global_route.tcl`` therefore repairs timing in rounds of 100
iterations, each followed by legalization and a global route of the whole
design with no overflow allowed, at most four rounds. On the same
database (variant ``base3dbg``, six threads) the four rounds ended at
-2.04, -1.11, -1.37 and -3.11 ns in the flow's own constraints, with no
stop. The flow's worst paths there are not sign-off's: the worst runs from
``test_mode`` through the reset bypass to the reset tree (recovery), a
path that sign-off's modes hold by case analysis. Timed with the ``func``
constraints on the placement estimate of ``layer_rc.tcl``, the result
stands at setup -0.11 ns (``sample_i[4]``), 7 slew and no capacitance
miss, against -0.50 ns, 1,440 slew and 31 capacitance misses for
``base``'s global route (``base-2``) timed the same way.

The routed base-2 layout also showed why the registers behind the
per-target gates arrive late (3.649 ns at ss, the clock report on
sign-off's extraction, against the 3.5 ns limit) and why 16 clock pins
miss the 1 ns slew limit, which no post-route repair may touch:
``core_clk_centre_18``, placed beside the coarse gate at (1035, 547) um,
drives 16 per-target gates at x 1280 to 1335 um, y 16 to 270 um, down the
south channel. Its route runs west to x 772 um, down to the core's edge
and 490 um back east on met1 (414 fF, 2.76 kOhm summed over its
resistors), so the gates' clock pins see 1.16 to 1.18 ns of slew and the
per-target gate stage takes 1.275 ns against its 0.33 ns budget.
``clock_trunk.tcl`` now gives the per-target gates in a channel centre
buffers of their own, 30 um out from the channel's mouth on the coarse
gate's side, so that the net into the channel carries the gates' clock
pins, and it checks every wire of a net's estimated tree, not only the
wires from its driver, against the macros. A repeater stage between the
centres and the gates was tried first and dropped: it added about 0.4 ns
to every target register (4.08 ns latest sink) and its buffer-only nets,
which the global route keeps on met3 and met4, detoured round
``u_sincos_b``. On the placement of ``base3``, with the global route's
estimate (trial scripts in the build folder, not committed):

+-----------------------------------------+-------------+-------------+
| Figure (ss, global-route estimate)      | Old tree    | New tree    |
+=========================================+=============+=============+
| Per-target gate clock-pin slew, worst   | 1.191 ns    | 0.609 ns    |
+-----------------------------------------+-------------+-------------+
| Per-target gate clock pins over 1 ns    | 16          | 0           |
+-----------------------------------------+-------------+-------------+
| Latest sink                             | 3.837 ns    | 3.760 ns    |
+-----------------------------------------+-------------+-------------+
| Port registers min / mean / max         | 2.673 /     | 2.715 /     |
|                                         | 2.883 /     | 2.905 /     |
|                                         | 3.256 ns    | 3.317 ns    |
+-----------------------------------------+-------------+-------------+
| Channel net: route / spanning tree      | 2,174 /     | 828 /       |
|                                         | 1,037 um    | 865 um      |
+-----------------------------------------+-------------+-------------+
| Global-route overflow after 30 / 100    | 0 / -       | 121 / 0     |
| congestion iterations                   |             | (36 used)   |
+-----------------------------------------+-------------+-------------+

The insertion limit stays missed on the estimate: the coarse gate now
drives the 312 um wire to the channel's mouth (0.69 ns against its
0.45 ns budget) and the band's centre nets stay long (up to 388 fF). The
global route now runs up to 100 congestion iterations (``config.mk``).

A global-route reserve for the stepping B sample bus over the north gap
(two met2 and two met4 tracks per routing cell, column by column, 60
tracks across the gap) was also tried on the base's tree: no overflow,
free tracks in the gap's tightest row up from 23 to 65, but lane 1's nets
pushed out of the gap by up to 1.2 mm and 153 nets with guides over
150 um beyond their pins (112 without). It was not taken into the flow,
since the stepping B ECO still takes every wire off the gap and the
detours were not timed.

Run ``base4`` (eight threads) starts from ``base3``'s placement with the
new tree, the repair rounds and the longer global route.

9. Run base4: repeater chains along global-route detours
---------------------------------------------------------

Run ``base4`` (``make final``, eight threads, commit ``ab873e5``) started
from ``base3``'s placement with the tree of section 8. Both global routes
and every repair round ended with no overflow; the first route needed 36
congestion iterations. Its four repair rounds ended at -2.54, -3.38, -2.54
and -1.96 ns in the flow's constraints (``test_mode`` free). Timed with the
``func`` constraints on the placement estimate of ``layer_rc.tcl``, its
global-route database has four violating endpoints: ``sample_i[4]``
(-0.06 ns) and three read bits of ``u_sincos_b`` (``p0_rdata[18]``,
``[27]`` and ``[5]``: -1.82, -1.67 and -0.77 ns), each through a chain of
22 to 33 repair buffers.

Cause (trial scripts in the build folder, not committed, which reproduced the
run's route and repair exactly): the first global route after the tree
sends about 130 nets round the macros at the north face of ``u_sincos_b``
and the south channel's mouth, where overflow sits while it routes; the
read nets of bits 18, 27 and 5 ran 2,857, 1,966 and 1,490 um for pin spans
under 90 um. The electrical repair that follows, on the global route's
parasitics, builds each buffer tree along the route itself, so those
detours became chains (bit 18: 33 buffers over 3,223 um against 527 um
straight). The repair rounds only sized the chains up. All 32
``p0_rdata`` registers sit east of the channel beside their loads, so every
read bit crosses the mouth in both runs; ``base3dbg``'s route happened to
send other nets round.

+---------------------------------------------+-------------+-------------+
| At global route, on base4's tree            | Flow of     | Electrical  |
|                                             | ab873e5     | repair on   |
|                                             |             | placement   |
+=============================================+=============+=============+
| Chains on bits 18 / 27 / 5 (buffers)        | 33 / 25 /   | 6 / 3 / 6   |
|                                             | 22          |             |
+---------------------------------------------+-------------+-------------+
| ``func`` violating endpoints, worst slack   | 4,          | 0,          |
| (placement estimate)                        | -1.823 ns   | +0.003 ns   |
+---------------------------------------------+-------------+-------------+
| Slew / capacitance misses on the route's    | 530 / 15    | 465 / 38    |
| estimate, end of stage                      |             |             |
+---------------------------------------------+-------------+-------------+

``post_global_route.tcl`` therefore runs the electrical repair on the
placement estimate and routes the whole design before the timing rounds.
The detours themselves remain (127 nets, 106 mm beyond their spans), and
the trial was not routed in detail; ``base4`` keeps the flow of
``ab873e5`` and was left to finish, so that its route shows the rest.

10. The post-route ECO stage on base-2, and base4's detailed route
------------------------------------------------------------------

``make eco`` on run ``base-2`` (four threads, commit ``c56cb9d``, with the
guides phase of section 6) ran in this order:

* Repair on the stage's own extraction of base-2 with the kit's rules:
  176 buffers added, 751 cells resized, 461 moved, 4 removed; setup
  +0.052 ns and hold +0.051 ns with the changed nets estimated; 2,607 nets
  took fresh guides from a global route of the whole design.
* Detailed routing, first session: 31,605 and 12,605 markers, then
  DRT-1231 on ``u_target_state/target[30].freq_value[12]``'s ``RESET_B``;
  its net was listed and the route started again, as the stage provides.
* Second session (from 04:53): 31,633, 12,583, 11,132, 5,423, 3,090,
  1,797, 1,327, 1,048, 912, 704, 247, 171, 122, 94, 31, 31, 1, 1, 1, 0
  markers, about two hours at four threads.
* Antenna round 1: 86 nets over the rules, 256 diodes, reroute from 10,314
  markers to none in 40 rounds (1 h 25 min, most of it in stubborn rounds
  on one marker).
* Antenna round 2: 12 nets, 57 diodes, reroute from 2,401 markers to none
  (about 55 minutes, 16 of its rounds on one marker).
* Antenna round 3: 4 nets, 34 diodes; its reroute was running when this
  record was written, so the stage had not reached its final report and
  there is no extracted figure of ``base_eco`` yet.

Each antenna round costs a detailed route of its own, longer than the
ECO's first route once stubborn markers remain: the antenna repair, with
its diodes legalized among locked cells, is the slow part of the stage.
The flow of sections 7 to 9 repairs antennas at global routing with a
margin of 30, which the ECO's repair phase does not yet do.

Run ``base4``'s detailed route (eight threads, from 06:17) went 74,351,
54,154, 50,784, 20,173, 9,144, 5,598, 3,933, 3,160, 2,812, 2,175, 1,380,
981, 651, 578, 467, 441, 335, 435, 180, 177 and 161 markers in its first 21
rounds, close to ``base-2``'s (71,314 to 1,078 in ten rounds, none after
29).

11. Run base5: the committed flow from base4's tree
---------------------------------------------------

Run ``base5`` (``make final``, eight threads, at commit ``70cf043``, whose
flow is that of ``eba1a1e``) takes ``base4``'s synthesis, floorplan,
placement and tree, whose stage hashes are unchanged, and reruns the route
stage with the repair of section 9.

Global routing after repair. The electrical repair on the placement
estimate inserted 14 buffers and resized 23 cells; the four timing rounds
ended at -2.691, -3.297, -3.225 and -2.117 ns in the flow's constraints
(``test_mode`` free), hold +0.047 ns, every global route without overflow.
The antenna repair at global routing inserted 6,104 diodes in five
iterations (3,558, 1,200, 622, 422 and 302) and 242 jumpers, and left 37
nets.

The global-route database timed with the ``func`` constraints (a trial
script in the build folder, not committed, with ``layer_rc.tcl``):

+-------------------------------------------+---------------+---------------+
| ``base5`` after global routing            | Placement     | Global-route  |
|                                           | estimate      | estimate      |
+===========================================+===============+===============+
| Violating setup endpoints, worst slack    | 0             | 32, -2.396 ns |
+-------------------------------------------+---------------+---------------+
| Slew / capacitance misses at ss           | 55 / 4        | 2,231 / 29    |
+-------------------------------------------+---------------+---------------+

Of the 2,231 slew misses on the route's estimate, 1,693 are the pins of
antenna diodes at 1.01 ns, on nets that the repair left just under the
limit on the placement estimate and that the diodes load. The worst path
runs from ``u_target_updater/walking`` through the shared frequency port's
select to ``u_ring_cdc/read_data[14]``, the path of base-2's 45 failing
endpoints. Two of its nets are long on the route though short on the
placement: ``u_target_state/_3320_`` (``nand2_8`` at 1174, 460 um) reaches
five repeaters at 1272 to 1294, 71 to 79 um and carries 0.684 pF, and
``u_target_state/place9298`` (``buf_12``, one load) 0.614 pF. The repair at
global routing is timed in the flow's constraints, whose worst paths are the
``test_mode`` ones, so these are left to the post-route ECO stage, which
repairs on the extraction.

Layer reserve for detailed routing. ``base4``'s first detailed-routing
round had 74,351 markers, 37,229 of them shorts on met1, and took 56
minutes over its first four rounds. A larger reserve on the lower layers
would give the router room there: with 0.50, 0.30, 0.05 and 0 on met1 to
met4 (in place of 0.30, 0.20, 0 and 0), the global route of base4's tree
stopped with GRT-0116, still congested after 100 iterations (a trial in
the build folder). The reserve stays as it is.

Detailed routing went 74,551, 54,385, 50,162, 19,460, 8,214, 4,777,
3,258, 2,158, 1,695, 1,293, 457, 322, 259, 139 markers in its first 14
rounds and reached none in round 44, about 3 h 20 min at eight threads
(base4 stood at 441 after 15). The markers that stayed longest were met1
shorts and spacing at x 1200 to 1300 um, y 400 to 500 um, in the target
state's groups, the densest regions of the layout.

No antenna round after detailed routing. On base-2 the route stage's five
antenna rounds took 2 h 24 min, each a detailed route of its own, and the
post-route ECO stage then reroutes its changed nets and runs its own
rounds (section 10). From commit ``9c85722`` the route stage runs none
(``MAX_REPAIR_ANTENNAS_ITER_DRT = 0``) and the ECO stage repairs what is
left, once. With no round, the route stage's database is the detailed
route that ``post_detail_route.tcl`` writes first, so base5's run was
stopped at its first antenna round, its ``5_2_route_drt.odb`` taken as
``5_2_route.odb``, and the stage's remaining steps (fill cells, final
report, GDS) run by the flow's own targets under the new stage hash.

Sign-off of base5 (``signoff run signoff/echo_synth.toml -D
variant=base5 -j 8``, full, before the post-route ECO stage):

+------------------------------+-----------------------------------------------+
| Check                        | base5                                         |
+==============================+===============================================+
| slack                        | setup -2.527 ns at ss in func, 31 endpoints,  |
|                              | the path of the global-route section above;   |
|                              | hold +0.035 ns                                |
+------------------------------+-----------------------------------------------+
| electrical                   | 916 slew misses at ss, 140 at tt, 84 at ff;   |
|                              | 19 capacitance misses at ss (repeaters on     |
|                              | target-state nets at 655 fF, SRAM outputs)    |
+------------------------------+-----------------------------------------------+
| antenna                      | 159 nets (no round after detailed routing)    |
+------------------------------+-----------------------------------------------+
| clocks                       | pass: port registers within 0.365 ns of their |
|                              | mean at ss, clock-pin slew 136 ps at tt       |
+------------------------------+-----------------------------------------------+
| routing, drc, lvs            | pass (SRAMs as black boxes)                   |
+------------------------------+-----------------------------------------------+
| ir, power                    | pass: 0.106% drop on vccd1, 96.8 mW on the    |
|                              | workload at ss                                |
+------------------------------+-----------------------------------------------+
| equiv, rtl, gatesim, bench,  | pass                                          |
| coverage, mutants, and the   |                                               |
| structural checks            |                                               |
+------------------------------+-----------------------------------------------+

The own checks, run by hand on sign-off's extraction of base5: the clock
report gives 3.815 ns at ss at
``u_target_state/target[22].freq_value[8]``, whose coarse gate stage takes
0.741 ns (budget 0.45) and its per-target gate 0.696 ns (budget 0.33);
the latest register behind one gate arrives at 3.344 ns. On the platform's
placement estimate the same tree gave 3.386 ns. The utilization script on
the routed layout gives 77.0% in the densest 100 um region and 28 regions
over 65%.
The idle-power script on sign-off's slow extraction of base5 gives 15.1%
of full load (5.99 of 39.57 mW; idle clock network 3.25 mW, sequential
1.97 mW, combinational 0.77 mW), against 15.03% on base-2.

The worst func paths of base5 at ss (setup) and ff (hold), cut from
sign-off's reports by ``flow/scripts/path_excerpt.py``, are in
``runs/base5_paths.txt``; the script was seen failing on a report with no
path. The layout picture ``doc/images/routed.png`` and the congestion
picture ``doc/images/congestion.png`` are of base5; ``make
congestion-image`` had stopped on an unset routing layer, now passed to it.
