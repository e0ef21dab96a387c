# echo_synth

`echo_synth` is the pulse-Doppler echo synthesizer of the Rameswaram-RTG radar
test set. For every radar pulse it schedules one delayed, phase-rotated replica
of a stored pulse template for each of up to 32 synthetic targets and plays the
replicas onto a 24-bit I/Q sample bus, one sample per 12.0 ns cycle. It is one
flat sky130hd block with seven SRAM macros, configured over a 25 MHz register
ring.

![Placed layout](doc/images/placed.png)

The datasheet is in `doc/`: the specification (`doc/specification.rst`), the
ports, registers and ordering rules (`doc/interface.rst`), the floorplan
(`doc/floorplan.rst`), integration notes and the design review table. Runs
that decided something are recorded in `runs/`.

## Status

The block is **not signed off**, and it does not route yet. The RTL, the
reference model, the bench (with coverage and mutants), scan insertion with
eight stitched chains, the clock tree and the flow through global routing
are in place. The floorplan was reworked so that global routing nearly
converges (`runs/floorplan_rework.rst`), but the setting that keeps every
region under the density rule still overflows, and the one that routes best
did not converge after the clock tree. Detailed routing, the GDS and the
full `signoff run` have not been made, so every layout, power, IR and
sign-off timing check is open, and `signoff/pending` is not written yet.
The RTL is not frozen.

Flow figures name their run in `runs/runs.csv`. `fp10` is the committed
configuration (`make place`); `d55` was built with the blockages still
hard and `PLACE_DENSITY=0.55` on the command line (`runs/floorplan_rework.rst`). Bench, coverage and mutant
figures come from `signoff run signoff/echo_synth.toml --only
lock,design,bench,coverage,mutants` on this commit.

| Target (specification) | Value | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60, placed, scan chains, 5% OCV, 0.36 ns | 12.0 ns | WNS -0.48 ns, TNS -0.48 ns | `fp10` placement |
| Core clock after the tree and repair, ss | 12.0 ns | WNS -2.06 ns, TNS -11.0 ns (clock-gate enables) | `d55` tree |
| Clock insertion delay, ss, gates included | at most 3.5 ns | 3.63 to 5.98 ns, mean 4.50 ns (estimated parasitics) | `d55` tree, `make clock-report` |
| Planned size | about 36,000 cells | 58,728 cells at LANES = 3 | `make synth` |
| Largest walk, 32 targets | at most 96 cycles | 77 cycles | bench, all runs |
| Echo latency, every run | at most 12, one value | 10 in every run | bench, all runs |
| Smallest start spacing, workload | at most 2 samples | 0 (coincident echoes) | bench `workload` |
| Line and branch coverage | at least 90% | 99.7% lines, 98.4% branches | `make check` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `make check` |
| Utilization as placed | 46% | 41.6% placed, 44.2% with tree and repair to come | `fp10` |
| Region density | below 65% | 60.4% densest 100 um region, 64.2% projected | `fp10` |
| Global route | no overflow | 10,877 overflow (`fp10`); 117 (`d55`, 66.9% projected density); not converged after the tree (`d55`) | probes in `runs/` |
| Idle power ratio, ss | at most 15% | 20.1% (tree database, estimated parasitics, not routed) | `fp4-cts`, `make idle-power` |
| Static IR drop | at most 2% per rail | not routed yet | |

## Cells by unit

Synthesis (`make synth`, slow-corner mapping, hierarchy kept) gives the
counts below at `LANES` = 3 (`flow/scripts/cell_count.py` on the synthesis
report). The first synthesis gave 77,730 cells at four lanes and 64,335 at
three, so `LANES` is 3. The lanes' multipliers are Booth rows in carry-save
form, mapped for speed, which is why they exceed the first estimate.

| Unit | Cells | Area (um2) |
|---|---|---|
| Pulse capture | 391 | 5,195 |
| Sample timer | 473 | 2,813 |
| Target updater | 1,686 | 14,442 |
| Target state | 4,727 | 49,640 |
| Queue control | 3,436 | 24,727 |
| Emission merge | 10,193 | 98,899 |
| Emitter lanes (3) | 32,495 | 196,396 |
| Output stage | 2,271 | 15,766 |
| Register ring | 2,456 | 21,012 |
| Wrappers and top | 600 | 7,694 |
| Total | 58,728 | 436,583 |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this block: only `SIGNOFF PASS` from it is signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3 with pytest, and the sky130A kit in
`$PDK_ROOT` with its SRAM macros.

## Use

The test command, which CI runs, is:

    make check

It runs the model's unit tests, `signoff run signoff/echo_synth.toml --only
lock,design,bench,coverage,mutants`, the flow through detailed placement
with its own checks (which stop on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the
floorplan check (utilization, region density, keep-outs, pin sides, macro
orientations, channels and the scan chains), and `signoff run --early` on
the placed database. It took 17 minutes on 8 threads from a clean clone
with an empty HOME (`.ci/run` at commit d6ada0d). `make place`, `cts`,
`route` and `final` build the flow stage by stage, each restarting from
the first stage whose inputs changed in content; `build/` holds every result and is not committed.
`make check-faults` shows each flow check failing on a planted fault.
`python3 tests/gen_cases.py` regenerates the bench's cases in `tests/cases/`
from the reference model.

`make signoff` builds everything to GDS and runs the whole `signoff run`,
then the project's own checks, each of which has been seen failing on a bad
input:

| Target | Script | What it measures |
|---|---|---|
| `four-state` | `flow/scripts/four_state.py` | Icarus, four-state: no control or sample output unknown after reset |
| `scan-flush` | `flow/scripts/scan_flush.py` | Shift through all eight chains on the final netlist |
| `clock-report` | `flow/scripts/clock_report.tcl` | Insertion delay and skew, all and port registers, each mode and corner; fails over 3.5 ns at ss |
| `utilization` | `flow/scripts/density.py` | Utilization of the synthesized netlist and of the final layout, regions of 100 um |
| `idle-power` | `flow/scripts/idle_power.py` | Idle standard-cell power against full load at ss, each over its bench window; fails over 15% |

These have run on the placed and clock-tree databases of this work, not on a
final layout, which does not exist yet.
