.. ===========================================================================
.. specification.rst : echo_synth implementation specification
.. ===========================================================================

=============================================
echo_synth echo synthesis block specification
=============================================

1 Design
========

``echo_synth`` is the echo synthesizer of a flight-line radar test set. For
every radar pulse it schedules one delayed, phase-rotated replica of a stored
pulse template for each of up to 32 synthetic targets, and plays the replicas
onto a 24-bit I/Q sample bus at one sample per cycle. A target's range delay
may span up to 16 pulse repetition intervals, so echoes wait in per-target
queues until they are due.

The block is one flat level in sky130hd with seven SRAM macros. The core
clock is the sample clock, 83.3 MHz (12.0 ns). Registers are reached over a
25 MHz register ring that is asynchronous to the core. The port list,
register map and ordering rules are in *echo_synth interface*; this document
gives the function, the pipeline and the physical plan.

2 Units
=======

Data flows from the pulse port through the updater and the queues to the
merge, which hands each due echo to a free emitter lane. The units are
listed below.

+------------------+--------------------------+--------------------------------------------------+
| Unit             | Module                   | Function                                         |
+==================+==========================+==================================================+
| Pulse capture    | ``pulse_capture``        | Port registers, two-entry event queue, drops     |
+------------------+--------------------------+--------------------------------------------------+
| Sample timer     | ``sample_timer``         | 32-bit sample counter, time base load            |
+------------------+--------------------------+--------------------------------------------------+
| Target updater   | ``target_updater``       | Walks enabled targets, computes due time and     |
|                  |                          | start phase, appends to the queues               |
+------------------+--------------------------+--------------------------------------------------+
| Target state     | ``target_state``         | Per-sample frequency and per-pulse phase         |
|                  |                          | accumulator of 32 targets, in flops              |
+------------------+--------------------------+--------------------------------------------------+
| Queue control    | ``echo_queue``           | Head, tail and count of 32 queues of 16 entries, |
|                  |                          | full flags, refill, launch reads                 |
+------------------+--------------------------+--------------------------------------------------+
| Emission merge   | ``emission_merge``       | 32 head due times, order matrix, window and      |
|                  |                          | expiry masks, lane assignment                    |
+------------------+--------------------------+--------------------------------------------------+
| Emitter lane     | ``emitter_lane``         | Start compare, template and oscillator reads,    |
|                  | (x ``LANES``)            | complex rotation, gain                           |
+------------------+--------------------------+--------------------------------------------------+
| Output stage     | ``output_mixer``         | Lane sum, saturation, output register            |
+------------------+--------------------------+--------------------------------------------------+
| Register ring    | ``ring_node``,           | Ring frames, mailbox crossing, registers and     |
|                  | ``ring_cdc``,            | counters                                         |
|                  | ``control_regs``         |                                                  |
+------------------+--------------------------+--------------------------------------------------+
| Wrappers         | ``sram_*``,              | Macros with read capture, clock gates,           |
|                  | ``clock_gate``,          | synchronizers, reset synchronizers               |
|                  | ``sync_cell``,           |                                                  |
|                  | ``reset_sync``           |                                                  |
+------------------+--------------------------+--------------------------------------------------+

``LANES`` is the sizing parameter of the top level, 3 or 4. Two template
copies with two read ports each give four lane read ports, so a fifth lane
cannot be served. Lanes 0 and 1 use copy A, lanes 2 and 3 copy B. Its value
is set from the first synthesis to come nearest the planned 36,000 cells
(README, cell count).

3 Echo path
===========

3.1 Pulse capture and time base
-------------------------------

The pulse port inputs go straight into flops placed by the west pins. The
sample counter advances by one every cycle. A time base load sets it so that
the port cycle of the load has sample time ``pulse_time`` (interface,
section 3.2). Internally the counter is loaded two cycles after the port
cycle with ``pulse_time + 2``. A core reset clears the counter and the
``TIME_LOADED`` flag, and armed pulse events are dropped until the next load.
This keeps every due time on the pulse source's own time base, so the
counter and ``pulse_time`` can never be a whole reset apart.

3.2 Target walk
---------------

For each accepted pulse event (time ``P``, number ``N``) the updater walks the
enabled targets in ascending order. ``TARGET_ENABLE`` and ``CODE_LENGTH`` are
sampled when the updater takes the event. It first computes the phase code index
``N mod CODE_LENGTH`` by a restoring division, then reads the code word once.
For each enabled target ``t`` it reads the range delay and the gain and phase
step words from the target table (two reads on port 0), and appends one
queue entry, computed as follows (all sums modulo the field width).

+-----------------+----------------------------------------------------+-------+
| Field           | Value                                              | Bits  |
+=================+====================================================+=======+
| due time        | ``P + delay[t]``                                   | 32    |
+-----------------+----------------------------------------------------+-------+
| start phase     | ``phase[t] + code[N mod CODE_LENGTH]``             | 16    |
+-----------------+----------------------------------------------------+-------+
| gain            | ``gain[t]``                                        | 16    |
+-----------------+----------------------------------------------------+-------+

After the append, ``phase[t]`` becomes ``phase[t] + step[t]``. The
accumulator advances also when the append is discarded. Disabled
targets are skipped from the enable flops and cost no table access. The
phase code index follows the pulse number, so at the 16-bit wrap from 65535
to 0 the code restarts at index 0 unless the code length divides 65536.

A walk of 32 targets takes two cycles a target plus the division and the
code read, 77 cycles with no pop in its way, and must end within 96 cycles.
Appends wait in registers, oldest first, while the queue memories serve a
pop: a launch's pop, which comes at most one cycle in two, or an expired
head's pop in any other cycle (section 3.4). The oldest append is urgent
while seven appends wait, or while any wait from the walk's 80th cycle on,
and only then does an expired head's pop give way to it. The walk appends
at most one target in two cycles, so at most eight appends wait and the
walk never stops for its appends. An urgent append goes in at least every
second cycle, so the walk's last append is taken by its 95th cycle.

3.3 Queues
----------

Each target has a queue of 16 entries at word ``{t, slot}`` of both queue
memories (due time in ``u_queue_due``, start phase and gain in
``u_queue_info``). Head pointers, counts and full flags are flops. An append
to a full queue is discarded and sets ``QUEUE_FULL[t]``. Sixteen entries hold
every echo of a target whose delay is below 16 pulse intervals. A queue plays
in append order, so an entry due before the one ahead of it is dropped as
late.

3.4 Emission merge
------------------

The merge holds the due time of each queue's head in flops. A head is loaded
when a refill read returns or when an append finds the queue empty. Both use
port 0 of ``u_queue_due`` and are aligned to load one head per cycle. A
comparator bank outside the selection loop compares the loaded head once
with the other 31 heads and writes its row and column of the order matrix
(bit ``i, j`` is set when head ``i`` is due before head ``j``, the lower
target first among equal due times).

Each cycle every head is also compared with the sample counter. With
``d = D - S`` as a signed 32-bit difference, a head is *in the window* when
``d <= 16`` and *expired* when ``d < 6``. The selection considers valid,
unmasked heads that are in the window and not expired. It is a 31-input AND
for each head over the order matrix, a one-hot select and a lane grant, and
it closes in a two-cycle loop, so a selection is made in every second cycle.
The selected head is given to the lowest free lane with its due time, is
masked, and its queue is popped. The lane starts on its own compare, so
echoes due on the same or adjacent samples start on their due samples in
parallel lanes. The window of 10 cycles allows five selections, one more than
the lanes.

An order bit is read only while both of its heads are in the window, where
their due times differ by at most 10. The comparator bank therefore compares
the low five bits of the due times modulo 32, which decides every bit that
is read.

The launch follows the selection by three cycles: the pop reads the entry's
start phase and gain from ``u_queue_info`` and the frequency from the target
state, and the lane is loaded at the latest three cycles before the due
time. A refill takes four cycles from the pop, so one target can have an
echo selected every four cycles.

A lane is free from the cycle after the sample time of its echo's last
template sample (section 3.5). Selections are made in every second cycle,
and which cycles select depends on when the block was armed. A lane can
therefore always take a new echo that is due at least eight samples after
that last sample. Seven samples are enough only when its first free cycle is
a selection cycle.

An expired head never wins. In every cycle that picks no launch, the
expired head of the lowest target is picked, and it is popped in the next
cycle, ahead of a waiting append. It gives way only to an urgent append
(section 3.2), and is then picked again. Launches thus take the pops
that follow selection cycles and expired heads the others, whatever the
launches do. Where several heads expire in one cycle, one is popped in each
cycle that no launch takes, the lowest target first, so that head loads
stay at one a cycle. While no urgent append waits, an expired head is
therefore popped in the first cycle after its pick that no launch and no
earlier expired head takes, and its queue's next entry is a head four
cycles after the pick, as after a launch. An expired head is counted when it is popped: in
``BUSY_DROPS`` if every lane was busy or reserved, after that cycle's grant,
in its last start cycle (``d`` = 6), and in ``LATE_DROPS`` otherwise. A head
that is loaded already expired (an entry appended after its last start
cycle) is counted in ``LATE_DROPS`` whatever the lanes are doing. A disarm
clears every head, and counts each expired head that it clears in the same
way, all in the first cycle after the write. Comparisons are modular and valid because every
pending due time lies within 2\ :sup:`31` samples of the counter: delays are
below 2\ :sup:`24`, ``pulse_time`` lies within 2\ :sup:`24` of the counter,
and disarming clears every queue.

3.5 Emitter lanes
-----------------

A launched lane holds the target's due time ``D``, start phase, gain and
per-sample frequency ``f`` (read from the target state at launch). Template
sample ``k``, for ``k`` = 0 to ``TEMPLATE_LENGTH`` - 1, belongs to sample
time ``D + k``. Lanes 0 and 2 read it on port 0 of their template and
oscillator copies, with the address at the macro pins in the cycle with
sample time ``D + k``. Every lane is busy from its launch to the cycle with
sample time ``D + TEMPLATE_LENGTH - 1`` and free from the next cycle. The
oscillator phase is 24 bits wide.

Lane 1 reads port 1 of template A and oscillator table A, whose port-1
pins face away from the logic (lane 3, at four lanes, reads port 1 of copy
B in the same way). Its address and select pass a register placed by the
port-1 pins, on the ungated core clock, and its read data passes the macro's
capture flop and then a transport register on the lane's own clock. Lane 1
therefore addresses two cycles ahead: sample ``k`` leaves its address
register at ``D + k - 2``, stands at the pins at ``D + k - 1``, and reaches
the lane at ``D + k + 2``, in stage E2 like the other lanes (section 3.6).

Lane 1 starts in the cycle with sample time ``D - 3``. That is the launch
cycle of a head selected in its last eligible cycle (``d`` = 6, section
3.4), so lane 1, when launched in that cycle, starts from the launch bus
and takes the start phase from it. Its start compare reads only the low
four bits of ``D``, because a launch comes 3 to 13 samples ahead of the due
time. Its last read leaves the address register at
``D + TEMPLATE_LENGTH - 3``, and the lane reports busy for the two cycles
after it, so that it is free in the same cycle as the other lanes.

+------------------+-----------------------------------------------------------+
| Quantity         | Definition                                                |
+==================+===========================================================+
| phase            | ``p0 = start_phase << 8``, ``p(k+1) = p(k) + f``          |
|                  | modulo 2\ :sup:`24`                                       |
+------------------+-----------------------------------------------------------+
| oscillator word  | ``c, s`` = cosine and sine at index ``p(k)[23:16]``       |
+------------------+-----------------------------------------------------------+
| rotation         | ``ri = (I*c - Q*s) >>> 8``, ``rq = (I*s + Q*c) >>> 8``    |
|                  | (21-bit results)                                          |
+------------------+-----------------------------------------------------------+
| gain             | ``gi = (ri * gain) >>> 12``, ``gq = (rq * gain) >>> 12``  |
|                  | (24-bit results, gain unsigned)                           |
+------------------+-----------------------------------------------------------+
| output           | Sum of all lanes' ``gi`` and ``gq`` in the same sample,   |
|                  | saturated to -2\ :sup:`23` to 2\ :sup:`23` - 1            |
+------------------+-----------------------------------------------------------+

``>>>`` is an arithmetic shift right (rounding toward minus infinity). The
rotation needs 21 bits because ``I = Q = -2048`` with ``c = s = -32768`` gives
``rq = 2``\ :sup:`19`. No other intermediate sum can overflow at these widths,
so only the lane sum saturates. ``TEMPLATE_LENGTH`` is taken by the lane at
launch, so a change applies to echoes launched after it.

3.6 Stage table and latency
---------------------------

The echo path from the cycle in which the sample counter equals the due time
to the first sample on the bus is given below. Stage E0 is the cycle with
sample time ``D``. The fixed latency is ``L`` = 10 cycles, within the 12
allowed, so the first sample of an echo leaves the output register in the
port cycle with sample time ``D + 10``.

+-------+------------------------------------------------------------------+
| Stage | Work                                                             |
+=======+==================================================================+
| E0    | Template address and oscillator address held at the macro pins   |
+-------+------------------------------------------------------------------+
| E1    | Macro read; data after the falling edge                          |
+-------+------------------------------------------------------------------+
| E2    | Read data in capture flops (no logic before them); Booth rows of |
|       | the four rotation products, reduced to four rows                 |
+-------+------------------------------------------------------------------+
| E3    | Last two carry-save levels, rotation sums, shift                 |
+-------+------------------------------------------------------------------+
| E4    | Gain products                                                    |
+-------+------------------------------------------------------------------+
| E5    | Gain shift; transport register across the macro channel          |
+-------+------------------------------------------------------------------+
| E6    | Lane sum, first half                                             |
+-------+------------------------------------------------------------------+
| E7    | Lane sum, second half; transport register                        |
+-------+------------------------------------------------------------------+
| E8    | Saturation                                                       |
+-------+------------------------------------------------------------------+
| E9    | Output register loads at the end of the cycle                    |
+-------+------------------------------------------------------------------+
| E10   | Sample on the bus                                                |
+-------+------------------------------------------------------------------+

The stages up to E2 differ between the lanes, as given below. From E2 on
every lane runs the stages above, and lane 1's output register is loaded in
the same cycle as the others', so ``L`` is the same for every lane.

+-------+----------------------------------------+------------------------------------------+
| Stage | Lanes 0 and 2 (port 0)                 | Lane 1 (port 1)                          |
+=======+========================================+==========================================+
| E-3   |                                        | Start compare, or start from the launch  |
|       |                                        | bus                                      |
+-------+----------------------------------------+------------------------------------------+
| E-2   |                                        | Template address and oscillator phase    |
|       |                                        | in the lane                              |
+-------+----------------------------------------+------------------------------------------+
| E-1   | Start compare                          | Address and select registers by the      |
|       |                                        | port-1 pins                              |
+-------+----------------------------------------+------------------------------------------+
| E0    | Address and select at the macro pins   | Macro read; data after the falling edge  |
+-------+----------------------------------------+------------------------------------------+
| E1    | Macro read; data after the falling     | Read data in capture flops               |
|       | edge                                   |                                          |
+-------+----------------------------------------+------------------------------------------+
| E2    | Read data in capture flops             | Read data in the transport register      |
+-------+----------------------------------------+------------------------------------------+

The merge works ahead of E0: a head is selected from 16 cycles before its
due time and at the latest 6 cycles before it, which covers the two-cycle
selection, the launch read of ``u_queue_info`` (two cycles with its capture
flop) and the lane load. A head selected at the latest is launched in E-3,
the cycle in which lane 1 starts.

4 Memories
==========

The seven macros are the kit's dual-port OpenRAM macros (port 0 read-write,
port 1 read-only). Read data leaves the macro after the falling edge, so each
wrapper captures every read port in a flop at the next rising edge. An
address presented in cycle ``c`` gives data in the capture flop in cycle
``c + 2``. The port use is given below.

+-------------------+--------------------------------------+--------------------------+----------------+
| Instance          | Macro                                | Port 0                   | Port 1         |
+===================+======================================+==========================+================+
| ``u_target_table``| ``sky130_sram_1kbyte_1rw1r_32x256_8``| Updater reads, ring      | Tied off       |
|                   |                                      | access between walks     |                |
+-------------------+--------------------------------------+--------------------------+----------------+
| ``u_queue_due``   | ``sky130_sram_2kbyte_1rw1r_32x512_8``| Append, head refill      | Tied off       |
+-------------------+--------------------------------------+--------------------------+----------------+
| ``u_queue_info``  | ``sky130_sram_2kbyte_1rw1r_32x512_8``| Append, launch read      | Tied off       |
|                   |                                      | (priority)               |                |
+-------------------+--------------------------------------+--------------------------+----------------+
| ``u_template_a``, | ``sky130_sram_2kbyte_1rw1r_32x512_8``| Lane 0 or 2, ring write  | Lane 1 or 3    |
| ``u_template_b``  |                                      |                          | (section 3.5)  |
+-------------------+--------------------------------------+--------------------------+----------------+
| ``u_sincos_a``,   | ``sky130_sram_1kbyte_1rw1r_32x256_8``| Lane 0 or 2, ring write  | Lane 1 or 3    |
| ``u_sincos_b``    |                                      |                          | (section 3.5)  |
+-------------------+--------------------------------------+--------------------------+----------------+

Port 1 of the target table and queue memories, and of copy B at three
lanes, is held deselected with only its clock connected, which leaves those
faces free for the floorplan. Memory word formats are in the interface
document, section 6.2. SRAM figures (read timing, power) rest on the kit's
typical-only views and are estimates.

5 Clocks, resets and the ring crossing
======================================

5.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other.

+--------------+-------------+--------+---------+-------------------------------------+
| Clock        | Port        | func   | shift   | Registers                           |
+==============+=============+========+=========+=====================================+
| ``core_clk`` | ``core_clk``| 12.0 ns| 40.0 ns | All but the ring half               |
+--------------+-------------+--------+---------+-------------------------------------+
| ``ring_clk`` | ``ring_clk``| 40.0 ns| 40.0 ns | Ring node and its half of the       |
|              |             |        |         | crossing                            |
+--------------+-------------+--------+---------+-------------------------------------+

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``test_mode`` = 1, ``scan_en`` = 1). Scan inserts eight chains, seven on
``core_clk`` and one on ``ring_clk``, none ending on a synchronizer's first
stage. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells in the
``clock_gate`` wrapper with the test enable from ``test_mode``. They sit at
the first level of the tree: one for each lane, each group of eight heads,
the updater, the queue control, the target state's launch register, the
register bank and the output stage. The target state also has a coarse gate
at that level, enabled by a target-state write, and each target's frequency
and phase gate hangs behind it, so that none of those 64 clock pins toggles
between writes. The per-target gates replace the enable multiplexer of every
one of the 1,280 state flops. The coarse gate's output rests low while it is
closed, which leaves every per-target latch open, so a per-target gate still
opens in exactly the cycle of its own write. An armed block with no target
enabled therefore clocks little beyond the tree's root, the sample counter,
the pulse registers, the memories' capture flops, lane 1's registers by the
port-1 pins and the ring node.

5.2 Resets
----------

Each domain has an active-low reset, asserted asynchronously in its own
domain and released through a two-stage reset synchronizer. In test mode the
synchronizer is bypassed, so the reset port acts directly and scan shift
cannot reset the block.

A reset is never applied asynchronously to the other domain. Each raw reset
is also carried into the other domain through a plain two-stage
synchronizer, which that domain's own reset does not clear, so that its
assertion and its release both arrive on that domain's clock edge, and there
it clears the domain's half of the handshake synchronously. The ring node answers REFUSED while the core is in reset as
seen in the ring domain.

5.3 Mailbox crossing
--------------------

A transfer crosses from the ring to the core as a held mailbox (address, data,
read flag) with a request toggle, and returns as held read data with an
acknowledge toggle. The payloads have no reset and are loaded only while no
transfer is in flight, so they are stable whenever the other side samples
them. The toggles pass through three-stage synchronizers, and the synchronous
clear has priority. A reset changes its own domain's toggle only after the
other domain has cleared its half and stopped listening, by a margin that
does not rest on stage counts:

* A ring reset clears the request toggle at its third ``ring_clk`` edge, at
  least 80 ns after it falls. The core's ring-reset synchronizer clears the
  acknowledge toggle and the request stages, and no transfer starts while it
  shows the ring in reset, within two ``core_clk`` edges of the reset's
  arrival, which the constraints place at most 12 ns after the port: 36 ns
  in all. The toggle's fall reaches the request synchronizer's last stage
  at least 104 ns after the port.
* A core reset holds the acknowledge toggle and clears it in the second
  ``core_clk`` cycle after the reset ends, at least 200 ns after it fell.
  The ring domain has then seen the reset within three ``ring_clk`` edges
  (120 ns), answers REFUSED, and holds the request toggle and its
  acknowledge stages clear. At the release the toggle is cleared within four
  ``core_clk`` edges (48 ns) of the rise, before the ring domain, which needs
  two ``ring_clk`` edges to see the release and a third to sample, listens
  again (80 ns).

So neither reset can replay or invent a transfer, in whichever order its two
paths arrive. A transfer that the core has already carried out stands; one
that it has not carried out when the clear arrives is dropped whole. A read
stays complete in the ring node while a later write is in flight, so that
write does not turn the read's DONE into RETRY.

5.4 Minimum reset length
------------------------

A reset must last until the other domain has seen it and cleared its half,
and a ring reset until its own third edge has cleared the request toggle.
The foreign synchronizer takes at most three edges of the slower ring clock
(120 ns), and the clear takes effect at the next edge (40 ns). Each reset must
therefore be held low for at least five ``ring_clk`` periods, 200 ns, alone or
together with the other. This is also far more than the three ``core_clk``
cycles the core's own synchronizers need.

6 Timing and constraints
========================

The constraints are written for each mode. Budgets count from the mean clock
arrival at the registers.

+----------------------+-------------+---------------------+------------------+
| Interface            | Clock       | Stepping A          | Stepping B       |
+======================+=============+=====================+==================+
| ``pulse_*`` inputs   | ``core_clk``| input 4.2 ns        | input 5.4 ns     |
+----------------------+-------------+---------------------+------------------+
| ``sample_*`` outputs | ``core_clk``| output 4.8 ns, east | output 6.6 ns,   |
|                      |             | edge                | north-west edge  |
+----------------------+-------------+---------------------+------------------+
| ``ring_in_*`` inputs | ``ring_clk``| input 16 ns         | input 16 ns      |
+----------------------+-------------+---------------------+------------------+
| ``ring_out_*``       | ``ring_clk``| output 16 ns        | output 16 ns     |
| outputs              |             |                     |                  |
+----------------------+-------------+---------------------+------------------+
| Test ports           | ``core_clk``| 40% of the shift    | same             |
|                      |             | period              |                  |
+----------------------+-------------+---------------------+------------------+

Timing is signed off at ``ss_100C_1v60`` with 5% on-chip variation and 0.36 ns
setup uncertainty, and hold also at ``ff_n40C_1v95`` with 50 ps. The SRAMs
have typical views only and carry a 10% derate. Clock insertion delay is at
most 3.5 ns at the slow corner, gates included.

7 Floorplan
===========

The floorplan is derived in *echo_synth floorplan*, which is generated with
the flow and gives the outline, the macro arrangement, the channels, the pins
and the power grid. The rules it follows are these.

The outline is a 1.4:1 rectangle, width to height. Its core holds the macros
plus the standard cells at 46% utilization, where utilization is
standard-cell area as placed (synthesized cells plus scan replacement, taps,
and the estimated clock tree and repair) over the core area not covered by
macros. Taking the synthesized area alone would let scan, taps, the tree and
repair add 15 to 20 points and leave no region below the 65% density at
which sky130hd on met1 to met4 still routes.

The derivation for the synthesized netlist of this revision is given below.
The growth factor is measured (section 2 of *echo_synth floorplan*), and the
core is rounded up to whole rows and sites.

+----------------------------------------------+--------------------+
| Quantity                                     | Value              |
+==============================================+====================+
| Synthesized standard-cell area               | 436,530 um2        |
+----------------------------------------------+--------------------+
| Growth to the area as placed                 | 1.39               |
+----------------------------------------------+--------------------+
| Standard-cell area as placed                 | 606,777 um2        |
+----------------------------------------------+--------------------+
| Free core area at 46%                        | 1,319,080 um2      |
+----------------------------------------------+--------------------+
| Macro area (4 x 683.10 x 416.54, 3 x 479.78  | 1,710,292 um2      |
| x 397.50)                                    |                    |
+----------------------------------------------+--------------------+
| Core area                                    | 3,037,247 um2      |
+----------------------------------------------+--------------------+
| Core, width x height (1.4:1)                 | 2064.02 x 1471.52  |
|                                              | um                 |
+----------------------------------------------+--------------------+
| Die, with 5.52 um and 5.44 um margins        | 2075.06 x 1482.40  |
|                                              | um                 |
+----------------------------------------------+--------------------+

The floorplan follows the data flow from west to east: pulse capture, ring
node and updater by the west pins, the target table between the queue
macros with its port 0 facing the merge, the two lane pairs, and the output
stage by the east pins and near the gap to the north corridor. The corridor,
at least 60 um, is kept free for the stepping B sample bus.

8 Verification plan
===================

The reference model (``model/``) computes the expected sample stream and
counters for a scenario from this document. The self-checking testbench
drives only the ports, runs at the specified clock periods, and has the runs
below, each under a watchdog.

+----------------+----------------------------------------------------------------+
| Run            | Purpose                                                        |
+================+================================================================+
| workload       | 32 targets, every lane busy: throughput, latency, spacing,     |
|                | activity for power                                             |
+----------------+----------------------------------------------------------------+
| idle           | Armed, no target enabled, pulses arriving: idle power          |
+----------------+----------------------------------------------------------------+
| collide        | Echoes due on one sample and at +1, +2, +3, +4, +5 (review R1, |
|                | second review case 3), an extended target, lane 1 granted a    |
|                | head in its last eligible cycle (review C4)                    |
+----------------+----------------------------------------------------------------+
| exhaust        | More coincident echoes than lanes; late entries; every pair of |
|                | targets tied for the last lane, heads loaded in either order;  |
|                | 32 heads expiring together with every lane busy; an expired    |
|                | head followed by a tie, an expired head while a walk appends   |
|                | and launches take the selection cycles, in either phase; an    |
|                | expired head picked while two appends wait, with launches in   |
|                | the selection cycles and the walk's appends after them, over   |
|                | eight leads and both phases; heads expired with every lane     |
|                | busy and a disarm on a pick, a pop or heads still waiting;     |
|                | expired heads and a walk's last appends; walks at most 96      |
|                | cycles                                                         |
+----------------+----------------------------------------------------------------+
| walk_writes    | Ring writes swept across a walk with 1, 2 and 32 targets (R4)  |
+----------------+----------------------------------------------------------------+
| code13         | 13-pulse phase code across pulse number 65535 to 0 (R10)       |
+----------------+----------------------------------------------------------------+
| queue_full     | A delay beyond 16 intervals fills a queue; every queue wraps   |
|                | with entries queued, while frequency reads meet launches       |
+----------------+----------------------------------------------------------------+
| disarm         | Disarm mid-echo and mid-walk, template writes after it, re-arm |
|                | after a long pause (second review case 4), a disarm with one   |
|                | queue filled                                                   |
+----------------+----------------------------------------------------------------+
| timebase       | Core reset alone with the source's time far from zero; events  |
|                | before the load are dropped (second review case 1); echoes on  |
|                | every lane due at 2\ :sup:`k` times an odd number              |
+----------------+----------------------------------------------------------------+
| core_reset     | Core reset alone mid-traffic and in each cycle of a transfer,  |
|                | first access after it (R3, second review case 2)               |
+----------------+----------------------------------------------------------------+
| ring_reset     | Ring reset alone mid-traffic and in each cycle of a transfer,  |
|                | first access after it (R3, second review case 2)               |
+----------------+----------------------------------------------------------------+
| both_resets    | Both resets together at the minimum length from a random state |
+----------------+----------------------------------------------------------------+

An extra bench, ``gate_idle_tb``, repeats ``idle`` with a watch bound into
every clock gate cell but the updater's and the register bank's, which take
each event and its walk, and fails if a watched gate opens while the block is
idle. It reads the gates inside the design, which the testbench may not do,
so it is not one of the runs above. Sign-off runs it in the coverage and
mutant checks only, and it does not count at a release. It catches a mutant
that holds the output stage's gate open and changes no port (run record
*Mutant proofs*).

Every run that walks a pulse prints ``FIGURE update_cycles`` (its largest walk,
read from ``WALK_MAX``), and every run that plays echoes checks that all of
them have one latency and prints it as ``FIGURE echo_latency``. The workload
also prints ``FIGURE echo_spacing``, its smallest start spacing between echoes
of different targets.

9 Stepping B
============

Stepping B moves the converter interface for a new package. It is an ECO on
the routed base database: the 49 sample-bus pins move to the west half of the
north edge with a 6.6 ns output budget, and the pulse input budget tightens to
5.4 ns. RTL, flops, clock buffers, clock gates, macros and all other pins stay
in place, at most 3% of instances change, and the clock network must compare
unchanged. The base is built for it: the pulse inputs go straight into flops
by the west pins, the output register stands near the gap closest to the
north corridor, and the corridor is kept free.
