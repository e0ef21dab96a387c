.. ===========================================================================
.. integration.rst : notes for chip integration of echo_synth
.. ===========================================================================

==============================
echo_synth integration notes
==============================

1 Views
=======

The block is delivered as a hard macro with GDS, LEF, Liberty, netlist, SPEF
and the constraints of both modes, for stepping A (sample bus on the east
edge) and stepping B (sample bus on the west half of the north edge). The
Makefile builds every view from the repository and the installed tools.

``make handoff`` builds both steppings, and ``make handoff-base`` or ``make
handoff-stepping_b`` builds one. Each stepping is built from its routed
database (``6_final.odb`` of the post-route ECO stage's variant
``base_eco``, or of ``b``, the stepping B ECO), into a folder of its own
under ``build/handoff`` that is emptied first. ``HANDOFF_DATABASE_base``
names another database: the views of the routed run ``base5``, before its
ECO stage, were built so (``make handoff-base
HANDOFF_DATABASE_base=.../base5/6_final.odb``) in about four minutes, every
job passing; no stepping B database exists yet. The target stops before building anything when the database, its GDS,
the constraints of a mode or an extraction rule file is missing. Each folder
holds the files below.

+-----------------------------+-----------------------------------------------+
| File                        | Content                                       |
+=============================+===============================================+
| ``echo_synth.gds``          | Layout, a copy of the flow's final GDS        |
+-----------------------------+-----------------------------------------------+
| ``echo_synth.lef``          | Abstract with signal and supply pins, li1 to  |
|                             | met5 obstructed over the block                |
+-----------------------------+-----------------------------------------------+
| ``echo_synth.v``            | Netlist without supplies, fill and taps left  |
|                             | out                                           |
+-----------------------------+-----------------------------------------------+
| ``echo_synth.pg.v``         | Netlist with supply pins, every cell          |
+-----------------------------+-----------------------------------------------+
| ``echo_synth_CORNER.lib``   | Timing model of the functional mode           |
+-----------------------------+-----------------------------------------------+
| ``echo_synth_CORNER.spef``  | Extracted parasitics                          |
+-----------------------------+-----------------------------------------------+
| ``echo_synth_func.sdc``,    | Constraints of each mode as read on the       |
| ``echo_synth_shift.sdc``    | routed layout                                 |
+-----------------------------+-----------------------------------------------+
| ``logs/``                   | Session logs, the constraints that each model |
|                             | was built from, checksums of the inputs       |
+-----------------------------+-----------------------------------------------+

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.
Every view is written by OpenROAD in a session of its own, as follows.

- The abstract is written by ``write_abstract_lef -bloat_occupied_layers``.
  It carries no antenna data, so the parent's antenna check does not see the
  gates behind the block's inputs.
- Each timing model is written by ``write_timing_model`` in a session with
  only its own corner's Liberty loaded, because with several corners loaded
  the fast model takes the slow clock-to-output. The session reads that
  corner's SPEF, propagates the clocks and reads the functional constraints
  without ``set_driving_cell``, because the tool counts the driving cell
  into every arc and the parent counts its own driver again. On the routed
  base, keeping it moved the clock-to-output arcs by 26 ps and the setup and
  hold arcs by up to 0.2 ns at ``ff_n40C_1v95``.
- The models carry no on-chip variation derate, since ``write_timing_model``
  sets derates aside, so the parent applies its own. ``test_mode`` and
  ``scan_en`` have no arcs, because the functional mode holds them low. The
  supply pins appear in the models as inputs without arcs.
- The parasitics are extracted by OpenRCX with the kit's rule files: the
  maximum rules at ``ss_100C_1v60``, the minimum rules at ``ff_n40C_1v95``
  and the nominal rules at ``tt_025C_1v80``, as sign-off extracts them. With
  the platform's single nominal rule file, the ``ss_100C_1v60`` model of the
  routed base had up to 0.29 ns less clock-to-output (0.25 ns on
  ``sample_valid``) than with the maximum rules.
- The constraints of each mode are written by ``write_sdc`` after the mode's
  constraints have been read on the routed layout at ``ss_100C_1v60`` with
  its SPEF. Port budgets there count from a register clock pin near the mean
  clock arrival (``-reference_pin``), so they hold for this layout only.
- The SRAMs have typical views only. The models at ``ss_100C_1v60`` and
  ``ff_n40C_1v95`` use run-time copies of those views without their 0.04 ns
  pin limit, and the constraints put a 10% derate on them. Every path that
  the models describe runs between a port and a flop, so no SRAM lies on
  one, but every figure in these notes that rests on an SRAM view is marked
  as an estimate.

2 Pins
======

Each stepping's pin order is kept as a pin-order file
(``flow/pins/echo_synth.pins`` and ``flow/pins/echo_synth_b.pins``), which
the floorplan script reads. A line of the file gives an edge, a rule for the
place of the pins along it and the pins in order. Coordinates are given from
the block's lower-left corner. Pins on the west and east edges are
1.0 x 0.3 um on met3, and pins on the north and south edges 0.3 x 1.0 um on
met2, all on routing tracks at the die edge.

``core_clk`` enters at the south edge, in the middle of the channel between
the south oscillator table and template B (x = 1312.15 um). Of the edge
points that a channel reaches, it is the nearest to the centroid of the
tree's sinks, which lay at x = 1122 um, y = 672 um on the routed run
``base-r53``. ``core_rst_n`` stays on the west edge beside ``ring_rst_n``,
because it is not a clock and feeds only the reset synchronizers of the two
domains, which stand in the west part of the band. The routed run
``base-r53`` predates this change and has ``core_clk`` on the west edge at
y = 527.34 um, and views built from it show it there; run ``base5`` has it
on the south edge.

The tables below are generated from the pin-order files by ``make
pin-tables``, which lays each file out on the base floorplan. Groups are
listed as in the file, from north to south on the west and east edges and
from west to east on the north and south edges. First and last give the
centres of a group's first and last pin along the edge (y on the west and
east edges, x on the north and south edges).

The pins of stepping A are these.

.. pin table base: generated by make pin-tables from echo_synth.pins

+-------+--------------------------------------------------------------------+-------+------------+-----------+------------+
| Edge  | Pins, in order                                                     | Layer | First (um) | Last (um) | Pitch (um) |
+=======+====================================================================+=======+============+===========+============+
| west  | test_mode, scan_en, scan_in[0:7], scan_out[0:7]                    | met3  | 1046.18    | 999.94    | 2.72       |
+-------+--------------------------------------------------------------------+-------+------------+-----------+------------+
| west  | ring_in_valid, ring_in_sof, ring_in_data[0:15]                     | met3  | 986.34     | 940.10    | 2.72       |
+-------+--------------------------------------------------------------------+-------+------------+-----------+------------+
| west  | ring_out_valid, ring_out_sof, ring_out_data[0:15]                  | met3  | 926.50     | 880.26    | 2.72       |
+-------+--------------------------------------------------------------------+-------+------------+-----------+------------+
| west  | ring_clk, ring_rst_n                                               | met3  | 866.66     | 863.94    | 2.72       |
+-------+--------------------------------------------------------------------+-------+------------+-----------+------------+
| west  | core_rst_n                                                         | met3  | 545.02     | 545.02    |            |
+-------+--------------------------------------------------------------------+-------+------------+-----------+------------+
| west  | pulse_valid, pulse_time_load, pulse_time[0:31], pulse_number[0:15] | met3  | 531.42     | 398.14    | 2.72       |
+-------+--------------------------------------------------------------------+-------+------------+-----------+------------+
| east  | sample_valid, sample_i[0:23], sample_q[0:23]                       | met3  | 761.94     | 631.38    | 2.72       |
+-------+--------------------------------------------------------------------+-------+------------+-----------+------------+
| south | core_clk                                                           | met2  | 1312.15    | 1312.15   |            |
+-------+--------------------------------------------------------------------+-------+------------+-----------+------------+

.. end of pin table base

Stepping B moves only the sample bus, to the west half of the north edge,
where it ends just west of the edge's middle. The other pins keep their
places. Its pins are these.

.. pin table stepping_b: generated by make pin-tables from echo_synth_b.pins

+-------+--------------------------------------------------------------------+-------+------------+-----------+------------+
| Edge  | Pins, in order                                                     | Layer | First (um) | Last (um) | Pitch (um) |
+=======+====================================================================+=======+============+===========+============+
| west  | test_mode, scan_en, scan_in[0:7], scan_out[0:7]                    | met3  | 1046.18    | 999.94    | 2.72       |
+-------+--------------------------------------------------------------------+-------+------------+-----------+------------+
| west  | ring_in_valid, ring_in_sof, ring_in_data[0:15]                     | met3  | 986.34     | 940.10    | 2.72       |
+-------+--------------------------------------------------------------------+-------+------------+-----------+------------+
| west  | ring_out_valid, ring_out_sof, ring_out_data[0:15]                  | met3  | 926.50     | 880.26    | 2.72       |
+-------+--------------------------------------------------------------------+-------+------------+-----------+------------+
| west  | ring_clk, ring_rst_n                                               | met3  | 866.66     | 863.94    | 2.72       |
+-------+--------------------------------------------------------------------+-------+------------+-----------+------------+
| west  | core_rst_n                                                         | met3  | 543.66     | 543.66    |            |
+-------+--------------------------------------------------------------------+-------+------------+-----------+------------+
| west  | pulse_valid, pulse_time_load, pulse_time[0:31], pulse_number[0:15] | met3  | 530.06     | 396.78    | 2.72       |
+-------+--------------------------------------------------------------------+-------+------------+-----------+------------+
| north | sample_valid, sample_i[0:23], sample_q[0:23]                       | met2  | 941.85     | 1030.17   | 1.84       |
+-------+--------------------------------------------------------------------+-------+------------+-----------+------------+
| south | core_clk                                                           | met2  | 1312.15    | 1312.15   |            |
+-------+--------------------------------------------------------------------+-------+------------+-----------+------------+

.. end of pin table stepping_b

3 Supplies
==========

The block has one supply pair, ``vccd1`` and ``vssd1``, on met5 straps that
run east and west over the whole block. The parent grid joins the straps at
their ends on the west and east edges. Nothing of the parent may route on
met5 over the block, and met1 to met4 are the block's own.

Each rail has 216 strap ends on each of the west and east edges, 1.6 um high
and 6.8 um apart, with the two rails alternating 3.4 um apart. The lowest
``vssd1`` end starts at y = 8.23 um and the lowest ``vccd1`` end at
y = 11.63 um.

The specification allows a static IR drop of 2% on each rail, and the drops
of the block and of the parent add. The block takes 0.5% of it, from its
supply pins to its cells, which leaves 1.5% to the parent's grid up to those
pins. On the routed run ``base-r53``, fed at its supply pins, the block dropped
0.40% on ``vccd1`` and 0.41% on ``vssd1``, with 4 mW for each SRAM (an
estimate). ``signoff``'s static analysis of the routed run ``base7b``, fed
over the 864 met5 pin shapes of each rail, gives 0.106% on ``vccd1`` and
0.103% on ``vssd1``; the SRAMs' power there is what their Liberty and the
configuration state, so it is an estimate too.

4 Clocks and resets
===================

``core_clk`` is the sample clock of the converter interface. Its insertion
delay inside the block is at most 3.5 ns at the slow corner, and the parent
balances it against the converter. ``ring_clk`` is asynchronous to it. Both
clocks must run during reset, and each reset must be held low for at least
200 ns (specification, section 5.4). After a core reset the time base must be
loaded through ``pulse_time_load`` before the block is armed.

The insertion delays of the routed run ``base7b`` are given below (the
closure configuration before its post-route ECO stage), from the clock port
to the clock pins of the port registers, which are the first registers
behind every data input and the last in front of every output. They are
measured by the project's clock report on ``signoff``'s extraction of each
corner, without on-chip variation derate, in one session for each corner;
both modes give the same figures. The timing models include them in their
arcs. ``signoff``'s clocks check, which averages over its own set of 115
port registers, gives means of 2.90, 1.59 and 1.04 ns for ``core_clk``.

+--------------+------------------+-----------+------------+-----------+
| Clock        | Corner           | Min (ns)  | Mean (ns)  | Max (ns)  |
+==============+==================+===========+============+===========+
| ``core_clk`` | ``ss_100C_1v60`` | 2.482     | 2.842      | 3.070     |
+--------------+------------------+-----------+------------+-----------+
| ``core_clk`` | ``tt_025C_1v80`` | 1.348     | 1.570      | 1.689     |
+--------------+------------------+-----------+------------+-----------+
| ``core_clk`` | ``ff_n40C_1v95`` | 0.872     | 1.030      | 1.103     |
+--------------+------------------+-----------+------------+-----------+
| ``ring_clk`` | ``ss_100C_1v60`` | 1.706     | 1.739      | 1.777     |
+--------------+------------------+-----------+------------+-----------+
| ``ring_clk`` | ``tt_025C_1v80`` | 0.960     | 0.979      | 1.002     |
+--------------+------------------+-----------+------------+-----------+
| ``ring_clk`` | ``ff_n40C_1v95`` | 0.622     | 0.635      | 0.651     |
+--------------+------------------+-----------+------------+-----------+

Over all its sinks, ``core_clk`` of that run reaches 1.84 to 3.31 ns at
``ss_100C_1v60``, within the 3.5 ns limit; the post-route ECO stage keeps
the tree's cells in place but routes the trunk's nets anew, so these
figures may still change by its output. Its earliest sinks are SRAM clock
pins; at ``tt_025C_1v80`` their load comes from the kit's typical view and
at the other corners from run-time copies of it, so those figures are
estimates.

5 Start-up sequence
===================

The usual sequence after power-up is listed below.

1. Hold both resets low for 200 ns with both clocks running, then release.
2. Load the time base (``pulse_time_load`` with the source's sample time).
3. Write the oscillator table, the template and ``TEMPLATE_LENGTH``.
4. Write the target table, the phase code and ``CODE_LENGTH``, the target
   frequencies and phases, and ``TARGET_ENABLE``.
5. Set ``CONTROL.ARM``.

Targets can be enabled, and the target table and target state rewritten,
while the block is armed. The template and the oscillator table can be
written only while it is disarmed.

6 Test
======

Scan has eight chains, seven on ``core_clk`` and one on ``ring_clk``. In the
``shift`` mode ``test_mode`` and ``scan_en`` are high, every clock gate is
held open and both reset synchronizers are bypassed, so the reset ports must
be held high by the tester. Scan ports are on the west edge with 40% of the
shift period as budget.
