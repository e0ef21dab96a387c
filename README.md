# echo_synth

`echo_synth` is the pulse-Doppler echo synthesizer of the Rameswaram-RTG radar
test set. For every radar pulse it schedules one delayed, phase-rotated replica
of a stored pulse template for each of up to 32 synthetic targets and plays the
replicas onto a 24-bit I/Q sample bus, one sample per 12.0 ns cycle. It is one
flat sky130hd block with seven SRAM macros, configured over a 25 MHz register
ring.

![Routed layout of run base8_eco2](doc/images/routed.png)

The picture is the routed layout of run `base8_eco2`, the last base
routed, whose RTL precedes the last mend (see Status), drawn by
`make layout-image VARIANT=base8` with
`flow/scripts/layout_image.tcl`:
seven SRAMs round the logic band, the target table upright in the west
column, and the south channel, which carries the clock's trunk, free of
cells. The congestion of run `base8`'s last global route, after its second
antenna repair, is in `doc/images/congestion.png` (`make congestion-image
VARIANT=base8`). The datasheet is in `doc/`: the specification
(`doc/specification.rst`), the ports, registers and ordering rules
(`doc/interface.rst`), the floorplan (`doc/floorplan.rst`), integration
notes and the design review table. Runs that decided something are
recorded in `runs/`.

## Status

The block is **not signed off**: no run has ended `SIGNOFF PASS`.

**Current RTL (commit a64fdcc).** The faults of the RTL behind the
earlier bases are mended (*Run record: RTL changes after the base*,
sections 5, 6 and 8): an expired head is popped in the first cycle after
its pick that no launch and no earlier expired head takes, and gives way
to a waiting append only while seven appends wait or from the walk's 80th
cycle on; a disarm counts every expired head that it clears; a completed
read stays complete while a later write is in flight; and neither
one-domain reset can replay a transfer in whichever order its two
crossing paths arrive. Each has a test that fails on the RTL before its
mend and passes on this one: the `exhaust` and `ring_reset` runs of the
bench, and `make reset-order`. Every bench run, coverage and the mutant
bars pass on it. Commits a8146b3 and b5a682b shortened paths of the
mended logic without changing an output (sections 6 and 7); b5a682b's
equivalence to a8146b3 is proven by `tests/equivalence/merge_revision.sh
a8146b3`. The eight append registers of a64fdcc add 4.2% of cell area,
which takes the utilization of the frozen outline over the 46% at which
it was sized (a listed miss).

**Layout of the current RTL: run `base13c`, in progress, not signed
off.** The tree of run `base13` (`make cts VARIANT=base13 THREADS=10` at
commit a64fdcc) was routed with the flow's settings as run `base13c`
(`make final VARIANT=base13c`): its global route had no overflow and read
setup -0.577 ns and hold -0.669 ns after its repairs and antenna diodes,
in the flow's constraints with every corner loaded. Its detailed route
went from 87,882 markers after its first round to 1,207 after its
fourteenth, about twice base12's count at the same round, with one
worker at a time in the emission merge and the target state holding each
late round; it was still running when this was written, with a snapshot
after each round from which a later route stage goes on (*Run record:
closure of the routed base*, section 25). Higher layer adjustments in the global
route were tried on base13 and left out, since its timing rounds swung
to -13 ns. The ECO stage, sign-off, stepping B and the hand-off views
have not been run on the current RTL. Runs `base9` to `base12` held
earlier RTL and were stopped on the way (section 24).

**Last finished layout: runs `base8_eco` and `base8_eco2`** (RTL of
commit 964e888). They lack the mends of commits 9a85817, a8146b3 and
a64fdcc (an expired head's pop held behind launches and appends, a disarm
that left expired heads uncounted) and the timing revision of b5a682b, so
they are not bases to sign off. `base8_eco` was routed to no marker, with
1,223 nets rerouted by the ECO stage; its `signoff run --record` ended
**SIGNOFF FAIL** with 27 checks passing, slack (48 of 48 items), DRC and
LVS among them, clocks failing on 5 clock pins over 150 ps at tt (worst
196.48 ps) and electrical open (27 slew pins at ss, one SRAM output at
37.07 fF); figures in `runs/signoff.csv` (sections 21 and 22). A second
ECO round with hand edits, `make eco2 VARIANT=base8` (run `base8_eco2`,
section 23), cleared every slew pin; the clock pins stayed over at 159.79
ps after the leaf's legalization and reroute, and the SRAM output at 37.1
fF, whose route the global router takes 144 um round the macro's face for
a 40 um span.

**Earlier base, run `base7c_eco`** (RTL of commit db32a12, flow of
commit 090135f). Its recorded `signoff run` ended **SIGNOFF OPEN** with
electrical alone open: 4 slew pins over 1 ns at ss and 2 SRAM data
outputs over their 27.56 fF (132.1 and 85.7 fF), which the post-route ECO
stage now buffers at the pin (*Run record: closure of the routed base*,
sections 19 and 20). Its layout holds the RTL with the three faults and is
not a base to sign off. Earlier runs and their causes are in the same
record.

Stepping B, the hand-off views and release 1.0 have not been run on the
current base. The scripts of stepping B's ECO (`eco/sample_bus.tcl`,
`eco/sample_bus_guides.tcl`) start from the signed base's database and
apply to it unchanged; they were last run as trials on base7b's database
(commit 446c69f's flow; *Run record: post-route ECO stage*, section 7).
`make eco2` runs a second ECO round with a base's own hand edits
(`eco/edits/VARIANT.tcl`); where a base has them, its signed layout is
that round's variant. `eco/edits/base8.tcl` names cells of run
`base8_eco` and belongs to that layout only: it runs at commit 9ef7d4c
(`make eco2 VARIANT=base8`), outside CI, and the current RTL's layout
does not use it.

Figures that rest on an SRAM view are estimates: the SRAMs have typical
views only, which stand in at ss and ff with a 10% derate, and the IR
drop and power take 4 mW for each SRAM from the sign-off configuration.
Flow figures name their run in `runs/runs.csv`. No layout of the current RTL has reached these figures yet: the layout rows come from the runs named, `base8_eco` (RTL of commit 964e888) and `base7c_eco` (RTL of commit db32a12), which lack the mends listed above. Bench, coverage and
mutant figures come from `signoff run signoff/echo_synth.toml --only
lock,design,bench,coverage,mutants` on the current RTL.

| Target (specification) | Value | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60, 5% OCV, 0.36 ns | 12.0 ns | setup WNS +0.736 ns in `signoff run --record` on `base8_eco` (slack 48 of 48 items), an estimate since SRAM arcs come from the typical view; base7c_eco +0.340 ns | `base8_eco` |
| Hold at ff_n40C_1v95 | 0 ns | WNS +0.053 ns in `signoff run --record` on `base8_eco`; base7c_eco +0.054 ns | `base8_eco` |
| Clock insertion delay, ss, gates and SRAM pins included | at most 3.5 ns | 3.336 ns extracted (clock report by hand on sign-off's SPEF, each corner its own; base7b: 3.305 ns) | `base7c_eco` |
| Port registers from their mean / clock-pin slew at tt | 0.5 ns / 150 ps | 0.487 ns at ss / 134 ps, extracted (`signoff` clocks check); base8_eco missed the slew on 5 pins of one leaf (196.48 ps, 159.79 ps after base8_eco2) | `base7c_eco`, `base8_eco` |
| Idle power ratio, ss, standard cells | at most 15% | 14.6% extracted (idle-power script by hand on sign-off's SPEF: 5.70 of 38.93 mW; base7b: 14.6%) | `base7c_eco` |
| Planned size | about 59,000 cells at three lanes | 62,993 cells, 466,687 um2 | `base13`, `make synth` |
| Die area (locked goal) | at most 3,076,100 um2 | 2075.06 x 1482.40 um, 3,076,069 um2 (frozen) | `base` |
| Largest walk, 32 targets | at most 96 cycles | 77 cycles in `workload`; 82 in `exhaust`, whose last appends wait behind expired heads' pops | current RTL, bench, all runs |
| Echo latency, every run | at most 12, one value | 10 in every run | current RTL, bench, all runs |
| Smallest start spacing, workload | at most 2 samples | 0 (coincident echoes) | current RTL, bench `workload` |
| Line and branch coverage | at least 90% | 99.7% lines, 98.6% branches | current RTL, `make check` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30 (28 by the design's own bench), 20 of 20; survivor 23 (`ack_guard`) proven equivalent (`make proofs`, *Run record: mutant proofs*, sections 2 and 6) | current RTL, `make check` |
| Utilization | 46% at the outline | missed: 43.8% placed and 46.7% with scan, tree and repair to come, since the append registers of commit a64fdcc added 4.2% of cell area to a frozen outline at the die area's limit (listed in `signoff/pending`); 46.3% on commit 95da34a's synthesis, from which the outline was derived | `base13`, floorplan check |
| Region density | below 65% | 83.1% densest 100 um region on the routed layout, 51 over (utilization script by hand); base7b 79.2%, 45 over; 72.2% at placement, 23 over | `base7c_eco` |
| Global route | no overflow | none after the tree, none after either repair | `base7c` |
| Detailed route | no violation | none: route stage 1 h 37 min to no marker, ECO stage's reroute to no marker (`signoff` routing check passes) | `base7c_eco` |
| DRC, LVS, antennas, IR drop | clean; 2% per rail | DRC and LVS clean (SRAMs as black boxes); no antenna net; IR drop passes (static), an estimate with 4 mW for each SRAM | `base7c_eco` |
| Slew and capacitance | no miss | 4 slew pins at ss (worst 1.042 ns) and 2 capacitance pins (SRAM data outputs, 132.1 and 85.7 fF against 27.56 fF), extracted; base7b 671 and 10; base8_eco 27 slew pins and one SRAM output (37.07 fF), base8_eco2 no slew pin and that output at 37.1 fF | `base7c_eco`, `base8_eco` |

## Cells by unit

Synthesis (`make synth`, slow-corner mapping, hierarchy kept, run `base13`
at commit a64fdcc) gives the counts below at `LANES` = 3 (`flow/scripts/cell_count.py` on the synthesis
report). The first synthesis gave 77,730 cells at four lanes and 64,335 at
three, so `LANES` is 3. The lanes' multipliers are Booth rows in carry-save
form, mapped for speed, which is why they exceed the first estimate.

| Unit | Cells | Area (um2) |
|---|---|---|
| Pulse capture | 391 | 5,195 |
| Sample timer | 477 | 2,910 |
| Target updater | 3,311 | 34,418 |
| Target state | 4,735 | 49,686 |
| Queue control | 3,322 | 24,339 |
| Emission merge | 11,133 | 103,356 |
| Emitter lanes (3) | 34,298 | 202,475 |
| Output stage | 2,271 | 15,766 |
| Register ring | 2,455 | 20,848 |
| Wrappers and top | 600 | 7,694 |
| Total | 62,993 | 466,687 |

Lane 1's far read port adds 1,709 cells and 5,773 um2 to the lanes over
the RTL before the closure revision (58,728 cells, 436,583 um2). The
updater's eight append registers (commit a64fdcc) add 18,619 um2 over
commit b5a682b (61,268 cells, 448,068 um2).

## RTL freeze

The RTL was frozen at commit 95da34a with 436,530 um2 of synthesized
cells, from which the outline was derived; the outline stays fixed since
(`OUTLINE_WIDTH`, `OUTLINE_HEIGHT`). The closure revision changed the RTL
twice, each for a figure of the routed layout of run `base-r53`: lane 1's
far read port (5.0 ns of slew on its port-1 nets) and the target state's
coarse gate (idle ratio 18.7%), recorded in *Run record: RTL changes after
the base*. Every bench run, coverage and the mutant bars pass on the
changed RTL. After the routed base, faults found by cases worked against
the specification were mended (commits 964e888, 9a85817, a8146b3 and
a64fdcc; sections 5, 6 and 8 of the same record), each with a test that
fails before the mend, and commit b5a682b shortened paths without
changing an output (section 7). Any further
RTL change needs a reason from a report, a review or a failing test,
recorded in `runs/` or in the commit message.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this block: only `SIGNOFF PASS` from it is signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
SymbiYosys (`sby`) with ABC for the proofs, Verilator, Icarus Verilog,
Python 3 with pytest, and the sky130A kit in `$PDK_ROOT` with its SRAM
macros.


## Use

The test command, which CI runs, is:

    make check

It runs the model's unit tests, `signoff run signoff/echo_synth.toml --only
lock,design,bench,coverage,mutants`, `make reset-order` (each one-domain
reset against its crossing paths skewed by 0 to 2 cycles, a bench on the
RTL that forces nets inside the design and so is not one of sign-off's
benches), the equivalence proofs of mutants that survived the bench
(`make proofs`, *Run record: mutant proofs*), the flow through detailed placement with its own checks (which
stop on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the floorplan check (frozen
outline, utilization, region density, keep-outs, pin sides, the sample
register at the north gap, lane 1's port-1 registers at the north faces,
macro orientations, channels and the scan chains), and `signoff run
--early` on the placed database. It took 15.5 minutes on 8 threads from a
clean clone with an empty HOME (`.ci/run` at commit a5c41c9; 20.9
minutes at 7cd9e9e beside a sign-off run, 21.4 minutes at b918690
beside two routing runs, 18.5 minutes at 4d4dd5b beside the ECO stage's
route, 22.7 minutes at 54f4479 beside the ECO stage's route and a sign-off run,
41.6 minutes at 195ea2b at low priority beside the route stage's detailed route, about 50 minutes at a50d6cb at low priority beside base12's detailed route on twelve threads, 39 minutes at b5a64af and about 30 minutes at 0d82a52 at low priority beside base13c's detailed route on fourteen threads). `make
place`, `cts`, `route` and `final` build the flow stage by stage, each
restarting from the first stage whose inputs changed in content; `build/`
holds every result and is not committed. The route stage writes its
detailed route before the antenna rounds, with a key of the inputs of
global and detailed routing beside it, and a route stage cut short after
that point goes on from it (`flow/scripts/resume_route.tcl`), routing a
net again where a fresh session finds a pin without access (DRT-1231).
The detailed router also writes the routed design after each of its
rounds (`flow/scripts/pre_detail_route.tcl`, the router's snapshot
option), and a route stage cut short during detailed routing goes on from
the newest snapshot of the same key, or from the saved global route
(`5_1_grt.odb`, with its key) when no round had ended.
`make check-faults` shows each
flow check failing on a planted fault. `python3 tests/gen_cases.py`
regenerates the bench's cases in `tests/cases/` from the reference model,
and `make layout-image` draws the routed picture from the ECO stage's
database.

`make eco` runs the repair after routing on extracted parasitics and
reroutes only the changed nets, in sessions that never extract and route
together (*Run record: post-route ECO stage*): it extracts and times,
buffers each SRAM data output over its capacitance limit at the pin,
repairs the clock tree's leaves whose register clock pins read over
0.205 ns at ss (a larger leaf, or half its sinks to a sibling leaf) and
puts a buffer beside per-target gates whose clock pins read over 0.40 ns
(`flow/scripts/clock_repair.tcl`), repairs with a 30% slew and 20%
capacitance margin, gives the changed nets
guides from a global route of the whole design, routes them in detail at
twelve threads, repairs the antennas that its reroute left, and runs the flow's final report and GDS on
the new variant `base_eco`, which `make signoff`, the own checks and `make
layout-image` read. Each phase leaves a marker, and the route phase writes its
database after the first detailed route and after each antenna round, so a
`make eco` cut short by the end of a session goes on from the last phase
or route that it finished (*Run record: post-route ECO stage*, sections 4
and 8). Its phases were run by hand on the routed layout of run
`base-r53` and on an early copy of run `base-2` (*Run record: closure of
the routed base*, section 6). As a make target on `base-2` (commit
c56cb9d) it routed its 2,607 changed nets to no marker in two hours at
four threads and finished two antenna rounds (86 and 12 nets) in 2 h
20 min; the third (4 nets) was still routing when this was written, so
there is no extracted figure of `base_eco` yet (section 10). The stage
ran at eight threads up to run base7c_eco and now runs at twelve. On `base5` (run `base5_eco`) it repaired to
+0.100 ns on estimates and -1.191 ns extracted after the reroute, and its
route phase cut two trunk nets, so that output fails sign-off (*Run
record: closure of the routed base*, section 13). The variant takes its
base's synthesized netlist, which sign-off reads.

`make stepping-b` builds stepping B by its ECO on the signed base
(`eco/sample_bus.tcl` moves the 49 sample-bus pins to the north edge's west
half, lifts the bus up the north gap over its register and along the
corridor, and the ECO stage repairs and reroutes), and `make
stepping-b-check` runs `eco/check_places.py`, which holds flops, clock
cells, macros, the other pins and the bus route to the base and fails on a
moved flop. `signoff/echo_synth_b.toml` is its sign-off configuration, with
its own limits file ahead of the locked one and a fault that the base
budgets must fail. As a make target on base5_eco (run `b4`, eight threads) it
repaired to +0.103 ns on estimates with 277 cells added, 29 resized, 27
moved and 339 removed, and its detailed route stopped on the router's
connectivity check at the trunk net that base5_eco had cut; its recipe,
run by a driver on base-2's final database (run `b3`), had routed the
changed nets to 5 markers in 45 rounds. A driver run of the sequence on
base5_eco with the trunk routed anew (run `b5t`) routed to no marker and
then crashed in its first antenna round: the edit removes 220 antenna
diodes, and `repair_antennas` names new diodes from the first gap in
their numbering upwards and collides with an existing name. The edit now
gives the removed diodes' numbers to the highest-numbered ones, which
cured the crash on that route's database. A trial of the sequence on
base7b's final, before its ECO (run `b7t`), routed through five antenna
rounds with no crash and met both port budgets (pulse +3.945 ns, sample
+0.175 ns at ss, flow constraints), but its place check failed on one
sample net outside the corridor and lane 1 lost 0.573 ns of setup. Its
sign-off trial (not recorded) failed only slack and electrical, both in
lane 1 (441 slew pins at ss, worst 4.276 ns), with the frozen check, the
fault, equivalence, LVS and DRC passing and 0.958% of instances changed.
The cause is the north gap: lane 1's far-port nets and the 49 bus legs
want about as many upright tracks as the global router offers there, so
the guides sent one bus leg and many lane 1 nets on detours of up to
3.5 mm. The stepping B guides phase now plans met2 at its whole capacity
(`eco/sample_bus_guides.tcl`), which keeps every bus guide in the
corridor, gaps and band and halves the gap nets' guides; its trial run
`b7u` converged far more slowly in detailed routing than b7t and had not
ended when this status was written. Either way the gap is short of room
for both, which a later floorplan must give; there is no stepping B
figure yet (*Run record: post-route ECO stage*, section 7). `make signoff` now
builds stepping B after the base's ECO and runs both configurations, with
stepping B's place check and idle power among the own checks. By hand on an early
copy of the routed base (run `b2`) the stepping B budgets were met
(pulse +3.887 ns against 5.4 ns, sample +0.567 ns against 6.6 ns), the
place check passed and 2.18% of instances changed, but setup fell to
-7.083 ns from guide detours of the rerouted nets (*Run record: post-route
ECO stage*, sections 7 and 9).

The pin order of each stepping is a source file in `flow/pins/`.
`make handoff` writes the hand-off views of each stepping from its routed
database into `build/handoff/` (GDS, LEF abstract, Liberty at ss, tt and
ff each from a session with one corner loaded, netlists, SPEF at each
corner, the SDC of each mode); the integration notes say how. It has been
run on the routed layout of run `base-r53` and, with
`HANDOFF_DATABASE_base` naming it, on run `base5` before its ECO stage
(every job passed, about four minutes). The stepping B database does not
exist yet, so its target stops with the missing file.

`make signoff` builds everything to GDS, the base's post-route ECO and
stepping B, runs the whole `signoff run` on both configurations
(`signoff-run` and `signoff-run-b`), then the project's own checks, each of which has been seen failing on a bad
input. A failing own check whose target stands in `signoff/pending` (as
`clock_report`, say) is reported as a listed miss, and a listed one that
passes fails, as `signoff` treats its own rows. The floorplan check reads
its misses the same way.

| Target | Script | What it measures | Result |
|---|---|---|---|
| `four-state` | `flow/scripts/four_state.py` | Icarus, four-state: no control or sample output unknown after reset | pass, run by hand on `base5` |
| `scan-flush` | `flow/scripts/scan_flush.py` | Shift through all eight chains on the final netlist | pass, run by hand on `base5` |
| `clock-report` | `flow/scripts/clock_report.tcl` | Insertion delay and skew, all and port registers, each mode and corner, and the deepest sinks stage by stage against the budget; fails over 3.5 ns at ss | pass, run by hand on `base7b` with sign-off's SPEF: 3.305 ns at ss (base5: 3.815 ns, a listed miss) |
| `utilization` | `flow/scripts/density.py` | Utilization of the synthesized netlist and of the final layout, regions of 100 um | run by hand on `base7b` (it measures, and the floorplan check judges): 79.2% densest region of the routed layout, 45 regions over 65% |
| `idle-power` | `flow/scripts/idle_power.py` | Idle standard-cell power against full load at ss, each over its bench window; fails over 15% | pass, run by hand on `base7b` with sign-off's slow SPEF: 14.6% (base5: 15.1%, a listed miss) |
| `stepping-b-check` | `eco/check_places.py` | Flops, clock cells, macros and the other pins of stepping B in the signed base's places | not run: no stepping B database yet |
| `idle-power-b` | `flow/scripts/idle_power.py` | The idle-power measurement on stepping B's database and extraction | not run: no stepping B database yet |
