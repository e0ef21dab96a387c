.. ===========================================================================
.. mutant_proofs.rst : two surviving mutants proved to change no port
.. ===========================================================================

==========================
Run record: mutant proofs
==========================

1 Survivors
===========

``signoff run signoff/echo_synth.toml --only mutants`` left two mutants that
no run of the testbench catches. Both are shown here to change no output of
the block, so no test at the ports can catch them. They are listed below with
the places that sign-off gives.

+--------+---------------------------------+--------------------------------+----------------------------------+
| Mutant | Place                           | Change                         | Verdict of the mutant check      |
+========+=================================+================================+==================================+
| 4      | ``rtl/output_mixer.sv:60``,     | ``stage_active[8]`` stuck at 1 | Caught by the extra bench        |
|        | ``u_output_mixer``              | at the flop's output           | ``gate_idle_tb`` (``idle``), not |
|        |                                 |                                | by the testbench                 |
+--------+---------------------------------+--------------------------------+----------------------------------+
| 22     | ``rtl/target_updater.sv:109``   | ``ack_guard`` stuck at 0 in    | Survivor                         |
|        | (now line 111), ``serve_ring``  | ``!ack_guard``                 |                                  |
+--------+---------------------------------+--------------------------------+----------------------------------+

The check passes its bars with them: 29 of 30 and 20 of 20 with the extra
bench, and 28 of 30 by the testbench alone, which is the figure that binds
at a release.

2 Argument
==========

**Mutant 4.** The output stage's gate opens on ``lanes_active`` or any stage
flag. With ``stage_active[8]`` stuck at 1 it never closes, and only the
stage's clock differs. The gate closes in the RTL only when no lane drives a
sample and every flag is clear, and a flag is clear only while its stage
holds zero, so the extra edges load zeros over zeros. The proof compares the
sample bus of the RTL and the mutant in every reachable state, with the
lanes, ``armed``, ``test_mode`` and the reset left free.

**Mutant 22.** The updater serves a ring request when
``idle && state_req && !ack_guard``, where ``ack_guard`` is the
acknowledge delayed by one cycle. The mutant drops ``!ack_guard``, so the two
differ only in a state with both ``ack_guard`` and ``state_req`` set. The
register bank clears ``state_req`` at the acknowledge itself, and the proof
shows that no reachable state of the register bank and updater has both set,
with every other input free. Both designs leave reset in the same state, and
in every state of the RTL their ``serve_ring`` agrees, so by induction over
the cycles the mutant follows the RTL's state sequence exactly and no signal,
inside or at a port, ever differs. ``state_req`` and ``state_ack`` connect
only these two units, and the free inputs cover whatever the rest of the
block can drive.

The proofs keep ``LANES`` at 4, the modules' default. The block's three lanes
are the same logic with lane 3's outputs at zero and lane 3 idle, which the
free inputs include. The clock gate cell is a latch model (open while the
clock is low, ANDed with it), and the clock is an input that toggles at every
solver step.

3 Runs
======

The proofs are in ``tests/proofs``. ``run_proofs.py`` writes the mutants and
the bad inputs into the build folder from ``rtl/`` by exact text
substitution, stops if a substitution does not match exactly once, runs SBY,
and passes only if every proof passes and every bad input fails. An
undecided run, a crash or a run stopped at its time limit counts as a
failure. ``make proofs`` runs the six short runs::

    python3 tests/proofs/run_proofs.py --rtl rtl --build build/proofs
    run                                expected  result      seconds  detail
    mixer.sby pdr                      PASS      PASS           18.3  survivor 4, ports equal in every reachable state
    mixer.sby stage9_dropped           FAIL      FAIL           25.0  mixer_miter.sv:53.5-53.96, step 20
    invariant.sby invariant            PASS      PASS            1.1  no held request meets the guard
    invariant.sby late_clear           FAIL      FAIL            1.6  updater_invariant.sv:92.24-92.63, step 8
    invariant.sby guard_reachable      FAIL      FAIL            1.6  updater_invariant.sv:93.24-93.48, step 8
    invariant.sby request_reachable    FAIL      FAIL            1.5  updater_invariant.sv:94.24-94.43, step 2
    PROOFS PASS: 6 of 6 runs as expected

Every run and its result are listed below. The runs made for this record
used the RTL of commit ``4bf7e1b``, the long ones with
``run_proofs.py --long --limit 1200``. The earlier runs used the RTL of
commit ``9f56dbd``, from variants that differ from those written by the
script only in a comment of ``target_updater.sv`` and the order of two
lines. ``output_mixer.sv``, ``control_regs.sv`` and ``clock_gate.sv`` are
unchanged since, and ``target_updater.sv`` changed only in that comment.

+------------------------------+----------+---------------------------------------------+-----------------+
| Run (file, task, engine)     | Expected | Result                                      | Made            |
+==============================+==========+=============================================+=================+
| ``mixer.sby pdr``, abc pdr   | Pass     | Pass, 18 s                                  | For this record |
+------------------------------+----------+---------------------------------------------+-----------------+
| ``mixer.sby stage9_dropped``,| Fail     | Fail at step 20: the enable without         | For this record |
| abc pdr                      |          | ``stage_active[9]`` leaves the last sample  |                 |
|                              |          | on the bus                                  |                 |
+------------------------------+----------+---------------------------------------------+-----------------+
| ``invariant.sby invariant``, | Pass     | Pass, 1 s                                   | For this record |
| abc pdr                      |          |                                             |                 |
+------------------------------+----------+---------------------------------------------+-----------------+
| ``invariant.sby late_clear`` | Fail     | Fail at step 8: a bank that clears its      | For this record |
|                              |          | request one cycle after the acknowledge     |                 |
+------------------------------+----------+---------------------------------------------+-----------------+
| ``invariant.sby              | Fail     | Fail at step 8: ``ack_guard`` set is        | For this record |
| guard_reachable``            |          | reachable                                   |                 |
+------------------------------+----------+---------------------------------------------+-----------------+
| ``invariant.sby              | Fail     | Fail at step 2: ``state_req`` set is        | For this record |
| request_reachable``          |          | reachable                                   |                 |
+------------------------------+----------+---------------------------------------------+-----------------+
| ``mixer.sby bmc``, smtbmc z3,| Pass     | Pass, 747 s earlier and 897 s for this      | Both            |
| 60 steps                     |          | record                                      |                 |
+------------------------------+----------+---------------------------------------------+-----------------+
| ``updater_miter.sby pdr``,   | Pass     | Undecided: no result in 3,000 s earlier, or | Both            |
| abc pdr                      |          | in 1,200 s for this record, every output    |                 |
|                              |          | solved or timed out up to frame 33          |                 |
+------------------------------+----------+---------------------------------------------+-----------------+
| ``updater_miter.sby bmc``,   | Pass     | Undecided: no difference in frames 0 to 23  | Both            |
| abc bmc3, 80 steps           |          | (12 core cycles), stopped by hand after     |                 |
|                              |          | 13 minutes earlier, and at the 1,200 s      |                 |
|                              |          | limit for this record                       |                 |
+------------------------------+----------+---------------------------------------------+-----------------+

The long runs stay out of ``make proofs`` and are started with ``--long``.
Because the two miter runs end undecided, that command ends in
``PROOFS FAIL: 2 of 9 runs not as expected``.

The script was also run on four bad inputs of its own, each of which ended
in ``PROOFS FAIL`` with exit code 1.

+--------------------------------------------------+-------------------------------------------------------+
| Input                                            | Output                                                |
+==================================================+=======================================================+
| ``output_mixer.sv`` with the enable's terms      | ``output_mixer_mutant.sv: 0 matches in ... exactly    |
| swapped                                          | one needed``                                          |
+--------------------------------------------------+-------------------------------------------------------+
| ``control_regs.sv`` with a second clear of the   | ``invariant.sby late_clear  FAIL  PASS``              |
| request at the acknowledge, so the late-clear    |                                                       |
| variant no longer clears late                    |                                                       |
+--------------------------------------------------+-------------------------------------------------------+
| ``--limit 5``                                    | ``mixer.sby pdr  PASS  UNDECIDED  stopped at the 5 s  |
|                                                  | limit``                                               |
+--------------------------------------------------+-------------------------------------------------------+
| ``clock_gate.sv`` that does not parse            | ``ERROR  sby exit 16, status ERROR`` on every run     |
+--------------------------------------------------+-------------------------------------------------------+

4 Not decided
=============

The direct miter of mutant 22, the register bank and updater against the
same pair with the mutant, compared on every output, was not decided. In
both attempts PDR reached frame 33 without a result and BMC reached 12 core
cycles. That mutant's equivalence rests on the invariant proof and the
induction argument of section 2, not on a miter. Sign-off's own proof of the
mutant is also undecided, so it stays listed as a survivor there.

Mutant 4 is caught only by ``gate_idle_tb``, which reads the gates inside the
design. The extra bench does not count at a release, where the mutant
survives again.

5 Survivor 30 (RTL of commit b5a682b)
======================================

The mutation check on ``b5a682b`` drew a new set of mutants from the
revised merge and left a new survivor, 30: at ``rtl/emission_merge.sv:341``
head 10 also sets its busy flag when it enters its window. The flag is
read only while the head is expired. Every way into expiry writes the
flag, since a load clears it and the expiry sets it from
``lanes_exhausted``, and an expired head always has its window flag set,
so the mutant changes no output.

* ``merge_shadow.sby pdr`` (abc pdr, 18 s) runs one merge that keeps both
  flags for head 10 and a second copy of each of their readers (the flag
  of the picked expired head, its register and the two drop counts). It
  proves that the drop counts from the two flags are equal in every
  reachable state, with every input free. ``run_proofs.py`` counts the
  readers of the flags in the RTL and stops if another appears; that stop
  was seen on a copy with an extra reader ("head_busy is used 7 times, 6
  expected") and on a copy whose window-entry lines no longer match.
* ``merge_miter.sby kind``, a long run (``--long``; k-induction on Yices,
  654 s and 747 s in two runs under load), compares the merge and the
  mutant as two whole copies from the same free start state with every
  input free. It proves that their outputs are equal in every reachable
  state, with every register but head 10's busy flag equal and, while head
  10 is expired, its window flag set and its two busy flags equal. abc pdr
  on the same miter had no result after 20 minutes.
* Bad inputs: a mutant that also leaves the flag alone at expiry fails the
  miter's outputs at step 4 (``merge_miter.sby expiry_skipped``); a shadow
  flag that is not written at expiry fails the shadow proof at step 12
  (``merge_shadow.sby expiry_skipped``); and ``flags_differ`` fails at step
  4, so the mutant's write is reached.

Both proofs use the latch model of the clock gate and ``LANES`` = 3, as in
the block. ``make proofs`` on ``b5a682b`` passes 10 of 10 runs as
expected (3 min 18 s). Sign-off's own mutation check does not read these
proofs and still lists survivor 30; its figures on ``b5a682b`` are 28 of
30 caught (27 by the design's own bench, 90.0%, against a bar of 85%) and
control 20 of 20.

6 Draw on the RTL of commit a64fdcc
===================================

The mutants were drawn anew from the source of commit ``a64fdcc`` (the
updater's eight append registers) by ``signoff run
signoff/echo_synth.toml --only mutants``. Of 30 counted, 29 are caught (28
by the design's own bench, 93.3%), one is set aside by rule, and control
catches 20 of 20. The single survivor, number 23 of this draw, is
``ack_guard`` stuck at 0 in ``serve_ring``: the same change as survivor 22
of section 2, whose proof ``make proofs`` still runs on the current source.
The change of survivor 30 (section 5) was not drawn this time; its proofs
stay in ``make proofs`` and pass, since the merge is unchanged.
