# echo_synth

`echo_synth` is the pulse-Doppler echo synthesizer of the Rameswaram-RTG radar
test set. For every radar pulse it schedules one delayed, phase-rotated replica
of a stored pulse template for each of up to 32 synthetic targets and plays the
replicas onto a 24-bit I/Q sample bus, one sample per 12.0 ns cycle. It is one
flat sky130hd block with seven SRAM macros, configured over a 25 MHz register
ring.

![Routed layout of run base7c_eco](doc/images/routed.png)

The picture is the routed layout of the closure configuration (run
`base7c_eco`, the post-route ECO stage's output on base7c), drawn by
`make layout-image VARIANT=base7c` with
`flow/scripts/layout_image.tcl`: seven SRAMs round the logic band, the
target table upright in the west column, and the south channel, which
carries the clock's trunk, free of cells. The congestion of run
`base7c`'s last global route, after its second antenna repair, is in
`doc/images/congestion.png` (`make congestion-image VARIANT=base7c`).
The datasheet is in `doc/`: the specification
(`doc/specification.rst`), the ports, registers and ordering rules
(`doc/interface.rst`), the floorplan (`doc/floorplan.rst`), integration
notes and the design review table. Runs that decided something are
recorded in `runs/`.

## Status

The block is **not signed off**. The closure revision changed the RTL
(lane 1 reads its far SRAM port through registers at the pins, and a
coarse gate stands ahead of the 64 per-target gates), froze the outline,
stood the target table upright, built the core clock's tree from the
floorplan with the clock pin on the south edge, made global routing end
with no overflow and antenna repair part of the flow, and keeps the south
channel free of cells.

**Recorded base, run `base7c_eco`** (`make final VARIANT=base7c
THREADS=12` and `make eco VARIANT=base7c` from commit 090135f; the record
of the closure of the routed base, sections 19 and 20). The full `signoff
run signoff/echo_synth.toml -D variant=base7c_eco --record` ends
**SIGNOFF OPEN** with every check but electrical passing: slack in both
modes at every corner (setup +0.340 ns at ss, hold +0.054 ns at ff,
extracted), antennas clean, routing, DRC, LVS, IR drop, power, clocks,
equivalence, gate-level simulation, bench, coverage and mutants. Electrical
stays open in `signoff/pending`: 4 slew pins over 1 ns at ss (worst
1.042 ns on an SRAM data input) and 2 SRAM data outputs over the 27.56 fF
that the SDC gives macro pins (132.1 and 85.7 fF). The own clock report
gives 3.336 ns of insertion at ss and the idle-power script 14.6% (limit
15%), both by hand on sign-off's extraction; the densest 100 um region stands at 83.1% (51 over 65%), a listed
miss. The worst paths at ss and ff are `runs/signed_paths.txt`. Stepping
B, the hand-off views and release 1.0 have not yet been run on this base.

**Earlier base, run `base7b`** (commit 446c69f's flow, seven threads). The
channel between `u_sincos_b` and `u_template_b`, which carries the clock's
trunk, now takes a 1% soft placement blockage like the strips behind the
macros. On run `base5` it held 1,762 target-state cells, 222 nets crossed
its mouth, and global routing sent setup-critical nets about 3 mm round
the macros; on base7b's placement 18 nets cross it (a trial at 30% left
258). The route stage repaired setup at global routing to +0.127 ns
(base5: -2.117 ns), and detailed routing reached no marker in 33 rounds.
The full `signoff run signoff/echo_synth.toml -D variant=base7b --record`,
before the post-route ECO stage, ended **SIGNOFF OPEN** (27 checks pass;
its record was replaced by base7c_eco's). Setup is +0.488 ns at ss
and hold +0.056 ns at ff, extracted; routing, DRC, LVS, IR drop, power,
the clocks check, equivalence, gate-level simulation, bench, coverage and
mutants pass. Two checks stand open in `signoff/pending`, both left to the
post-route ECO stage:

* electrical: 671 slew misses at ss (none at tt and ff), 554 of them
  antenna diode pins that come after the repair at global routing, and 10
  capacitance misses on `u_queue_info`'s `dout0` outputs;
* antenna: 138 nets.

The own clock report gives 3.305 ns of insertion at ss (limit 3.5 ns) and
the idle-power script 14.6% (limit 15%), both on sign-off's extraction;
the utilization script finds 79.2% in the densest 100 um region of the
routed layout (45 regions over 65%), along the band's south edge, which
stays open (*Run record: closure of the routed base*, section 15).

**Post-route ECO stage on base7b: no result yet.** Its first run
(`make eco VARIANT=base7b`, eight threads) repaired 306 slew, 16
capacitance and 4 fanout violations on the extraction (85 cells added, 238
resized, 162 moved), but its first detailed route held 3 markers from its
43rd round and was stopped 3 h 40 min in (*Run record: closure of the
routed base*, section 16). The stage now writes its database after each
phase and each detailed route and goes on from there in the next `make
eco`, each detailed route ends after 30 rounds, and the cells under the
markers left are moved and their nets routed again. Its second run ended
the first route with 5 markers after 30 rounds (about 2 h), four of them
among the cells at the north gap's foot; the cells under them moved, and
the route that followed ended with one marker. In the first antenna
round the marker repair moved a sample register flop into the north gap,
which the floorplan forbids, so this run's output is not to be signed off
and the repair is to leave flops in place (section 17); it now leaves
registers, clock gates and the tree's cells in place. The build folder of
these runs was then lost with its machine, and base7b's ECO run has no
result.

**Run `base7c`: the route stage repairs after the diodes.** The route
stage now repairs slew, capacitance and fanout a second time after the
antenna diodes, on the global route's parasitics read as SPEF, routes
globally and repairs antennas again, and gives detailed routing up to two
antenna rounds in its own session, so that the post-route ECO stage
starts from fewer misses (section 18). On base7c's last global route 289
slew, 16 capacitance and 2 fanout pins stay over their limits, against
791, 21 and 1 with that repair on the placement estimate alone; setup is
-0.255 ns and hold -0.015 ns there in the flow's constraints, left to the
ECO stage. Rebuilt from an empty folder at twelve threads, base7c took
3 h 10 min from synthesis to GDS; its detailed route reached no marker in
1 h 37 min and its two antenna rounds took the antenna nets from 125 to 5
(section 19). `signoff run signoff/echo_synth.toml -D variant=base7c`
(not recorded) ends **SIGNOFF FAIL**: setup +0.254 ns at ss extracted,
hold -0.017 ns at ff on 2 endpoints, and antenna (5 nets) and electrical
(145 slew and 7 capacitance pins at ss, against base7b's 138 nets and 671
and 10 pins) open; the other 27 checks pass. The post-route ECO stage on
base7c changes 60 cells added, 85 resized and 67 moved and reroutes 355
nets (base7b: 893), and its output is run `base7c_eco` above, the base
from which stepping B, the hand-off views and release 1.0 follow.

**Earlier base, run `base5`.** The flow before the keep-out ended SIGNOFF
OPEN with setup -2.527 ns, 916 slew misses, 159 antenna nets, a clock
report of 3.815 ns and 15.1% idle power (section 11). Its post-route ECO
stage repaired setup to -1.191 ns but cut two trunk nets, so its sign-off
failed (section 13); the route phase now routes the trunk's six nets anew
(commit f35b9b3). Its rerun on base5 (eight threads, commit ccc8b18) ran to
its end and ended SIGNOFF OPEN with routing, DRC and LVS passing, so the
trunk stays whole; setup stayed at -1.182 ns on the south channel's detour,
with 90 slew misses, one antenna net, a clock report of 3.807 ns and 15.2%
idle power (section 14, run `base5_eco-3`).

Clock tree trials judged on the global route's parasitics (section 12)
found a tree at 3.420 ns on base5's placement (a buffer beside the coarse
gate); routed as run `base6`, its detailed route stayed at 57 markers and
it is not part of the flow. Earlier runs fixed three causes in the flow
(sections 7 to 9): the slow corner's extracted wire capacitance is 1.33
times the placement estimate, so the flow scales it by 1.3 and repairs
with margins; a centre net of the tree detoured 2 mm, so the per-target
gates in the south channel are fed from its mouth; and the electrical
repair at global routing laid repeater chains along route detours, so it
now runs on the placement estimate.

Flow figures name their run in `runs/runs.csv`. Bench, coverage and mutant
figures come from `signoff run signoff/echo_synth.toml --only
lock,design,bench,coverage,mutants`; figures marked "estimate" use
parasitics estimated from placement, not extracted ones.

| Target (specification) | Value | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60, 5% OCV, 0.36 ns | 12.0 ns | setup WNS +0.340 ns extracted, after the post-route ECO stage (base7c before it: +0.254 ns; base7b: +0.488 ns) | `base7c_eco` |
| Hold at ff_n40C_1v95 | 0 ns | WNS +0.054 ns extracted (base7c before the ECO stage: -0.017 ns on 2 endpoints) | `base7c_eco` |
| Clock insertion delay, ss, gates and SRAM pins included | at most 3.5 ns | 3.336 ns extracted (clock report by hand on sign-off's SPEF, each corner its own; base7b: 3.305 ns) | `base7c_eco` |
| Port registers from their mean / clock-pin slew at tt | 0.5 ns / 150 ps | 0.487 ns at ss / 134 ps, extracted (`signoff` clocks check) | `base7c_eco` |
| Idle power ratio, ss, standard cells | at most 15% | 14.6% extracted (idle-power script by hand on sign-off's SPEF: 5.70 of 38.93 mW; base7b: 14.6%) | `base7c_eco` |
| Planned size | about 59,000 cells at three lanes | 60,433 cells, 442,311 um2 | `base`, `make synth` |
| Die area (locked goal) | at most 3,076,100 um2 | 2075.06 x 1482.40 um, 3,076,069 um2 (frozen) | `base` |
| Largest walk, 32 targets | at most 96 cycles | 77 cycles | bench, all runs |
| Echo latency, every run | at most 12, one value | 10 in every run | bench, all runs |
| Smallest start spacing, workload | at most 2 samples | 0 (coincident echoes) | bench `workload` |
| Line and branch coverage | at least 90% | 99.7% lines, 98.4% branches | `make check` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (29 of 30 with the extra bench); survivors 4 and 22 proven equivalent (`make proofs`) | `make check` |
| Utilization | 46% at the outline | 46.3% of the synthesized area with growth at the frozen outline; 40.6% placed | `base`, `outline.rpt`, floorplan check |
| Region density | below 65% | 83.1% densest 100 um region on the routed layout, 51 over (utilization script by hand); base7b 79.2%, 45 over; 72.2% at placement, 23 over | `base7c_eco` |
| Global route | no overflow | none after the tree, none after either repair | `base7c` |
| Detailed route | no violation | none: route stage 1 h 37 min to no marker, ECO stage's reroute to no marker (`signoff` routing check passes) | `base7c_eco` |
| DRC, LVS, antennas, IR drop | clean; 2% per rail | DRC and LVS clean (SRAMs as black boxes); no antenna net (base7b: 138); IR drop passes (static) | `base7c_eco` |
| Slew and capacitance | no miss | 4 slew pins at ss (worst 1.042 ns) and 2 capacitance pins (SRAM data outputs, 132.1 and 85.7 fF against 27.56 fF), extracted; base7b 671 and 10 | `base7c_eco` |

## Cells by unit

Synthesis (`make synth`, slow-corner mapping, hierarchy kept, run `base`)
gives the counts below at `LANES` = 3 (`flow/scripts/cell_count.py` on the synthesis
report). The first synthesis gave 77,730 cells at four lanes and 64,335 at
three, so `LANES` is 3. The lanes' multipliers are Booth rows in carry-save
form, mapped for speed, which is why they exceed the first estimate.

| Unit | Cells | Area (um2) |
|---|---|---|
| Pulse capture | 391 | 5,195 |
| Sample timer | 473 | 2,813 |
| Target updater | 1,681 | 14,374 |
| Target state | 4,728 | 49,663 |
| Queue control | 3,436 | 24,727 |
| Emission merge | 10,193 | 98,899 |
| Emitter lanes (3) | 34,204 | 202,169 |
| Output stage | 2,271 | 15,766 |
| Register ring | 2,456 | 21,012 |
| Wrappers and top | 600 | 7,694 |
| Total | 60,433 | 442,311 |

Lane 1's far read port adds 1,709 cells and 5,773 um2 to the lanes over
the RTL before the closure revision (58,728 cells, 436,583 um2).

## RTL freeze

The RTL was frozen at commit 95da34a with 436,530 um2 of synthesized
cells, from which the outline was derived; the outline stays fixed since
(`OUTLINE_WIDTH`, `OUTLINE_HEIGHT`). The closure revision changed the RTL
twice, each for a figure of the routed layout of run `base-r53`: lane 1's
far read port (5.0 ns of slew on its port-1 nets) and the target state's
coarse gate (idle ratio 18.7%), recorded in *Run record: RTL changes after
the base*. Every bench run, coverage and the mutant bars pass on the
changed RTL. Any further RTL change needs a reason from a report, a review
or a failing test, recorded in `runs/` or in the commit message.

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
lock,design,bench,coverage,mutants`, the equivalence proofs of the two
mutants that survive the bench (`make proofs`, *Run record: mutant
proofs*), the flow through detailed placement with its own checks (which
stop on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the floorplan check (frozen
outline, utilization, region density, keep-outs, pin sides, the sample
register at the north gap, lane 1's port-1 registers at the north faces,
macro orientations, channels and the scan chains), and `signoff run
--early` on the placed database. It took 15.5 minutes on 8 threads from a
clean clone with an empty HOME (`.ci/run` at commit a5c41c9; 20.9
minutes at 7cd9e9e beside a sign-off run, 21.4 minutes at b918690
beside two routing runs, 18.5 minutes at 4d4dd5b beside the ECO stage's
route, 22.7 minutes at 54f4479 beside the ECO stage's route and a sign-off run). `make
place`, `cts`, `route` and `final` build the flow stage by stage, each
restarting from the first stage whose inputs changed in content; `build/`
holds every result and is not committed. `make check-faults` shows each
flow check failing on a planted fault. `python3 tests/gen_cases.py`
regenerates the bench's cases in `tests/cases/` from the reference model,
and `make layout-image` draws the routed picture from the ECO stage's
database.

`make eco` runs the repair after routing on extracted parasitics and
reroutes only the changed nets, in sessions that never extract and route
together (*Run record: post-route ECO stage*): it extracts and times,
repairs with a 20% slew and capacitance margin, gives the changed nets
guides from a global route of the whole design, routes them in detail, repairs the antennas that detailed routing left
(the only antenna rounds after detailed routing, since the route stage
runs none), and runs the flow's final report and GDS on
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
now runs at eight threads. On `base5` (run `base5_eco`) it repaired to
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
