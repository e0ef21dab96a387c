.. ===========================================================================
.. closure_rtl.rst : RTL changes after the routed base
.. ===========================================================================

========================================
Run record: RTL changes after the base
========================================

1 Reasons from the routed base
==============================

The full sign-off run of the routed base of run ``base-r53`` (``runs/signoff.csv``) and the
project's own reports on it gave the following, which the two RTL changes
below answer.

+--------------------------------------+----------------------------------+-------------------------------+
| Figure on ``base-r53``               | Report                           | Change                        |
+======================================+==================================+===============================+
| Slew up to 5.0 ns at ss on lane 1's  | ``signoff run``, electrical      | Far read port registers       |
| port-1 nets, which run from the      | check                            | (section 2)                   |
| north faces of template A and        |                                  |                               |
| oscillator table A around the macros |                                  |                               |
| into the band                        |                                  |                               |
+--------------------------------------+----------------------------------+-------------------------------+
| Idle standard-cell power 18.7% of    | ``make idle-power``              | Coarse gate ahead of the      |
| full load (at most 15%), 4.81 mW of  |                                  | per-target gates (section 3)  |
| it in the tree above the clock gates |                                  |                               |
+--------------------------------------+----------------------------------+-------------------------------+
| Insertion delay up to 7.27 ns at ss, | ``make clock-report``            | Coarse gate (section 3)       |
| the latest in the target state       |                                  |                               |
+--------------------------------------+----------------------------------+-------------------------------+

2 Far read port of the lane pair
================================

Lane 1 reads port 1 of template A and oscillator table A. Its read address
and select now leave registers that the layout places by those macros'
port-1 pins, on the ungated core clock, and its read data passes the
wrapper's capture flop and then a transport register on the lane's gated
clock. Lane 1 therefore addresses the macros two cycles ahead of the other
lanes (``FAR_PORT``, ``LEAD`` = 2 in ``emitter_lane``) and its stage chain
is two cycles longer, so that its output reaches the mixer in the same
cycle as the others' and the echo latency stays at one value.

A head granted at its last eligible cycle is launched in the cycle in
which lane 1 must start. Lane 1 therefore also starts straight from the
launch bus in the launch cycle, with the phase taken from the bus. The
other way, moving the merge's window and expiry two cycles earlier for
every lane, would change the window and expiry of the specification.
Lane 1 reports busy for two cycles after its last read, so that every lane
is free again in the same cycle after its echo.

Lane 1's start compare reads the low four bits of the due time: a launch
comes 3 to 13 samples ahead of the due time, inside the window of 16.

+--------------------------------------+-------------+-------------+
| Synthesis (Yosys, ss mapping, flat)  | Cells       | Area (um2)  |
+======================================+=============+=============+
| Before                               | 36,890      | 365,488     |
+--------------------------------------+-------------+-------------+
| After both changes                   | 36,994      | 365,851     |
+--------------------------------------+-------------+-------------+

Lane 1 adds 79 flops and drops 28 bits of its due-time compare. The flow's
own synthesis figures are in the run record *Closure of the routed base*.

3 Coarse gate in the target state
=================================

The 64 per-target frequency and phase gates take their clock from one
coarse gate (``u_coarse_gate``), enabled by a target-state write. Between
writes none of their clock pins toggles. The coarse gate's output rests
low while it is closed, so each per-target gate's latch stays open and
follows its enable, and the per-target clocks pulse in exactly the cycles
they did before, since every per-target enable contains the write.

4 Bench
=======

``signoff run signoff/echo_synth.toml --only lock,design,bench,coverage``
and ``--only mutants`` on the changed RTL: every bench run passes, echo
latency 10 in every run, largest walk 77 cycles, start spacing 0; line
coverage 99.7%, branch coverage 98.1%; mutants 28 of 30 and 20 of 20, the
survivors 4 and 22 as before. A directed run outside the bench granted
lane 1 a head at its last eligible cycle (due 1504, granted at 1498) and
played it at latency 10; the bench case for it is listed in the design
review table under C4.

5 Three faults mended after the routed base
===========================================

Three faults were found in the RTL of the recorded base (run
``base7c_eco``), each by a case worked cycle by cycle against the
specification. Each now has a test that fails on the RTL before the mend
(commit ``db32a12``) and passes after it (commit ``964e888``), and the
mended RTL was laid out anew as run ``base8`` (*Run record: closure of the
routed base*, section 21).

+-------------------------------------+-------------------------------------+------------------------------------+
| Fault                               | Cause                               | Mend                               |
+=====================================+=====================================+====================================+
| An expired head held its queue      | The merge popped an expired head    | An expired head is picked in every |
| while launches took the selection   | only in a selection cycle that      | cycle that picks no launch, one a  |
| cycles, so its queue's next echo    | launched nothing, one in each such  | cycle, lowest target first, and    |
| was loaded already expired and      | cycle, and a disarm cleared the     | gives way to a waiting append      |
| counted late; heads that expired    | heads not yet popped uncounted      | (specification, section 3.4)       |
| together were popped two cycles     |                                     |                                    |
| apart                               |                                     |                                    |
+-------------------------------------+-------------------------------------+------------------------------------+
| A completed read answered RETRY     | The ring node took "nothing in      | The node marks a posted read       |
| while a later write was in flight   | flight" for "the posted read has    | complete in the first cycle with   |
|                                     | completed"                          | nothing in flight after its post   |
+-------------------------------------+-------------------------------------+------------------------------------+
| A ring reset alone could replay the | The reset cleared the request       | Each reset changes its own         |
| last transfer                       | toggle at once, and the core's      | domain's toggle only after the     |
|                                     | request synchronizer could see the  | other domain has masked it; the    |
|                                     | fall one edge before its ring-reset | foreign-reset synchronizers are    |
|                                     | synchronizer cleared the            | not reset by their own domain      |
|                                     | acknowledge toggle                  | (specification, sections 5.2, 5.3) |
+-------------------------------------+-------------------------------------+------------------------------------+

The tests, and what they gave on the RTL before and after the mend:

* ``exhaust`` run of the bench: the seven-target case of an expired head
  followed by a tie (played twice, an odd number of samples apart, so
  that one copy meets each selection phase), and five heads expiring
  together with every lane busy just before a disarm, which must count
  all five in ``BUSY_DROPS``. On ``db32a12``: ``BENCH FAIL: sample at
  317573 is (549468, 319036), expected (540187, 319036)``; the second
  echo of target 28 was dropped as late and target 29's played. After:
  pass. The four-lane copy of the case (``exhaust_l4``) runs only at
  ``LANES`` = 4 and was run on a four-lane copy of both RTLs outside the
  repository: fail before, pass after.
* ``ring_reset`` run of the bench: a read of ``TARGET_ENABLE`` completed,
  then a write and the read again back to back, at three phases of the
  ring clock against the core clock. On ``db32a12``: ``BENCH FAIL:
  completed read of 0004 answered RETRY while a later write was in
  flight, expected DONE``. After: DONE with the written value, and a
  further read answers RETRY.
* ``make reset-order`` (``tb/reset_order_tb.sv``, part of ``make check``):
  each reset at 200 ns, alone, with the raw reset and the mailbox toggle
  each delayed by 0, 1 or 2 cycles into its synchronizer against the
  other, swept across the phases of a transfer; it checks that every
  transfer the core starts follows its own post, that no read is answered
  with an earlier read's data, and reads registers and table words back.
  On ``db32a12`` both runs fail: ``ring`` on a replayed clear at a
  ring-reset skew of 1 and 2 cycles, ``core`` with ``BENCH FAIL: a
  transfer was posted while the one before it was neither carried out nor
  dropped (core reset in a write, core reset skew 2, ...)``. After: both
  pass. The bench forces nets inside the design, so it is not one of
  sign-off's benches, which also run on netlists and on mutated flat
  copies.

``signoff run signoff/echo_synth.toml --only
lock,design,bench,coverage,mutants`` on the mended RTL with these tests
passes: 16 of 16 bench items, echo latency 10 in every run, largest walk
77 cycles; lines 99.7% and branches 98.4%; mutants 29 of 30 caught (28 by
the design's own bench) and 20 of 20, the survivor 22 as before.
Mutant 4, a survivor before, is now caught by the ``queue_full`` run.

Weaknesses left:

* A write answered DONE is lost when a core reset falls within about
  three ring cycles of its last word, before the core carries it out. The
  interface states it (sections 5.3 and 7); the reset-order bench allows
  exactly that window.
* The reference model judges an expired head's drop when it is popped
  (``d`` = 5) and pops every expired head in one step, where the
  specification judges the lanes in the last start cycle (``d`` = 6)
  after that cycle's grant and pops one head a cycle. No bench case meets
  either difference; a case with a lane freeing at ``d`` = 5 would have
  the model expect a late drop where the block counts a busy one.
* The disarm case has no slack: the fifth pop comes in the earliest cycle
  the disarm may land in, so a one-cycle retiming of the merge or the
  register bank fails the case.
* During a walk that appends in one parity of cycles while launches take
  the other, expired heads wait for the walk to end before they are
  popped.

6 Expired heads behind a walk's appends, and a disarm among expired heads
=========================================================================

Two cases worked cycle by cycle against the specification showed that the
mend of section 5 left the expired-head fault in two forms (RTL of commit
``964e888``):

+-------------------------------------+-------------------------------------+------------------------------------+
| Fault                               | Cause                               | Mend (commit ``9a85817``, revised  |
|                                     |                                     | for timing below)                  |
+=====================================+=====================================+====================================+
| While a walk appended in every      | An expired head's pop gave way to   | The pop goes ahead of a waiting    |
| second cycle and launches took the  | any waiting append                  | append. Appends wait in two        |
| selection cycles, an expired head   | (``pop_taken = pop_valid_q &&       | registers in the updater, oldest   |
| gave way in every cycle left to it, | (pop_launch_q || !append_pending)``)| first; an append is urgent while   |
| so its queue's next entry became a  |                                     | two wait or while the walk's last  |
| head already expired and was        |                                     | waits alone, and only then does an |
| counted late, and a later target's  |                                     | expired head's pop give way        |
| echo played in its place            |                                     | (specification, sections 3.2, 3.4) |
+-------------------------------------+-------------------------------------+------------------------------------+
| A disarm cleared expired heads that | Drops were counted only from a pop  | The merge counts every expired     |
| had not been popped without         | made while armed                    | head that a disarm clears, busy or |
| counting them                       |                                     | late as its pop would have been,   |
|                                     |                                     | in the first cycle after the       |
|                                     |                                     | write; the two counters take up to |
|                                     |                                     | 32 events a cycle                  |
+-------------------------------------+-------------------------------------+------------------------------------+

Why an urgent append still goes first. Port 0 of each queue memory serves
a launch's pop (at most one cycle in two), an expired head's pop with its
refill read, and an append (at most one cycle in two during a walk). While
launches and a walk both run at their full rate, the port has no cycle
left, so either expired heads or the walk must wait. The walk's limit of
96 cycles is a requirement, so the walk keeps one cycle in two when two
appends wait; the walk then never stops, and its last append is taken at
most three cycles after it would have been with no pop. The second port
of each queue memory faces the die's edge (``u_queue_due`` north,
``u_queue_info`` south), away from the logic, so it was not used.

Tests (commit ``1664eb4``), both in the ``exhaust`` run at three and four
lanes:

* ``expired_head_appends``: players hold every lane, target 31's first
  echo expires while a third event's walk appends in every second cycle
  and launches take the selection cycles; eight copies move the event by
  a cycle against either selection phase. Each checks that the head's
  second echo plays on its due sample, ``LATE_DROPS`` 0 and
  ``BUSY_DROPS`` twice the lane count. On ``f53f612`` (RTL of ``964e888``)
  ``BENCH FAIL: sample at 322041 is (252476, 226139), expected (577298,
  226139)``, the first sample of the head's second echo; with failures not
  stopping the run, 2 of 8 copies fail at each lane count (three lanes:
  ``LATE_DROPS`` 1 for 0 and ``BUSY_DROPS`` 5 for 6).
* ``disarm_counts_expired``: twelve heads expire together with every lane
  busy, and a timed disarm lands one to seven cycles later, on a pick, a
  pop or heads still waiting, with and without a walk; ``BUSY_DROPS``
  must be 12. Before the mend all 12 copies fail at each lane count
  (``read of 000a gave 00000000, expected 0000000c``).
* The bench's walk figure now fails over 96 cycles.

On ``9a85817``: ``signoff run ... --only lock,design,bench,coverage,mutants``
passes, 16 of 16 bench items, lines 99.7%, branches 98.2%, mutants 28 of
30 and 19 of 20, largest walk 77 cycles. The four-lane runs were made on a
four-lane copy of the RTL outside the repository.

Weaknesses left:

* The first two cases left a mutant alive, ``held_count == 2'd1`` of
  ``walk_last`` stuck at 1 (mutant 108), which ends a walk while an
  append still waits; with the updater's clock gate then closed, the last
  append stays offered and is taken again and again. A third case,
  ``urgent_walk_tail`` (commit below), has three expired heads whose
  queues hold further entries pop one a cycle while takers launch in the
  selection cycles, as the walk's last two appends arrive four leads and
  both parities apart: heads give way to urgent appends 16 times over its
  eight copies, and every echo, ``BUSY_DROPS`` 9, ``LATE_DROPS`` 0 and
  ``QUEUE_FULL`` 0 are checked. On a copy of the RTL with the mutant it
  fails at both lane counts (target 31's entry plays more than once:
  ``BENCH FAIL: sample at 356065 is (769419, 79309), expected (506832,
  79309)``); on the RTL it passes. With it, ``--only
  lock,design,bench,coverage,mutants`` passes with lines 99.7%, branches
  98.5%, mutants 29 of 30 and 20 of 20, the survivor 22 as before. The
  case rests on this RTL's walk offering its last append 76 cycles after
  the take; a faster or slower walk could move it off the urgent path
  with nothing failing, since the bench cannot see a pop give way.
* The bench's run time under load rose to 38.1 s of the 40 s that the
  sign-off allows (``exhaust`` 13.7 s).
* Where a timed disarm lands is set by the ring clock within four cycles;
  the bench prints each landing but cannot see that a pop gave way in the
  disarm's cycle, so a change to earlier operations can move the case.
* No disarm lands in the expiry cycle itself: the reference model clears a
  disarm before that cycle's pops and counts a head one cycle earlier than
  the block, so there the two differ.
* The reference model still pops every expired head in one step and
  judges the drop at ``d`` = 5 (section 5).

Timing revision. Laid out as run ``base10`` (*Run record: closure of the
routed base*, section 24), commit ``9a85817`` read setup -1.278 ns at
global route in the flow's constraints (base8: -0.322 ns), and its worst
path with placement estimates (-0.245 ns) ran from the merge's
``pop_target`` register through the queue's 5-bit count multiplexer and
its compare (``pop_refill``), the merge's ``pop_taken``, the queue's
``append_ready`` and the updater's acceptance into the enables of all 138
bits of the two append registers, with 22 repeaters on the wires between
the three units. The revision (next commit) keeps the rule and shortens
the path:

* An expired head's pop gives way to an urgent append whether or not it
  reads the queue memory, and an append waits in any cycle with a pop
  (``append_ready = !pop_valid``), so no count is read on the way. A pop
  that empties its queue thus no longer meets an append in one cycle; the
  walk's bound is unchanged, since an urgent append still goes in every
  cycle that no launch takes.
* The append registers are written in turn at each new append and read
  through a pointer, so an acceptance moves only the count and the read
  pointer.

7 Timing revision of the merge's expired-head logic
===================================================

Run ``base11`` (commit ``a8146b3``; *Run record: closure of the routed
base*, section 24) read setup -1.490, -1.197, -1.069 and -1.100 ns after
its four rounds of repair at global route, every round's worst endpoint
being the register bank's clock gate (``u_control_regs/u_clock_gate``,
pin ``GATE``). The run was stopped in detailed routing. Its tree-stage
database, routed globally once more without repair (a session of its own,
four threads, the slow corner only), gave 19 endpoints under zero,
worst -0.541 ns, on three paths:

* Into the clock gate's enable (-0.541 ns): from a head's ``expired``
  register through the disarm's count of expired heads (``ones``) and the
  OR of the two counts' bits. The gate's clock arrives 1.9 ns before the
  leaves' clock, so this path has that much less time than any other.
* Into ``BUSY_DROPS`` and ``LATE_DROPS`` (worst -0.340 ns): the same count
  into the counters' saturating add. The count was written as a chain of
  32 increments; after synthesis it was 7.5 ns deep at ss.
* Into ``pop_busy_q`` (-0.312 ns): from the updater's ``pending`` register
  through its test for zero (``walk_tail``), ``append_urgent`` and
  ``pop_taken`` into the mask of heads that may be picked, and then
  through the pick of the lowest expired head, written as a loop that
  synthesis made into a chain of 32 multiplexer stages.

The revision (commit ``b5a682b``) keeps every output in every cycle:

* The merge gives the bank a one-bit ``drops_any``, set in the cycles in
  which either count rises, for the clock gate's enable.
* The count of set heads is summed as a tree of pairs, five adder levels.
* The lowest expired head is found by halving the mask, five steps. It is
  found both with and without the head whose pop is under way, and
  ``pop_taken`` chooses between the two at the end.

``tests/equivalence/merge_revision.sh a8146b3`` proves with yosys
(``equiv_make``, ``equiv_simple``, ``equiv_induct``) that the revised
merge's outputs equal those of ``a8146b3`` in every cycle, and that
``drops_any`` equals the OR of the two counts' bits there: 3939 signals
proven, none left. The proof models the merge's clock gates as always
open and its asynchronous resets as synchronous ones, so it does not
compare the gates' enables, which the revision did not change. On a copy
with the last step of the halving wrong (``index[0] = half2[1]``) the same
script fails with 2 signals unproven. The register bank's change is one
term of its clock enable, which the proof shows to be equal.

On ``b5a682b``: ``signoff run ... --only lock,design,bench,coverage``
passes (16 of 16 bench items, lines 99.7%, branches 98.5%), and ``make
proofs`` passes 6 of 6 runs as expected.
``signoff run ... --only mutants`` on ``b5a682b`` passes, with the mutants
drawn anew from the changed source: 28 of 30 caught (27 by the design's
own bench, 90.0%) and control 20 of 20. Its new survivor, 30, is proven
equivalent (*Run record: mutant proofs*, section 5).

8 Expired heads behind two waiting appends while launches run
=============================================================

A case worked cycle by cycle against the specification showed the
expired-head fault of section 6 in a third form on ``b5a682b``. At three
lanes, with every lane busy, the last three busy drops before a head's
pick were popped at ``D`` - 7 to ``D`` - 5, so two of a walk's appends were
waiting at ``D`` - 4. From there launches took every selection cycle, and
each new append arrived in a cycle that a launch's pop took. Every cycle
left to the expired head thus found two appends waiting, which made the
oldest urgent, and the head gave way four times. Its queue's next entry
became a head after its last start cycle: ``LATE_DROPS`` 1 and
``BUSY_DROPS`` 11, where 0 and 12 are due, and a later target's echo
played in place of the head's second echo. The same happens at four lanes.

Cause. With two append registers an append was urgent whenever two
waited (``append_urgent = held_count == 2'd2 || (held_count == 2'd1 &&
walk_tail)``), and two wait as soon as two pops in a row fall on a walk's
append cycles. The walk had no room to wait, although a walk of 32
targets takes 77 cycles against its limit of 96.

Fix (``rtl/target_updater.sv``). Appends now wait in eight registers: a
front pair, which alone drives the append outputs through the same 2:1
multiplexer as before, and a backlog of six, which refills the pair
through its registered count. An acceptance still moves only counts and
the read pointer, as the timing revision of section 6 requires. The
oldest append is urgent only while seven wait, or while any wait from the
walk's 80th cycle on. Appends arrive at most one in two cycles and
launches' pops take at most one in two, so at most eight ever wait, and
an urgent append goes in at least every second cycle. Eight appends left
at cycle 80 are taken by cycle 95, within the limit of 96. The last read
of a 32-target walk returns at cycle 76, so the 80th cycle lies after the
last arrival of every walk. Each expired head popped while launches and
a walk both run at full rate leaves one more append waiting, so seven
such heads in a row are popped on time, where two were before. The merge
is unchanged.

The urgency is now decoded from a 4-bit count and the walk's cycle count
instead of the 32-bit test of ``pending`` (``walk_tail``), which was on
the path into the merge's ``pop_taken``. In an unplaced timing run of
the flow's synthesis at ss (``sta``, ideal clocks), ``append_urgent``
reaches the merge at 1.62 ns, against 3.24 ns on ``b5a682b``.

The figures before and after are given below. Synthesis is the flow's
(``make synth``, 2 threads, own build folders), cells counted by
``flow/scripts/cell_count.py``.

+-------------------------------------------+-------------------+-------------------+
| Figure                                    | ``b5a682b``       | Mended            |
+===========================================+===================+===================+
| Append registers (flops)                  | 2 (138)           | 8 (552)           |
+-------------------------------------------+-------------------+-------------------+
| Target updater: flops, cells, area (um2)  | 337, 2,050,       | 764, 3,311,       |
|                                           | 17,488            | 34,418            |
+-------------------------------------------+-------------------+-------------------+
| Block: cells, standard-cell area (um2)    | 61,268, 448,068   | 62,993, 466,687   |
+-------------------------------------------+-------------------+-------------------+
| Largest walk over the bench's runs        | 80 (``exhaust``)  | 82 (``exhaust``)  |
+-------------------------------------------+-------------------+-------------------+
| Walk of the workload                      | 77                | 77                |
+-------------------------------------------+-------------------+-------------------+
| Expired-head case, three and four lanes   | fail              | pass              |
+-------------------------------------------+-------------------+-------------------+
| ``make proofs``                           | 10 of 10          | 10 of 10          |
+-------------------------------------------+-------------------+-------------------+

The area grows by 18,619 um2 (4.2%), 16,930 of it in the updater. On the
fixed outline, which holds 436,530 um2 at 46%, that is about two points
of utilization (an estimate from those two figures, not from a
placement).

Checks on the mended RTL:

* ``make proofs PROOFS_BUILD=build/rtl_helper/proofs``: ``PROOFS PASS: 10
  of 10 runs as expected``, each bad input failing as before. No wrapper
  needed a change, since none holds an invariant of the append registers.
* ``signoff run signoff/echo_synth.toml --only
  lock,design,bench,coverage,mutants`` at commit ``a64fdcc``: 16 of 16
  bench items, echo latency 10 in every run, lines 99.7% (796 of 798),
  branches 98.6% (346 of 351). The largest walk, 82 cycles, is the
  ``urgent_walk_tail`` case, whose last appends now wait behind the
  expired heads' pops until the walk's 80th cycle. Mutants drawn anew from
  the changed source: 29 of 30 caught (28 by the design's own bench,
  93.3%, one set aside by rule) and control 20 of 20. The one survivor
  (23 in this draw, ``ack_guard`` stuck at 0 in ``serve_ring``) is the
  mutation that ``make proofs`` proves equivalent (*Run record: mutant
  proofs*, section 2); survivor 30 of the earlier draw was not drawn.
* The expired-head case of the testbench, in its form before it landed,
  at three lanes and on a four-lane copy of the RTL outside the
  repository: pass. On ``b5a682b``: ``BENCH FAIL: sample at 330540 is
  (252476, 226139), expected (577298, 226139)`` at three lanes, and the
  same head's echo at 315497 at four lanes.
* A simulation of the updater alone outside the repository, with 320
  walks for each of five seeds against pops that take every cycle, every
  cycle with launches in either phase, or cycles at random: largest walk
  91 cycles, at most seven appends waiting, every append in target order
  and with its data.
* With ``walk_last``'s test ``waiting == 4'd1`` left out (mutant 108 of
  section 6, in its new form), ``exhaust`` fails (``BENCH FAIL: sample at
  379577 is (769419, 79309), expected (506832, 79309)``).

Weaknesses left:

* An expired head still gives way while seven appends wait, so a cluster
  of more than seven expired heads popped while launches and a walk run
  at full rate holds the next one back, as two did before.
* The walk's bound of 95 cycles rests on the argument above and on the
  simulation, not on a proof.
* In an instrumented copy of the RTL, an expired head gave way once in
  the whole ``exhaust`` run at three lanes, where section 6 counted 16
  times in ``urgent_walk_tail`` alone. That case still checks every echo
  and count, and its description now says that its last appends wait
  behind the pops, but the give-way itself is exercised only once.
* The new case (``expired_head_between_launches`` in the ``exhaust`` run)
  presents the second pulse event 17 cycles after the first, not three,
  because the reference model does not accept an event that meets the take
  of another. The second walk waits behind the first either way.
* Not every copy of the new case meets the fault on ``b5a682b``. Run one
  copy at a time with a probe in a copy of the merge: with three lower
  heads, 12 of 16 copies fail at three lanes (the even leads with the
  selections at ``D`` - 3, ``D`` - 1 and ``D`` + 1 give way once and pass) and
  16 of 16 at four lanes; with two lower heads (the second and third),
  4 of 16 at each lane count.
* Sign-off builds the design at three lanes, so its bench runs
  ``exhaust_l3`` only. ``exhaust_l4`` was run on a four-lane copy of the
  RTL outside the repository.
* Gate-level simulation has not been run on the mended RTL. Its layout
  is run ``base13`` (*Run record: closure of the routed base*, section
  25).
