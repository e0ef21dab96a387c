.. ===========================================================================
.. design_review.rst : review findings, fixes and their coverage
.. ===========================================================================

=============================
echo_synth design review
=============================

1 Findings
==========

The plan was reviewed twice by reading it against the requirements and the
kit's views, working concrete cases through it. Every finding below was shown
with a failing case. The table gives the case, its severity, the fix or the
reason for none, and the testbench run (section 8 of the specification) or
flow run that covers it. Runs named here are in the testbench or under
``runs/``; a coverage entry marked *open* has not been run yet.

+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| ID   | Failing case                      | Severity | Fix                                | Covered by                    |
+======+===================================+==========+====================================+===============================+
| R1   | Two heads due at T: the late one  | Serious  | Expired heads are masked from the  | Bench ``collide``,            |
|      | wins the next decision and every  |          | selection and popped in every      | ``exhaust``, ``disarm``       |
|      | head behind it is judged late     |          | cycle that picks no launch         |                               |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| R2   | An 8-head tournament of 32-bit    | Serious  | Order matrix written by a          | ``emission_merge`` timed      |
|      | compares needs 13.5 to 13.9 ns    |          | comparator bank outside the loop;  | alone at ss (+5.83 ns);       |
|      | against 12.0 ns                   |          | the loop is an AND and a select    | placed block (0.00 ns WNS)    |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| R3   | A reset of one domain leaves the  | Serious  | Foreign resets synchronized; both  | Bench ``core_reset``,         |
|      | toggles unequal, so the core      |          | halves cleared; REFUSED until both | ``ring_reset``,               |
|      | replays a held write              |          | halves are out of reset            | ``both_resets``               |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| R4   | A ring write meets the walk's     | Serious  | Phase accumulators in flops; ring  | Bench ``walk_writes``         |
|      | read of the same word, or is      |          | access to the table and state waits|                               |
|      | overwritten by its write-back     |          | for the walk to end                |                               |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| R5   | Macro pin faces misstated; a      | Serious  | Faces tabled from the LEFs,        | CI floorplan check (pass);    |
|      | bottom face of 74 pins on a 20 um |          | channels sized from pins, unused   | global route at placement: 10 |
|      | channel cannot route              |          | ports held with tied addresses,    | overflow (run ``ubf``); after |
|      |                                   |          | strips behind macros blocked       | the tree 474 along the port-0 |
|      |                                   |          |                                    | faces and in the merge's band |
|      |                                   |          |                                    | (run ``base``): open          |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| R6   | All logic in one band reaches 80  | Serious  | Table moved out of the band's      | Placement: 63.4% densest      |
|      | to 85% density after growth       |          | path, oscillator tables upright,   | region; routed: 68.6%, four   |
|      |                                   |          | strips behind macros blocked; the  | regions over 65% (run         |
|      |                                   |          | two channels beside the templates  | ``base``): open, listed in    |
|      |                                   |          | hold logic; leaner gated trees     | pending                       |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| R7   | Stepping B's budgets are shadowed | Serious  | Stepping B's own limits file comes | Fault entry of the stepping B |
|      | by the locked base budgets        |          | ahead of the locked one            | configuration (open)          |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| R8   | The locked cell figure is twice   | None     | No change: it is a ceiling, and    | Cell count by module in the   |
|      | the estimate                      |          | ``LANES`` sets the size            | README                        |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| R9   | A latency goal on one run misses  | Minor    | Every run prints its latency and   | Goals check of every sign-off |
|      | a late echo in another            |          | largest walk                       | run                           |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| R10  | A 13-pulse code masked to 16      | Minor    | Length 1 to 256, index is the pulse| Bench ``code13``              |
|      | repeats at the wrong period       |          | number modulo the length           |                               |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| S1   | After a core reset alone the      | Serious  | Time base load through             | Bench ``timebase``            |
|      | counter restarts near 0 while     |          | ``pulse_time_load``; armed events  |                               |
|      | ``pulse_time`` is near 1,000,000, |          | are dropped until it is loaded     |                               |
|      | so echoes play 12 ms late         |          |                                    |                               |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| S2   | A foreign reset clears handshake  | Serious  | Foreign resets act synchronously;  | Bench ``core_reset``,         |
|      | flops asynchronously inside the   |          | payload unreset; each reset        | ``ring_reset``, ``make``      |
|      | setup window of a table write     |          | changes its own toggle only after  | ``reset-order``;              |
|      |                                   |          | the other domain has masked it;    | crossings check               |
|      |                                   |          | minimum reset 200 ns               |                               |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| S3   | Two echoes due on one sample: one | Serious  | Heads selected from 16 cycles      | Bench ``collide``,            |
|      | launches, the other expires and   |          | ahead; each lane starts on its own | ``workload``                  |
|      | is counted late with lanes idle   |          | compare                            |                               |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| S4   | Disarm with echoes pending: stale | Serious  | Disarm clears queues, heads and    | Bench ``disarm``              |
|      | due times wrap the modular        |          | lanes; table access only disarmed  |                               |
|      | compare, or a table write takes a |          | with every lane idle               |                               |
|      | lane's port                       |          |                                    |                               |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| S5   | 46% of the synthesized area plus  | Serious  | 46% applies to the cell area as    | Utilization script at the     |
|      | 15 to 20 points of growth leaves  |          | placed, with scan, taps, tree and  | placed design (``runs/``)     |
|      | 70 to 76% outside the corridor    |          | repair estimated; outline derived  |                               |
|      |                                   |          | from it                            |                               |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+

2 Decisions that follow
=======================

The fixes of S1, S3 and S4 add a port and change when the merge selects, so
the latency stage table and the ordering rules were written after them. The
fix of S5 changes the basis of the outline rule, not its figure: the
utilization is still 46%, taken over the area the cells occupy as placed.

3 Closure revision
==================

The closure revision (clock structure, far read port of the lane pair,
macro orientation, routing and outline) was reviewed the same way, by
reading it against the requirements, the records of the routed base and the
RTL. The findings and their coverage are below.

+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| ID   | Failing case                      | Severity | Fix                                | Covered by                    |
+======+===================================+==========+====================================+===============================+
| C1   | A second gate level breaks the    | Serious  | Each target's flops placed as one  | ``make clock-report`` at ss,  |
|      | insertion cap: root, trunk, coarse|          | cluster within about 100 um, so    | deepest per-target sink listed|
|      | gate, a buffer for 64 gate pins,  |          | its gate drives one leaf; the      | stage by stage against the    |
|      | the per-target gate, a centre     |          | budget is kept stage by stage      | budget (run record: closure   |
|      | buffer and a leaf reach 3.6 to    |          | (``target_groups.tcl``,            | of the routed base, section 4)|
|      | 4.0 ns against 3.5 ns             |          | ``clock_trunk.tcl``)               |                               |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| C2   | Gated and ungated registers arrive| Serious  | Unit gates driven from the tap     | ``signoff`` clocks check (port|
|      | 1.25 ns apart, so the port        |          | nearest their unit; always-on      | registers within 0.5 ns of    |
|      | registers lie 1.2 ns from their   |          | registers behind buffers in a      | their mean) and slack check on|
|      | mean                              |          | gate's place, every register six   | the gating checks, both modes,|
|      |                                   |          | cells from the pin                 | ss and ff                     |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| C3   | An unused SRAM port's clock tied  | Serious  | The unused port keeps its clock    | ``make clock-report`` (unused |
|      | low leaves unclocked register pins|          | with its select tied high, fed     | SRAM pins within 3.5 ns) and  |
|      | in timing                         |          | from the nearest tap without delay | ``signoff`` constrained check |
|      |                                   |          | buffers                            |                               |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| C4   | Lane 1's two extra stages need    | Serious  | Lane 1 starts from the launch bus  | Bench ``collide`` (lane 1     |
|      | more lead than the merge gives: a |          | in the launch cycle; the latency   | granted a head at due - 6),   |
|      | head granted at its last eligible |          | stays one value                    | with the latency goal over all|
|      | cycle would hang or play late     |          |                                    | runs                          |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| C5   | Re-deriving the outline after     | Serious  | Outline frozen at 2075.06 x        | ``signoff`` goals check on    |
|      | freeze grows the die past its     |          | 1482.40 um                         | ``die_area_um2``; floorplan   |
|      | goal                              |          |                                    | check "outline frozen" (fault |
|      |                                   |          |                                    | ``grown_outline``)            |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
| C6   | The reroute of changed nets is the| Minor    | The stop reproduced and its cause  | Run record: post-route ECO    |
|      | step that failed before (DRT-1010)|          | found before an ECO relies on it   | stage (extraction in the      |
|      |                                   |          | (extraction rewrites the wires the | routing session; on run       |
|      |                                   |          | router then misreads); extraction  | ``base-r53`` the stage took   |
|      |                                   |          | and routing in separate sessions   | setup from -2.09 to -0.40 ns) |
+------+-----------------------------------+----------+------------------------------------+-------------------------------+
