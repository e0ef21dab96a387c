.. ===========================================================================
.. interface.rst : echo_synth ports, registers and ordering rules
.. ===========================================================================

===========================================
echo_synth interface
===========================================

1 Overview
==========

``echo_synth`` is configured and read over the register ring, takes pulse
events and a time base on its pulse port, and drives a continuous I/Q sample
stream on its sample bus. This document gives every port, frame, register and
ordering rule that a user of the block or a testbench needs. Timing budgets are
given in the specification, section 6.

Time in the core domain is counted in samples. One sample is one ``core_clk``
cycle. The *sample time* of a port cycle is the value of the block's 32-bit
sample counter in that cycle, as defined in section 3.2.

2 Ports
=======

All ports are listed below. Directions are seen from the block. Every input is
sampled on the rising edge of its clock and every output changes only after a
rising edge of its clock.

+--------------------+-----+------+------------+-------------------------------------------+
| Port               | Dir | Bits | Clock      | Function                                  |
+====================+=====+======+============+===========================================+
| ``core_clk``       | in  | 1    |            | Core and sample clock, 83.3 MHz           |
+--------------------+-----+------+------------+-------------------------------------------+
| ``core_rst_n``     | in  | 1    | async      | Core domain reset, active low             |
+--------------------+-----+------+------------+-------------------------------------------+
| ``pulse_valid``    | in  | 1    | core_clk   | Pulse event present                       |
+--------------------+-----+------+------------+-------------------------------------------+
| ``pulse_time``     | in  | 32   | core_clk   | Sample time of the pulse, or time base    |
+--------------------+-----+------+------------+-------------------------------------------+
| ``pulse_number``   | in  | 16   | core_clk   | Pulse number of the event                 |
+--------------------+-----+------+------------+-------------------------------------------+
| ``pulse_time_load``| in  | 1    | core_clk   | Load the sample counter from pulse_time   |
+--------------------+-----+------+------------+-------------------------------------------+
| ``sample_valid``   | out | 1    | core_clk   | Sample stream running                     |
+--------------------+-----+------+------------+-------------------------------------------+
| ``sample_i``       | out | 24   | core_clk   | In-phase sample, two's complement         |
+--------------------+-----+------+------------+-------------------------------------------+
| ``sample_q``       | out | 24   | core_clk   | Quadrature sample, two's complement       |
+--------------------+-----+------+------------+-------------------------------------------+
| ``ring_clk``       | in  | 1    |            | Register ring clock, 25 MHz               |
+--------------------+-----+------+------------+-------------------------------------------+
| ``ring_rst_n``     | in  | 1    | async      | Ring domain reset, active low             |
+--------------------+-----+------+------------+-------------------------------------------+
| ``ring_in_valid``  | in  | 1    | ring_clk   | Ring word present                         |
+--------------------+-----+------+------------+-------------------------------------------+
| ``ring_in_sof``    | in  | 1    | ring_clk   | First word of a frame                     |
+--------------------+-----+------+------------+-------------------------------------------+
| ``ring_in_data``   | in  | 16   | ring_clk   | Ring word                                 |
+--------------------+-----+------+------------+-------------------------------------------+
| ``ring_out_valid`` | out | 1    | ring_clk   | Forwarded word present                    |
+--------------------+-----+------+------------+-------------------------------------------+
| ``ring_out_sof``   | out | 1    | ring_clk   | First word of a forwarded frame           |
+--------------------+-----+------+------------+-------------------------------------------+
| ``ring_out_data``  | out | 16   | ring_clk   | Forwarded ring word                       |
+--------------------+-----+------+------------+-------------------------------------------+
| ``test_mode``      | in  | 1    | static     | Test mode: clock gates open, resets from  |
|                    |     |      |            | the ports                                 |
+--------------------+-----+------+------------+-------------------------------------------+
| ``scan_en``        | in  | 1    | core_clk   | Scan shift enable                         |
+--------------------+-----+------+------------+-------------------------------------------+
| ``scan_in``        | in  | 8    | core_clk   | Scan chain inputs (chain 7 on ring_clk)   |
+--------------------+-----+------+------------+-------------------------------------------+
| ``scan_out``       | out | 8    | core_clk   | Scan chain outputs (chain 7 on ring_clk)  |
+--------------------+-----+------+------------+-------------------------------------------+

In functional use ``test_mode`` and ``scan_en`` are held low. ``scan_out`` is
driven low by the RTL and is connected to the chains when scan is inserted in
the layout.

3 Pulse port
============

3.1 Pulse events
----------------

A pulse event is a cycle with ``pulse_valid`` high and ``pulse_time_load`` low.
It carries the sample time of the pulse (``pulse_time``) and its pulse number
(``pulse_number``). Events may arrive in consecutive cycles. They enter a
two-entry event queue, and the target updater takes one event at a time.

An event is handled as follows.

+--------------------------------------------------+---------------------------------+
| Condition in the event's port cycle              | Outcome                         |
+==================================================+=================================+
| Block disarmed                                   | Ignored, not counted            |
+--------------------------------------------------+---------------------------------+
| Armed, time base not loaded since core reset     | Dropped, ``PULSE_DROPS`` + 1    |
+--------------------------------------------------+---------------------------------+
| Armed, event queue full                          | Dropped, ``PULSE_DROPS`` + 1    |
+--------------------------------------------------+---------------------------------+
| Armed, time base loaded, queue not full          | Queued, walked in arrival order |
+--------------------------------------------------+---------------------------------+

``pulse_time`` must lie within 2\ :sup:`24` samples of the sample time of the
event's port cycle. The event is usually presented a few cycles after the
pulse, so ``pulse_time`` is normally a little earlier than that port cycle.

3.2 Time base
-------------

A cycle with ``pulse_time_load`` high loads the sample counter. The sample time
of that port cycle is defined to be ``pulse_time``, and the sample time of each
later port cycle is one more than that of the cycle before it, modulo
2\ :sup:`32`. ``pulse_valid`` is not read in a load cycle.

A load is accepted only while the block is disarmed. A load while armed is
ignored, because pending due times would otherwise move against the counter.
After a core reset the time base is not loaded (``STATUS.TIME_LOADED`` = 0),
and armed events are dropped until a load has been accepted.

4 Sample bus
============

The sample bus carries one complex sample in every ``core_clk`` cycle.
``sample_valid`` is high in every port cycle whose sample time is at least
``L`` = 10 samples after the port cycle in which the block was armed, and low
again ``L`` cycles after it is disarmed. ``sample_i`` and ``sample_q`` are
zero in every cycle in which no echo contributes, and in every cycle with
``sample_valid`` low.

An echo with due time ``D`` contributes to the samples whose sample times are
``D + L + k``, for ``k`` = 0 to ``TEMPLATE_LENGTH`` - 1. Its contribution is
given in the specification, section 3.5, and the bus carries the saturated
sum of all contributions in that port cycle. ``L`` is the same for every echo
and every lane.

5 Register ring
===============

5.1 Frames
----------

The ring carries 16-bit words on ``ring_clk``. A frame is four words in
consecutive cycles with ``ring_in_valid`` high, the first marked by
``ring_in_sof``. The words are given below.

+------+-------------+----------------------------------------------------------+
| Word | Name        | Content                                                  |
+======+=============+==========================================================+
| 0    | header      | Node, command, status and tag (below)                    |
+------+-------------+----------------------------------------------------------+
| 1    | address     | Register or memory word address                          |
+------+-------------+----------------------------------------------------------+
| 2    | data high   | Data bits 31:16                                          |
+------+-------------+----------------------------------------------------------+
| 3    | data low    | Data bits 15:0                                           |
+------+-------------+----------------------------------------------------------+

The header fields are listed below.

+--------+---------+-----------------------------------------------------------+
| Bits   | Field   | Meaning                                                   |
+========+=========+===========================================================+
| 15:12  | NODE    | Addressed node. This block is node 5.                     |
+--------+---------+-----------------------------------------------------------+
| 11     | READ    | 1 for a read, 0 for a write                               |
+--------+---------+-----------------------------------------------------------+
| 10     | (free)  | Forwarded unchanged                                       |
+--------+---------+-----------------------------------------------------------+
| 9:8    | STATUS  | Filled by the addressed node (below). Sent as 00.         |
+--------+---------+-----------------------------------------------------------+
| 7:0    | TAG     | Forwarded unchanged                                       |
+--------+---------+-----------------------------------------------------------+

5.2 Forwarding
--------------

Every word, valid or not, leaves on ``ring_out_*`` exactly four ``ring_clk``
cycles after it arrives on ``ring_in_*``. Frames for other nodes, words
outside a frame and frames broken by a cycle with ``ring_in_valid`` low or by
a second ``ring_in_sof`` are forwarded unchanged and cause no action. For a
complete frame addressed to node 5, the node writes STATUS into the header
and, for a read answered DONE, replaces both data words by the read data.
Other bits are forwarded unchanged.

While the ring domain is in reset (section 7), ``ring_out_valid``,
``ring_out_sof`` and ``ring_out_data`` are low and arriving words are lost.

5.3 Status
----------

The node answers each frame addressed to it with one of the codes below. The
conditions are checked in the order given, at the frame's last word.

+------+----------+------------------------------------------------------------+
| Code | Name     | Condition                                                  |
+======+==========+============================================================+
| 11   | REFUSED  | The core domain is in reset, as seen by the ring domain    |
+------+----------+------------------------------------------------------------+
| 01   | DONE     | Read: the node holds read data of a completed read of the  |
|      |          | same address. The data is returned and the hold is         |
|      |          | released. Write: no transfer is in flight, and the write   |
|      |          | is posted to the core.                                     |
+------+----------+------------------------------------------------------------+
| 10   | RETRY    | Read: no transfer is in flight, and the read is posted to  |
|      |          | the core. Either: a transfer is in flight.                 |
+------+----------+------------------------------------------------------------+

A read therefore takes at least two frames: the first posts it and answers
RETRY, and a repeat after the transfer has completed answers DONE. The node
holds the data of the last posted read only. A write answered DONE is carried
out by the core, except an access that section 6.3 refuses and one that a
core reset abandons before the core has carried it out (section 7).

5.4 Transfers
-------------

One transfer at a time crosses into the core through a held mailbox. The core
carries out a transfer in one cycle, at the earliest two ``core_clk`` cycles
after the request toggle reaches it, as follows.

+-------------------------------+----------------------------------------------+
| Address range                 | When the core carries the access out         |
+===============================+==============================================+
| Registers 0x0000 to 0x000F    | At once                                      |
+-------------------------------+----------------------------------------------+
| Target state 0x0100 to 0x013F | In a cycle with no walk in progress          |
+-------------------------------+----------------------------------------------+
| Target table 0x1000 to 0x10FF | In a cycle with no walk in progress          |
+-------------------------------+----------------------------------------------+
| Template 0x2000 to 0x21FF     | At once; refused while armed or a lane is    |
|                               | busy                                         |
+-------------------------------+----------------------------------------------+
| Oscillator 0x3000 to 0x30FF   | At once; refused while armed or a lane is    |
|                               | busy                                         |
+-------------------------------+----------------------------------------------+
| Any other address             | At once; a write has no effect, a read gives |
|                               | 0                                            |
+-------------------------------+----------------------------------------------+

5.5 Write latency
-----------------

A frame starts at the ``ring_clk`` edge that samples its header word, and
``H`` is the ``core_clk`` cycle in which that edge falls. A write to the
target table or to a target's state then passes the stages below, with ring
cycles converted at the nominal 40.0 ns and 12.0 ns periods.

+--------------------------------------------------+------------+------------+--------------+
| Stage                                            | ring_clk   | core_clk   | Ends in core |
|                                                  | cycles     | cycles     | cycle        |
+==================================================+============+============+==============+
| Address and data words; the node posts the write | 3          | 10         | ``H + 10``   |
| and flips the request toggle at the edge that    |            |            |              |
| samples the last word                            |            |            |              |
+--------------------------------------------------+------------+------------+--------------+
| Request synchronizer, three stages, the first    |            | 2          | ``H + 12``   |
| loaded at the end of the toggle's own cycle      |            |            |              |
+--------------------------------------------------+------------+------------+--------------+
| Register bank starts the transfer and registers  |            | 1          | ``H + 13``   |
| the request to the updater                       |            |            |              |
+--------------------------------------------------+------------+------------+--------------+
| Updater serves the access between walks; the     |            | 1          | ``H + 14``   |
| write is stored at the end of the cycle          |            |            |              |
+--------------------------------------------------+------------+------------+--------------+
| First synchronizer stage resolving one edge late |            | 1          | ``H + 15``   |
+--------------------------------------------------+------------+------------+--------------+

With no walk in progress, the write is therefore carried out in cycle
``H + 14``, or ``H + 15`` at the latest. During a walk it waits, and is
carried out in the first cycle after the walk ends, ahead of any event that
is waiting. A walk lasts at most 96 cycles.

An event is taken at the earliest two cycles after its port cycle, because
it passes the port register and the event queue, and a waiting ring access
is always served before an event is taken. A pulse event whose port cycle
is ``H + 13`` or later is therefore walked with the new value, whether or not
a walk was in progress. A frequency is read at the launch and not by the
walk, so a new frequency applies to every echo launched after the write's
cycle. The ``walk_writes`` run of the testbench fails if a walk of such an
event uses an old table word or phase.

6 Registers and memories
========================

6.1 Registers
-------------

Registers are 32 bits wide. Unused bits read as 0 and are ignored on write.
Counters saturate at 0xFFFF and are cleared by any write to them. An event
in the cycle of the clearing write is counted after the clear.

+--------+-----------------+------+-------------+-----------------------------------------------+
| Addr   | Name            | Type | Reset       | Fields                                        |
+========+=================+======+=============+===============================================+
| 0x0000 | CONTROL         | rw   | 0           | [0] ARM                                       |
+--------+-----------------+------+-------------+-----------------------------------------------+
| 0x0001 | STATUS          | ro   | 0           | [0] ARMED, [1] TIME_LOADED, [2] WALKING,      |
|        |                 |      |             | [3] LANE_BUSY (any lane), [7:4] lane busy by  |
|        |                 |      |             | lane                                          |
+--------+-----------------+------+-------------+-----------------------------------------------+
| 0x0002 | CODE_LENGTH     | rw   | 0           | [7:0] phase code length minus 1 (1 to 256)    |
+--------+-----------------+------+-------------+-----------------------------------------------+
| 0x0003 | TEMPLATE_LENGTH | rw   | 0x1FF       | [8:0] template length minus 1 (1 to 512)      |
+--------+-----------------+------+-------------+-----------------------------------------------+
| 0x0004 | TARGET_ENABLE   | rw   | 0           | [31:0] one enable per target                  |
+--------+-----------------+------+-------------+-----------------------------------------------+
| 0x0005 | QUEUE_FULL      | w1c  | 0           | [31:0] an append found the target's queue     |
|        |                 |      |             | full; write 1 to clear; a set in the cycle    |
|        |                 |      |             | of a clearing write wins                      |
+--------+-----------------+------+-------------+-----------------------------------------------+
| 0x0006 | WALK_MAX        | ro   | 0           | [7:0] longest walk since the last write, in   |
|        |                 |      |             | cycles; any write clears it; a walk that      |
|        |                 |      |             | ends in the cycle of the write is recorded    |
+--------+-----------------+------+-------------+-----------------------------------------------+
| 0x0008 | PULSE_DROPS     | cnt  | 0           | [15:0] pulse events dropped (section 3.1)     |
+--------+-----------------+------+-------------+-----------------------------------------------+
| 0x0009 | LATE_DROPS      | cnt  | 0           | [15:0] echoes dropped as late                 |
+--------+-----------------+------+-------------+-----------------------------------------------+
| 0x000A | BUSY_DROPS      | cnt  | 0           | [15:0] echoes dropped with every lane busy    |
+--------+-----------------+------+-------------+-----------------------------------------------+
| 0x000B | ACCESS_REFUSED  | cnt  | 0           | [15:0] refused template or oscillator access  |
+--------+-----------------+------+-------------+-----------------------------------------------+
| 0x000C | ECHO_STARTS     | cnt  | 0           | [15:0] echoes started by a lane               |
+--------+-----------------+------+-------------+-----------------------------------------------+
| 0x0100 | TARGET_FREQ[t]  | rw   | 0           | [23:0] per-sample Doppler phase step of       |
| + t    |                 |      |             | target t (2\ :sup:`24` is one turn)           |
+--------+-----------------+------+-------------+-----------------------------------------------+
| 0x0120 | TARGET_PHASE[t] | rw   | 0           | [15:0] per-pulse phase accumulator of target  |
| + t    |                 |      |             | t (2\ :sup:`16` is one turn)                  |
+--------+-----------------+------+-------------+-----------------------------------------------+

A walk is counted from the cycle in which the updater takes the event to the
cycle of its last append, both included. A walk with no target enabled counts
one cycle.

6.2 Memories
------------

The memory windows are listed below. Memory contents are not reset.

+-----------------+----------------+-------------------------------------------------------------+
| Addr            | Memory         | Word format                                                 |
+=================+================+=============================================================+
| 0x1000 + 2t     | Target table   | [23:0] range delay of target t, in samples                  |
+-----------------+----------------+-------------------------------------------------------------+
| 0x1000 + 2t + 1 | Target table   | [31:16] per-pulse phase step, [15:0] gain (unsigned)        |
+-----------------+----------------+-------------------------------------------------------------+
| 0x1040 to 0x107F| Target table   | Free; stored, not used                                      |
+-----------------+----------------+-------------------------------------------------------------+
| 0x1080 + w      | Target table   | Phase code: [15:0] code 2w, [31:16] code 2w + 1             |
+-----------------+----------------+-------------------------------------------------------------+
| 0x2000 + k      | Template       | [23:12] I, [11:0] Q of template sample k, two's complement; |
|                 |                | bits 31:24 are stored and read back, not used               |
+-----------------+----------------+-------------------------------------------------------------+
| 0x3000 + p      | Oscillator     | [31:16] cosine, [15:0] sine of phase p x 2 pi / 256, Q1.15  |
+-----------------+----------------+-------------------------------------------------------------+

A template or oscillator write goes to both copies. A read returns copy A.

6.3 Refused accesses
--------------------

A template or oscillator access while the block is armed, or while any lane
is busy, is refused by the core: a write has no effect, a read returns 0, and
``ACCESS_REFUSED`` is incremented. The ring still answers DONE, because the
refusal is decided in the core after the frame has passed. Disarming ends
every lane at once (section 8), so an access that follows a disarm write is
never refused.

7 Resets
========

Each domain has its own active-low reset. Both clocks must run during every
reset. Each reset must be held low for at least 5 ``ring_clk`` periods
(200 ns), alone or together, which covers the reset synchronizers of both
domains and the clearing of the mailbox handshake (specification, section 5).

+-----------------------------+-----------------------------------------------------------+
| Event                       | What is seen at the ports                                 |
+=============================+===========================================================+
| ``core_rst_n`` low          | Sample bus low within one cycle. Registers, counters,     |
|                             | queues, lanes and the time base are cleared. Memories     |
|                             | keep their contents, except that a word written in the    |
|                             | cycle in which the reset falls may be lost. The ring node |
|                             | keeps forwarding and answers REFUSED to frames for node 5 |
|                             | from at most 3 ``ring_clk`` cycles after the reset falls. |
|                             | A transfer in flight is abandoned: it either took effect  |
|                             | before the reset, or never does.                          |
+-----------------------------+-----------------------------------------------------------+
| ``ring_rst_n`` low          | Ring outputs low, arriving words lost. The core keeps     |
|                             | running. A transfer in flight either completes in the     |
|                             | core or never takes effect; read data is lost.            |
+-----------------------------+-----------------------------------------------------------+
| ``core_rst_n`` rises        | Pulse port inputs are taken from the third ``core_clk``   |
|                             | edge after the rise. Frames whose last word arrives       |
|                             | within 4 ``ring_clk`` cycles of the rise are answered     |
|                             | REFUSED or DONE; a later frame is served. The first       |
|                             | access after the reset reads reset values.                |
+-----------------------------+-----------------------------------------------------------+
| ``ring_rst_n`` rises        | Words arriving at the first two ``ring_clk`` edges after  |
|                             | the rise are lost; later words are forwarded. A frame     |
|                             | that lost its header is not a frame.                      |
+-----------------------------+-----------------------------------------------------------+

No transfer is ever replayed or invented by a reset: every register changes
only through a frame answered DONE, or through the block's own operation.

8 Arming and disarming
======================

Writing ``CONTROL.ARM`` = 1 arms the block. Pulse events are accepted from the
next cycle, and the sample bus turns valid ``L`` cycles later. Writing
``CONTROL.ARM`` = 0 disarms it. In the cycle of the write, the event queue,
the walk in progress, every emission queue, every head and every lane are
cleared, and the bus carries zeros from ``L`` cycles later. Each expired
head that the disarm clears is counted in ``BUSY_DROPS`` or ``LATE_DROPS``,
as its pop would have been, in the first cycle after the write. Phase
accumulators, frequencies, tables and counters keep their values. A walk cut
by a disarm has advanced the phase accumulators of the targets it had
already reached.

In the port cycle of a write to ``CONTROL``, a pulse event is ignored and a
time base load is judged by the state before the write.

9 Ordering where requests meet
==============================

The rules below give the outcome wherever two requests can meet on one
address or resource. Each has a testbench run (specification, section 8).

+-------------------------------------+----------------------------------------------------------+
| Requests                            | Outcome                                                  |
+=====================================+==========================================================+
| Ring write to the target table or a | The write waits for the walk to end. Every walk that     |
| target's state during a walk        | starts after the write's cycle sees the new value; the   |
|                                     | walk in progress sees the old value throughout.          |
+-------------------------------------+----------------------------------------------------------+
| Ring write and a pulse event in the | The write is carried out first; the event's walk sees    |
| same cycle, no walk in progress     | the new value.                                           |
+-------------------------------------+----------------------------------------------------------+
| Ring read of a phase accumulator    | Waits for the walk to end, and returns the value after   |
| during a walk                       | the walk.                                                |
+-------------------------------------+----------------------------------------------------------+
| Ring template or oscillator access  | Refused (section 6.3). Lanes own every read port then.   |
| while armed or a lane is busy       |                                                          |
+-------------------------------------+----------------------------------------------------------+
| Append and pop on one queue in one  | Never in one cycle: the pop goes first and the append    |
| cycle                               | waits, except that an urgent append (next row) goes      |
|                                     | ahead of an expired head's pop. An append to an empty    |
|                                     | queue loads the new head.                                |
+-------------------------------------+----------------------------------------------------------+
| Append to a full queue              | Discarded; ``QUEUE_FULL[t]`` is set. Queued entries are  |
|                                     | unchanged.                                               |
+-------------------------------------+----------------------------------------------------------+
| Refill read, append and launch read | A launch's pop (its info read and refill read) has       |
| on the queue memories               | priority, then an expired head's pop (and its refill     |
|                                     | read), and the append waits. The oldest append is urgent |
|                                     | and goes ahead of an expired head's pop while seven      |
|                                     | appends wait, or while any wait from the walk's 80th     |
|                                     | cycle on. The walk never waits for its appends and ends  |
|                                     | within 96 cycles (Specification, section 3.2).           |
+-------------------------------------+----------------------------------------------------------+
| Two or more echoes due on the same  | All start at their due time while lanes are free, each   |
| sample, or on adjacent samples      | at latency ``L``. Lanes are assigned in due-time order,  |
|                                     | the lower target number first among equal due times.     |
+-------------------------------------+----------------------------------------------------------+
| More echoes due together than free  | The echoes first in that order play. Each of the rest    |
| lanes                               | is dropped and counted in ``BUSY_DROPS`` once it can no  |
|                                     | longer start on time.                                    |
+-------------------------------------+----------------------------------------------------------+
| Echo appended after its last start  | Dropped and counted in ``LATE_DROPS``.                   |
| cycle                               |                                                          |
+-------------------------------------+----------------------------------------------------------+
| Pulse event during a walk           | Queued (two entries); a third is dropped and counted.    |
+-------------------------------------+----------------------------------------------------------+
| Disarm mid-echo or mid-walk         | Section 8: everything in flight is cleared at once.      |
|                                     | Each expired head cleared is counted in ``BUSY_DROPS``   |
|                                     | or ``LATE_DROPS`` as its pop would have been.            |
+-------------------------------------+----------------------------------------------------------+
| Time base load while armed          | Ignored.                                                 |
+-------------------------------------+----------------------------------------------------------+
| Either reset alone mid-transfer     | Section 7.                                               |
+-------------------------------------+----------------------------------------------------------+

An echo is *on time* if it can still be given to a lane and reach its first
template read at its due time. The merge considers a head from 16 cycles
before its due time; it is late once fewer than 6 cycles remain. An echo
whose due time is at least 128 samples after the port cycle of its pulse
event, plus 96 for each earlier event still queued or walked in that cycle,
plays if a lane is free and its queue was not full. An echo whose due
time is not after that port cycle is always late.
