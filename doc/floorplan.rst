.. ===========================================================================
.. floorplan.rst : echo_synth outline, macros, channels, pins and grid
.. ===========================================================================

=========================
echo_synth floorplan
=========================

1 Design
========

The floorplan places the seven SRAMs in two rows along the north and south
edges and keeps the band between them for the logic, which follows the data
flow from west to east. Every port-0 face opens onto the band. The two
queue memories stand at the west end of the rows with the target table
upright between them, its port-0 address pins facing east, so that the
updater, the queue control and the merge meet the three memories at the
band's west end. No SRAM is turned: a turned macro's met4 pins lie across
the met4 direction, and the router's access stubs there broke the met4
width and spacing rules (run ``base``). Each
lane pair's template and oscillator table stand over or under the band
that holds its lanes, and the output stage lies in the band's east half.
The sample bus register stands at the mouth of the gap between the north
oscillator table and template (section 6.1), from where it reaches the east
pins of stepping A and the north-west pins of stepping B. The corridor
stays free for the stepping B sample bus, which will leave the
band through the channel between the north row's oscillator table and
template.

The SRAMs block met1 to met4, so a cell behind a macro reaches the band
only around it. Every strip between a macro and the core edge or the
corridor, and every gap between two macros narrower than 80 um, holds no
cells (section 6), and so do the channels over and under the target
table. The logic stands in the band and in the north channel between
``u_sincos_a`` and ``u_template_a``, which opens onto it; the south
channel between ``u_sincos_b`` and ``u_template_b`` holds the clock's root
and trunk and no other logic. The west pins
stand at the mouths of the channels above and below the table, and a 30 um
strip along the west edge takes their nets there. The core clock enters at
the south edge, at the mouth of the channel between the south oscillator
table and template B, from where the tree's trunk reaches the band. The
arrangement and its rework are recorded in *Run record: floorplan
arrangement* and *Run record: floorplan rework for global routing*.

2 Outline
=========

The core holds the macros and the standard cells at 46% utilization, where
utilization is the standard-cell area as placed over the core area that the
macros leave free. The area as placed is the synthesized area times a
growth factor, derived as follows.

+----------------------------------------------+----------+
| Growth over the synthesized area             | Share    |
+==============================================+==========+
| Scan flops, well taps, buffering and sizing  | 31%      |
| up to placement (measured)                   |          |
+----------------------------------------------+----------+
| Clock tree and repair after it (estimate)    | 8%       |
+----------------------------------------------+----------+
| Total (``CELL_GROWTH``)                      | 1.39     |
+----------------------------------------------+----------+

The first estimate was 1.21 (scan 11%, taps 2%, tree and repair 8%). The
first placements of the RTL without scan measured taps and repair at 11.6%,
and the placement with every flop replaced by its scan twin measured scan,
taps and repair together at 31% of the synthesized area (run
``scan-place-2``), so the growth became 1.39.

The outline is a 1.4:1 rectangle, width to height, with a margin of 5.52 um
(12 sites) at the west and east and 5.44 um (2 rows) at the north and south
for the pins and the supply strap ends. The derivation for the current RTL
is given below.

+----------------------------------------------+--------------------+
| Quantity                                     | Value              |
+==============================================+====================+
| Synthesized cell area                        | 436,530 um2        |
+----------------------------------------------+--------------------+
| Cell area as placed (x 1.39)                 | 606,777 um2        |
+----------------------------------------------+--------------------+
| Free core area (/ 0.46)                      | 1,319,080 um2      |
+----------------------------------------------+--------------------+
| Macro area (4 x 683.10 x 416.54, 3 x 479.78  | 1,710,292 um2      |
| x 397.50)                                    |                    |
+----------------------------------------------+--------------------+
| Core area, rounded up to rows and sites      | 3,037,247 um2      |
+----------------------------------------------+--------------------+
| Core                                         | 2064.02 x 1471.52  |
|                                              | um                 |
+----------------------------------------------+--------------------+
| Die                                          | 2075.06 x 1482.40  |
|                                              | um                 |
+----------------------------------------------+--------------------+

The macros cover 56% of the core. The outline was derived as above at RTL
freeze and is fixed from then on (``OUTLINE_WIDTH`` and ``OUTLINE_HEIGHT``),
so that a later RTL change adds no row: re-derived for the closure RTL, it
would grow by a row, past the locked goal on the die area of at most
3,076,100 um2. The floorplan check holds the die to 2075.06 x 1482.40 um.
``outline.tcl`` still reports the synthesized area and the utilization that
the frozen outline gives it, in ``outline.rpt`` among the flow's reports.

3 Macros
========

3.1 Faces
---------

The macro pins lie on four faces. A channel in front of a face is sized from
the pins that open onto it: 40 um for a bottom face, 30 um for a top face in
use and 15 um for a side face. A face that carries only ties and the unused
port's clock stands against the core edge, and its nets reach it along the
die margin. A channel against the core edge is at least 20 um, since rows
under 14 um inside the 5 um halo get no taps. Port 1 of the target table
and of both queue memories, and of the B copies at three lanes, is held
deselected with its address tied, so that its face carries only ties and
the clock pin.

3.2 Placement
-------------

The macros are found by their master and their wrapper's instance name and
placed as listed below. Coordinates are the lower left corner in um, on
the frozen outline.

+--------------------+---------+------------------+----------------------------------------------+
| Instance           | Orient  | Lower left       | Faces                                        |
+====================+=========+==================+==============================================+
| ``u_template_a``   | R0      | 1366.20, 964.26  | Port 0 south to the band, port 1 north under |
|                    |         |                  | the corridor, port-1 address east            |
+--------------------+---------+------------------+----------------------------------------------+
| ``u_template_b``   | MX      | 1366.20, 12.06   | Port 0 north to the band, port 1 (unused)    |
|                    |         |                  | south, on the south edge                     |
+--------------------+---------+------------------+----------------------------------------------+
| ``u_sincos_a``     | R0      | 778.32, 983.30   | Port 0 south to the band, port 1 north under |
|                    |         |                  | the corridor, port-1 address east            |
+--------------------+---------+------------------+----------------------------------------------+
| ``u_sincos_b``     | MX      | 778.32, 10.40    | Port 0 north to the band, port 1 (unused)    |
|                    |         |                  | south, on the south edge                     |
+--------------------+---------+------------------+----------------------------------------------+
| ``u_queue_due``    | R0      | 35.42, 998.76    | Port 0 south to the merge, top against the   |
|                    |         |                  | corridor                                     |
+--------------------+---------+------------------+----------------------------------------------+
| ``u_queue_info``   | MX      | 35.42, 12.06     | Port 0 north to the merge, on the south edge |
|                    |         |                  |                                              |
+--------------------+---------+------------------+----------------------------------------------+
| ``u_target_table`` | MY      | 35.42, 514.10    | Port-0 data south into the channel over the  |
|                    |         |                  | info queue, port-0 address east to the band, |
|                    |         |                  | port 1 (unused) north                        |
+--------------------+---------+------------------+----------------------------------------------+

The north row is worked from the east edge: the template 20 um in from it
with a 30 um channel under the corridor for its port-1 face, the queue 30 um
in from the west edge, and the oscillator table 60 um east of the queue,
with its top level with the template's so that both port-1 faces share the
channel under the corridor. The channel between the oscillator table and
the template takes the rest, 108 um, since it carries the template's
port-0 address and lane 1's port-1 nets down from the corridor. The south
row repeats the x positions on the south edge, raised by 5 to 7 um so that
its port-0 faces, which are its top edges, keep the grid rule below. That
gap lies inside the macros' halo and holds no row, and the three port-1
nets of each south macro (two ties and the clock) reach their face along
it. The 570 um between the queues hold the target table upright (397.5 um,
mirrored so that its port-0 address pins lie on its east face, towards the
band). The channel under it takes both port-0 faces, the info queue's and
the table's, at twice the 40 um rule and then the grid rule (85.5 um); the
channel over it takes the due-time queue's port 0 and the table's unused
port (87.2 um).

Two grid rules set the final positions. An upright macro that is not flush
with the core edge has its top edge 0.8 um above a multiple of 6.9 um, the
global-routing cell, where sky130hd SRAM channels have routed clean. Flush
with the south edge, the south row's top edges stood 1.08 and 2.74 um above
that grid, and the global route after the tree overflowed along them (run
``base-route-1``). Each snap moves the macro away from the channel that
it faces.

3.3 Channels
------------

The channels of the faces in use are listed below with the routing tracks
that run along them (met1 and met3 at their global-route share for a north
or south face, met2 and met4 for an east or west face).

+--------------------------------+---------+--------+----------+--------+
| Face                           | Pins    | Depth  | Rule     | Tracks |
|                                | in use  | (um)   | (um)     |        |
+================================+=========+========+==========+========+
| ``u_queue_due`` south          | 66      | 87.2   | 40       | 256    |
+--------------------------------+---------+--------+----------+--------+
| ``u_queue_due`` west           | 9       | 29.9   | 15       | 71     |
+--------------------------------+---------+--------+----------+--------+
| ``u_queue_info`` north         | 66      | 85.5   | 40       | 251    |
+--------------------------------+---------+--------+----------+--------+
| ``u_queue_info`` west          | 9       | 29.9   | 15       | 71     |
+--------------------------------+---------+--------+----------+--------+
| ``u_sincos_a`` north           | 33      | 96.2   | 30       | 282    |
+--------------------------------+---------+--------+----------+--------+
| ``u_sincos_a`` south           | 69      | 575.4  | 40       | 1692   |
+--------------------------------+---------+--------+----------+--------+
| ``u_sincos_a`` east            | 4       | 108.1  | 15       | 258    |
+--------------------------------+---------+--------+----------+--------+
| ``u_sincos_a`` west            | 9       | 59.8   | 15       | 143    |
+--------------------------------+---------+--------+----------+--------+
| ``u_sincos_b`` north           | 65      | 575.4  | 40       | 1692   |
+--------------------------------+---------+--------+----------+--------+
| ``u_sincos_b`` west            | 9       | 59.8   | 15       | 143    |
+--------------------------------+---------+--------+----------+--------+
| ``u_target_table`` south       | 65      | 85.5   | 40       | 251    |
+--------------------------------+---------+--------+----------+--------+
| ``u_target_table`` east        | 9       | 1554.3 | 15       | 3716   |
+--------------------------------+---------+--------+----------+--------+
| ``u_template_a`` north         | 26      | 96.2   | 30       | 282    |
+--------------------------------+---------+--------+----------+--------+
| ``u_template_a`` south         | 68      | 535.7  | 40       | 1575   |
+--------------------------------+---------+--------+----------+--------+
| ``u_template_a`` east          | 6       | 20.2   | 15       | 48     |
+--------------------------------+---------+--------+----------+--------+
| ``u_template_a`` west          | 9       | 108.1  | 15       | 258    |
+--------------------------------+---------+--------+----------+--------+
| ``u_template_b`` north         | 58      | 535.7  | 40       | 1575   |
+--------------------------------+---------+--------+----------+--------+
| ``u_template_b`` west          | 9       | 108.1  | 15       | 258    |
+--------------------------------+---------+--------+----------+--------+

With three lanes, port 1 of the B copies carries no nets. The figures are
those of run ``c1``, as ``check_floorplan.py`` prints them. A face that
opens onto the band counts the band's depth, and a channel shared by two
faces is counted for each. The channels between the oscillator tables and
the templates (108 um) lead from the band to the corridor, and the one in
the north row is the gap by which the stepping B sample bus leaves the
band.

4 Pins
======

The pin order of each stepping is a source file, ``flow/pins/echo_synth.pins``
for the base and ``flow/pins/echo_synth_b.pins`` for stepping B, which
gives every pin's edge, order and the rule that places its run; its header
gives the format. ``pins.tcl`` lays the base file out, and the stepping B
ECO reads the other. Pins on the west and east edges lie on met3, those on
the north and south edges on met2, four tracks apart, with four slots
between interfaces. They are fixed, so that the placer leaves them in
place. The west interfaces stand in two groups, each centred on the mouth of
a channel beside the target table: the test and ring ports over the table,
the core reset and the pulse ports under it. The core clock stands alone on
the south edge at the middle of the channel between ``u_sincos_b`` and
``u_template_b`` (1312.15 um), where the clock tree's trunk starts. The
sample bus is centred on the stretch of the east edge between the two
templates. The edges are given below; the integration notes list every pin's
place.

+--------------------------------------------------+--------+------+
| Interface                                        | Edge   | Pins |
+==================================================+========+======+
| Test (``test_mode``, ``scan_en``, ``scan_in``,   | West   | 18   |
| ``scan_out``)                                    |        |      |
+--------------------------------------------------+--------+------+
| Ring in                                          | West   | 18   |
+--------------------------------------------------+--------+------+
| Ring out                                         | West   | 18   |
+--------------------------------------------------+--------+------+
| Ring clock and reset                             | West   | 2    |
+--------------------------------------------------+--------+------+
| Core clock                                       | South  | 1    |
+--------------------------------------------------+--------+------+
| Core reset                                       | West   | 1    |
+--------------------------------------------------+--------+------+
| Pulse events and time base load                  | West   | 50   |
+--------------------------------------------------+--------+------+
| Sample bus                                       | East   | 49   |
+--------------------------------------------------+--------+------+

The west interfaces follow each other from north to south in the order
listed.

5 Power grid
============

The grid and its layers are given below. The supplies take the SRAMs' names,
``vccd1`` and ``vssd1``.

+--------+-----------------+-------+----------------+-------------------------------------+
| Layer  | Direction       | Width | Pitch          | Extent                              |
+========+=================+=======+================+=====================================+
| met1   | East-west rails | 0.48  | 2.72 (rows)    | Every row                           |
+--------+-----------------+-------+----------------+-------------------------------------+
| met4   | North-south     | 1.60  | 27.14 per pair | Standard-cell areas, stopping at    |
|        |                 |       |                | the macro halos                     |
+--------+-----------------+-------+----------------+-------------------------------------+
| met5   | East-west       | 1.60  | 3.40, nets in  | The whole block, to the west and    |
|        |                 |       | turn           | east die edges                      |
+--------+-----------------+-------+----------------+-------------------------------------+

met5 carries no signal, so its straps stand close. Over an upright SRAM they
cross the north-south met4 sides of its supply ring, which the macro grid
joins to them. The supply pins are the straps' ends, 2 um long, on the west and
east edges (430 for ``vccd1`` and 432 for ``vssd1``), where the parent grid
joins them.

6 Keep-outs
===========

Rows are cut 5 um around every macro, so that the router reaches the macro
pins from every side. Soft placement blockages with a density of 1%, each
covering whole rows, keep cells out of the areas below. They are soft so
that the rows keep their well taps and the legalizer can still place a
stray cell there.

+--------------------------------------+-----------------------------------------+
| Area                                 | Reason                                  |
+======================================+=========================================+
| North corridor, 23 rows (62.6 um)    | Stepping B sample bus and its repeaters |
| over the whole width                 |                                         |
+--------------------------------------+-----------------------------------------+
| Strip between a macro and the core   | Cells there reach the band only around  |
| edge or the corridor, under 80 um    | the macro                               |
| (west strip beside the queues and in |                                         |
| front of the table, east strip, the  |                                         |
| channel under the corridor)          |                                         |
+--------------------------------------+-----------------------------------------+
| Gap between two macros, under 80 um  | As above; these carry port-0 pins and   |
| (between each queue and oscillator   | the west pins' nets                     |
| table)                               |                                         |
+--------------------------------------+-----------------------------------------+
| Channels over and under the target   | They carry both queues' and the table's |
| table, as far east as the table      | port-0 pins and the west pins' nets;    |
| reaches                              | cells there reach the other channel     |
|                                      | only across the table (run ``up1``:     |
|                                      | 40,000 um2 of cells there, global       |
|                                      | routing overflow over the table)        |
+--------------------------------------+-----------------------------------------+
| South channel between ``u_sincos_b`` | Its mouth carries the trunk and the     |
| and ``u_template_b`` (108 um), up to | macros' port-1 nets; placed at the      |
| the top of ``u_sincos_b``            | band's density it took 1,762            |
|                                      | target-state cells, 222 nets crossed    |
|                                      | the mouth and global routing sent       |
|                                      | setup-critical nets 3 mm round the      |
|                                      | macros (runs ``base5``, ``base7b``;     |
|                                      | *Run record: closure of the routed      |
|                                      | base*, section 15)                      |
+--------------------------------------+-----------------------------------------+

6.1 Sample bus register
-----------------------

``output_register.tcl`` places the 49 flops that drive the sample bus
before global placement and fixes them, so that the placer draws their
fan-in towards them and no later step moves them. They stand in seven rows
of seven in the band under the gap between ``u_sincos_a`` and
``u_template_a``, 6 um inside the gap's edges and 6 um below the lower of
the two macros (x 1264 to 1360 um, top row at 954.7 um in run ``base``).
Each flop keeps one free site on its east side, where repair may widen it
to the next drive strength. Stepping B reroutes the bus from there through
the gap and the corridor to the north-west pins, and leaves the flops in
place.

6.2 Far read port registers
---------------------------

``far_port_register.tcl`` places lane 1's port-1 registers of template A
and oscillator table A before global placement and fixes them: the capture
flops of the read data, each by its ``dout1`` pin, and the address and
select registers, in the channel over each macro between its halo and the
corridor. The transport registers that carry the read data on to the lane
are left to the placer. Each flop keeps room for the widest drive strength
of its kind.

7 Checks
========

``flow/scripts/density.py`` reports the cell area over the free core area,
overall and in regions of 100 um, each against the row area it holds.
``flow/scripts/check_floorplan.py`` holds the placed database and the flow
settings to the floorplan: routing layers met1 to met4, the frozen
outline and its utilization basis, the utilization and region density
with the tree and repair still to come (8% of the synthesized area), the
halos and the corridor, the pin edges by interface, the sample bus
register at the gap (every flop within 40 um below it and fixed), lane 1's
port-1 registers over the north faces (section 6.2), the macro orientations
(none turned) and grid rules, each face's channel depth and tracks, and the scan chains.
The projected density of every region should stay below 65%, since
sky130hd on met1 to met4 routes clean at 68% and not at 74%. This is not
met (section 8), and the check reads the miss from ``signoff/pending``: a
failing check listed there prints MISS, and a listed check that passes
fails.

The flow through placement stops on an unconstrained endpoint, a constraint
that matches nothing, an illegal or overlapping macro and a supply pin or
grid that is not connected (``check_placed.tcl``). ``make check-faults``
shows each of these checks failing on a fault of its kind.

8 Open
======

Every 100 um region stays below 65% at placement (run ``base``: 63.4%
placed). After the tree and the repairs, four regions exceed it, the
densest 68.6% in the south channel's west half, where the target state's
flops, their 64 clock gates and the gates' leaf buffers stand. The tree
no longer takes dummy loads or a root buffer on a small gated group, the
scan flops are the single-output kind, and the small groups' flops hold
room for their leaf buffers through placement (*Run record: density after
the tree*). Global routing after the repair keeps about 300 overflow, and
detailed routing is started from it (*Run record: floorplan rework for
global routing*).
